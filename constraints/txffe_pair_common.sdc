# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The profile and capture memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# LOADS
set_load 5 [all_outputs]

# DRIVERS
# A timing view of the pair is written with PAIR_VIEW=1 in the environment, so that the top's own
# buffers, and not an assumed driver, decide the input slews.
if {!([info exists ::env(PAIR_VIEW)] && $::env(PAIR_VIEW))} {
    source [file join [file dirname [info script]] txffe_pair_drivers.sdc]
}
