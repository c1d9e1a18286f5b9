# TIMING MODEL SETTINGS
# Sourced by flow/timing_model.tcl ahead of the constraints, in the layout tool's session.
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1,
# its default), which puts an extra delay on every arc of such a gate. Sign-off's timer times those
# inputs one by one, so the models are written that way and agree with the block as sign-off reads it.
set_joint_inputs 0
