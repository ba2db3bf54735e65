source constraints/txffe_pair_func.sdc

# A late cell derate that the top's SDC does not have.
set_timing_derate -late -cell_delay 1.08
