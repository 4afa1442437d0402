# poulton_rml make settings

# The top reads the partition's abstract, one Liberty view a corner
poulton_rml_DEPENDS := build/rml_vote/rml_vote.lef \
	build/rml_vote/rml_vote_slow.lib \
	build/rml_vote/rml_vote_typ.lib \
	build/rml_vote/rml_vote_fast.lib
