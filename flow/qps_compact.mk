# COMPACT OUTLINE
# The same block, macros, clocks and revision A pins and budgets at 800 MHz
# on a core sized at 65% starting utilization. Settings not named here are
# revision A's.

# FLOORPLAN
# 20,866 um2 of cells, scan twins counted, and macros at 65% give 32,102 um2
# of core. At 1.6:1 that is 226.6 x 141.6 um, rounded to 525 rows of
# 0.27 um and 4,200 sites of 0.054 um, with revision A's 2.16 um margin.
export DIE_AREA = 0 0 231.120 146.070
export CORE_AREA = 2.160 2.160 228.960 143.910

# The context block over the CQ pair needs 154 um, so the pair moves to the
# south-west, below the ready leaves. The host write registers then take a
# strip along their pins between the west edge and the pair's halo.
export CQ_STATE_PLACE = south_west
export HOST_WRITE_CORNER = 9.7 60

# At the compact density the 1 um strip between a tag pair took 57% of
# cells under a 50% bound, since a placement bin is wider than the strip.
export TAG_STRIP_DENSITY = 30

# The die goal of 34,000 um2 is met only from 64.5% up.
START_UTILIZATION = 64.5 65.5

# Revision A's order by edge and interface, spread over the shorter edges.
PIN_ORDER = doc/pin_order_compact.txt
PIN_ORDER_NAME = Compact outline

# POWER GRID
# The rows take 36% less area for the same cells, so the M8 and M9 mesh
# has the context block's pitch over the whole core. On the first placement
# that took the worst row drop from 4.9 to 1.8 mV and the worst of all,
# at a tag macro, from 12.3 to 7.8 mV.
export MESH_PITCH = 6.0
export MESH_DENSE_OVER_CONTEXT = 0

# PLACEMENT
# The rows keep 17,275 um2 after the halos. The pin strips (2,196 um2 at
# half density) and the context gap (965 um2 at 30%) leave about 15,500 um2
# for the 9,317 um2 of cells, 60% on average and about 63% once placement's
# repair has sized and buffered them. The target density keeps five points
# above that for legalization.
export PLACE_DENSITY = 0.68

# CLOCK TREE AND HOLD
# Hold repair keeps 2 to 3 ps more than revision A, because the flow's
# extraction reads more hold than the sign-off's. The gated cmp_ input register and
# the reference register of the port budgets still moved apart by up to
# 22 ps between global and detailed routing, so hold is repaired once more
# on the routed layout, in both modes.
export HOLD_MARGIN = 7
export ROUTE_HOLD_MARGIN = 18
export HOLD_ECO_MARGIN = 8

# ROUTING
# The west edge holds 728 pins at 0.18 um, 3.8 M4 tracks a pin, so every
# iteration's violations are kept to judge pin access there.
export ROUTE_DRC_STEP = 1

# CHECKS
START_UTILIZATION_PCT = 65
