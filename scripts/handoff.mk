# Hand-off to the chip team

# TOP_LEVEL=cse_top4 hands off the four-slice engine, whose folders carry a 4 (handoff4-base).
HANDOFF_NAME = handoff$(patsubst cse_top%,%,$(TOP_LEVEL))$(GRADE_TAG)-$(REVISION)
HANDOFF_DIR ?= $(RUN_ROOT)/$(HANDOFF_NAME)
HANDOFF_WORK = $(HANDOFF_DIR)-work
HANDOFF_BAD_DIR = $(HANDOFF_DIR)-bad
HANDOFF_ABSTRACT = $(call run_dir,cse_slice)/abstract
HANDOFF_LEVELS := cse_slice $(TOP_LEVEL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP_cse_top = cse_top$(GRADE_TAG)-$(REVISION)
HANDOFF_TOP_cse_top4 = cse_top4-$(REVISION)
HANDOFF_TOP ?= $(HANDOFF_TOP_$(TOP_LEVEL))
HANDOFF_SLICES_cse_top = 8
HANDOFF_SLICES_cse_top4 = 4
HANDOFF_PRODUCT_cse_top = Skiddaw-CSE, eight slices (cse_top), for the 51.2 Tb/s switch
HANDOFF_PRODUCT_cse_top4 = Skiddaw-CSE, four slices (cse_top4), for the 25.6 Tb/s switch
HANDOFF_GRADE_1125 = 1.125 GHz (core clock 888.89 ps)
HANDOFF_GRADE_1200 = 1.2 GHz (core clock 833.33 ps)

# Arguments: level
handoff_folder = $(if $(filter $(TOP_LEVEL),$(1)),$(HANDOFF_TOP),$(1)$(GRADE_TAG)-$(REVISION))
HANDOFF_PAIRS = $(foreach level,$(HANDOFF_LEVELS),$(level):$(call handoff_folder,$(level)))

# Arguments: root, level
handoff_level_dir = $(1)/$(call handoff_folder,$(2))

# Name the inputs of one build root
# Arguments: root
define handoff_inputs
$(foreach level,$(HANDOFF_LEVELS),$(foreach file,final.odb final.def final.gds final.v final.spef,$(call handoff_level_dir,$(1),$(level))/$(file))) \
$(foreach view,cse_slice.lef $(foreach corner,$(HANDOFF_CORNERS),cse_slice.$(corner).lib),$(1)/cse_slice$(GRADE_TAG)-$(REVISION)/abstract/$(view)) \
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)$(GRADE_TAG).$(mode).sdc))
endef

# Each file must not be older than the one it was made from
# Arguments: root
define handoff_sources
$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_dir,$(1),$(level))/final.v:$(call handoff_level_dir,$(1),$(level))/final.odb \
  $(call handoff_level_dir,$(1),$(level))/final.spef:$(call handoff_level_dir,$(1),$(level))/final.odb \
  $(call handoff_level_dir,$(1),$(level))/final.gds:$(call handoff_level_dir,$(1),$(level))/final.def) \
$(call handoff_level_dir,$(1),$(TOP_LEVEL))/final.gds:$(1)/cse_slice$(GRADE_TAG)-$(REVISION)/final.gds \
$(foreach view,cse_slice.lef $(foreach corner,$(HANDOFF_CORNERS),cse_slice.$(corner).lib),\
  $(1)/cse_slice$(GRADE_TAG)-$(REVISION)/abstract/$(view):$(1)/cse_slice$(GRADE_TAG)-$(REVISION)/final.odb)
endef

# Check that every input is there and current
# Arguments: root
define handoff_check_inputs
failed=0; \
for file in $(call handoff_inputs,$(1)); do \
  test -f $$file || { echo "handoff: $$file is missing"; failed=1; }; done; \
for pair in $(call handoff_sources,$(1)); do \
  made=$${pair%%:*}; source=$${pair##*:}; \
  if [ -f $$made ] && [ -f $$source ] && [ $$made -ot $$source ]; then \
    echo "handoff: $$made is older than $$source"; failed=1; fi; done; \
[ $$failed -eq 0 ]
endef

# Check the merged layout
# The top's cse_slice cell must be placed once for each slice and hold what the slice's own GDS holds.
define handoff_gds_program
import sys
import klayout.db as db

top_path, slice_path, top_name, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
top_layout = db.Layout()
top_layout.read(top_path)
names = [cell.name for cell in top_layout.top_cells()]
if names != [top_name]:
    sys.exit("gds: " + top_path + " has the top cells " + str(names) + ", not " + top_name)
top = top_layout.top_cells()[0]
placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == "cse_slice")
if placed != count:
    sys.exit("gds: " + top_path + " places cse_slice " + str(placed) + " times, not " + str(count))
if count == 0:
    print("gds: " + top_path + " holds " + top_name + " with " + str(top.child_instances()) + " instances")
    sys.exit(0)
slice_layout = db.Layout()
slice_layout.read(slice_path)
inner = top_layout.cell("cse_slice")
alone = slice_layout.top_cells()[0]
seen = (inner.child_instances(), str(inner.dbbox()))
wanted = (alone.child_instances(), str(alone.dbbox()))
if inner.is_empty() or seen != wanted:
    sys.exit("gds: cse_slice in " + top_path + " has " + str(seen) + ", the slice's own GDS " + str(wanted))
print("gds: " + top_path + " places cse_slice " + str(placed) + " times, with the " + str(seen[0])
      + " instances and outline " + seen[1] + " of " + slice_path)
endef
export handoff_gds_program

# Arguments: GDS, slice GDS, top cell, slice count
handoff_gds_check = $(PYTHON_EXE) -c "$$handoff_gds_program" $(1) $(2) $(3) $(4)

# Run the view script on one level
# The level may be a shell variable, so its folder is found in the shell.
# Arguments: level, view, mode, corner, constraints, output folder, work folder, log
define handoff_run
LEVEL=$(1) REVISION=$(REVISION) GRADE=$(GRADE) FLOW_THREADS=$(THREADS) \
  RUN_DIR=$(RUN_ROOT)/$$(case $(1) in $(TOP_LEVEL)) echo $(HANDOFF_TOP);; *) echo "$(1)""$(GRADE_TAG)-$(REVISION)";; esac) \
  SLICE_ABSTRACT=$(HANDOFF_ABSTRACT) VIEW=$(2) MODE=$(3) CORNER=$(4) SDC=$(5) HANDOFF_DIR=$(6) HANDOFF_WORK=$(7) \
  COMMIT=$$commit $(call pnr_run,scripts/write_views.tcl,$(8)) > /dev/null 2>&1
endef

handoff_report = { grep -E '^\[[0-9:]+\] |Error' $(1) | tail -n 12; echo "handoff: failed, see $(1)"; exit 1; }

.PHONY: handoff handoff-bad

handoff: files = $(HANDOFF_WORK)/files
handoff: logs = $(HANDOFF_WORK)/logs
handoff:
	@echo "$(HANDOFF_NAME): checking the inputs in $(RUN_ROOT)"
	@$(call handoff_check_inputs,$(RUN_ROOT)) || { echo "handoff: an input is missing or stale"; exit 1; }
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(files) $(logs)
	@commit=$$(git rev-parse HEAD) || { echo "handoff: no git commit"; exit 1; }; \
	  status=$$(git status --porcelain) || { echo "handoff: git status failed"; exit 1; }; \
	  echo "$$commit$${status:+-dirty}" > $(HANDOFF_WORK)/commit; echo "$(HANDOFF_NAME): commit $$(cat $(HANDOFF_WORK)/commit)"

	@echo "$(HANDOFF_NAME): checking and copying the layouts"
	@$(call handoff_gds_check,$(call handoff_level_dir,$(RUN_ROOT),cse_slice)/final.gds,-,cse_slice,0)
	@$(call handoff_gds_check,$(call handoff_level_dir,$(RUN_ROOT),$(TOP_LEVEL))/final.gds,$(call handoff_level_dir,$(RUN_ROOT),cse_slice)/final.gds,$(TOP_LEVEL),$(HANDOFF_SLICES_$(TOP_LEVEL)))
	@for pair in $(HANDOFF_PAIRS); do cp $(RUN_ROOT)/$${pair##*:}/final.gds $(files)/$${pair%%:*}.gds; done

	@echo "$(HANDOFF_NAME): copying the slice's abstract and Liberty"
	@cp $(HANDOFF_ABSTRACT)/cse_slice.lef $(files)/
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_ABSTRACT)/cse_slice.$$corner.lib $(files)/; done

	@echo "$(HANDOFF_NAME): writing the top's abstract and Liberty, one corner a session"
	@commit=$$(cat $(HANDOFF_WORK)/commit); for corner in $(HANDOFF_CORNERS); do \
	  log=$(logs)/$(TOP_LEVEL).model.$$corner.log; \
	  $(call handoff_run,$(TOP_LEVEL),model,func,$$corner,constraints/$(TOP_LEVEL)$(GRADE_TAG).func.sdc,$(files),$(HANDOFF_WORK),$$log) || \
	    $(call handoff_report,$$log); \
	  grep -E '^\[[0-9:]+\] (wrote|.* corner:)' $$log; done

	@echo "$(HANDOFF_NAME): copying the netlists and parasitics"
	@rules=$$(grep -o -- '-ext_model_file [^ ]*' flow/extract.tcl | sort -u); \
	  [ "$$(echo "$$rules" | grep -c .)" -eq 1 ] || \
	    { echo "handoff: flow/extract.tcl names no single rules file, so one SPEF can't stand for every corner"; exit 1; }; \
	  echo "$${rules#-ext_model_file }" | sed 's#.*/##' > $(HANDOFF_WORK)/rules
	@for pair in $(HANDOFF_PAIRS); do \
	  level=$${pair%%:*}; folder=$(RUN_ROOT)/$${pair##*:}; \
	  cp $$folder/final.v $(files)/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do cp $$folder/final.spef $(files)/$$level.$$corner.spef; done; \
	done

	@echo "$(HANDOFF_NAME): writing stand-alone constraints, one mode and corner a session"
	@commit=$$(cat $(HANDOFF_WORK)/commit); \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$$level.$$mode.$$corner; \
	  $(call handoff_run,$$level,sdc,$$mode,$$corner,constraints/$${level}$(GRADE_TAG).$$mode.sdc,$(files),$(HANDOFF_WORK),$(logs)/$$name.sdc.log) || \
	    $(call handoff_report,$(logs)/$$name.sdc.log); \
	  $(call handoff_run,$$level,check,$$mode,$$corner,$(files)/$$name.sdc,$(files),$(HANDOFF_WORK),$(logs)/$$name.check.log) || \
	    $(call handoff_report,$(logs)/$$name.check.log); \
	  grep -E '^\[[0-9:]+\] PASS' $(logs)/$$name.check.log | sed 's/^\[[0-9:]*\] /handoff: /'; \
	done; done; done

	@echo "$(HANDOFF_NAME): writing the manifest"
	@{ echo "# Skiddaw-CSE hand-off, revision $(REVISION)"; \
	  echo "# Product: $(HANDOFF_PRODUCT_$(TOP_LEVEL))"; \
	  echo "# Speed grade: $(HANDOFF_GRADE_$(GRADE))"; \
	  echo "# Commit: $$(cat $(HANDOFF_WORK)/commit)"; \
	  echo "# Layouts: $(call handoff_level_dir,$(RUN_ROOT),cse_slice) and $(call handoff_level_dir,$(RUN_ROOT),$(TOP_LEVEL))"; \
	  echo "# The slow, typical and fast SPEF of each level are one extraction with the kit's only rules file"; \
	  echo "# ($$(cat $(HANDOFF_WORK)/rules)), so the three files are identical."; \
	  echo "# The top's LEF and Liberty and every .sdc were written by scripts/write_views.tcl from final.odb."; \
	  echo "#"; \
	  echo "# sha256 and file"; \
	  cd $(files) && sha256sum $$(ls | sort); } > $(HANDOFF_WORK)/manifest.txt
	@listed=$$(grep -vc '^#' $(HANDOFF_WORK)/manifest.txt); present=$$(ls $(files) | wc -l); \
	  [ $$listed -eq $$present ] || { echo "handoff: the manifest lists $$listed of $$present files"; exit 1; }; \
	  grep -v '^#' $(HANDOFF_WORK)/manifest.txt | (cd $(files) && sha256sum --check --quiet) || \
	    { echo "handoff: the manifest does not match the files"; exit 1; }
	@mv $(HANDOFF_WORK)/manifest.txt $(files)/
	@rm -rf $(HANDOFF_DIR) && mv $(files) $(HANDOFF_DIR)
	@echo "$(HANDOFF_NAME): $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"

# Feed the hand-off's checks bad inputs
# A build root without the top's SPEF, one with an old SPEF, the slice's GDS as the top's, constraints that use the
# mean arrival where the script can't write it as a number, and a stand-alone file with one budget changed.
handoff-bad: folder = $(HANDOFF_BAD_DIR)
handoff-bad:
	@rm -rf $(folder) && mkdir -p $(folder)/logs $(folder)/files
	@echo "handoff-bad: a build root without the top's SPEF, which must fail"
	@for pair in $(HANDOFF_PAIRS); do \
	  name=$${pair##*:}; mkdir -p $(folder)/missing/$$name $(folder)/stale/$$name; \
	  for file in $(RUN_ROOT)/$$name/final.* $(RUN_ROOT)/$$name/abstract; do \
	    [ -e $$file ] || continue; \
	    ln -s $$(readlink -f $$file) $(folder)/missing/$$name/; \
	    ln -s $$(readlink -f $$file) $(folder)/stale/$$name/; done; done
	@rm $(folder)/missing/$(HANDOFF_TOP)/final.spef
	@if ($(call handoff_check_inputs,$(folder)/missing)) > $(folder)/missing.txt; then \
	  cat $(folder)/missing.txt; echo "handoff-bad: the input check passed without the SPEF"; exit 1; fi
	@cat $(folder)/missing.txt
	@[ "$$(cat $(folder)/missing.txt)" = "handoff: $(folder)/missing/$(HANDOFF_TOP)/final.spef is missing" ] || \
	  { echo "handoff-bad: the input check failed, but not on the SPEF alone"; exit 1; }

	@echo "handoff-bad: a build root with a SPEF older than its layout, which must fail"
	@rm $(folder)/stale/$(HANDOFF_TOP)/final.spef
	@cp $(RUN_ROOT)/$(HANDOFF_TOP)/final.spef $(folder)/stale/$(HANDOFF_TOP)/final.spef
	@touch -d '2000-01-01' $(folder)/stale/$(HANDOFF_TOP)/final.spef
	@if ($(call handoff_check_inputs,$(folder)/stale)) > $(folder)/stale.txt; then \
	  cat $(folder)/stale.txt; echo "handoff-bad: the input check passed an old SPEF"; exit 1; fi
	@cat $(folder)/stale.txt
	@grep -q 'stale/$(HANDOFF_TOP)/final.spef is older than' $(folder)/stale.txt && [ $$(wc -l < $(folder)/stale.txt) -eq 1 ] || \
	  { echo "handoff-bad: the input check failed, but not on the SPEF alone"; exit 1; }

	@echo "handoff-bad: the slice's GDS as the top's, which must fail"
	@if $(call handoff_gds_check,$(call run_dir,cse_slice)/final.gds,-,$(TOP_LEVEL),$(HANDOFF_SLICES_$(TOP_LEVEL))) > $(folder)/gds.txt 2>&1; then \
	  cat $(folder)/gds.txt; echo "handoff-bad: the layout check passed the slice as the top"; exit 1; fi
	@cat $(folder)/gds.txt
	@grep -q 'has the top cells' $(folder)/gds.txt || { echo "handoff-bad: the layout check failed, but not on the top cell"; exit 1; }

	@echo "handoff-bad: constraints that use the mean arrival in an expression, which must fail"
	@sed 's/{\*}$$outside -max 470 /{*}$$outside -max [expr {470}] /' constraints/cse_slice.func.sdc > $(folder)/expression.sdc
	@! cmp -s constraints/cse_slice.func.sdc $(folder)/expression.sdc || { echo "handoff-bad: the damage did not apply"; exit 1; }
	@commit=handoff-bad; if $(call handoff_run,cse_slice,sdc,func,slow,$(folder)/expression.sdc,$(folder)/files,$(folder),$(folder)/logs/expression.log); then \
	  echo "handoff-bad: the writer took a budget it can't write"; exit 1; fi
	@grep -o "uses \$$outside in a line this script can't rewrite" $(folder)/logs/expression.log || \
	  { tail -n 5 $(folder)/logs/expression.log; echo "handoff-bad: the writer failed, but not on the expression"; exit 1; }

	@echo "handoff-bad: a stand-alone file with the update budget 10 ps longer, which must fail on the 41 update inputs"
	@commit=handoff-bad; $(call handoff_run,cse_slice,sdc,func,slow,constraints/cse_slice.func.sdc,$(folder)/files,$(folder),$(folder)/logs/budget.log) || \
	  $(call handoff_report,$(folder)/logs/budget.log)
	@awk '/set_input_delay -clock clk -max .* \$$update_inputs/ && !done { $$5 = sprintf("%.3f", $$5 + 10); done = 1 } 1' \
	  $(folder)/files/cse_slice.func.slow.sdc > $(folder)/files/budget.sdc
	@! cmp -s $(folder)/files/cse_slice.func.slow.sdc $(folder)/files/budget.sdc || { echo "handoff-bad: the damage did not apply"; exit 1; }
	@mv $(folder)/files/budget.sdc $(folder)/files/cse_slice.func.slow.sdc
	@commit=handoff-bad; if $(call handoff_run,cse_slice,check,func,slow,$(folder)/files/cse_slice.func.slow.sdc,$(folder)/files,$(folder),$(folder)/logs/budget_check.log); then \
	  echo "handoff-bad: the check passed a changed budget"; exit 1; fi
	@grep -E '^\[[0-9:]+\] FAIL' $(folder)/logs/budget_check.log | head -n 3
	@grep -q 'FAIL cse_slice.func.slow max in clk upd_' $(folder)/logs/budget_check.log && \
	  grep -q 'times 41 ports otherwise' $(folder)/logs/budget_check.log || \
	  { tail -n 5 $(folder)/logs/budget_check.log; echo "handoff-bad: the check failed, but not on the update inputs"; exit 1; }
	@echo "handoff-bad: every check failed as it must"
