# Inputs of a gate that carry one signal are timed one by one, by the tables alone, as sign-off
# and the chip's timer read them. By default laypnr times them as switching together, which
# made the early edge of an sg13g2_a221oi_1 on in_carrier[0]'s path 42 ps faster (run w1).
set_joint_inputs 0
