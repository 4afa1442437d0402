# Back-end stages of each hardened level

KLAYOUT ?= klayout

.SECONDEXPANSION:
.PRECIOUS: build/%/4_cts.odb build/%/4_cts.def build/%/5_route.odb build/%/5_route.def build/%/5_eco.odb build/%/5_eco.def \
  build/%/6_final.odb build/%/6_final.def

# Inputs whose content reruns a stage
cts_inputs = $(call stage_inputs,$(1)) flow/lib/cts.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_trunk.tcl flow/$(1)/clock_balance.tcl)
route_inputs = $(call stage_inputs,$(1)) flow/lib/route.tcl flow/lib/quiet_nets.tcl flow/$(1)/clock.tcl
eco_inputs = $(call stage_inputs,$(1)) flow/lib/eco.tcl flow/lib/noise_repair.tcl scripts/net_noise.py tools/layout_hooks.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl
finish_inputs = $(call stage_inputs,$(1)) flow/lib/finish.tcl tools/layout_hooks.tcl
gds_inputs = flow/lib/gds.py $(PLATFORM_STAMP)
routed_abstract_inputs = $(call stage_inputs,$(1)) flow/lib/abstract.tcl

# The routed database that the final stage takes: after the level's ECO, if it has one
final_source = $(if $(wildcard flow/$(1)/eco.tcl),5_eco,5_route)

# Views of the hardened blocks that a level places, found by their LEF among its dependencies
block_lefs = $(filter %.lef,$($(1)_DEPENDS))
block_gds = $(foreach lef,$(call block_lefs,$(1)),$(dir $(lef))6_final.gds)

# Clock tree, and repair at both corners
build/%/4_cts.odb build/%/4_cts.def: build/%/3_2_place_dp.odb build/%/inputs/cts.sha
	$(call pnr_stage,$*,flow/lib/cts.tcl,4_cts)

# Global route, antenna repair, fill and detailed route
# The stage stops after global routing on overflow or a setup miss beyond
# 0.1 ns, and leaves 5_1_grt.odb for a look at the congestion and the paths.
build/%/5_route.odb build/%/5_route.def: build/%/4_cts.odb build/%/inputs/route.sha
	$(call pnr_stage,$*,flow/lib/route.tcl,5_route)

# Edits of the level's ECO on the routed database
build/%/5_eco.odb build/%/5_eco.def: build/%/5_route.odb build/%/inputs/eco.sha
	$(call pnr_stage,$*,flow/lib/eco.tcl,5_eco)

# Final database, parasitics and reports at both corners
build/%/6_final.odb build/%/6_final.def: build/%/$$($$*_FINAL_SOURCE).odb build/%/inputs/finish.sha
	FINAL_SOURCE=$($*_FINAL_SOURCE) $(call pnr_stage,$*,flow/lib/finish.tcl,6_final)

# GDS with the layouts of the cells, the macros and the hardened blocks
build/%/6_final.gds: build/%/6_final.odb build/%/inputs/gds.sha $$($$*_BLOCK_GDS)
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$* -rd def_file=build/$*/6_final.def \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(call block_lefs,$*)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds) $($*_BLOCK_GDS)" \
	  -rd out=$(@:.gds=.part.gds) > build/$*/6_final.gds.log 2>&1 || { cat build/$*/6_final.gds.log; exit 1; }
	cat build/$*/6_final.gds.log
	$(PYTHON) scripts/check_withdrawn.py $(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# Abstract of the routed level, one corner to a session
# The views take the names of the placed ones, which they replace.
build/%/routed_abstract.done: build/%/6_final.odb build/%/abstract.done build/%/inputs/routed_abstract.sha
	for corner in slow typ fast; do \
	  BLOCK=$* CORNER=$$corner STAGE=6_final $(PNR_RUN) flow/lib/abstract.tcl > build/$*/routed_abstract_$$corner.log 2>&1 \
	    || { tail -40 build/$*/routed_abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# Picture of the routed level
build/%/6_final.png: build/%/6_final.def
	BLOCK=$* STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > build/$*/6_final.picture.log 2>&1 \
	  || { tail -20 build/$*/6_final.picture.log; exit 1; }

# Congestion map of the global route
build/%/5_1_grt.congestion.png: build/%/5_1_grt.def
	BLOCK=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/lib/congestion.tcl > build/$*/congestion.log 2>&1 \
	  || { tail -20 build/$*/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py build/$*/5_1_grt.congestion.csv $@ --def build/$*/5_1_grt.def \
	  --lef $(foreach macro,$($*_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Targets by level
define backend_targets
$(1)_FINAL_SOURCE := $(call final_source,$(1))
$(1)_BLOCK_GDS = $(call block_gds,$(1))
.PHONY: $(1)_cts $(1)_route $(1)_eco $(1)_final $(1)_gds $(1)_routed_abstract $(1)_routed_picture $(1)_congestion_picture
$(1)_cts: build/$(1)/4_cts.odb
$(1)_route: build/$(1)/5_route.odb
$(1)_eco: build/$(1)/5_eco.odb
$(1)_final: build/$(1)/6_final.odb
$(1)_gds: build/$(1)/6_final.gds
$(1)_routed_abstract: build/$(1)/routed_abstract.done
$(1)_routed_picture: build/$(1)/6_final.png
$(1)_congestion_picture: build/$(1)/5_1_grt.congestion.png
endef
$(foreach block,$(BLOCKS),$(eval $(call backend_targets,$(block))))
