# Views of the released 1.125 GHz grade
# views/release-1.1.sums holds the sums of release 1.1's GDS, netlists and parasitics, written by
# 'make release-sums' from a clean build of commit 459d0cf. Every build of the 1.125 GHz grade must reproduce them.

RELEASE_SUMS = views/release-1.1.sums
RELEASE_CONFIGS = cse_slice-base cse_slice-varlen cse_top-base-eco1 cse_top-varlen-eco1
RELEASE_SUMS_BAD_DIR = $(RUN_ROOT)/release-sums-bad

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
	@spef=$(RELEASE_SUMS_BAD_DIR)/cse_slice-base/final.spef; rm $$spef; \
	  sed 's/^\*DATE .*/*DATE "Wed Dec 23 00:00:00 2026"/' $(RUN_ROOT)/cse_slice-base/final.spef > $$spef; \
	  cmp -s $$spef $(RUN_ROOT)/cse_slice-base/final.spef && { echo "check-release-sums-bad: no date line to change"; exit 1; }; \
	  python3 scripts/release_sums.py check --build $(RELEASE_SUMS_BAD_DIR) --sums $(RELEASE_SUMS) > $(RELEASE_SUMS_BAD_DIR)/dated.log || \
	  { cat $(RELEASE_SUMS_BAD_DIR)/dated.log; echo "check-release-sums-bad: a new date failed the check"; exit 1; }
	@echo "check-release-sums-bad: a parasitics file with a new date passed as it must"
	@spef=$(RELEASE_SUMS_BAD_DIR)/cse_top-base-eco1/final.spef; rm $$spef; \
	  awk '/^\*RES/ && !done { print; getline; sub(/[0-9.]+$$/, "&1"); done = 1 } { print }' \
	    $(RUN_ROOT)/cse_top-base-eco1/final.spef > $$spef; \
	  if python3 scripts/release_sums.py check --build $(RELEASE_SUMS_BAD_DIR) --sums $(RELEASE_SUMS) > $(RELEASE_SUMS_BAD_DIR)/bad.log; then \
	    echo "check-release-sums-bad: a changed resistance passed"; exit 1; fi; \
	  grep '^FAIL' $(RELEASE_SUMS_BAD_DIR)/bad.log; \
	  [ "$$(grep -c '^FAIL' $(RELEASE_SUMS_BAD_DIR)/bad.log)" -eq 1 ] && grep -q '^FAIL cse_top-base-eco1/final.spef:' $(RELEASE_SUMS_BAD_DIR)/bad.log || \
	    { echo "check-release-sums-bad: the check did not fail on the changed view alone"; exit 1; }
	@echo "check-release-sums-bad: a changed resistance failed as it must"
