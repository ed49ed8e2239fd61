# laypnr's own timer settings for the block's timing models (flow/views.tcl)

# Each input of a gate switches alone, as in sign-off's OpenSTA. laypnr's
# default adds delay where several inputs of a gate switch together, and a
# model written so read 13.1 ps less setup slack on the point input at SS
# than flat timing.
set_joint_inputs 0
