# Slice utilization at placement and after routing, with and without the spares

UTILIZATION_REPORT ?= $(call run_dir,cse_slice)/reports/utilization.txt
UTILIZATION_STAGES = place final

.PHONY: slice-utilization

# Measure each stage's database as it stands, then write both figures
slice-utilization:
	@for stage in $(UTILIZATION_STAGES); do \
	  test -f $(call run_dir,cse_slice)/$$stage.odb || \
	    { echo "slice-utilization: $(call run_dir,cse_slice)/$$stage.odb is missing"; exit 1; }; done
	@mkdir -p $(dir $(UTILIZATION_REPORT)) $(call run_dir,cse_slice)/logs
	@rm -f $(UTILIZATION_REPORT) $(UTILIZATION_REPORT).new
	@for stage in $(UTILIZATION_STAGES); do \
	  log=$(call run_dir,cse_slice)/logs/utilization_$$stage.log; \
	  echo "cse_slice-$(REVISION): measuring utilization of $$stage.odb"; \
	  $(call cells_env,cse_slice) DATABASE=$(call run_dir,cse_slice)/$$stage.odb STAGE=$$stage \
	    $(call pnr_run,scripts/utilization.tcl,$$log) > /dev/null 2>&1 && grep -q "^utilization $$stage:" $$log && \
	    grep -q "^utilization $$stage without spares:" $$log || \
	    { grep -i 'error' $$log | tail -n 5; echo "slice-utilization: $$stage failed, see $$log"; exit 1; }; \
	  grep "^utilization $$stage\( without spares\)\?:" $$log >> $(UTILIZATION_REPORT).new; \
	done
	@mv $(UTILIZATION_REPORT).new $(UTILIZATION_REPORT)
	@cat $(UTILIZATION_REPORT)
