# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The 256x128 memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The PLL's figures are the same at every corner, as a typical view is, so it
# carries the memories' derate too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */txffe_pll]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */txffe_pll]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
