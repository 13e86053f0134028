# 1 GHZ GRADE
# The same block, outline, macros and revision A pins at a 1.0 ns clock.
# Settings not named here are revision A's.
export FUNC_SDC = constraints/func_1g.sdc

# CLOCK TREE AND HOLD
# The first route left five HB2xp67 hold buffers, each driving one write
# data pin on two context ways, at 333 to 349 ps of slew against the
# 320 ps limit. The grade uses the two stronger delay cells only. Its FF hold
# came out at +6.9 ps, so both repairs keep 2 to 3 ps more in hand.
export HOLD_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_MARGIN = 7
export ROUTE_HOLD_MARGIN = 18
