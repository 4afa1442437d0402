# poulton_rml make settings

# The top reads the routed partition's abstract, one Liberty view a corner,
# and its GDS follows from the LEF
poulton_rml_DEPENDS := build/rml_vote/rml_vote.lef \
	build/rml_vote/rml_vote_slow.lib \
	build/rml_vote/rml_vote_typ.lib \
	build/rml_vote/rml_vote_fast.lib \
	build/rml_vote/routed_abstract.done
