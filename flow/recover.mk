# Repeater recovery after the change on the routed layout

settings_recover := recover|repair|report|route

# Define the recovery rules
define recover_rules
$(call run_dir,$(1))/recover.odb $(call run_dir,$(1))/recover.def &: $(call run_dir,$(1))/stamps/recover.sum
	$$(call run_stage,$(1),recover,,recover)

$(call run_dir,$(1))/stamps/recover.sum: $(call run_dir,$(1))/eco.odb flow/recover.tcl flow/common.tcl \
    $(BASE_CFG_$(1)) flow/$(1).cfg.tcl $(GRADE_CFG_$(1)) $(SDC_$(1)) $(VIEWS_$(1)) FORCE
	$$(call write_stamp,$(1),$(settings_recover))
endef

$(eval $(call recover_rules,cse_slice))
$(eval $(call recover_rules,cse_top))
$(eval $(call recover_rules,cse_top4))

# Copy the recovery's layout to the final one
# The copy is made only where the contents differ, so that an unchanged layout redoes nothing after it.
define final_layout
@for suffix in odb def; do \
  cmp -s $(call run_dir,$(1))/recover.$$suffix $(call run_dir,$(1))/final.$$suffix || \
    cp $(call run_dir,$(1))/recover.$$suffix $(call run_dir,$(1))/final.$$suffix || exit 1; \
done
@echo "$(1)$(GRADE_TAG)-$(REVISION) $$(grep '^final layout:' $(call run_dir,$(1))/reports/recover_summary.txt)"
endef

# Name the targets
.PHONY: slice-recover top-recover
slice-recover: $(call run_dir,cse_slice)/recover.odb
	@cat $(call run_dir,cse_slice)/reports/recover_summary.txt

top-recover: $(call run_dir,cse_top)/recover.odb
	@cat $(call run_dir,cse_top)/reports/recover_summary.txt
