# REGISTER-FILE DERIVATIVE
# Revision A with the CQ state in four two-port register files. Its design
# file lists the derivative's completion engine and CQ-state wrapper in
# place of the released ones. Settings not named here are revision A's.
DESIGN_FILE = design_cqrf.json
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# FLOORPLAN
# The four files stand in one row in the CQ pair's place, two facing pairs
# with a 16 um pin channel each. The gap between the pairs' backs keeps
# 6 um of rows between the halos for the pair select and the bypass.
export CQ_STATE_PLACE = south_centre_files
export CQ_PAIR_GAP = 10.0

# SPARE CELLS
# Clusters of spare cells on a grid of at most 25 um over the rows, for a
# later change in metal only. The two clusters nearest the event timers
# clock their flops from tmr_clk.
export SPARE_PITCH = 25
export SPARE_TIMER_CLUSTERS = 2

# HOLD
# The first layout (run 027) ended at -2.4 ps of FF hold on the flow's
# extraction, on input ports whose registers take the clock later than the
# mean arrival that the port budgets count from. One more repair on the
# routed layout in both modes. The layout of the held sets read +8.0 ps there
# and +5.1 ps in the sign-off's extraction, at wqe_ready to the staging's
# last-beat register (run 042), so the margin covers that 2.9 ps as well.
export HOLD_ECO_MARGIN = 11
# A delay cell at each input under the margin, not at the shared driver:
# run 031 found 1,470 inputs delayed for 52 under the margin.
export HOLD_ECO_AT_LOADS = 1

# STATIC DROP
# With revision A's sign-off powers, each CQ-state macro's power is shared by
# the two files of its pair.
export IR_SPLIT = u_cmp_engine.u_state_even.u_macro {u_cmp_engine.u_state_even.u_low u_cmp_engine.u_state_even.u_high} \
  u_cmp_engine.u_state_odd.u_macro {u_cmp_engine.u_state_odd.u_low u_cmp_engine.u_state_odd.u_high}
