# Settings of the place-and-route tool for the timing views
#
# laypnr times the inputs of a gate that carry one signal (an AO32x1 with
# A1 and A2 on one net) as switching together, which makes the gate's early
# edge up to 5 ps faster. OpenSTA, which the sign-off command and the level
# above time with, takes such inputs one by one, so the views do the same:
# with it on, the slow view read the hold of pb_ready_i 5.1 ps worse than the
# layout (run 35).
set_joint_inputs 0
