# Skiddaw-CSE build

REVISION ?= base
export REVISION

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.DEFAULT_GOAL := place

.PHONY: place synth bench bench-slice bench-top early ci equiv-placed check-floorplan sim sim-bad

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

# Continuous integration
# Bench and mutants on both levels, the bench in the four-state simulator with the RTL's assertions, then the
# slice's synthesis and placement, its equivalence with the RTL, the early sign-off of both levels, and the checks
# of floorplan and flow on good and bad inputs.
ci:
	$(SIGNOFF) run signoff/cse_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/cse_slice-base.ci
	$(SIGNOFF) run signoff/cse_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/cse_top-base.ci
	$(MAKE) sim sim-bad
	$(MAKE) synth-top
	$(MAKE) early
	$(MAKE) equiv-placed
	$(MAKE) check-floorplan check-flow-bad

# Run every bench run in the four-state simulator, with the RTL's assertions on
SIM_DIR = build/sim-$(REVISION)
SIM_RUNS = python3 scripts/bench_list.py designs/cse_top-$(REVISION).json runs

$(SIM_DIR)/files.f: designs/cse_top-$(REVISION).json scripts/bench_list.py
	@mkdir -p $(@D)
	@python3 scripts/bench_list.py $< files > $@

sim: $(SIM_DIR)/files.f
	@$(SIM_RUNS) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  $(call sim_run,$<,tb_cse,1) $$args +period_ns=0.88889 > $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	    tail -n 5 $(SIM_DIR)/$$name.log; echo "sim: $$args failed"; exit 1; fi; \
	  echo "sim: $$args passed"; \
	done

# Show that a failing run fails the target
sim-bad: $(SIM_DIR)/files.f
	@if $(call sim_run,$<,tb_cse,1) +test=no_such_test +period_ns=0.88889 > $(SIM_DIR)/bad.log 2>&1 && \
	  [ "$$(tail -n 1 $(SIM_DIR)/bad.log)" = "BENCH PASS" ]; then \
	  echo "sim-bad: an unknown test passed"; exit 1; else echo "sim-bad: an unknown test failed as it must"; fi
