# Inputs of a gate that carry one signal are timed one by one, as sign-off
# times each level. Switching together, the router's timer adds up to 9 ps a
# gate on the linked hierarchy and nothing on the same partition alone, and
# the Liberty views hold no data for it (runs/flat_joint_inputs.rst).
set_joint_inputs 0
