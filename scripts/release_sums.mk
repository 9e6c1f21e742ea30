# Views of the released grades
# views/release-1.1.sums holds the sums of release 1.1's GDS, netlists and parasitics, written by 'make release-sums'
# from a clean build of commit 459d0cf, and views/release-1.2.sums those of the 1.2 GHz grade, written by
# 'make GRADE=1200 release-sums' from a clean build of commit 8f2bc1d. Every build of a grade must reproduce its sums.
# The damaged copies take one view of each grade with a new date and one with a changed wire.

RELEASE_SUMS_1125 = views/release-1.1.sums
RELEASE_SUMS_1200 = views/release-1.2.sums
RELEASE_CONFIGS_1125 = cse_slice-base cse_slice-varlen cse_top-base-eco1 cse_top-varlen-eco1
RELEASE_CONFIGS_1200 = cse_slice_1200-base cse_slice_1200-varlen cse_top_1200-base cse_top_1200-varlen
RELEASE_DATED_1125 = cse_slice-base
RELEASE_DATED_1200 = cse_slice_1200-base
RELEASE_DAMAGED_1125 = cse_top-base-eco1
RELEASE_DAMAGED_1200 = cse_top_1200-base
RELEASE_SUMS = $(RELEASE_SUMS_$(GRADE))
RELEASE_CONFIGS = $(RELEASE_CONFIGS_$(GRADE))
RELEASE_DATED = $(RELEASE_DATED_$(GRADE))
RELEASE_DAMAGED = $(RELEASE_DAMAGED_$(GRADE))
RELEASE_SUMS_BAD_DIR = $(RUN_ROOT)/release-sums-bad$(GRADE_TAG)

.PHONY: release-sums check-release-sums check-release-sums-bad

# Write the sums; run only on a clean build of the release commit
release-sums:
	@python3 scripts/release_sums.py write --build $(RUN_ROOT) --out $(RELEASE_SUMS) $(RELEASE_CONFIGS)

# Compare the views of this build with the release
check-release-sums:
	@python3 scripts/release_sums.py check --build $(RUN_ROOT) --sums $(RELEASE_SUMS)

# A view with a new date must pass, and one with a changed wire must fail on that view alone
check-release-sums-bad:
	@rm -rf $(RELEASE_SUMS_BAD_DIR) && mkdir -p $(RELEASE_SUMS_BAD_DIR)
	@for config in $(RELEASE_CONFIGS); do mkdir -p $(RELEASE_SUMS_BAD_DIR)/$$config; \
	  for view in final.gds final.v final.spef; do \
	    test -f $(RUN_ROOT)/$$config/$$view || { echo "check-release-sums-bad: $(RUN_ROOT)/$$config/$$view is missing"; exit 1; }; \
	    ln -s $(abspath $(RUN_ROOT))/$$config/$$view $(RELEASE_SUMS_BAD_DIR)/$$config/$$view; done; done
	@spef=$(RELEASE_SUMS_BAD_DIR)/$(RELEASE_DATED)/final.spef; rm $$spef; \
	  sed 's/^\*DATE .*/*DATE "Wed Dec 23 00:00:00 2026"/' $(RUN_ROOT)/$(RELEASE_DATED)/final.spef > $$spef; \
	  cmp -s $$spef $(RUN_ROOT)/$(RELEASE_DATED)/final.spef && { echo "check-release-sums-bad: no date line to change"; exit 1; }; \
	  python3 scripts/release_sums.py check --build $(RELEASE_SUMS_BAD_DIR) --sums $(RELEASE_SUMS) > $(RELEASE_SUMS_BAD_DIR)/dated.log || \
	  { cat $(RELEASE_SUMS_BAD_DIR)/dated.log; echo "check-release-sums-bad: a new date failed the check"; exit 1; }
	@echo "check-release-sums-bad: a parasitics file with a new date passed as it must"
	@spef=$(RELEASE_SUMS_BAD_DIR)/$(RELEASE_DAMAGED)/final.spef; rm $$spef; \
	  awk '/^\*RES/ && !done { print; getline; sub(/[0-9.]+$$/, "&1"); done = 1 } { print }' \
	    $(RUN_ROOT)/$(RELEASE_DAMAGED)/final.spef > $$spef; \
	  if python3 scripts/release_sums.py check --build $(RELEASE_SUMS_BAD_DIR) --sums $(RELEASE_SUMS) > $(RELEASE_SUMS_BAD_DIR)/bad.log; then \
	    echo "check-release-sums-bad: a changed resistance passed"; exit 1; fi; \
	  grep '^FAIL' $(RELEASE_SUMS_BAD_DIR)/bad.log; \
	  [ "$$(grep -c '^FAIL' $(RELEASE_SUMS_BAD_DIR)/bad.log)" -eq 1 ] && grep -q '^FAIL $(RELEASE_DAMAGED)/final.spef:' $(RELEASE_SUMS_BAD_DIR)/bad.log || \
	    { echo "check-release-sums-bad: the check did not fail on the changed view alone"; exit 1; }
	@echo "check-release-sums-bad: a changed resistance failed as it must"
