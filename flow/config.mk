# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Synthesis and repair choose among the three thresholds. RVT is needed in
# any case for the clock gate that the RTL instantiates and for the port
# driver of the constraints.
VT_FLAVOURS = LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

MACROS = fakeram7_64x256 fakeram7_64x21 fakeram_256x64 fakeregfile_128x64

export CELL_LIBS_SLOW = $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),SS))
export CELL_LIBS_TYPICAL = $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),TT))
export CELL_LIBS_FAST = $(foreach vt,$(VT_FLAVOURS),$(call corner_libs,$(vt),FF))
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
# The kit's abstract of the register file starts its M4 supply straps 24 nm
# past the ends of the signal pins and in line with a third of them, so no
# wire can end on those pins within the rules. The flow builds a copy with
# the straps 96 nm in, as the kit's fakeram7 abstracts have them.
MACRO_VIEWS = build/qps/macros
export MACRO_LEFS = $(foreach macro,$(filter-out fakeregfile_128x64,$(MACROS)),$(LEF_DIR)/$(macro).lef) \
                    $(MACRO_VIEWS)/fakeregfile_128x64.lef
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Weak cells crowd the pins (the platform's own list), registers without a
# scan twin, scan flops and clock gates are placed by the flow alone.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* \
                  DHLx* DLLx* SDF* ICG*

# SYNTHESIS
export TOP = qps
DESIGN_FILE = design.json
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# FLOORPLAN
# The outline was fixed at RTL freeze from the cells and macros of the
# frozen netlist at 50% utilization, 1.6:1, with a 2.16 um margin.
export DIE_AREA = 0 0 262.710 165.780
export CORE_AREA = 2.160 2.160 260.550 163.620
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_HALO = 2.0
export CONTEXT_CHANNEL = 30
# The gap between the north and south rows of context ways is the only way
# across the block below M5, so it is wider than two halos.
export CONTEXT_ROW_GAP = 10
export CONTEXT_GAP_DENSITY = 30
export PIN_ROOM = 6.0
export TAG_STRIP_DENSITY = 50
export HOST_WRITE_CORNER = 24 30
export CQ_STATE_PLACE = south_centre
PIN_ORDER = doc/pin_order_rev_a.txt
PIN_ORDER_NAME = Revision A

# POWER GRID
export STRAP_PITCH = 5.4
export MESH_PITCH = 12.0
export MESH_DENSE_OVER_CONTEXT = 1

# SIGNAL LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export SCAN_MAX_LENGTH = 600
export THREADS = 8

# CLOCK TREE
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export SETUP_MARGIN = 0
export HOLD_MARGIN = 5
# Hold on global routes reads up to 9 ps better than on the extracted layout,
# so repair at that stage keeps more in hand.
export ROUTE_HOLD_MARGIN = 15
# The platform's list bars the delay cells with the weak cells. Hold repair
# gets them back: about 5,600 hold buffers crowded the macro pins without.
# The smallest, HB1xp67, broke the slew limit on longer wires.
export HOLD_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The gated cmp_ input register and the reference register of the port
# budgets can move apart in detailed routing, which once left a cmp_data
# input at +5.0 ps of FF hold. Hold is repaired once more on the routed
# layout in both modes, with a delay cell at each input under the margin.
export HOLD_ECO_MARGIN = 8
export HOLD_ECO_AT_LOADS = 1
export CTS_SRAM_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_SRAM_REACH = 40
export CTS_SRAM_TRIES = 4

# ROUTING
# Global route keeps a quarter of the tracks free for pin access on M2 and
# M3, as the platform does. M4 to M7 carry no cell pins, so they keep a
# tenth, and M4 nothing: along the macros' pin edges every M4 track is a pin.
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0 M5 0.10 M6 0.10 M7 0.10
export CTS_SRAM_TOLERANCE = 10
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export ROUTE_START_SLACK = 20
export ROUTE_DRC_STEP = 0

# FINISH
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The macros have no layout of their own and stay black boxes.
export GDS_ALLOW_EMPTY = fake.*
