# ESTIMATES FROM THE EXTRACTION RULES
# The platform's setRC.tcl prices M2 at 46 ohm/um where the rules give 30, so
# estimates on global routes read setup about 115 ps worse than extraction.
# -flow keeps the rules when the platform's script is sourced again.
set_extraction_rules_file -flow $::env(RCX_RULES)

# NO CROSSTALK CURES
# Repair otherwise sharpens edges into and over the pairs against crosstalk,
# which no limit asks for: 3,700 of the 4,834 nets it buffered at the top.
set_signoff_parts -noise_cures 0

# PORT BUFFERS AT THE TOP
# Setup repair after the tree folded reg_wdata[21]'s buffer into the AO32
# behind it, and sign-off wants a buffer between every port and the logic.
if {$::env(DESIGN_NAME) eq "txffe"} {
  set_opt_config -keep_port_buffers 1
}
