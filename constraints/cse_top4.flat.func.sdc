# Four-slice top constraints for flat timing, functional mode

source constraints/cse_top4.func.sdc

# Memory derates
# The memories have a typical view only, so they take 10% as in the slice's constraints. This file is read only
# where the slices are timed flat, because the top's own constraints see the slice's views and no memory.
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
