# Metal-only ECO of the top

ECO1_DIR = $(call run_dir,cse_top)-eco1
ECO1_PATCH = flow/cse_top.eco1.tcl
eco1_env = $(call stage_env,cse_top) RUN_DIR=$(ECO1_DIR) ECO_PATCH=$(ECO1_PATCH)

# Run one step of the ECO
# Arguments: step, script, settings
define eco1_step
@mkdir -p $(ECO1_DIR)/logs
@echo "cse_top-$(REVISION)-eco1 $(1): running"
@start=$$(date +%s); \
$(eco1_env) $(3) $(call pnr_run,$(2),$(ECO1_DIR)/logs/$(1).log) > /dev/null 2>&1 || \
  { grep '^metal_eco' $(ECO1_DIR)/logs/$(1).log || tail -n 30 $(ECO1_DIR)/logs/$(1).log; \
    echo "cse_top-$(REVISION)-eco1 $(1): failed, see logs/$(1).log"; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1) $$seconds s" >> $(ECO1_DIR)/logs/times.txt; \
echo "cse_top-$(REVISION)-eco1 $(1): done in $$seconds s"
endef

# Start from the base-layer top's final layout, fill included
# The DEF copy is the sign-off's start, because its database reader is older than the flow's. The copies are made
# only where the contents differ, so that an unchanged layout redoes nothing after them.
$(ECO1_DIR)/frozen.start.odb: $(call run_dir,cse_top)/final.odb
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(ECO1_DIR)/frozen.start.def: $(call run_dir,cse_top)/final.def
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Keep the base layers' scan chains
# The patch moves no scan input, so the chain report of the base-layer top holds for the result, which the scan
# shift check then proves.
$(ECO1_DIR)/reports/scan_chains.txt: $(call run_dir,cse_top)/reports/scan_chains.txt
	@mkdir -p $(@D)
	@cp $< $@

# Patch, route and fill
$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def &: $(ECO1_DIR)/frozen.start.odb flow/metal_eco.tcl $(ECO1_PATCH) \
    flow/common.tcl flow/cse_top.cfg.tcl $(SDC_cse_top) $(SLICE_VIEWS)
	$(call eco1_step,metal_eco,flow/metal_eco.tcl)

# Write the netlist and parasitics as for the top
$(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef &: $(ECO1_DIR)/final.odb flow/extract.tcl flow/common.tcl \
    flow/cse_top.cfg.tcl $(SLICE_VIEWS)
	$(call eco1_step,extract,flow/extract.tcl)

# Stream the layout
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def flow/gds.py $(GDS_cse_top)
	@echo "cse_top-$(REVISION)-eco1 gds: running"
	@$(PYTHON_EXE) flow/gds.py --def $< --top cse_top --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(LEFS_cse_top) \
	  --gds $(GDS_cse_top) --allow-empty 'fake.*' --out $@ > $(ECO1_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(ECO1_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO1_DIR)/logs/gds.log

# Time the start and the result at every corner
$(ECO1_DIR)/reports/eco1_timing.txt: $(ECO1_DIR)/frozen.start.odb $(ECO1_DIR)/final.odb flow/metal_eco_timing.tcl \
    $(ECO1_PATCH) flow/common.tcl flow/cse_top.cfg.tcl $(SDC_cse_top) $(SLICE_VIEWS)
	$(call eco1_step,timing_start,flow/metal_eco_timing.tcl,DATABASE=$(ECO1_DIR)/frozen.start.odb TIMING_LABEL=start)
	$(call eco1_step,timing_final,flow/metal_eco_timing.tcl,DATABASE=$(ECO1_DIR)/final.odb TIMING_LABEL=final \
	  TIMING_START=$(ECO1_DIR)/reports/eco1_timing_start.txt TIMING_REPORT=$@)

# Name the targets
.PHONY: top-eco1 top-eco1-bad
top-eco1: $(ECO1_DIR)/final.v $(ECO1_DIR)/final.gds $(ECO1_DIR)/reports/eco1_timing.txt \
    $(ECO1_DIR)/frozen.start.def $(ECO1_DIR)/reports/scan_chains.txt
	@grep '^summary:' $(ECO1_DIR)/reports/eco1_nets.txt $(ECO1_DIR)/reports/eco1_layers.txt \
	  $(ECO1_DIR)/reports/eco1_timing.txt

# Damage the patched layout, which the stage's checks must fail
# The case moves, resizes, removes and adds one cell each, puts one patched pin back on its old net and takes the
# wires off a clock net, which the net list must show outside the patch.
top-eco1-bad: $(ECO1_DIR)/frozen.start.odb tests/cases/metal_eco_bad.tcl
	@echo "cse_top-$(REVISION)-eco1: patching with a damaged layout, which must fail"
	@folder=$(ECO1_DIR)/bad; rm -rf $$folder; mkdir -p $$folder/logs; \
	  if $(eco1_env) RUN_DIR=$$folder ECO_START=$< ECO_CASE=tests/cases/metal_eco_bad.tcl \
	    $(call pnr_run,flow/metal_eco.tcl,$$folder/logs/metal_eco.log) > /dev/null 2>&1; then \
	    echo "top-eco1-bad: the stage passed a damaged layout"; exit 1; fi; \
	  grep -E '^(metal_eco|metal-eco-bad):' $$folder/logs/metal_eco.log; \
	  for fault in 'was moved' 'was resized' 'was removed' 'was added' 'patched pin' 'wiring faults'; do \
	    grep -q "^metal_eco: .*$$fault" $$folder/logs/metal_eco.log || \
	      { echo "top-eco1-bad: no fault '$$fault'"; exit 1; }; done; \
	  grep -q '^changed .* CLOCK *not eco' $$folder/reports/eco1_nets.txt || \
	    { echo "top-eco1-bad: the net list missed the clock net"; exit 1; }; \
	  test ! -f $$folder/final.odb || { echo "top-eco1-bad: the stage wrote a final layout"; exit 1; }; \
	  echo "top-eco1-bad: the stage failed as it must"

# Draw the ECO'd top
runs/cse_top-$(REVISION)-eco1.final.png: $(ECO1_DIR)/final.def flow/picture.tcl flow/cse_top.cfg.tcl
	@echo "cse_top-$(REVISION)-eco1: drawing $@"
	@$(call stage_env,cse_top) RUN_DIR=$(ECO1_DIR) PICTURE=$@ PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(ECO1_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(ECO1_DIR)/logs/picture.log; exit 1; }

.PHONY: top-eco1-picture
top-eco1-picture: runs/cse_top-$(REVISION)-eco1.final.png
