# Flow stages of each hardened level

include tools/tools.mk

BLOCKS ?= rml_vote poulton_rml
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
PLATFORM_DIR := build/platform
PLATFORM_STAMP := $(PLATFORM_DIR)/inputs.sha256
export PLATFORM_DIR THREADS OPENROAD

# RTL of a level: the design's file list, else the sources of its folders
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
rtl_folders = $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(addsuffix /*.sv,$(1))))
rml_vote_RTL ?= $(or $(call design_files,rml_vote),$(call rtl_folders,rtl/common rtl/vote))
poulton_rml_RTL ?= $(or $(call design_files,poulton_rml),$(call rtl_folders,rtl/common rtl/vote rtl/top))
rml_vote_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist
poulton_rml_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist

-include $(foreach block,$(BLOCKS),flow/$(block)/$(block).mk)

.SECONDEXPANSION:
.PRECIOUS: build/%/1_synth.v build/%/2_1_floorplan.odb build/%/2_1_floorplan.def build/%/2_2_scan.odb build/%/2_2_scan.def \
  build/%/3_1_place_gp.odb build/%/3_1_place_gp.def build/%/3_2_place_dp.odb build/%/3_2_place_dp.def build/%.sha \
  build/%/abstract.done build/%/3_2_place_dp.png
.PHONY: FORCE platform

# Technology set-up, redone only when the kit's content changes
platform: $(PLATFORM_STAMP)
$(PLATFORM_STAMP): FORCE
	$(PYTHON) techsetup/build_platform.py --out $(PLATFORM_DIR)

# Stamps that change only with the content of a stage's inputs
stage_inputs = flow/lib/common.tcl tools/layout_hooks.tcl flow/$(1)/setup.tcl $(wildcard constraints/$(1)_*.sdc)
synth_inputs = $($(1)_RTL) tools/synth.tcl tools/synth_options.tcl flow/$(1)/setup.tcl $(wildcard constraints/$(1)_*.sdc)
floorplan_inputs = $(call stage_inputs,$(1)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl
scan_inputs = $(call stage_inputs,$(1)) flow/lib/scan.tcl flow/lib/scan_swap.tcl
place_global_inputs = $(call stage_inputs,$(1)) flow/lib/place_global.tcl flow/lib/scan_stitch.tcl
place_detail_inputs = $(call stage_inputs,$(1)) flow/lib/place_detail.tcl flow/lib/quiet_nets.tcl $(wildcard flow/$(1)/reset_tree.tcl flow/$(1)/scan_tree.tcl)
abstract_inputs = $(call stage_inputs,$(1)) flow/lib/abstract.tcl

build/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call $(notdir $(basename $@))_inputs,$(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(@D)))))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $@ changed"; fi

# Run one stage of layout: $(call pnr_stage,BLOCK,SCRIPT,STAGE)
define pnr_stage
	BLOCK=$(1) FLOW_STAGE=$(3) $(PNR_RUN) $(2) > build/$(1)/$(3).log 2>&1 || { tail -40 build/$(1)/$(3).log; exit 1; }
	tail -5 build/$(1)/$(3).log
	$(PYTHON) scripts/check_withdrawn.py build/$(1)/$(3).def
endef

# Synthesis, from a copy of the RTL that the equivalence check reads too
snapshot = $(addprefix build/$(1)/1_synth/rtl/,$($(1)_RTL))

build/%/1_synth.v: build/%/inputs/synth.sha $(PLATFORM_STAMP) $$($$*_DEPENDS)
	rm -rf build/$*/1_synth && mkdir -p build/$*/1_synth/rtl
	cp --parents $($*_RTL) build/$*/1_synth/rtl/
	BLOCK=$* RTL_FILES="$(call snapshot,$*)" $(call SYNTH_RUN,build/$*/1_synth) > build/$*/1_synth.log 2>&1 \
	  || { tail -40 build/$*/1_synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' build/$*/1_synth.log
	cp build/$*/1_synth/$*.v $@
	$(PYTHON) scripts/check_withdrawn.py $@

# Floorplan: die, macros, pins and power grid
build/%/2_1_floorplan.odb build/%/2_1_floorplan.def: build/%/1_synth.v build/%/inputs/floorplan.sha
	$(call pnr_stage,$*,flow/lib/floorplan.tcl,2_1_floorplan)

# Scan flop swap
build/%/2_2_scan.odb build/%/2_2_scan.def: build/%/2_1_floorplan.odb build/%/inputs/scan.sha
	$(call pnr_stage,$*,flow/lib/scan.tcl,2_2_scan)

# Global placement, scan stitching and the constraint, macro and supply checks
build/%/3_1_place_gp.odb build/%/3_1_place_gp.def: build/%/2_2_scan.odb build/%/inputs/place_global.sha
	$(call pnr_stage,$*,flow/lib/place_global.tcl,3_1_place_gp)

# Repair and detailed placement
build/%/3_2_place_dp.odb build/%/3_2_place_dp.def: build/%/3_1_place_gp.odb build/%/inputs/place_detail.sha
	$(call pnr_stage,$*,flow/lib/place_detail.tcl,3_2_place_dp)

# Abstract of a placed partition, one corner to a session
build/%/abstract.done: build/%/3_2_place_dp.odb build/%/inputs/abstract.sha
	for corner in slow typ fast; do \
	  BLOCK=$* CORNER=$$corner $(PNR_RUN) flow/lib/abstract.tcl > build/$*/abstract_$$corner.log 2>&1 \
	    || { tail -40 build/$*/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

# Picture of a placed level
build/%/3_2_place_dp.png: build/%/3_2_place_dp.def
	BLOCK=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -20 build/$*/picture.log; exit 1; }

# Floorplan and scan targets of a placed level
build/%/floorplan_check.txt: build/%/3_1_place_gp.def FORCE
	$(PYTHON) scripts/check_floorplan.py --block $* --def build/$*/3_1_place_gp.def \
	  --floorplan build/$*/2_1_floorplan.def > $@.new || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# Equivalence of the synthesized and the placed netlist with the RTL
build/%/equiv_synth/passed: build/%/1_synth.v
	$(call EQUIV_RUN,build/$*/equiv_synth,$*,build/$*/1_synth.v,$(call snapshot,$*),build/$*/1_synth/stages,$($*_MACROS),,scan_en: 0)
	touch $@

build/%/equiv_place/passed: build/%/3_1_place_gp.odb build/%/1_synth.v
	$(call EQUIV_RUN,build/$*/equiv_place,$*,build/$*/3_1_place_gp.v,$(call snapshot,$*),build/$*/1_synth/stages,$($*_MACROS),scan_out,scan_en: 0)
	touch $@

# The same with the checker's rule against new pulses on clocks and clears
# The rule gives an answer only with test_mode held at 0 too, so this job
# leaves the test-mode bypass of the reset synchronizer to the one above.
build/%/equiv_place_rule/passed: build/%/3_1_place_gp.odb build/%/1_synth.v
	$(call EQUIV_RUN,build/$*/equiv_place_rule,$*,build/$*/3_1_place_gp.v,$(call snapshot,$*),build/$*/1_synth/stages,$($*_MACROS),scan_out,scan_en: 0$(comma) test_mode: 0,on)
	touch $@

# Targets by level
define block_targets
.PHONY: $(1)_synth $(1)_floorplan $(1)_scan $(1)_place_global $(1)_place_detail $(1)_abstract $(1)_picture $(1)_check_floorplan $(1)_equiv_synth $(1)_equiv_place $(1)_equiv_place_rule
$(1)_synth: build/$(1)/1_synth.v
$(1)_floorplan: build/$(1)/2_1_floorplan.odb
$(1)_scan: build/$(1)/2_2_scan.odb
$(1)_place_global: build/$(1)/3_1_place_gp.odb
$(1)_place_detail: build/$(1)/3_2_place_dp.odb
$(1)_abstract: build/$(1)/abstract.done
$(1)_picture: build/$(1)/3_2_place_dp.png
$(1)_check_floorplan: build/$(1)/floorplan_check.txt
$(1)_equiv_synth: build/$(1)/equiv_synth/passed
$(1)_equiv_place: build/$(1)/equiv_place/passed
$(1)_equiv_place_rule: build/$(1)/equiv_place_rule/passed
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typ.lib build/$(1)/$(1)_fast.lib: build/$(1)/abstract.done ;
endef
$(foreach block,$(BLOCKS),$(eval $(call block_targets,$(block))))

include flow/lib/backend.mk

# What CI runs of the flow
.PHONY: flow-ci
flow-ci: rml_vote_place_global rml_vote_check_floorplan rml_vote_equiv_place rml_vote_equiv_place_rule
