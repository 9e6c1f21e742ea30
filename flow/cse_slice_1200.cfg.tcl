# Slice settings of the 1.2 GHz grade
# Read after flow/cse_slice.cfg.tcl, and only in the 1.2 GHz grade. Each setting here adds to or replaces one of
# that file and is a closure means of the grade, derived in doc/plan.rst (section "1.2 GHz grade").

# Cell check
# SLVT leaks about 98 times as much as RVT, so its share stays within the grade's budget, well under the 32% cap.
set check_slvt_budget 18
