# laypnr's timing of the inputs of a gate one by one, for the view check
set_joint_inputs 0
