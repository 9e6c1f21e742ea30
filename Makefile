# Skiddaw-CSE build

REVISION ?= base
export REVISION

# The core clock's period by speed grade, for the simulations that the checks run
CORE_PERIOD_NS_1125 = 0.88889
CORE_PERIOD_NS_1200 = 0.83333

include tools/tools.mk
include flow/flow.mk

# Reach the netlists that synthesis writes under the names the flow uses
$(call run_dir,cse_slice)/synth/synth.v: $(SLICE_DIR)/synth/synth.v
	@:

$(call run_dir,cse_top)/synth/synth.v: $(TOP_DIR)/synth/synth.v
	@:

$(call run_dir,cse_top4)/synth/synth.v: $(TOP4_DIR)/synth/synth.v
	@:
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.DEFAULT_GOAL := place

.PHONY: place synth bench bench-slice bench-top early ci equiv-placed check-floorplan sim sim-bad signoff

# Synthesize and place both levels
synth: synth-slice synth-top

place: slice-place slice-abstract top-place slice-check top-check

# Run the sign-off's function checks on the sources
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/cse_slice.toml -D revision=$(REVISION) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/cse_slice-$(REVISION).bench

bench-top:
	$(SIGNOFF) run signoff/cse_top.toml -D revision=$(REVISION) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/cse_top-$(REVISION).bench

# Hold the placed slice's netlist, scan chains included, to the RTL
equiv-placed: $(call run_dir,cse_slice)/place.odb
	$(MAKE) equiv-slice SLICE_NETLIST=$(abspath $(call run_dir,cse_slice))/place.v

# Judge constraints and taps before routing
early: slice-place
	$(SIGNOFF) run signoff/cse_slice.toml -D revision=$(REVISION) --early $(call run_dir,cse_slice)/place.def \
	  --out $(SIGNOFF_OUT)/cse_slice-$(REVISION).early
	$(SIGNOFF) run signoff/cse_top.toml -D revision=$(REVISION) --early $(call run_dir,cse_top)/synth/synth.v \
	  --out $(SIGNOFF_OUT)/cse_top-$(REVISION).early

check-floorplan: slice-check check-floorplan-bad

# Sign off both grades, both revisions and every level from a clean checkout
# Each revision signs off its slice first, since the top's check of its levels needs the slice's passing run. The
# eight-slice top follows, cse_top-REV or cse_top_1200-REV, and in the 1.125 GHz grade the four-slice top cse_top4-REV
# on the same slices. The project's own checks run on the final databases beside the top sign-offs. Last, the
# revisions' outlines and pins are compared within each grade, for the four-slice top and between the grades.
# With make -j2 two revisions run side by side, each in order, so no more than two top sign-offs run at once, and
# each sign-off run takes SIGNOFF_CORES. The 1.2 GHz grade goes first.
SIGNOFF_RECORD ?=
SIGNOFF_CORES ?= 7
SIGNOFF_GRADES ?= 1200 1125

# SIGNOFF_RELEASE=--release judges every configuration with the release bars
SIGNOFF_RELEASE ?=

# A recording run takes the revisions one after the other. Both runs rewrite runs/signoff.csv when they end, and side
# by side the second dropped the first one's rows.
ifneq ($(SIGNOFF_RECORD),)
.NOTPARALLEL: signoff
endif

SIGNOFF_RUNS = $(foreach grade,$(SIGNOFF_GRADES),signoff-$(grade)-base signoff-$(grade)-varlen)
.PHONY: signoff signoff-revision $(SIGNOFF_RUNS)
signoff: $(SIGNOFF_RUNS)
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) GRADE=$$grade compare-pins || status=1; done; \
	$(if $(filter 1125,$(SIGNOFF_GRADES)),$(MAKE) TOP_LEVEL=cse_top4 compare-pins || status=1;) \
	$(MAKE) compare-pins-bad || status=1; \
	$(if $(and $(filter 1125,$(SIGNOFF_GRADES)),$(filter 1200,$(SIGNOFF_GRADES))),$(MAKE) compare-pins-grades || status=1;) \
	exit $$status

$(SIGNOFF_RUNS):
	$(MAKE) -j1 signoff-revision GRADE=$(word 2,$(subst -, ,$@)) REVISION=$(word 3,$(subst -, ,$@))

# A failed sign-off or check does not stop the steps after it, so that every figure is measured, and the target
# fails at its end. The project's checks run beside the top sign-offs, with their output kept in CHECKS_LOG and shown
# at the end.
CHECKS_LOG = build/checks$(GRADE_TAG)-$(REVISION).log
CHECKS_LOG_TOP4 = build/checks4-$(REVISION).log
SLICE_CONFIG = signoff/cse_slice$(GRADE_TAG).toml
TOP4 = cse_top4-$(REVISION)

ifeq ($(GRADE),1125)
signoff-revision: synth-slice slice-gds slice-abstract
	@failed=""; \
	$(SIGNOFF) run $(SLICE_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(SIGNOFF_RELEASE) || failed="$$failed cse_slice-$(REVISION)"; \
	$(MAKE) synth-top top-gds slice-extract top-extract || exit 1; \
	{ $(MAKE) -k checks check-spares check-spares-bad slice-utilization recover-bad flat-timing flat-timing-bad \
	    idle-power idle-power-bad hold-buffers CHECK_STAGE=final; } > $(CHECKS_LOG) 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/cse_top.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(SIGNOFF_RELEASE) || failed="$$failed cse_top-$(REVISION)"; \
	wait $$checks || failed="$$failed checks-$(REVISION)"; \
	$(MAKE) check-bounds check-bounds-bad >> $(CHECKS_LOG) 2>&1 || failed="$$failed bounds-$(REVISION)"; \
	cat $(CHECKS_LOG); \
	$(MAKE) synth-top4 top4-gds top4-extract top4-check check-floorplan-top4-bad || exit 1; \
	{ $(MAKE) -k TOP_LEVEL=cse_top4 check-cells-top scan-shift-top reset-x-chip reset-x-rtl check-spares-top \
	    check-spares-strips-bad flat-timing flat-timing-bad idle-power idle-power-bad hold-buffers \
	    CHECK_STAGE=final; } > $(CHECKS_LOG_TOP4) 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/cse_top4.toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(SIGNOFF_RELEASE) || failed="$$failed $(TOP4)"; \
	wait $$checks || failed="$$failed checks4-$(REVISION)"; \
	$(MAKE) TOP_LEVEL=cse_top4 check-bounds check-bounds-bad >> $(CHECKS_LOG_TOP4) 2>&1 || failed="$$failed bounds4-$(REVISION)"; \
	cat $(CHECKS_LOG_TOP4); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(REVISION) passed at both levels and on the four-slice top with the project's checks"
else
signoff-revision: synth-slice slice-gds slice-abstract
	@failed=""; \
	$(SIGNOFF) run $(SLICE_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(SIGNOFF_RELEASE) || failed="$$failed cse_slice$(GRADE_TAG)-$(REVISION)"; \
	$(MAKE) synth-top top-gds slice-extract top-extract || exit 1; \
	{ status=0; \
	  $(MAKE) -k checks check-spares check-spares-bad check-spares-strips-bad slice-utilization recover-bad flat-timing \
	    flat-timing-bad idle-power idle-power-bad hold-buffers CHECK_STAGE=final || status=1; \
	  exit $$status; } > $(CHECKS_LOG) 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/cse_top$(GRADE_TAG).toml -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(SIGNOFF_RELEASE) || failed="$$failed cse_top$(GRADE_TAG)-$(REVISION)"; \
	wait $$checks || failed="$$failed checks$(GRADE_TAG)-$(REVISION)"; \
	$(MAKE) check-bounds check-bounds-bad >> $(CHECKS_LOG) 2>&1 || failed="$$failed bounds$(GRADE_TAG)-$(REVISION)"; \
	cat $(CHECKS_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(GRADE_TAG:_%=%)-$(REVISION) passed at both levels with the project's checks"
endif

# Continuous integration
# Bench, mutants and coverage on both levels and on the four-slice top, the bench in the four-state simulator with
# the RTL's assertions, then the slice's synthesis and placement, its
# equivalence with the RTL, the early sign-off of both levels, and the checks of floorplan, flow, cells, scan shift,
# reset and the spare field on good and bad inputs.
ci:
	$(SIGNOFF) run signoff/cse_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/cse_slice-base.ci
	$(SIGNOFF) run signoff/cse_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/cse_top-base.ci
	$(SIGNOFF) run signoff/cse_top4.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/cse_top4-base.ci
	$(MAKE) sim sim-bad
	$(MAKE) synth-top
	$(MAKE) early
	$(MAKE) equiv-placed
	$(MAKE) check-floorplan check-flow-bad
	$(MAKE) check-cells-slice check-cells-bad scan-shift-slice scan-shift-bad reset-x-rtl reset-x-slice reset-x-bad
	$(MAKE) check-spares-slice check-spares-bad

# Run every bench run in the four-state simulator, with the RTL's assertions on
SIM_DESIGN ?= $(if $(filter cse_top4,$(TOP_LEVEL)),cse_top4-$(REVISION),cse_top$(GRADE_TAG)-$(REVISION))
SIM_DIR = build/sim-$(SIM_DESIGN)
SIM_RUNS = python3 scripts/bench_list.py designs/$(SIM_DESIGN).json runs

$(SIM_DIR)/files.f: designs/$(SIM_DESIGN).json scripts/bench_list.py
	@mkdir -p $(@D)
	@python3 scripts/bench_list.py $< files > $@

sim: $(SIM_DIR)/files.f
	@$(SIM_RUNS) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(call sim_run,$<,tb_cse,1) $$args +period_ns=$(CORE_PERIOD_NS_$(GRADE)) > $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	    tail -n 5 $(SIM_DIR)/$$name.log; echo "sim: $$args failed"; exit 1; fi; \
	  echo "sim: $$args passed"; \
	done

# Show that a failing run fails the target
sim-bad: $(SIM_DIR)/files.f
	@if $(call sim_run,$<,tb_cse,1) +test=no_such_test +period_ns=$(CORE_PERIOD_NS_$(GRADE)) > $(SIM_DIR)/bad.log 2>&1 && \
	  [ "$$(tail -n 1 $(SIM_DIR)/bad.log)" = "BENCH PASS" ]; then \
	  echo "sim-bad: an unknown test passed"; exit 1; else echo "sim-bad: an unknown test failed as it must"; fi

# Project checks of cells, scan and reset
# Each check runs on the placed databases and netlists unless CHECK_STAGE names a later stage. They are read as
# they stand, so run make place first.
CHECK_STAGE ?= place
# The checks read the eight-slice top, and TOP_LEVEL=cse_top4 runs them on the four-slice top.
TOP_LEVEL ?= cse_top
CHECK_TOP ?= $(TOP_LEVEL)$(GRADE_TAG)-$(REVISION)
# The benches build the four-slice top under CSE_SLICES=4. The design list, which the RTL checks read, gives it too.
CHECK_DEFINES = $(if $(filter cse_top4,$(TOP_LEVEL)),+define+CSE_SLICES=4)
TOP_RUN_DIR = $(RUN_ROOT)/$(CHECK_TOP)
CHECK_DIR = build/checks$(patsubst cse_top%,%,$(CHECK_TOP))
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
NETLIST_MODELS = $(wildcard models/cells/*.v) $(wildcard models/macros/*.v)
RTL_CHECK_FILES = python3 scripts/bench_list.py designs/$(SIM_DESIGN).json files | grep -v '^tb/'
SLICE_CHECK_NETLIST = $(call run_dir,cse_slice)/$(CHECK_STAGE).v
TOP_CHECK_NETLIST = $(TOP_RUN_DIR)/$(CHECK_STAGE).v
TOP_NETLISTS = $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
SLICE_CHAINS = $(call run_dir,cse_slice)/reports/scan_chains.txt
TOP_CHAINS = $(TOP_RUN_DIR)/reports/scan_chains.txt

.PHONY: checks check-cells check-cells-slice check-cells-top check-cells-bad scan-shift scan-shift-slice \
  scan-shift-top scan-shift-bad reset-x reset-x-rtl reset-x-slice reset-x-chip reset-x-bad

checks: check-cells check-cells-bad scan-shift scan-shift-bad reset-x reset-x-bad

# Run the layout checks on THREADS rather than the flow's FLOW_THREADS
cells_env = $(call stage_env,$(1)) FLOW_THREADS=$(THREADS)

# Arguments: level, database, folder
define cells_check
	@test -f $(2) || { echo "check-cells: $(2) is missing"; exit 1; }
	@echo "$(1)$(GRADE_TAG)-$(REVISION): checking cells, clock gates and layers of $(2)"
	@mkdir -p $(3)/reports; log=$(3)/reports/check_cells.log; \
	  $(call cells_env,$(1)) DATABASE=$(2) $(call pnr_run,scripts/check_cells.tcl,$$log) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $$log | tee $(3)/reports/check_cells.txt; \
	  [ $$status -eq 0 ] || { grep -i 'error' $$log; echo "$(1)$(GRADE_TAG)-$(REVISION): cell check failed"; exit 1; }
endef

check-cells: check-cells-slice check-cells-top

check-cells-slice:
	$(call cells_check,cse_slice,$(call run_dir,cse_slice)/$(CHECK_STAGE).odb,$(call run_dir,cse_slice))

check-cells-top:
	$(call cells_check,$(TOP_LEVEL),$(TOP_RUN_DIR)/$(CHECK_STAGE).odb,$(TOP_RUN_DIR))

# Damage the slice's cell mix, clock gating and layers
check-cells-bad:
	@echo "cse_slice$(GRADE_TAG)-$(REVISION): checking a damaged database, which must fail"
	@$(call cells_env,cse_slice) $(call pnr_run,tests/cases/cells_bad.tcl,$(call run_dir,cse_slice)/logs/cells_bad.log) \
	  > /dev/null 2>&1 || { tail -n 20 $(call run_dir,cse_slice)/logs/cells_bad.log; exit 1; }
	@grep '^cells-bad:' $(call run_dir,cse_slice)/logs/cells_bad.log
	@log=$(call run_dir,cse_slice)/logs/cells_bad_check.log; database=$(call run_dir,cse_slice)/cells_bad.odb; \
	  if $(call cells_env,cse_slice) DATABASE=$$database $(call pnr_run,scripts/check_cells.tcl,$$log) > /dev/null 2>&1; then \
	    grep -E '^(PASS|FAIL)' $$log; echo "check-cells-bad: the check passed a damaged database"; exit 1; fi; \
	  grep -E '^FAIL' $$log; \
	  for item in "vt mix" "gated flops" "wire layers"; do \
	    grep -q "^FAIL $$item:" $$log || { echo "check-cells-bad: $$item did not fail"; exit 1; }; done; \
	  echo "check-cells-bad: the check failed as it must"

# Raise the recovery's setup margin above the layout's, which its check must fail
.PHONY: recover-bad
recover-bad: $(call run_dir,cse_slice)/eco.odb tests/cases/recover_bad.tcl
	@echo "cse_slice$(GRADE_TAG)-$(REVISION): recovery with a margin above the layout's, which must fail"
	@folder=$(call run_dir,cse_slice)/recover_bad; mkdir -p $$folder/logs; \
	  $(call stage_env,cse_slice) RUN_DIR=$$folder RECOVER_INPUT=$< RECOVER_CASE=tests/cases/recover_bad.tcl \
	    $(call pnr_run,flow/recover.tcl,$$folder/logs/recover.log) > /dev/null 2>&1 || \
	    { tail -n 20 $$folder/logs/recover.log; echo "recover-bad: the stage stopped"; exit 1; }; \
	  grep -E '^recover-bad:|^\[.*\] (margin check|final layout)' $$folder/logs/recover.log; \
	  grep -q '^final layout: eco.odb kept' $$folder/reports/recover_summary.txt && \
	    test -s $$folder/reports/recover_misses.txt || \
	    { echo "recover-bad: the check passed a layout under the margin"; exit 1; }; \
	  echo "recover-bad: the check failed as it must"

# Write the kit's cell models under every Vt name of the netlists
# The top's netlist joins the list once the top is placed, so the slice's checks run without it.
CELL_NETLISTS = $(SLICE_CHECK_NETLIST) $(wildcard $(TOP_CHECK_NETLIST))

$(CHECK_DIR)/cells.v: scripts/cell_models.py $(CELL_NETLISTS)
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $@ $(CELL_NETLISTS)

# Write a netlist file list
# Timing checks are off, because none of these checks needs delays.
# Arguments: folder, options, netlists, testbench
define netlist_files
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_NETLIST_OPTIONS) $(2) $(CHECK_DIR)/cells.v $(NETLIST_MODELS) $(3) $(4) > $(1)/files.f
endef

# Run a check simulation and judge its last line
# Arguments: name, folder, top, verdict
define check_sim
	@start=$$(date +%s); \
	  { $(call sim_run,$(2)/files.f,$(3),1) 2>&1; echo $$? > $(2)/status; } | tee $(2)/sim.log | \
	  grep -E '^(PASS|FAIL|ERROR)|^(scan shift|reset x):'; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(cat $(2)/status)" -ne 0 ] || [ "$$(tail -n 1 $(2)/sim.log)" != "$(4)" ]; then \
	    echo "$(1): failed after $$seconds s, see $(2)/sim.log"; exit 1; fi; \
	  echo "$(1): passed in $$seconds s"
endef

# Run a check simulation that must fail on the given line
# Arguments: name, folder, top, verdict of a pass, expected failure
define check_sim_bad
	@$(call sim_run,$(2)/files.f,$(3),1) > $(2)/sim.log 2>&1; status=$$?; \
	  grep -E '^FAIL' $(2)/sim.log; \
	  if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(2)/sim.log)" = "$(4)" ]; then \
	    echo "$(1): the damaged design passed"; exit 1; fi; \
	  grep -q '$(5)' $(2)/sim.log || { tail -n 20 $(2)/sim.log; echo "$(1): failed, but not on $(5)"; exit 1; }; \
	  echo "$(1): failed as it must"
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: folder = $(CHECK_DIR)/scan-slice
scan-shift-slice: $(CHECK_DIR)/cells.v
	@echo "cse_slice$(GRADE_TAG)-$(REVISION): shifting every scan chain of $(SLICE_CHECK_NETLIST)"
	@mkdir -p $(folder)
	@python3 scripts/scan_chains.py --netlist $(SLICE_CHECK_NETLIST) --report $(SLICE_CHAINS) \
	  --out $(folder)/scan_chains.svh
	$(call netlist_files,$(folder),+incdir+$(folder),$(SLICE_CHECK_NETLIST),tests/scan/scan_shift_tb.sv)
	$(call check_sim,scan-shift-slice,$(folder),scan_shift_tb,SCAN SHIFT PASS)

# The top's chains 0 to 31, or 0 to 15 at four slices, run through the slice netlists
scan-shift-top: folder = $(CHECK_DIR)/scan-top
scan-shift-top: $(CHECK_DIR)/cells.v
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): shifting every scan chain of $(TOP_CHECK_NETLIST) with the slice netlists"
	@mkdir -p $(folder)
	@python3 scripts/scan_chains.py --netlist $(TOP_CHECK_NETLIST) --report $(TOP_CHAINS) \
	  --block-netlist $(SLICE_CHECK_NETLIST) --block-report $(SLICE_CHAINS) --out $(folder)/scan_chains.svh
	$(call netlist_files,$(folder),+define+SCAN_TOP $(CHECK_DEFINES) +incdir+$(folder),$(TOP_NETLISTS),\
	  tests/scan/scan_shift_tb.sv)
	$(call check_sim,scan-shift-top,$(folder),scan_shift_tb,SCAN SHIFT PASS)

# Cut chain 2 of the slice and expect the chains of the intact netlist
scan-shift-bad: folder = $(CHECK_DIR)/scan-bad
scan-shift-bad: $(CHECK_DIR)/cells.v
	@echo "cse_slice$(GRADE_TAG)-$(REVISION): shifting a netlist with chain 2 cut, which must fail"
	@mkdir -p $(folder)
	@python3 scripts/scan_chains.py --netlist $(SLICE_CHECK_NETLIST) --report $(SLICE_CHAINS) \
	  --out $(folder)/scan_chains.svh > $(folder)/chains.log
	@python3 tests/cases/scan_cut.py $(SLICE_CHECK_NETLIST) $(SLICE_CHAINS) 2 $(folder)/cse_slice.v
	$(call netlist_files,$(folder),+incdir+$(folder),$(folder)/cse_slice.v,tests/scan/scan_shift_tb.sv)
	$(call check_sim_bad,scan-shift-bad,$(folder),scan_shift_tb,SCAN SHIFT PASS,^FAIL chain 2:)
	@! grep -E '^FAIL chain [013]:' $(folder)/sim.log || { echo "scan-shift-bad: an intact chain failed"; exit 1; }

reset-x: reset-x-rtl reset-x-slice reset-x-chip

reset-x-rtl: folder = $(CHECK_DIR)/reset-rtl
reset-x-rtl:
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): four-state reset of the RTL"
	@mkdir -p $(folder)
	@{ $(RTL_CHECK_FILES); echo tests/reset/reset_x_tb.sv; } > $(folder)/files.f
	$(call check_sim,reset-x-rtl,$(folder),reset_x_tb,RESET X PASS)

reset-x-slice: folder = $(CHECK_DIR)/reset-slice
reset-x-slice: $(CHECK_DIR)/cells.v
	@echo "cse_slice$(GRADE_TAG)-$(REVISION): four-state reset of $(SLICE_CHECK_NETLIST)"
	$(call netlist_files,$(folder),+define+RESET_SLICE,$(SLICE_CHECK_NETLIST),tests/reset/reset_x_tb.sv)
	$(call check_sim,reset-x-slice,$(folder),reset_x_tb,RESET X PASS)

reset-x-chip: folder = $(CHECK_DIR)/reset-chip
reset-x-chip: $(CHECK_DIR)/cells.v
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): four-state reset of $(TOP_CHECK_NETLIST) with the slice netlists"
	$(call netlist_files,$(folder),$(CHECK_DEFINES),$(TOP_NETLISTS),tests/reset/reset_x_tb.sv)
	$(call check_sim,reset-x-chip,$(folder),reset_x_tb,RESET X PASS)

# Remove the reset of the staging drain_valid in a copy of the RTL
reset-x-bad: folder = $(CHECK_DIR)/reset-bad
reset-x-bad:
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): four-state reset of RTL without one reset, which must fail"
	@mkdir -p $(folder)
	@python3 tests/cases/reset_x_bad.py rtl $(folder)/rtl
	@{ $(RTL_CHECK_FILES) | sed 's#^rtl/#$(folder)/rtl/#'; echo tests/reset/reset_x_tb.sv; } > $(folder)/files.f
	$(call check_sim_bad,reset-x-bad,$(folder),reset_x_tb,RESET X PASS,^FAIL u_slice0.drain_valid:)

# Reset and crossing bounds of the top, as its sign-off read them
# Each grade's damaged copy carries the other grade's bound, which must fail.
CORE_PERIOD_PS_1125 = 888.89
CORE_PERIOD_PS_1200 = 833.33
WRONG_BOUND_1125 = 0.833000
WRONG_BOUND_1200 = 0.888000
BOUNDS_SDC = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(SIGNOFF_OUT)/$(CHECK_TOP)/timing/$(mode)/$(corner)/effective.sdc))
BOUNDS_BAD_DIR = $(CHECK_DIR)/bounds-bad

.PHONY: check-bounds check-bounds-bad
check-bounds:
	@python3 scripts/check_bounds.py --core-period-ps $(CORE_PERIOD_PS_$(GRADE)) $(BOUNDS_SDC)

check-bounds-bad:
	@mkdir -p $(BOUNDS_BAD_DIR)
	@sdc=$(firstword $(BOUNDS_SDC)); test -f $$sdc || { echo "check-bounds-bad: $$sdc is missing"; exit 1; }; \
	  awk -v wrong=$(WRONG_BOUND_$(GRADE)) 'BEGIN {inside = 0} /^set_max_delay/ {inside = 1; export = 0} \
	    inside && /get_ports \{rst_export_n\}/ {export = 1} \
	    inside && !/\\$$/ {inside = 0; if (!export) sub(/[0-9.]+$$/, wrong)} {print}' $$sdc > $(BOUNDS_BAD_DIR)/effective.sdc; \
	  if python3 scripts/check_bounds.py --core-period-ps $(CORE_PERIOD_PS_$(GRADE)) $(BOUNDS_BAD_DIR)/effective.sdc \
	    > $(BOUNDS_BAD_DIR)/check.log; then cat $(BOUNDS_BAD_DIR)/check.log; \
	    echo "check-bounds-bad: bounds of $(WRONG_BOUND_$(GRADE)) ns passed"; exit 1; fi; \
	  grep '^FAIL' $(BOUNDS_BAD_DIR)/check.log; \
	  [ "$$(grep -c "^FAIL .* is $$(echo '$(WRONG_BOUND_$(GRADE))' | awk '{printf "%.0f", $$1 * 1000}') ps" $(BOUNDS_BAD_DIR)/check.log)" -eq 4 ] || \
	    { echo "check-bounds-bad: the check did not fail on the four core bounds"; exit 1; }; \
	  echo "check-bounds-bad: the copy with $(WRONG_BOUND_$(GRADE)) ns bounds failed as it must"

# Hold buffers by path class
.PHONY: hold-buffers
hold-buffers:
	@for level in cse_slice $(TOP_LEVEL); do \
	  folder=$(call run_dir,cse_slice); [ $$level = cse_slice ] || folder=$(TOP_RUN_DIR); \
	  database=$$folder/$(CHECK_STAGE).odb; \
	  test -f $$database || { echo "hold-buffers: $$database is missing"; exit 1; }; \
	  LEVEL=$$level REVISION=$(REVISION) GRADE=$(GRADE) RUN_DIR=$$folder FLOW_THREADS=$(THREADS) \
	    SLICE_ABSTRACT=$(SLICE_ABSTRACT) DATABASE=$$database REPORT=$$folder/reports/hold_buffers.txt \
	    $(call pnr_run,scripts/hold_buffers.tcl,$$folder/logs/hold_buffers.log) > /dev/null 2>&1 || \
	    { tail -n 20 $$folder/logs/hold_buffers.log; exit 1; }; \
	  cat $$folder/reports/hold_buffers.txt; \
	done

# Global-route estimates against extraction
# The tables of runs/top-route-rc.rst, from the routed database of CORRELATE_LEVEL, which holds its global routes
CORRELATE_LEVEL ?= cse_top
CORRELATE_DIR = $(call run_dir,$(CORRELATE_LEVEL))/correlate

.PHONY: correlate-parasitics
correlate-parasitics:
	@test -f $(call run_dir,$(CORRELATE_LEVEL))/route.odb || \
	  { echo "correlate-parasitics: $(call run_dir,$(CORRELATE_LEVEL))/route.odb is missing"; exit 1; }
	@rm -rf $(CORRELATE_DIR) && mkdir -p $(CORRELATE_DIR)
	@echo "$(CORRELATE_LEVEL)-$(REVISION): timing the global routes and the extracted wires"
	@$(call stage_env,$(CORRELATE_LEVEL)) FLOW_THREADS=$(THREADS) CORRELATE_DB=$(call run_dir,$(CORRELATE_LEVEL))/route.odb \
	  CORRELATE_DIR=$(CORRELATE_DIR) $(call pnr_run,scripts/correlate_parasitics.tcl,$(CORRELATE_DIR)/correlate.log) \
	  > /dev/null 2>&1 || { tail -n 20 $(CORRELATE_DIR)/correlate.log; echo "correlate-parasitics: failed"; exit 1; }
	@python3 scripts/correlate_parasitics.py $(CORRELATE_DIR)

# Flat timing through the hierarchy
include scripts/flat.mk

# Idle against full-load power
include scripts/power.mk

# Outline and pin comparison of the revisions
include scripts/compare.mk

# Slice utilization
include scripts/utilization.mk

# Spare field
include scripts/spares.mk

# Hand-off views
include scripts/handoff.mk
