# Spare field checks

# The top's field list comes from the top's own run.
SPARES_TOP_DIR = $(if $(TOP_RUN_DIR),$(TOP_RUN_DIR),$(call run_dir,$(TOP_LEVEL)))
SPARES_BAD_DIR = $(call run_dir,cse_slice)/spares_bad

.PHONY: check-spares check-spares-slice check-spares-top check-spares-bad check-spares-strips-bad

check-spares: check-spares-slice check-spares-top

# Arguments: level, database, field list, folder
define spares_check
	@test -f $(strip $(2)) || { echo "check-spares: $(strip $(2)) is missing"; exit 1; }
	@echo "$(1)-$(REVISION): checking the spare field of $(strip $(2))"
	@mkdir -p $(strip $(4))/reports; log=$(strip $(4))/reports/check_spares.log; \
	  $(call cells_env,$(1)) DATABASE=$(strip $(2)) SPARES_FIELD=$(strip $(3)) \
	    $(call pnr_run,scripts/check_spares.tcl,$$log) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|field)' $$log | tee $(strip $(4))/reports/check_spares.txt; \
	  [ $$status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $$log || \
	    { grep -i 'error' $$log; echo "$(1)-$(REVISION): spare field check failed"; exit 1; }
endef

check-spares-slice:
	$(call spares_check,cse_slice,$(call run_dir,cse_slice)/$(CHECK_STAGE).odb,\
	  $(call run_dir,cse_slice)/reports/spares.txt,$(call run_dir,cse_slice))

check-spares-top:
	$(call spares_check,$(TOP_LEVEL),$(SPARES_TOP_DIR)/$(CHECK_STAGE).odb,\
	  $(call run_dir,$(TOP_LEVEL))/reports/spares.txt,$(SPARES_TOP_DIR))

# Damage a copy of the slice's layout
# Arguments: case, database, damaged database, further settings
define spares_damage
	@mkdir -p $(SPARES_BAD_DIR)
	@$(call cells_env,cse_slice) SPARES_CASE=$(1) DATABASE=$(strip $(2)) BAD_DATABASE=$(strip $(3)) $(4) \
	  $(call pnr_run,tests/cases/spares_bad.tcl,$(SPARES_BAD_DIR)/$(1).log) > /dev/null 2>&1 || \
	  { tail -n 20 $(SPARES_BAD_DIR)/$(1).log; echo "check-spares-bad: the $(1) case could not be made"; exit 1; }
	@grep '^spares-bad:' $(SPARES_BAD_DIR)/$(1).log
endef

# Run a check that must fail on the given item and on no other
# Arguments: name, script, damaged database, log, expected line
define spares_bad_check
	@log=$(strip $(4)); \
	if $(call cells_env,cse_slice) DATABASE=$(strip $(3)) $(call pnr_run,$(strip $(2)),$$log) > /dev/null 2>&1; then \
	  grep -E '^(PASS|FAIL)' $$log; echo "$(1): the check passed a damaged layout"; exit 1; fi; \
	grep -E '^FAIL' $$log; \
	grep -q '$(strip $(5))' $$log || { tail -n 20 $$log; echo "$(1): failed, but not on $(strip $(5))"; exit 1; }; \
	[ "$$(grep -c '^FAIL' $$log)" -eq 1 ] || { echo "$(1): other items failed too"; exit 1; }; \
	echo "$(1): failed as it must"
endef

# Name the first spare of a kind in the slice's field
first_spare = $(shell awk '$$1 ~ /_$(1)$$/ {print $$1; exit}' $(call run_dir,cse_slice)/reports/spares.txt 2> /dev/null)

# Move a spare, remove a spare, use a spare flop with its clock on the tie, and rename a design flop spare_
# The field check reads the stage's layout, and the floorplan check the placed one. The renamed flop is taken off its
# chain, as a stitcher that trusted the prefix alone would, while its output keeps its loads.
check-spares-bad: field = $(call run_dir,cse_slice)/reports/spares.txt
check-spares-bad: database = $(call run_dir,cse_slice)/$(CHECK_STAGE).odb
check-spares-bad: scan_log = $(SPARES_BAD_DIR)/renamed_scan.log
check-spares-bad:
	@for file in $(field) $(database) $(call run_dir,cse_slice)/place.odb $(SLICE_CHAINS); do \
	  test -f $$file || { echo "check-spares-bad: $$file is missing"; exit 1; }; done
	@echo "cse_slice-$(REVISION): damaging the spare field of $(database), which the checks must fail"
	$(call spares_damage,moved,$(database),$(SPARES_BAD_DIR)/moved.odb,SPARE=$(call first_spare,flop))
	$(call spares_bad_check,check-spares-bad moved,scripts/check_spares.tcl,$(SPARES_BAD_DIR)/moved.odb,\
	  $(SPARES_BAD_DIR)/moved_check.log,^FAIL spares in place:)
	$(call spares_damage,removed,$(database),$(SPARES_BAD_DIR)/removed.odb,SPARE=$(call first_spare,nand))
	$(call spares_bad_check,check-spares-bad removed,scripts/check_spares.tcl,$(SPARES_BAD_DIR)/removed.odb,\
	  $(SPARES_BAD_DIR)/removed_check.log,^FAIL spares present:)
	$(call spares_damage,used,$(database),$(SPARES_BAD_DIR)/used.odb,SPARE=$(call first_spare,flop))
	$(call spares_bad_check,check-spares-bad used,scripts/check_cells.tcl,$(SPARES_BAD_DIR)/used.odb,\
	  $(SPARES_BAD_DIR)/used_check.log,^FAIL gated flops: .*first: spare_)
	$(call spares_damage,renamed,$(call run_dir,cse_slice)/place.odb,$(SPARES_BAD_DIR)/renamed_place.odb,\
	  CHAINS=$(SLICE_CHAINS) BAD_CHAINS=$(SPARES_BAD_DIR)/renamed_place_chains.txt)
	$(call spares_bad_check,check-spares-bad renamed (floorplan),scripts/check_floorplan.tcl,\
	  $(SPARES_BAD_DIR)/renamed_place.odb,$(SPARES_BAD_DIR)/renamed_place_check.log,^FAIL scan coverage:)
	$(call spares_damage,renamed,$(database),$(SPARES_BAD_DIR)/renamed.odb,CHAINS=$(SLICE_CHAINS) \
	  BAD_CHAINS=$(SPARES_BAD_DIR)/renamed_chains.txt BAD_NETLIST=$(SPARES_BAD_DIR)/renamed.v)
	@if python3 scripts/scan_chains.py --netlist $(SPARES_BAD_DIR)/renamed.v \
	    --report $(SPARES_BAD_DIR)/renamed_chains.txt --out $(SPARES_BAD_DIR)/renamed_chains.svh > $(scan_log) 2>&1; then \
	  cat $(scan_log); echo "check-spares-bad renamed (scan shift): the check passed a damaged netlist"; exit 1; fi; \
	grep -E '^FAIL' $(scan_log); \
	grep -q '^FAIL cse_slice scan coverage:' $(scan_log) || { tail -n 20 $(scan_log); \
	  echo "check-spares-bad renamed (scan shift): failed, but not on scan coverage"; exit 1; }; \
	[ "$$(grep -c '^FAIL' $(scan_log))" -eq 1 ] || \
	  { echo "check-spares-bad renamed (scan shift): other chains failed too"; exit 1; }; \
	echo "check-spares-bad renamed (scan shift): failed as it must"
	@echo "check-spares-bad: every damaged input failed as it must"

# Take one strip cluster out of a copy of the top's layout, which the reach item alone must fail
# The cluster is the one nearest the first update pin of the south row's west slice (slice 4, or slice 2 of the
# four-slice top), whose port buffers then lie over 40 um from the next cluster. Its spares also leave the copy of the
# field list, so that the other items still pass.
SPARES_STRIPS_BAD_DIR = $(SPARES_TOP_DIR)/spares_strips_bad
STRIPS_BAD_SLICE = $(if $(filter cse_top4,$(TOP_LEVEL)),2,4)

strip_victim = $(shell awk 'FNR == NR {if ($$1 ~ /^upd$(STRIPS_BAD_SLICE)_/ && (pin == "" || $$3 < pin)) pin = $$3; \
  next} $$1 ~ /^spare_.*_tie$$/ {d = ($$3 > pin ? $$3 - pin : pin - $$3) + $$4; if (name == "" || d < best) \
  {best = d; name = $$1}} END {sub(/_tie$$/, "", name); print name}' views/$(TOP_LEVEL).pins $(1) 2> /dev/null)

check-spares-strips-bad: field = $(call run_dir,$(TOP_LEVEL))/reports/spares.txt
check-spares-strips-bad: database = $(SPARES_TOP_DIR)/$(CHECK_STAGE).odb
check-spares-strips-bad: damaged = $(SPARES_STRIPS_BAD_DIR)/removed.odb
check-spares-strips-bad: damaged_field = $(SPARES_STRIPS_BAD_DIR)/removed_spares.txt
check-spares-strips-bad: cluster = $(call strip_victim,$(field))
check-spares-strips-bad:
	@for file in $(field) $(database); do test -f $$file || { echo "check-spares-strips-bad: $$file is missing"; exit 1; }; done
	@grep -q 'summary: strip clusters' $(field) || \
	  { echo "check-spares-strips-bad: $(field) lists no strip cluster"; exit 1; }
	@echo "$(TOP_LEVEL)$(GRADE_TAG)-$(REVISION): removing strip cluster $(cluster) from a copy of $(database)"
	@mkdir -p $(SPARES_STRIPS_BAD_DIR); rm -f $(damaged); input=$(database); \
	for spare in $$(awk '$$1 ~ /^$(cluster)_/ {print $$1}' $(field)); do \
	  $(call cells_env,$(TOP_LEVEL)) SPARES_CASE=removed SPARE=$$spare DATABASE=$$input BAD_DATABASE=$(damaged) \
	    $(call pnr_run,tests/cases/spares_bad.tcl,$(SPARES_STRIPS_BAD_DIR)/removed_$$spare.log) > /dev/null 2>&1 || \
	    { tail -n 20 $(SPARES_STRIPS_BAD_DIR)/removed_$$spare.log; echo "check-spares-strips-bad: $$spare stays"; exit 1; }; \
	  grep '^spares-bad: removed' $(SPARES_STRIPS_BAD_DIR)/removed_$$spare.log; input=$(damaged); \
	done; test -f $(damaged) || { echo "check-spares-strips-bad: $(cluster) has no spares in $(field)"; exit 1; }
	@grep -v '^$(cluster)_' $(field) > $(damaged_field)
	@log=$(SPARES_STRIPS_BAD_DIR)/removed_check.log; \
	if $(call cells_env,$(TOP_LEVEL)) DATABASE=$(damaged) SPARES_FIELD=$(damaged_field) \
	    $(call pnr_run,scripts/check_spares.tcl,$$log) > /dev/null 2>&1; then \
	  grep -E '^(PASS|FAIL)' $$log; echo "check-spares-strips-bad: the check passed a damaged layout"; exit 1; fi; \
	grep -E '^FAIL' $$log; \
	grep -q '^FAIL field reach:' $$log || { tail -n 20 $$log; echo "check-spares-strips-bad: failed, but not on reach"; \
	  exit 1; }; \
	[ "$$(grep -c '^FAIL' $$log)" -eq 1 ] || { echo "check-spares-strips-bad: other items failed too"; exit 1; }; \
	echo "check-spares-strips-bad: failed on reach alone, as it must"
