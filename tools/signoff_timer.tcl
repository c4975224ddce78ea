# -----------------------------------------------------------------------------
# signoff_timer.tcl  laypnr timer settings that follow the sign-off
# -----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together; the sign-off's OpenSTA times them one by one
set_joint_inputs 0
