# Noise ECO on the finished levels, and the views and GDS that follow from it
#
# 7_final is 6_final after the level's noise ECO (flow/lib/noise_eco.tcl).
# The stages before it are those of the level's release and are not changed.

.SECONDEXPANSION:
.PRECIOUS: build/%/7_final.odb build/%/7_final.def build/%/eco/abstract.done

noise_eco_inputs = $(call stage_inputs,$(1)) flow/lib/noise_eco.tcl flow/$(1)/noise.tcl flow/$(1)/clock.tcl \
  scripts/net_noise.py tools/layout_hooks.tcl
eco_abstract_inputs = $(call stage_inputs,$(1)) flow/lib/abstract_corner.tcl

# The hardened blocks' GDS after their own ECO
block_eco_gds = $(foreach lef,$(call block_lefs,$(1)),$(dir $(lef))7_final.gds)

# Noise ECO on the finished database
build/%/7_final.odb build/%/7_final.def: build/%/6_final.odb build/%/inputs/noise_eco.sha
	$(call pnr_stage,$*,flow/lib/noise_eco.tcl,7_final)

# GDS of the ECO'd level, with the ECO'd blocks
build/%/7_final.gds: build/%/7_final.def build/%/inputs/gds.sha $$($$*_BLOCK_ECO_GDS)
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$* -rd def_file=build/$*/7_final.def \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(call block_lefs,$*)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds) $($*_BLOCK_ECO_GDS)" \
	  -rd out=$(@:.gds=.part.gds) > build/$*/7_final.gds.log 2>&1 || { cat build/$*/7_final.gds.log; exit 1; }
	cat build/$*/7_final.gds.log
	$(PYTHON) scripts/check_withdrawn.py $(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# Abstract and timing views of the ECO'd level, one corner to a session, each
# from that corner's extraction
build/%/eco/abstract.done: build/%/7_final.odb build/%/inputs/eco_abstract.sha $$($$*_BLOCK_ECO_ABSTRACTS)
	mkdir -p build/$*/eco
	for corner in slow typ fast; do \
	  BLOCK=$* CORNER=$$corner $(PNR_RUN) flow/lib/abstract_corner.tcl > build/$*/eco/abstract_$$corner.log 2>&1 \
	    || { tail -40 build/$*/eco/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# Picture of the ECO'd level
build/%/7_final.png: build/%/7_final.def
	BLOCK=$* STAGE=7_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > build/$*/7_final.picture.log 2>&1 \
	  || { tail -20 build/$*/7_final.picture.log; exit 1; }

# Worst slack through the nets that the ECO treated, before and after it
build/%/noise/paths.txt: build/%/7_final.odb build/%/6_final.odb
	for stage in 6_final 7_final; do \
	  BLOCK=$* STAGE=$$stage NETS=build/$*/noise/treated.txt $(PNR_RUN) scripts/noise_paths.tcl > build/$*/noise/paths_$$stage.log 2>&1 \
	    || { tail -20 build/$*/noise/paths_$$stage.log; exit 1; }; \
	done
	grep '^noise_paths:' build/$*/noise/paths_6_final.log > $@.before
	grep '^noise_paths:' build/$*/noise/paths_7_final.log | cut -c13- > $@.after
	paste -d ' ' $@.before $@.after > $@
	rm $@.before $@.after
	cat $@

define noise_targets
$(1)_BLOCK_ECO_GDS = $(call block_eco_gds,$(1))
$(1)_BLOCK_ECO_ABSTRACTS = $(foreach lef,$(call block_lefs,$(1)),$(dir $(lef))eco/abstract.done)
.PHONY: $(1)_noise_eco $(1)_eco_gds $(1)_eco_abstract $(1)_noise_paths $(1)_eco_picture
$(1)_eco_picture: build/$(1)/7_final.png
$(1)_noise_paths: build/$(1)/noise/paths.txt
$(1)_noise_eco: build/$(1)/7_final.odb
$(1)_eco_gds: build/$(1)/7_final.gds
$(1)_eco_abstract: build/$(1)/eco/abstract.done
endef
$(foreach block,$(BLOCKS),$(eval $(call noise_targets,$(block))))
