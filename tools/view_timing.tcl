# laypnr times the inputs of a gate that carry one signal as switching together. OpenSTA, which flat timing
# and sign-off are based on, takes each Liberty arc alone, so the views are written that way (hand-off run 3,
# routing run 11: the top's view read up to 8.5 ps tighter than flat timing on hold).
set_joint_inputs 0
