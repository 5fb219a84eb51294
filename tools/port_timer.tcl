# Timer settings of the port check

# Time the inputs of a gate that carry one signal one by one, as sign-off's
# timer does. laypnr switches them together by default, which read
# pa_valid's hold at FF 7.5 ps worse on an AND-OR gate of the intake.
set_joint_inputs 0
