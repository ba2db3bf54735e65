# TIMER SETTINGS FOR THE OWN TIMING CHECKS
# laypnr adds a delay of its own to gates whose inputs it takes to switch
# together, on a set of gates that changes with the instance's hierarchical
# name. Sign-off's timer has no such term, so it is turned off here.
set_joint_inputs 0
