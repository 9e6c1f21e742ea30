# Slice settings of the 1.2 GHz grade
# Read after flow/cse_slice.cfg.tcl, and only in the 1.2 GHz grade. Each setting here changes one of that file and is a
# closure means of the grade, derived in doc/plan.rst (section "1.2 GHz grade").
