# Sign-off times the inputs of a gate one at a time, so the view session does too.
set_joint_inputs 0
