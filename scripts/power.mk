# Idle against full-load power

# The workload run is simulated on the routed netlists and dumps its nets once. The power script cuts the dump into
# the full-load and idle windows that the run reports.
POWER_DIR = $(CHECK_DIR)/power
POWER_SLICE_NETLIST = $(call run_dir,cse_slice)/final.v
POWER_SLICE_SPEF = $(call run_dir,cse_slice)/final.spef
POWER_TOP_NETLIST = $(TOP_RUN_DIR)/final.v
POWER_TOP_SPEF = $(TOP_RUN_DIR)/final.spef

.PHONY: idle-power idle-power-bad

# Stamp the routed netlists as they stand
# The layouts are read here and never built, so the netlists are not prerequisites.
$(POWER_DIR)/netlists.sum: FORCE
	@mkdir -p $(@D)
	@for netlist in $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST); do \
	  test -f $$netlist || { echo "idle-power: $$netlist is missing"; exit 1; }; done
	@md5sum $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Write the kit's cell models under every Vt name of the routed netlists
$(POWER_DIR)/cells.v: scripts/cell_models.py $(POWER_DIR)/netlists.sum
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $@ $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST)

$(POWER_DIR)/files.f: $(POWER_DIR)/cells.v designs/$(TOP_LEVEL)-$(REVISION).json scripts/power.mk
	@{ printf '%s\n' $(SIM_NETLIST_OPTIONS) $(CHECK_DEFINES) $(POWER_DIR)/cells.v $(NETLIST_MODELS) rtl/cse_config_pkg.sv \
	    $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST); \
	  python3 scripts/bench_list.py designs/$(TOP_LEVEL)-$(REVISION).json files | grep '^tb/'; \
	  echo tests/power/power_dump.sv; } > $@

# Run the workload test with the dump beside the bench
# The log is kept only when the run passes, so that a failed run is not taken for a finished one.
$(POWER_DIR)/workload.log: $(POWER_DIR)/files.f tests/power/power_dump.sv $(RTL_FILES) tb/tb_cse.sv tb/cse_ref_pkg.sv
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): workload run on $(POWER_SLICE_NETLIST) and $(POWER_TOP_NETLIST)"
	@rm -f $@ $(POWER_DIR)/workload.vcd
	@/usr/bin/time -o $(POWER_DIR)/workload.time -f '%e s, %M kB' \
	  $(call sim_run,$<,tb_cse,1) --top power_dump +test=workload +period_ns=$(CORE_PERIOD_NS_$(GRADE)) \
	  +power_vcd=$(POWER_DIR)/workload.vcd > $(POWER_DIR)/workload.run.log 2>&1; status=$$?; \
	  grep -E '^FIGURE (full_load|idle)' $(POWER_DIR)/workload.run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(POWER_DIR)/workload.run.log)" != "BENCH PASS" ]; then \
	    tail -n 5 $(POWER_DIR)/workload.run.log; echo "idle-power: the workload run failed"; exit 1; fi
	@mv $(POWER_DIR)/workload.run.log $@
	@echo "idle-power: workload run passed in $$(cat $(POWER_DIR)/workload.time), dump of $$(du -m $(POWER_DIR)/workload.vcd | cut -f 1) MB"

# Run the power script
# Arguments: dump, run log, output stem
power_env = POWER_LEVEL=$(TOP_LEVEL) POWER_SLICE_NETLIST=$(POWER_SLICE_NETLIST) POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) \
  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_VCD=$(1) POWER_LOG=$(2) \
  POWER_SUMMARY=$(3).txt

define power_script
	{ /usr/bin/time -o $(3).time -f '%e s, %M kB' env $(call power_env,$(1),$(2),$(3)) \
	    $(call pnr_run,scripts/idle_power.tcl,$(3).log) 2>&1; echo $$? > $(3).status; } | \
	  grep --line-buffered -E '^(power:|PASS|FAIL|level |top |u_slice|slices |design )'
endef

idle-power: $(POWER_DIR)/workload.log
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): idle against full-load standard-cell power at the typical corner"
	@$(call power_script,$(POWER_DIR)/workload.vcd,$<,$(POWER_DIR)/idle_power); \
	  if [ "$$(cat $(POWER_DIR)/idle_power.status)" -ne 0 ] || \
	    [ "$$(tail -n 1 $(POWER_DIR)/idle_power.log)" != "PASS idle power" ]; then \
	    echo "idle-power: failed after $$(cat $(POWER_DIR)/idle_power.time), see $(POWER_DIR)/idle_power.log"; exit 1; fi
	@echo "idle-power: passed in $$(cat $(POWER_DIR)/idle_power.time)"

# Feed the script a bad input and expect the named failure first
# Arguments: case, dump, run log, expected failure
define power_bad
	@echo "idle-power-bad: $(1), which must fail"
	@$(call power_script,$(2),$(3),$(POWER_DIR)/bad/$(1)) > /dev/null; \
	  if [ "$$(cat $(POWER_DIR)/bad/$(1).status)" -eq 0 ]; then \
	    echo "idle-power-bad: $(1) passed"; exit 1; fi; \
	  first=$$(grep -m 1 '^FAIL' $(POWER_DIR)/bad/$(1).log); echo "$$first"; \
	  case "$$first" in "FAIL $(4):"*) echo "idle-power-bad: $(1) failed as it must";; \
	    *) echo "idle-power-bad: $(1) failed, but not first on $(4)"; exit 1;; esac
endef

# Cut the dump halfway through the idle window, and take the idle activity from the full-load window
# The dump counts in picoseconds.
idle-power-bad: $(POWER_DIR)/workload.log
	@mkdir -p $(POWER_DIR)/bad
	@start=$$(sed -n 's/^FIGURE idle_start_ns //p' $<); end=$$(sed -n 's/^FIGURE idle_end_ns //p' $<); \
	  awk -v stop=$$(( (start + end) / 2 * 1000 )) '/^#[0-9]+/ && substr($$0, 2) + 0 > stop {exit} {print}' \
	    $(POWER_DIR)/workload.vcd > $(POWER_DIR)/bad/truncated.vcd
	$(call power_bad,truncated,$(POWER_DIR)/bad/truncated.vcd,$<,dump)
	@start=$$(sed -n 's/^FIGURE full_load_start_ns //p' $<); end=$$(sed -n 's/^FIGURE full_load_end_ns //p' $<); \
	  sed -e "s/^FIGURE idle_start_ns .*/FIGURE idle_start_ns $$start/" \
	    -e "s/^FIGURE idle_end_ns .*/FIGURE idle_end_ns $$end/" $< > $(POWER_DIR)/bad/wrong_window_run.log
	$(call power_bad,wrong_window,$(POWER_DIR)/workload.vcd,$(POWER_DIR)/bad/wrong_window_run.log,idle stimulus)

# List each level's ungated clock trunk and estimate its idle power
# TRUNK_STAGE names the database: cts at the clock-tree stage with placement wires, or final with extracted ones.
TRUNK_STAGE ?= cts

.PHONY: clock-trunk
clock-trunk:
	@for level in cse_slice cse_top; do \
	  folder=$(RUN_ROOT)/$${level}$(GRADE_TAG)-$(REVISION); database=$$folder/$(TRUNK_STAGE).odb; \
	  spef=$$( [ "$(TRUNK_STAGE)" = final ] && echo $$folder/final.spef ); \
	  test -f $$database || { echo "clock-trunk: $$database is missing"; exit 1; }; \
	  LEVEL=$$level REVISION=$(REVISION) GRADE=$(GRADE) RUN_DIR=$$folder FLOW_THREADS=$(THREADS) \
	    SLICE_ABSTRACT=$(SLICE_ABSTRACT) DATABASE=$$database SPEF=$$spef REPORT=$$folder/reports/clock_trunk_$(TRUNK_STAGE).txt \
	    $(call pnr_run,scripts/clock_trunk.tcl,$$folder/logs/clock_trunk.log) > /dev/null 2>&1 || \
	    { tail -n 20 $$folder/logs/clock_trunk.log; exit 1; }; \
	  sed -n '1,/^$$/p;/^idle power/,/^$$/p' $$folder/reports/clock_trunk_$(TRUNK_STAGE).txt; \
	done
