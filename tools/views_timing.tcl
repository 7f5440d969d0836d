# Timing views are written with the inputs of a gate that carry one signal timed one at a
# time, as the sign-off timer times them. Timed together, the layout tool's early arrival
# through an sg13g2_a22oi_1 came 30 ps before the sign-off timer's, and two inputs of the
# top and one of the partition read hold that much tighter in their models.
set_joint_inputs 0
