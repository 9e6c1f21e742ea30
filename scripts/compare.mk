# Outline and pin comparison of the revisions

COMPARE_REVISIONS ?= base varlen
COMPARE_DIR ?= $(RUN_ROOT)/compare
COMPARE_STAGE ?= final
COMPARE_FIRST = $(word 1,$(COMPARE_REVISIONS))
COMPARE_SECOND = $(word 2,$(COMPARE_REVISIONS))

# Name a level's DEF in one revision
# COMPARE_ROOT_<revision> reads that revision's build folders from elsewhere, for example a copy.
compare_def = $(or $(COMPARE_ROOT_$(2)),$(RUN_ROOT))/$(1)$(GRADE_TAG)-$(2)/$(COMPARE_STAGE).def

# Print a comparison's verdicts, with the first ten differing pins
# Arguments: output file
compare_lines = awk -v file=$(1) '/^FAIL pin / && ++pins > 10 { more++; next } /^(PASS|FAIL)/ { print } \
  END { if (more) print "(" more " more differing pins in " file ")" }' $(1)

.PHONY: compare-pins compare-pins-bad

# Compare both levels, then judge both
compare-pins:
	@test "$(words $(COMPARE_REVISIONS))" -eq 2 || { echo "compare-pins: COMPARE_REVISIONS must name two revisions"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@failed=0; \
	for level in cse_slice $(TOP_LEVEL); do \
	  first=$(call compare_def,$${level},$(COMPARE_FIRST)); second=$(call compare_def,$${level},$(COMPARE_SECOND)); \
	  out=$(COMPARE_DIR)/$${level}$(GRADE_TAG)-$(COMPARE_STAGE)-$(COMPARE_FIRST)-$(COMPARE_SECOND).txt; \
	  echo "$$level: comparing the outline and pins of $$first and $$second"; \
	  python3 scripts/compare_pins.py --names $(COMPARE_REVISIONS) $$first $$second > $$out 2>&1; status=$$?; \
	  $(call compare_lines,$$out); \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$out || [ "$$(grep -c '^PASS' $$out)" -ne 2 ]; then \
	    echo "compare-pins: $${level}$(GRADE_TAG) differs or was not read, see $$out"; failed=1; \
	  else echo "compare-pins: $${level}$(GRADE_TAG) has the same outline and pins in $(COMPARE_FIRST) and $(COMPARE_SECOND)"; fi; \
	done; \
	[ $$failed -eq 0 ]

# Damage copies of the first revision's slice DEF
# Each copy is compared with the DEF it came from, and must fail on its damage and on nothing else.
COMPARE_BAD_DIR = $(COMPARE_DIR)/bad
COMPARE_BAD_SOURCE = $(call compare_def,cse_slice,$(COMPARE_FIRST))
COMPARE_BAD_PIN ?= upd_valid

# Arguments: case, damaged DEF, expected failure
define compare_bad
	@python3 scripts/compare_pins.py --names $(COMPARE_FIRST) $(1) $(COMPARE_BAD_SOURCE) $(2) \
	  > $(COMPARE_BAD_DIR)/$(1).txt 2>&1; status=$$?; \
	  $(call compare_lines,$(COMPARE_BAD_DIR)/$(1).txt); \
	  if [ $$status -eq 0 ]; then echo "compare-pins-bad: the $(1) copy passed"; exit 1; fi; \
	  failures=$$(grep '^FAIL' $(COMPARE_BAD_DIR)/$(1).txt | grep -v '^FAIL pins:'); \
	  if [ "$$(echo "$$failures" | wc -l)" -ne 1 ] || ! echo "$$failures" | grep -q '$(3)'; then \
	    echo "compare-pins-bad: the $(1) copy failed, but not on $(3) alone"; exit 1; fi; \
	  echo "compare-pins-bad: the $(1) copy failed as it must"
endef

compare-pins-bad:
	@test -f $(COMPARE_BAD_SOURCE) || { echo "compare-pins-bad: $(COMPARE_BAD_SOURCE) is missing"; exit 1; }
	@mkdir -p $(COMPARE_BAD_DIR)
	@python3 tests/cases/pin_damage.py --move 960 0 $(COMPARE_BAD_SOURCE) $(COMPARE_BAD_PIN) $(COMPARE_BAD_DIR)/moved.def
	$(call compare_bad,moved,$(COMPARE_BAD_DIR)/moved.def,^FAIL pin $(COMPARE_BAD_PIN): )
	@python3 tests/cases/pin_damage.py --garble $(COMPARE_BAD_SOURCE) $(COMPARE_BAD_PIN) $(COMPARE_BAD_DIR)/garbled.def
	$(call compare_bad,garbled,$(COMPARE_BAD_DIR)/garbled.def,^FAIL read garbled: .*pin $(COMPARE_BAD_PIN):)
	@rm -f $(COMPARE_BAD_DIR)/missing.def
	@echo "compare-pins-bad: comparing with $(COMPARE_BAD_DIR)/missing.def, which does not exist"
	$(call compare_bad,missing,$(COMPARE_BAD_DIR)/missing.def,^FAIL read missing: .*missing.def is missing)

# Arguments: label, first name, second name, first DEF, second DEF, level, target
define compare_pair
	echo "$(6): comparing the outline and pins of $(4) ($(2)) and $(5) ($(3))"; \
	  out=$(COMPARE_DIR)/$(6)-$(1).txt; \
	  python3 scripts/compare_pins.py --names $(2) $(3) $(4) $(5) > $$out 2>&1; status=$$?; \
	  $(call compare_lines,$$out); \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $$out || [ "$$(grep -c '^PASS' $$out)" -ne 2 ]; then \
	    echo "$(7): $(6) $(2) and $(3) differ or were not read, see $$out"; failed=1; \
	  else echo "$(7): $(6) $(2) and $(3) have the same outline and pins"; fi
endef

# Compare the 1.2 GHz grade with the released 1.125 GHz one
# Each level of each revision must keep the released outline and pins: the slice against cse_slice-REV and the top
# against cse_top-REV.
.PHONY: compare-pins-grades
compare-pins-grades:
	@mkdir -p $(COMPARE_DIR)
	@failed=0; \
	for revision in $(COMPARE_REVISIONS); do \
	  $(call compare_pair,grades-$$revision,1200,1125,$(RUN_ROOT)/cse_slice_1200-$$revision/final.def,\
	    $(RUN_ROOT)/cse_slice-$$revision/final.def,cse_slice,compare-pins-grades); \
	  $(call compare_pair,grades-$$revision,1200,1125,$(RUN_ROOT)/cse_top_1200-$$revision/final.def,\
	    $(RUN_ROOT)/cse_top-$$revision/final.def,cse_top,compare-pins-grades); \
	done; \
	[ $$failed -eq 0 ]
