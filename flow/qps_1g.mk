# 1 GHZ GRADE
# The same block, outline, macros and revision A pins at a 1.0 ns clock.
# Settings not named here are revision A's.
export FUNC_SDC = constraints/func_1g.sdc

# CLOCK TREE AND HOLD
# The first route left five HB2xp67 hold buffers, each driving one write
# data pin on two context ways, at 333 to 349 ps of slew against the
# 320 ps limit. The grade uses the two stronger delay cells only. Both
# repairs keep revision A's margins: 2 to 3 ps more, kept when FF hold came
# out at +6.9 ps before the routed repair at the inputs, took 9,238 hold
# buffers against revision A's 7,289 and 55.70% of the core (run 042).
export HOLD_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
