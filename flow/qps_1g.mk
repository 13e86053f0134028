# 1 GHZ GRADE
# The same block, outline, macros and revision A pins at a 1.0 ns clock.
# Settings not named here are revision A's.
export FUNC_SDC = constraints/func_1g.sdc
