# METAL-ONLY CHANGE OF THE DERIVATIVE
# The derivative with the disabled-CQ record count, made on the spare cells
# of the derivative's final layout. Its design file lists the patched copies
# of the derivative's sources, which synthesis builds for the equivalence
# check; the layout is the derivative's with spare cells bound and wiring
# added. Settings not named here are the derivative's.
include flow/qps_cqrf.mk
DESIGN_FILE = design_cqrf_eco.json
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# Synthesis of the patched RTL builds in a folder of its own, apart from
# the layout stages of the change.
CONFIG_BUILD = build/qps_cqrf_eco/rtl

# BASE
ECO_BASE = build/qps_cqrf/final

# GATES
# The patch may use the spare gates' types only. HB1xp67 is left to hold
# repair.
ECO_GATES = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
ECO_ROUNDS = 12
# The sign-off bars transitions over 320 ps at SS. A bound net whose
# estimate gives a load more than 240 ps takes a spare buffer: routed
# loads read up to 35 ps over the estimate's bound of 270 ps, and the
# sign-off 13 ps over the flow's extraction.
export ECO_SLEW_PS = 240

# HELD LAYERS
# The change is routed on M2 to M4, below the held M5 and above.
ECO_TOP_LAYER = M4
