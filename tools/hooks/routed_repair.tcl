# ROUTED TIMING REPAIR
# The ECO's rounds of repair_timing left single long nets late, such as pair
# 0's LMS seed over 250 um of M2 to M4 (-54 ps at SS). repair_routed_timing
# routes late long nets again on faster layers, repairs on extracted wires and
# takes back rounds that lose.
repair_routed_timing -rounds $::env(ECO_ROUTED_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(ECO_DRC_REPORT)]
