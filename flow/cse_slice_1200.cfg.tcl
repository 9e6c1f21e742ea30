# Slice settings of the 1.2 GHz grade
# Read after flow/cse_slice.cfg.tcl, and only in the 1.2 GHz grade. Each setting here adds to or replaces one of
# that file and is a closure means of the grade, derived in doc/plan.rst (section "1.2 GHz grade").

# Cell check
# SLVT leaks about 98 times as much as RVT, so its share stays within the grade's budget, well under the 32% cap.
set check_slvt_budget 18

# Clock tree and routing
# Repair setup to 30 ps at the clock tree and 25 ps at global routing. The slice's timing view gives the top a minimum
# period for the clock pin, and on the layout of the slice with 64 frame descriptors that period came out about 21
# ps above the clock's period less the worst setup slack, 838.5 ps (base) and 840.1 ps (varlen) against 833.33 ps.
set cts_setup_margin 30
set route_setup_margin 25

# Repeater recovery
# Keep the same 30 ps, so that Vt swaps do not spend it again
set recover_setup_margin 30
