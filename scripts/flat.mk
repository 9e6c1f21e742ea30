# Flat timing through the hierarchy

FLAT_DIR = $(CHECK_DIR)/flat
FLAT_SLICE_SPEF = $(call run_dir,cse_slice)/final.spef
FLAT_TOP_SPEF = $(TOP_RUN_DIR)/final.spef

FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast typical

.PHONY: flat-timing flat-timing-bad

# Arguments: mode, corner, folder, slice parasitics, top parasitics
flat_env = LEVEL=$(TOP_LEVEL) REVISION=$(REVISION) GRADE=$(GRADE) RUN_DIR=$(3) FLOW_THREADS=$(THREADS) \
  SDC=constraints/$(TOP_LEVEL)$(GRADE_TAG).flat.$(1).sdc \
  MODE=$(1) CORNER=$(2) FLAT_DIR=$(3) FLAT_SLICE_NETLIST=$(call run_dir,cse_slice)/final.v FLAT_SLICE_SPEF=$(4) \
  FLAT_TOP_NETLIST=$(TOP_RUN_DIR)/final.v FLAT_TOP_SPEF=$(5)

# Time one mode at one corner and keep its exit status
# Arguments: mode, corner, folder, slice parasitics, top parasitics
define flat_run
mkdir -p $(3); \
  echo "$(CHECK_TOP): flat timing, $(1) mode at the $(2) corner"; \
  start=$$(date +%s); log=$(3)/flat_$(1)_$(2).log; rm -f $$log $(3)/flat_$(1)_$(2).txt $(3)/flat_$(1)_$(2).status; \
  $(call flat_env,$(1),$(2),$(3),$(4),$(5)) $(call pnr_run,scripts/flat_timing.tcl,$$log) > /dev/null 2>&1; \
  echo $$? > $(3)/flat_$(1)_$(2).status; \
  grep -E '^(PASS|FAIL)' $$log; \
  echo "$(CHECK_TOP): $(1) mode, $(2) corner done in $$(( $$(date +%s) - start )) s, exit $$(cat $(3)/flat_$(1)_$(2).status)"
endef

# Run every mode at every corner, then judge each run
# A run passes on a clean exit with no failed item and with the slack of each of its checks and the skew of both
# clocks among its passed items. Setup is timed at the slow corner, hold at the fast one, and both at the typical one.
flat-timing:
	@test -n "$(strip $(FLAT_MODES))" && test -n "$(strip $(FLAT_CORNERS))" || \
	  { echo "flat-timing: no mode or no corner to time"; exit 1; }
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_run,$${mode},$${corner},$(FLAT_DIR),$(FLAT_SLICE_SPEF),$(FLAT_TOP_SPEF)); \
	done; done
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run="$$mode mode at the $$corner corner"; log=$(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	  status=$(FLAT_DIR)/flat_$${mode}_$$corner.status; \
	  case $$corner in slow) checks=setup;; fast) checks=hold;; *) checks="setup hold";; esac; \
	  absent=; \
	  for check in $$checks; do \
	    grep -q "^PASS $$check slack:" $$log 2> /dev/null || absent="$$absent, $$check slack"; done; \
	  for clock in clk clk_export; do \
	    grep -q "^PASS $$clock flat skew:" $$log 2> /dev/null || absent="$$absent, $$clock skew"; done; \
	  if [ ! -f $$status ] || [ "$$(cat $$status)" -ne 0 ] || grep -q '^FAIL' $$log || [ -n "$$absent" ]; then \
	    grep -i 'error' $$log 2> /dev/null | tail -n 5; \
	    echo "flat-timing: the $$run failed$${absent:+ with no pass on$${absent#,}}, see $$log"; failed=1; \
	  else echo "flat-timing: the $$run passed"; fi; \
	done; done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "flat-timing: every run passed, summaries in $(FLAT_DIR)"

# Damage the inputs
# One run reads slice parasitics with every 50th net taken out, the other a top parasitics file that is missing. Each
# must stop on its own cause and on nothing else.
FLAT_BAD_DIR = $(FLAT_DIR)/bad

# Arguments: case, expected failure
define flat_bad_verdict
	@log=$(FLAT_BAD_DIR)/$(1)/flat_func_slow.log; \
	  if [ "$$(cat $(FLAT_BAD_DIR)/$(1)/flat_func_slow.status)" -eq 0 ]; then \
	    echo "flat-timing-bad: the check passed with $(1)"; exit 1; fi; \
	  if [ "$$(grep -c '^FAIL' $$log)" -ne 1 ] || ! grep -q '$(2)' $$log; then \
	    tail -n 20 $$log; echo "flat-timing-bad: $(1) failed, but not on $(2) alone"; exit 1; fi; \
	  echo "flat-timing-bad: $(1) failed as it must"
endef

flat-timing-bad:
	@test -f $(FLAT_SLICE_SPEF) || { echo "flat-timing-bad: $(FLAT_SLICE_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLAT_BAD_DIR)/thinned $(FLAT_BAD_DIR)/missing
	@awk '/^\*D_NET/ { count++; drop = (count % 50 == 0); if (drop) dropped++ } !drop { print } /^\*END/ { drop = 0 } \
	  END { print "flat-timing-bad: took " dropped " of " count " nets out of the slice parasitics" > "/dev/stderr" }' \
	  $(FLAT_SLICE_SPEF) > $(FLAT_BAD_DIR)/thinned/cse_slice.spef
	@$(call flat_run,func,slow,$(FLAT_BAD_DIR)/thinned,$(FLAT_BAD_DIR)/thinned/cse_slice.spef,$(FLAT_TOP_SPEF))
	$(call flat_bad_verdict,thinned,^FAIL annotation: [1-9][0-9]* loaded drivers)
	@rm -f $(FLAT_BAD_DIR)/missing/$(TOP_LEVEL).spef
	@$(call flat_run,func,slow,$(FLAT_BAD_DIR)/missing,$(FLAT_SLICE_SPEF),$(FLAT_BAD_DIR)/missing/$(TOP_LEVEL).spef)
	$(call flat_bad_verdict,missing,^FAIL inputs: .*$(TOP_LEVEL).spef is missing)
