# TIMING VIEW SETTINGS
# Sourced by flow/common/abstract.tcl and flow/common/timing_view.tcl before
# the tile's and the top's timing views are written.
#
# By default laypnr times the inputs of a gate that one signal drives as
# switching together, which slows such a gate. Sign-off's timer times them
# one by one. A view stands for the routed level as sign-off times it, so it
# takes sign-off's reading. On release 1.2's top the default put 8.97 ps
# (9.4 ps derated) on one AO32x2 whose A1 and B1 inputs one buffer drives,
# on the APB read path, and the slow view's setup on apb_paddr[4] and [6..9] came
# out 10.5 ps above the routed top's.
set_joint_inputs 0
puts "View settings: inputs of a gate timed one by one"
