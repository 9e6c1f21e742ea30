# Skiddaw-CSE build

REVISION ?= base
export REVISION

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.DEFAULT_GOAL := place

.PHONY: place synth bench bench-slice bench-top early ci equiv-placed check-floorplan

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
# Bench and mutants on both levels, then the slice's synthesis and placement, its equivalence with the RTL,
# the early sign-off of both levels, and the checks of floorplan and flow on good and bad inputs.
ci:
	$(SIGNOFF) run signoff/cse_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/cse_slice-base.ci
	$(SIGNOFF) run signoff/cse_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/cse_top-base.ci
	$(MAKE) synth-top
	$(MAKE) early
	$(MAKE) equiv-placed
	$(MAKE) check-floorplan check-flow-bad
