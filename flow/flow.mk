# Placement flow by level

REVISION ?= base
FLOW_THREADS ?= 8
RUN_ROOT ?= build

# Default to the open tools
PNR ?= openroad
pnr_run ?= $(PNR) -exit -no_init -threads $(FLOW_THREADS) -log $(2) $(1)
PICTURE_TOOL ?= openroad -no_init -exit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# List stages, inputs and settings
FLOW_STAGES := floorplan taps grid spares scan_swap global_place scan_stitch place cts route eco
input_floorplan := netlist
input_taps := floorplan
input_grid := taps
input_spares := grid
input_scan_swap := spares
input_global_place := scan_swap
input_scan_stitch := global_place
input_place := scan_stitch
settings_floorplan := floorplan
settings_taps := taps
settings_grid := grid
settings_spares := spares
settings_scan_swap := scan
settings_global_place := place
settings_scan_stitch := scan
settings_place := repair
input_cts := place
input_route := cts
settings_cts := cts|repair|report|scan
settings_route := route|cts|repair|report|scan
input_eco := route
settings_eco := eco|route|cts|repair|report|scan

# Speed grade
# GRADE=1125 is the released 1.125 GHz grade and GRADE=1200 the 1.2 GHz one. A grade's configurations, build folders,
# constraints and settings carry its tag (cse_slice_1200-base), except those of the 1.125 GHz grade, which keep the
# names they were released under. The 1.2 GHz grade's settings are flow/LEVEL_1200.cfg.tcl, read after the level's.
GRADE ?= 1125
export GRADE
ifeq ($(filter 1125 1200,$(GRADE)),)
$(error GRADE must be 1125 or 1200, not $(GRADE))
endif
GRADE_TAG := $(if $(filter 1125,$(GRADE)),,_$(GRADE))
GRADE_CFG_cse_slice := $(if $(GRADE_TAG),flow/cse_slice$(GRADE_TAG).cfg.tcl)
GRADE_CFG_cse_top := $(if $(GRADE_TAG),flow/cse_top$(GRADE_TAG).cfg.tcl)

# Four-slice top
# cse_top4 is built in the 1.125 GHz grade only, and has no grade settings. Its settings file reads the eight-slice top's first and changes only
# what it names, so its stages depend on both files.
BASE_CFG_cse_top4 := flow/cse_top.cfg.tcl
GRADE_CFG_cse_top4 :=

run_dir = $(RUN_ROOT)/$(1)$(GRADE_TAG)-$(REVISION)
NETLIST_cse_slice ?= $(call run_dir,cse_slice)/synth/synth.v
NETLIST_cse_top ?= $(call run_dir,cse_top)/synth/synth.v
NETLIST_cse_top4 ?= $(call run_dir,cse_top4)/synth/synth.v
SDC_cse_slice ?= constraints/cse_slice$(GRADE_TAG).func.sdc
SDC_cse_top ?= constraints/cse_top$(GRADE_TAG).func.sdc
SDC_cse_top4 ?= constraints/cse_top4.func.sdc
SLICE_ABSTRACT ?= $(call run_dir,cse_slice)/abstract
SLICE_VIEWS := $(SLICE_ABSTRACT)/cse_slice.lef $(SLICE_ABSTRACT)/cse_slice.slow.lib
VIEWS_cse_slice :=
VIEWS_cse_top := $(SLICE_VIEWS)
VIEWS_cse_top4 := $(SLICE_VIEWS)

DERIVE_PINS ?= 0
stage_env = LEVEL=$(1) REVISION=$(REVISION) GRADE=$(GRADE) RUN_DIR=$(call run_dir,$(1)) FLOW_THREADS=$(FLOW_THREADS) DERIVE_PINS=$(DERIVE_PINS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SLICE_ABSTRACT=$(SLICE_ABSTRACT)

# Run one stage
define run_stage
@mkdir -p $(call run_dir,$(1))/logs
@echo "$(1)$(GRADE_TAG)-$(REVISION) $(2): running"
@start=$$(date +%s); \
$(call stage_env,$(1)) $(3) $(call pnr_run,flow/$(4).tcl,$(call run_dir,$(1))/logs/$(2).log) > /dev/null 2>&1 || \
  { tail -n 30 $(call run_dir,$(1))/logs/$(2).log; echo "$(1)$(GRADE_TAG)-$(REVISION) $(2): failed, see logs/$(2).log"; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(2) $$seconds s" >> $(call run_dir,$(1))/logs/times.txt; \
echo "$(1)$(GRADE_TAG)-$(REVISION) $(2): done in $$seconds s"
endef

# Write a content stamp
# The stamp changes only with the content of the inputs and settings, so new dates alone redo nothing.
define write_stamp
@mkdir -p $(dir $@)
@{ md5sum $(filter-out FORCE %.cfg.tcl,$^); grep -hE '^set (design|$(2))_' $(BASE_CFG_$(1)) $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(1)$(GRADE_TAG)-$(REVISION) $(notdir $(basename $@)): inputs changed"; fi
endef

stage_input = $(if $(filter netlist,$(input_$(2))),$(NETLIST_$(1)),$(call run_dir,$(1))/$(input_$(2)).odb)

# Define the stage rules
define stage_rules
$(call run_dir,$(1))/$(2).odb: $(call run_dir,$(1))/stamps/$(2).sum
	$$(call run_stage,$(1),$(2),,$(2))

$(call run_dir,$(1))/stamps/$(2).sum: $(call stage_input,$(1),$(2)) flow/$(2).tcl flow/common.tcl \
    $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)) $(SDC_$(1)) $(VIEWS_$(1)) $(if $(filter floorplan,$(2)),$(wildcard views/$(1).pins)) FORCE
	$$(call write_stamp,$(1),$(settings_$(2)))
endef

# Define the level rules
define level_rules
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(1),$(stage))))

$(call run_dir,$(1))/reports/place_summary.txt: $(call run_dir,$(1))/stamps/report.sum
	$$(call run_stage,$(1),report,,report)

$(call run_dir,$(1))/stamps/report.sum: $(call run_dir,$(1))/place.odb flow/report.tcl flow/common.tcl \
    $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)) $(SDC_$(1)) $(VIEWS_$(1)) FORCE
	$$(call write_stamp,$(1),report)

$(call run_dir,$(1))/reports/check_floorplan.txt: $(call run_dir,$(1))/place.odb scripts/check_floorplan.tcl \
    $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)) $(SDC_$(1))
	@echo "$(1)$(GRADE_TAG)-$(REVISION): checking floorplan and scan"
	@$(call stage_env,$(1)) DATABASE=$(call run_dir,$(1))/place.odb $$(call pnr_run,scripts/check_floorplan.tcl,$$@.log) \
	  > /dev/null 2>&1 || { grep -E '^(PASS|FAIL|OPEN)|passed|rror' $$@.log; exit 1; }
	@grep -E '^(PASS|FAIL|OPEN)' $$@.log | tee $$@

runs/$(1)$(GRADE_TAG)-$(REVISION).%.png: $(call run_dir,$(1))/%.odb flow/picture.tcl $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1))
	@echo "$(1)$(GRADE_TAG)-$(REVISION): drawing $$@"
	@$(call stage_env,$(1)) PICTURE=$$@ PICTURE_STAGE=$$* QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl \
	  > $(call run_dir,$(1))/logs/picture.log 2>&1 || { tail -n 20 $(call run_dir,$(1))/logs/picture.log; exit 1; }
endef

$(eval $(call level_rules,cse_slice))
$(eval $(call level_rules,cse_top))
$(eval $(call level_rules,cse_top4))

# Write the slice views
$(SLICE_ABSTRACT)/cse_slice.slow.lib: $(call run_dir,cse_slice)/stamps/abstract.sum
	$(call run_stage,cse_slice,abstract_slow,CORNER=slow,abstract)
	$(call run_stage,cse_slice,abstract_fast,CORNER=fast,abstract)
	$(call run_stage,cse_slice,abstract_typical,CORNER=typical,abstract)

$(SLICE_ABSTRACT)/cse_slice.lef: $(SLICE_ABSTRACT)/cse_slice.slow.lib

$(call run_dir,cse_slice)/stamps/abstract.sum: $(call run_dir,cse_slice)/final.odb flow/abstract.tcl flow/common.tcl \
    flow/cse_slice.cfg.tcl $(GRADE_CFG_cse_slice) $(SDC_cse_slice) FORCE
	$(call write_stamp,cse_slice,abstract)

# Test the check on damage
$(call run_dir,cse_slice)/bad.odb: $(call run_dir,cse_slice)/place.odb tests/cases/floorplan_bad.tcl
	@$(call stage_env,cse_slice) $(call pnr_run,tests/cases/floorplan_bad.tcl,$(call run_dir,cse_slice)/logs/bad.log) \
	  > /dev/null 2>&1 || { tail -n 20 $(call run_dir,cse_slice)/logs/bad.log; exit 1; }

# Stream the layout
PYTHON_EXE ?= python3
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_VTS := L R SL
KIT_MACROS := fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_cse_slice := $(KIT_LEFS)
LEFS_cse_top := $(KIT_LEFS) $(SLICE_ABSTRACT)/cse_slice.lef
LEFS_cse_top4 := $(LEFS_cse_top)
GDS_cse_slice := $(KIT_GDS)
GDS_cse_top := $(KIT_GDS) $(call run_dir,cse_slice)/final.gds
GDS_cse_top4 := $(GDS_cse_top)

# The kit ships no layout for the fake memories, so their cells stay empty.
# The final layout is the one that repeater recovery hands on.
define gds_rules
$(call run_dir,$(1))/final.odb $(call run_dir,$(1))/final.def &: $(call run_dir,$(1))/recover.odb FORCE
	$$(call final_layout,$(1))

$(call run_dir,$(1))/final.gds: $(call run_dir,$(1))/final.def flow/gds.py $(GDS_$(1))
	@echo "$(1)$(GRADE_TAG)-$(REVISION) gds: running"
	@$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(LEFS_$(1)) \
	  --gds $(GDS_$(1)) --allow-empty 'fake.*' --out $$@ > $(call run_dir,$(1))/logs/gds.log 2>&1 || \
	  { tail -n 20 $(call run_dir,$(1))/logs/gds.log; exit 1; }
	@grep '^gds:' $(call run_dir,$(1))/logs/gds.log
endef

$(eval $(call gds_rules,cse_slice))
$(eval $(call gds_rules,cse_top))
$(eval $(call gds_rules,cse_top4))

# Write the final netlist and parasitics
define extract_rules
$(call run_dir,$(1))/final.v $(call run_dir,$(1))/final.spef &: $(call run_dir,$(1))/stamps/extract.sum
	$$(call run_stage,$(1),extract,,extract)

$(call run_dir,$(1))/stamps/extract.sum: $(call run_dir,$(1))/final.odb flow/extract.tcl flow/common.tcl \
    $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)) $(VIEWS_$(1)) FORCE
	$$(call write_stamp,$(1),route)
endef

$(eval $(call extract_rules,cse_slice))
$(eval $(call extract_rules,cse_top))
$(eval $(call extract_rules,cse_top4))

# Name the targets
.PHONY: slice-cts slice-route slice-eco slice-gds slice-extract top-cts top-route top-eco top-gds top-extract
slice-cts: $(call run_dir,cse_slice)/cts.odb
	@cat $(call run_dir,cse_slice)/reports/cts_summary.txt

slice-route: $(call run_dir,cse_slice)/route.odb
	@cat $(call run_dir,cse_slice)/reports/route_summary.txt

slice-eco: $(call run_dir,cse_slice)/eco.odb
	@cat $(call run_dir,cse_slice)/reports/eco_summary.txt

slice-gds: $(call run_dir,cse_slice)/final.gds

slice-extract: $(call run_dir,cse_slice)/final.spef

top-cts: $(call run_dir,cse_top)/cts.odb
	@cat $(call run_dir,cse_top)/reports/cts_summary.txt

top-route: $(call run_dir,cse_top)/route.odb
	@cat $(call run_dir,cse_top)/reports/route_summary.txt

top-eco: $(call run_dir,cse_top)/eco.odb
	@cat $(call run_dir,cse_top)/reports/eco_summary.txt

top-gds: $(call run_dir,cse_top)/final.gds

top-extract: $(call run_dir,cse_top)/final.spef

.PHONY: top4-place top4-cts top4-route top4-eco top4-recover top4-gds top4-extract top4-check top4-picture
top4-place: $(call run_dir,cse_top4)/reports/place_summary.txt
	@cat $<

top4-cts: $(call run_dir,cse_top4)/cts.odb
	@cat $(call run_dir,cse_top4)/reports/cts_summary.txt

top4-route: $(call run_dir,cse_top4)/route.odb
	@cat $(call run_dir,cse_top4)/reports/route_summary.txt

top4-eco: $(call run_dir,cse_top4)/eco.odb
	@cat $(call run_dir,cse_top4)/reports/eco_summary.txt

top4-recover: $(call run_dir,cse_top4)/recover.odb
	@cat $(call run_dir,cse_top4)/reports/recover_summary.txt

top4-gds: $(call run_dir,cse_top4)/final.gds

top4-extract: $(call run_dir,cse_top4)/final.spef

top4-check: $(call run_dir,cse_top4)/reports/check_floorplan.txt

top4-picture: runs/cse_top4-$(REVISION).place.png

.PHONY: slice-place top-place slice-abstract slice-check top-check slice-picture top-picture place-pictures final-pictures \
  check-floorplan-bad check-flow-bad FORCE
FORCE:

slice-place: $(call run_dir,cse_slice)/reports/place_summary.txt
	@cat $<

slice-abstract: $(SLICE_VIEWS)

top-place: $(call run_dir,cse_top)/reports/place_summary.txt
	@cat $<

slice-check: $(call run_dir,cse_slice)/reports/check_floorplan.txt

top-check: $(call run_dir,cse_top)/reports/check_floorplan.txt

slice-picture: runs/cse_slice$(GRADE_TAG)-$(REVISION).place.png

top-picture: runs/cse_top$(GRADE_TAG)-$(REVISION).place.png

place-pictures: slice-picture top-picture

final-pictures: runs/cse_slice$(GRADE_TAG)-$(REVISION).final.png runs/cse_top$(GRADE_TAG)-$(REVISION).final.png

check-floorplan-bad: $(call run_dir,cse_slice)/bad.odb
	@echo "cse_slice-$(REVISION): checking a damaged floorplan, which must fail"
	@if $(call stage_env,cse_slice) DATABASE=$< $(call pnr_run,scripts/check_floorplan.tcl,$<.log) > /dev/null 2>&1; then \
	  grep -E '^(PASS|FAIL|OPEN)' $<.log; echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	else \
	  grep -E '^FAIL' $<.log; echo "check-floorplan-bad: the check failed as it must"; \
	fi
	@echo "cse_slice-$(REVISION): checking the placed slice with a passing item listed open, which must fail"
	@log=$(call run_dir,cse_slice)/open_bad.log; \
	  if $(call stage_env,cse_slice) DATABASE=$(call run_dir,cse_slice)/place.odb \
	    CHECK_OPEN='{pin sides} {listed open to test the check}' $(call pnr_run,scripts/check_floorplan.tcl,$$log) \
	    > /dev/null 2>&1; then \
	    grep -E '^(PASS|FAIL|OPEN)' $$log; echo "check-floorplan-bad: a passing item listed open passed"; exit 1; fi; \
	  grep -E '^FAIL' $$log; \
	  [ "$$(grep -c '^FAIL' $$log)" -eq 1 ] && grep -q '^FAIL pin sides:.*listed open' $$log || \
	    { echo "check-floorplan-bad: the check did not fail on the listed item alone"; exit 1; }; \
	  echo "check-floorplan-bad: the listed item that passes failed as it must"

# Move the four-slice top's slices to an origin of 8.64 um and one west pin a track north
$(call run_dir,cse_top4)/bad.odb: $(call run_dir,cse_top4)/place.odb tests/cases/floorplan_bad_top4.tcl
	@$(call stage_env,cse_top4) $(call pnr_run,tests/cases/floorplan_bad_top4.tcl,$(call run_dir,cse_top4)/logs/bad.log) \
	  > /dev/null 2>&1 || { tail -n 20 $(call run_dir,cse_top4)/logs/bad.log; exit 1; }

.PHONY: check-floorplan-top4-bad
check-floorplan-top4-bad: $(call run_dir,cse_top4)/bad.odb
	@echo "cse_top4-$(REVISION): checking a floorplan with the slices at x = 8.64 um and a moved west pin, which must fail"
	@log=$<.log; if $(call stage_env,cse_top4) DATABASE=$< $(call pnr_run,scripts/check_floorplan.tcl,$$log) > /dev/null 2>&1; then \
	  grep -E '^(PASS|FAIL)' $$log; echo "check-floorplan-top4-bad: the check passed a damaged floorplan"; exit 1; fi; \
	  grep -E '^FAIL' $$log; \
	  [ "$$(grep -c '^FAIL' $$log)" -eq 2 ] && grep -q '^FAIL strap clearance:' $$log && grep -q '^FAIL west pins:.*[{ ]clk ' $$log || \
	    { echo "check-floorplan-top4-bad: the check did not fail on the straps and the west pin alone"; exit 1; }; \
	  echo "check-floorplan-top4-bad: the check failed as it must"

# Feed bad inputs to the flow checks
check-flow-bad: $(call run_dir,cse_slice)/place.odb tests/cases/flow_bad_inputs.tcl
	@echo "cse_slice-$(REVISION): feeding bad inputs to the flow checks, which must fail"
	@$(call stage_env,cse_slice) $(call pnr_run,tests/cases/flow_bad_inputs.tcl,$(call run_dir,cse_slice)/logs/flow_bad.log) \
	  > /dev/null 2>&1 || { grep '^flow-bad:' $(call run_dir,cse_slice)/logs/flow_bad.log || \
	  tail -n 20 $(call run_dir,cse_slice)/logs/flow_bad.log; exit 1; }
	@grep '^flow-bad:' $(call run_dir,cse_slice)/logs/flow_bad.log

# Pin files
# views/cse_slice.pins and views/cse_top.pins are the block's pin contract. scripts/write_pins.tcl wrote them from the
# base floorplans of commit c44b704, which placed the pins from the netlists (DERIVE_PINS=1), and every revision
# places its pins from them. No target writes them again.

# Repeater recovery
include flow/recover.mk
