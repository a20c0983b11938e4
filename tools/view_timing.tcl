# Timer settings of the hand-off views

# Time the inputs of a gate that carry one signal one by one, as OpenSTA does
# laypnr takes them as switching together by default, which moved the top's port checks up to
# 11 ps away from flat timing in OpenSTA.
set_joint_inputs 0
