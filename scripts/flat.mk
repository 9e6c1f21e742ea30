# Flat timing through the hierarchy

FLAT_DIR = $(CHECK_DIR)/flat
FLAT_SLICE_SPEF = $(call run_dir,cse_slice)/final.spef
FLAT_TOP_SPEF = $(call run_dir,cse_top)/final.spef

.PHONY: flat-timing flat-timing-bad

# Arguments: corner, folder, slice parasitics, top parasitics
flat_env = LEVEL=cse_top REVISION=$(REVISION) RUN_DIR=$(2) FLOW_THREADS=$(THREADS) SDC=$(SDC_cse_top) CORNER=$(1) \
  FLAT_DIR=$(2) FLAT_SLICE_NETLIST=$(call run_dir,cse_slice)/final.v FLAT_SLICE_SPEF=$(3) \
  FLAT_TOP_NETLIST=$(call run_dir,cse_top)/final.v FLAT_TOP_SPEF=$(4)

# Time one corner and keep its exit status
# Arguments: corner, folder, slice parasitics, top parasitics
define flat_run
	@mkdir -p $(2)
	@echo "cse_top-$(REVISION): flat timing at the $(1) corner"
	@start=$$(date +%s); log=$(2)/flat_$(1).log; rm -f $$log $(2)/flat_$(1).txt; \
	  $(call flat_env,$(1),$(2),$(3),$(4)) $(call pnr_run,scripts/flat_timing.tcl,$$log) > /dev/null 2>&1; \
	  echo $$? > $(2)/flat_$(1).status; \
	  grep -E '^(PASS|FAIL)' $$log; \
	  echo "cse_top-$(REVISION): $(1) corner done in $$(( $$(date +%s) - start )) s, exit $$(cat $(2)/flat_$(1).status)"
endef

flat-timing:
	$(call flat_run,slow,$(FLAT_DIR),$(FLAT_SLICE_SPEF),$(FLAT_TOP_SPEF))
	$(call flat_run,fast,$(FLAT_DIR),$(FLAT_SLICE_SPEF),$(FLAT_TOP_SPEF))
	@for corner in slow fast; do \
	  log=$(FLAT_DIR)/flat_$$corner.log; \
	  if [ "$$(cat $(FLAT_DIR)/flat_$$corner.status)" -ne 0 ] || grep -q '^FAIL' $$log || \
	    ! grep -q '^PASS' $$log; then \
	    grep -i 'error' $$log | tail -n 5; echo "flat-timing: the $$corner corner failed, see $$log"; exit 1; fi; \
	done; \
	echo "flat-timing: both corners passed, summaries in $(FLAT_DIR)"

# Damage the inputs
# One run reads slice parasitics with every 50th net taken out, the other a top parasitics file that is missing. Each
# must stop on its own cause and on nothing else.
FLAT_BAD_DIR = $(FLAT_DIR)/bad

# Arguments: case, expected failure
define flat_bad_verdict
	@log=$(FLAT_BAD_DIR)/$(1)/flat_slow.log; \
	  if [ "$$(cat $(FLAT_BAD_DIR)/$(1)/flat_slow.status)" -eq 0 ]; then \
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
	$(call flat_run,slow,$(FLAT_BAD_DIR)/thinned,$(FLAT_BAD_DIR)/thinned/cse_slice.spef,$(FLAT_TOP_SPEF))
	$(call flat_bad_verdict,thinned,^FAIL annotation: [1-9][0-9]* loaded drivers)
	@rm -f $(FLAT_BAD_DIR)/missing/cse_top.spef
	$(call flat_run,slow,$(FLAT_BAD_DIR)/missing,$(FLAT_SLICE_SPEF),$(FLAT_BAD_DIR)/missing/cse_top.spef)
	$(call flat_bad_verdict,missing,^FAIL inputs: .*cse_top.spef is missing)
