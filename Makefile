include flow/config.mk
include tools/tools.mk

# CONFIGURATIONS
# Revision A is the default. The 1 GHz grade, CONFIG=qps_1g, builds the same
# block in a folder of its own, with its own constraints and settings.
CONFIG ?= qps
export FUNC_SDC = constraints/func.sdc
ifneq ($(CONFIG),qps)
include flow/$(CONFIG).mk
endif
BUILD = $(or $(CONFIG_BUILD),build/$(CONFIG))
REVB = build/qps_revb
GRADE = build/qps_1g
COMPACT = build/qps_compact
REVB_SDC = constraints/func_revb.sdc
LEFS = $(CELL_LEFS) $(MACRO_LEFS)
draw = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

.PHONY: all synth floorplan place cts groute route hold-eco hold-ends hold-eco-ends final gds picture route-picture pin-order power-sources early port-timing \
  equivalence check-floorplan check-floorplan-bad check-floorplan-band-bad check-floorplan-files-bad check-abstract-bad check-clock-tree check-clock-tree-bad signoff ci model FORCE
all: place

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or the values of its
# settings change. The stamp holds their checksums and is rewritten only
# when they differ, so make sees a new date only then.
stamp = scripts/stamp.sh
SYNTH_SETTINGS = $(TOP) $(CELL_LIBS_SLOW) $(MACRO_LIBS) $(DONT_USE) $(synthesize)
FLOORPLAN_SETTINGS = $(TECH_LEF) $(LEFS) $(CELL_LIBS_SLOW) $(MACRO_LIBS) $(DONT_USE) $(DIE_AREA) \
  $(CORE_AREA) $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO) $(CONTEXT_CHANNEL) $(CONTEXT_ROW_GAP) $(CONTEXT_GAP_DENSITY) $(PIN_ROOM) $(TAG_STRIP_DENSITY) \
  $(HOST_WRITE_CORNER) $(CQ_STATE_PLACE) $(CQ_PAIR_GAP) $(STRAP_PITCH) $(MESH_PITCH) $(MESH_DENSE_OVER_CONTEXT) $(layout)
PLACE_SETTINGS = $(FLOORPLAN_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(SCAN_MAX_LENGTH) \
  $(SPARE_PITCH) $(SPARE_TIMER_CLUSTERS)
CTS_SETTINGS = $(PLACE_SETTINGS) $(CELL_LIBS_FAST) $(MIN_CLOCK_LAYER) $(CLOCK_WIRE_LAYER) $(CTS_ROOT_BUFFER) \
  $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_SRAM_BUFFER) $(CTS_SRAM_REACH) $(CTS_SRAM_TRIES) \
  $(CTS_SRAM_TOLERANCE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(PORT_BUFFER)
GROUTE_SETTINGS = $(CTS_SETTINGS) $(ROUTING_ADJUSTMENTS) $(ROUTE_HOLD_MARGIN) $(ROUTE_START_SLACK)
ROUTE_SETTINGS = $(GROUTE_SETTINGS) $(ROUTE_DRC_STEP)
FINAL_SETTINGS = $(ROUTE_SETTINGS) $(FILL_CELLS) $(RCX_RULES)

$(BUILD)/synth/inputs.sum: $(MACRO_VIEWS)/fakeregfile_128x64.lef FORCE
	@$(stamp) $@ "$(SYNTH_SETTINGS)" $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(BUILD)/floorplan/inputs.sum: $(BUILD)/synth/qps.synth.v FORCE
	@$(stamp) $@ "$(FLOORPLAN_SETTINGS)" $< $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl \
	  flow/pins.tcl flow/pdn.tcl flow/scan.tcl

$(BUILD)/place/inputs.sum: $(BUILD)/floorplan/qps.odb FORCE
	@$(stamp) $@ "$(PLACE_SETTINGS)" $< $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl \
	  $(if $(SPARE_PITCH),flow/spares.tcl)

$(BUILD)/cts/inputs.sum: $(BUILD)/place/qps.def FORCE
	@$(stamp) $@ "$(CTS_SETTINGS)" $(BUILD)/place/qps.odb $(FUNC_SDC) flow/setup.tcl flow/cts.tcl

$(BUILD)/groute/inputs.sum: $(BUILD)/cts/qps.def FORCE
	@$(stamp) $@ "$(GROUTE_SETTINGS)" $(BUILD)/cts/qps.odb $(FUNC_SDC) flow/setup.tcl flow/groute.tcl

$(BUILD)/route/inputs.sum: $(BUILD)/groute/qps.def FORCE
	@$(stamp) $@ "$(ROUTE_SETTINGS)" $(BUILD)/groute/qps.odb $(FUNC_SDC) flow/setup.tcl flow/route.tcl

# A configuration that sets HOLD_ECO_MARGIN repairs hold once more on the
# routed layout's extraction, and the final stage starts from that ECO.
FINAL_FROM = $(if $(HOLD_ECO_MARGIN),hold_eco,route)

$(BUILD)/hold_eco/inputs.sum: $(BUILD)/route/qps.def FORCE
	@$(stamp) $@ "$(ROUTE_SETTINGS) $(HOLD_ECO_MARGIN) $(HOLD_ECO_AT_LOADS)" $(BUILD)/route/qps.odb $(FUNC_SDC) constraints/shift.sdc \
	  flow/setup.tcl flow/hold_eco.tcl

$(BUILD)/final/inputs.sum: $(BUILD)/$(FINAL_FROM)/qps.def FORCE
	@$(stamp) $@ "$(FINAL_SETTINGS)" $(BUILD)/$(FINAL_FROM)/qps.odb $(FUNC_SDC) flow/setup.tcl flow/final.tcl

# MACRO VIEWS
# Only the M4 supply straps may differ from the kit's abstract, and every
# one of them must move.
strap_move = 's/^( +RECT) 0\.048 ([0-9.]+) 8\.312 /\1 0.096 \2 8.264 /'

$(MACRO_VIEWS)/fakeregfile_128x64.lef: $(LEF_DIR)/fakeregfile_128x64.lef scripts/check_abstract.py
	@mkdir -p $(@D)
	sed -E $(strap_move) $< > $@.new
	python3 scripts/check_abstract.py $< $@.new
	mv $@.new $@

# One bad copy leaves the straps above 10 um where they are, the other also
# moves a signal pin.
check-abstract-bad:
	@mkdir -p $(BUILD)/abstract_bad
	@sed -E -f tests/cases/abstract_bad/straps_partly.sed $(LEF_DIR)/fakeregfile_128x64.lef > $(BUILD)/abstract_bad/partly.lef
	@python3 scripts/check_abstract.py $(LEF_DIR)/fakeregfile_128x64.lef $(BUILD)/abstract_bad/partly.lef \
	  > $(BUILD)/abstract_bad/partly.txt; \
	  scripts/expect_failure.sh abstract-bad-straps $$? $(BUILD)/abstract_bad/partly.txt "straps not moved to 96 nm"
	@sed -E -f tests/cases/abstract_bad/signal_pin_moved.sed $(LEF_DIR)/fakeregfile_128x64.lef > $(BUILD)/abstract_bad/pin.lef
	@python3 scripts/check_abstract.py $(LEF_DIR)/fakeregfile_128x64.lef $(BUILD)/abstract_bad/pin.lef \
	  > $(BUILD)/abstract_bad/pin.txt; \
	  scripts/expect_failure.sh abstract-bad-pin $$? $(BUILD)/abstract_bad/pin.txt "lines differ outside the straps"

# SYNTHESIS
synth: $(BUILD)/synth/qps.synth.v

$(BUILD)/synth/qps.synth.v: $(BUILD)/synth/inputs.sum
	$(synthesize) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@head -3 $(BUILD)/synth/results.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan/qps.odb

$(BUILD)/floorplan/qps.odb: $(BUILD)/floorplan/inputs.sum
	STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/qps.synth.v \
	  $(layout) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan/floorplan.log; exit 1)
	scripts/check_log.sh $(BUILD)/floorplan/floorplan.log
	@cat $(BUILD)/floorplan/summary.txt

# PLACEMENT
place: $(BUILD)/place/qps.def

$(BUILD)/place/qps.def: $(BUILD)/place/inputs.sum
	STAGE_DIR=$(BUILD)/place START_DB=$(BUILD)/floorplan/qps.odb \
	  $(layout) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -30 $(BUILD)/place/place.log; exit 1)
	scripts/check_log.sh $(BUILD)/place/place.log
	@cat $(BUILD)/place/summary.txt

# LAYOUT STAGES
# Each stage starts from the database of the one before and saves its own
# database and DEF.
run_stage = STAGE_DIR=$(BUILD)/$(1) START_DB=$(BUILD)/$(2)/qps.odb $(layout) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
  || (tail -30 $(BUILD)/$(1)/$(1).log; exit 1)

cts: $(BUILD)/cts/qps.def

$(BUILD)/cts/qps.def: $(BUILD)/cts/inputs.sum
	$(call run_stage,cts,place)
	scripts/check_log.sh $(BUILD)/cts/cts.log
	@cat $(BUILD)/cts/summary.txt

groute: $(BUILD)/groute/qps.def

$(BUILD)/groute/qps.def: $(BUILD)/groute/inputs.sum
	$(call run_stage,groute,cts)
	scripts/check_log.sh $(BUILD)/groute/groute.log
	@cat $(BUILD)/groute/summary.txt

route: $(BUILD)/route/qps.def

$(BUILD)/route/qps.def: $(BUILD)/route/inputs.sum
	$(call run_stage,route,groute)
	scripts/check_log.sh $(BUILD)/route/route.log
	@cat $(BUILD)/route/summary.txt

hold-eco: $(BUILD)/hold_eco/qps.def

# One pass in each mode, since the flow times one mode at a time and the
# port budgets of scan shift count from another mean arrival.
$(BUILD)/hold_eco/qps.def: $(BUILD)/hold_eco/inputs.sum
	STAGE_DIR=$(BUILD)/hold_eco START_DB=$(BUILD)/route/qps.odb ECO_PASS=func ECO_OUT=func \
	  $(layout) flow/hold_eco.tcl > $(BUILD)/hold_eco/func.log 2>&1 || (tail -30 $(BUILD)/hold_eco/func.log; exit 1)
	scripts/check_log.sh $(BUILD)/hold_eco/func.log
	STAGE_DIR=$(BUILD)/hold_eco START_DB=$(BUILD)/hold_eco/func.odb ECO_PASS=shift ECO_OUT=qps FUNC_SDC=constraints/shift.sdc \
	  $(layout) flow/hold_eco.tcl > $(BUILD)/hold_eco/shift.log 2>&1 || (tail -30 $(BUILD)/hold_eco/shift.log; exit 1)
	scripts/check_log.sh $(BUILD)/hold_eco/shift.log
	@cat $(BUILD)/hold_eco/func_summary.txt $(BUILD)/hold_eco/shift_summary.txt

# Every endpoint's hold slack under 100 ps at each corner of the routed
# layout, on the hold ECO's extraction and constraints, and the shift links
# within 30 ps of hold at the fast corner by unit and slack band. It serves
# configurations with and without a hold ECO stage.
ENDS = $(BUILD)/route/ends
hold-ends: $(BUILD)/route/qps.def
	mkdir -p $(ENDS)
	STAGE_DIR=$(ENDS) START_DB=$(BUILD)/route/qps.odb \
	  $(layout) flow/hold_ends.tcl > $(ENDS)/ends.log 2>&1 || (tail -30 $(ENDS)/ends.log; exit 1)
	scripts/check_log.sh $(ENDS)/ends.log
	python3 scripts/shift_links.py $(ENDS)/shift_links.txt > $(ENDS)/shift_links_summary.txt \
	  || (cat $(ENDS)/shift_links_summary.txt; exit 1)
	@cat $(ENDS)/shift_links_summary.txt

# The hold slack that the pins delayed by the functional pass had before
# it, at each corner, against its margin.
hold-eco-ends: hold-ends $(BUILD)/hold_eco/qps.def
	python3 scripts/eco_cells.py $(BUILD)/route/qps.def $(BUILD)/hold_eco/func.def \
	  --margin $(HOLD_ECO_MARGIN) $(ENDS)/hold_slow.txt $(ENDS)/hold_fast.txt \
	  > $(ENDS)/func_cells.txt || (cat $(ENDS)/func_cells.txt; exit 1)
	@cat $(ENDS)/func_cells.txt

final: $(BUILD)/final/qps.def

$(BUILD)/final/qps.def: $(BUILD)/final/inputs.sum
	$(call run_stage,final,$(FINAL_FROM))
	scripts/check_log.sh $(BUILD)/final/final.log
	@cat $(BUILD)/final/summary.txt

gds: $(BUILD)/final/qps.gds

$(BUILD)/final/qps.gds: $(BUILD)/final/qps.def flow/gds.py
	klayout -zz -rd layout_def=$< -rd gds=$@ -rd lefs="$(abspath $(TECH_LEF) $(LEFS))" -rd cells="$(CELL_GDS)" \
	  -rd layers=$(KLAYOUT_TECH) -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/gds.log; exit 1)

# 1 GHZ GRADE
.PHONY: qps_1g qps_1g-place grade-picture compact-pictures cqrf-pictures stage-picture ir-drop route-usage pin-access
qps_1g:
	$(MAKE) CONFIG=qps_1g gds

qps_1g-place:
	$(MAKE) CONFIG=qps_1g place

# COMPACT OUTLINE
.PHONY: qps_compact qps_compact-place
qps_compact:
	$(MAKE) CONFIG=qps_compact gds

qps_compact-place:
	$(MAKE) CONFIG=qps_compact place

# REGISTER-FILE DERIVATIVE
.PHONY: qps_cqrf qps_cqrf-place
qps_cqrf:
	$(MAKE) CONFIG=qps_cqrf gds

qps_cqrf-place:
	$(MAKE) CONFIG=qps_cqrf place

# METAL-ONLY CHANGE OF THE DERIVATIVE
# The change's RTL, model and bench are patches in eco/qps_cqrf_eco, applied
# to copies of the derivative's sources, so that the derivative and the
# locked files stay as they are. The copies are made again whenever a
# source or a patch changes. The change was made on the derivative's layout
# of release 1.5 (commit 7634c57), whose ready tree the present RTL has
# replaced, so neither make signoff, make views nor CI runs these targets.
ECO = build/qps_cqrf_eco
ECO_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design_cqrf.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_PATCHES = $(sort $(wildcard eco/qps_cqrf_eco/*.patch))
.PHONY: eco-sources eco-faults
eco-sources: $(ECO)/src/applied.sum

$(ECO)/src/inputs.sum: FORCE
	@$(stamp) $@ "" $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO)/src/applied.sum: $(ECO)/src/inputs.sum
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO)/src.new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	cp $< $(ECO)/src.new/inputs.sum
	rm -rf $(ECO)/src.old
	if [ -d $(ECO)/src ]; then mv $(ECO)/src $(ECO)/src.old; fi
	mv $(ECO)/src.new $(ECO)/src
	rm -rf $(ECO)/src.old
	cd $(ECO)/src && sha256sum $(ECO_SOURCES) > applied.sum

# The change's sign-off runs the derivative's faults and its own on the
# patched copies, so each patch is rewritten to name the copy.
ECO_FAULTS = $(wildcard tests/faults/*.patch) $(wildcard eco/qps_cqrf_eco/faults/*.patch)
eco-faults: eco-sources
	@mkdir -p $(ECO)/faults
	@for fault in $(ECO_FAULTS); do \
	  sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO)/src/#' $$fault > $(ECO)/faults/$$(basename $$fault); done

# METAL-ONLY LAYOUT
# With CONFIG=qps_cqrf_eco: the patch's gates are synthesized onto the
# spare types, bound to spares of the derivative's final layout and timed,
# the changed nets are routed in a session of their own with every other
# net held, and their wiring is spliced into the patched layout.
ECO_FILES = eco/qps_cqrf_eco/patch.v eco/qps_cqrf_eco/taps.tsv eco/qps_cqrf_eco/flops.tsv constraints/eco_patch.sdc
.PHONY: eco-patch eco-bind eco-layout eco-layers

# The stages exist under CONFIG=qps_cqrf_eco alone, whose settings their
# stamps hold.
ifeq ($(CONFIG),qps_cqrf_eco)
$(BUILD)/synth/inputs.sum: $(ECO)/src/applied.sum

eco-patch: $(ECO)/patch/patch.synth.v

$(ECO)/patch/inputs.sum: FORCE
	@$(stamp) $@ "$(ECO_GATES) $(CELL_LIBS_SLOW)" eco/qps_cqrf_eco/patch.v constraints/eco_patch.sdc tools/eco_synth.tcl

$(ECO)/patch/patch.synth.v: $(ECO)/patch/inputs.sum
	THREADS=$(THREADS) ECO_PATCH=eco/qps_cqrf_eco/patch.v ECO_SDC=constraints/eco_patch.sdc ECO_GATES="$(ECO_GATES)" \
	  $(synthesize_patch) $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/cells.txt

eco-bind: $(ECO)/bind/bound.def

$(ECO)/bind/inputs.sum: $(ECO)/patch/patch.synth.v FORCE
	@$(stamp) $@ "$(ECO_ROUNDS) $(ECO_SLEW_PS) $(CELL_LIBS_SLOW) $(CELL_LIBS_TYPICAL) $(CELL_LIBS_FAST)" $< $(ECO_BASE)/qps.def \
	  $(ECO_FILES) flow/setup.tcl flow/scan.tcl flow/eco_bind.tcl

$(ECO)/bind/bound.def: $(ECO)/bind/inputs.sum
	STAGE_DIR=$(@D) START_DB=$(ECO_BASE)/qps.odb ECO_NETLIST=$(ECO)/patch/patch.synth.v ECO_TAPS=eco/qps_cqrf_eco/taps.tsv \
	  ECO_FLOPS=eco/qps_cqrf_eco/flops.tsv ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(layout) flow/eco_bind.tcl > $(@D)/bind.log 2>&1 || (tail -30 $(@D)/bind.log; exit 1)
	scripts/check_log.sh $(@D)/bind.log
	@cat $(@D)/bound_timing.txt

eco-layout: $(ECO)/final/qps.def

$(ECO)/route/inputs.sum: $(ECO)/bind/bound.def FORCE
	@$(stamp) $@ "$(ECO_TOP_LAYER) $(MIN_ROUTING_LAYER)" $< $(ECO)/bind/changed_nets.txt flow/eco_route.tcl scripts/eco_splice.py

$(ECO)/final/qps.def: $(ECO)/route/inputs.sum
	@mkdir -p $(ECO)/route $(ECO)/final
	STAGE_DIR=$(ECO)/route ECO_DEF=$(ECO)/bind/bound.def ECO_NETS=$(ECO)/bind/changed_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_OUT=$(ECO)/route/scratch.def $(layout) flow/eco_route.tcl > $(ECO)/route/eco_route.log 2>&1 \
	  || (tail -30 $(ECO)/route/eco_route.log; exit 1)
	python3 scripts/eco_splice.py $(ECO)/bind/bound.def $(ECO)/route/scratch.def $(ECO)/bind/changed_nets.txt -o $@.new
	mv $@.new $@

# The spliced layout's database, netlist, extraction and timing, with the
# change's endpoints apart.
$(ECO)/final/qps.odb: $(ECO)/final/qps.def flow/eco_final.tcl
	STAGE_DIR=$(@D) ECO_FINAL_DEF=$< ECO_ENDPOINTS=$(ECO)/bind/endpoints.txt \
	  $(layout) flow/eco_final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; exit 1)
	scripts/check_log.sh $(@D)/final.log
	@cat $(@D)/summary.txt

$(ECO)/final/qps.gds: $(ECO)/final/qps.odb flow/gds.py
	klayout -zz -rd layout_def=$(ECO)/final/qps.def -rd gds=$@ -rd lefs="$(abspath $(TECH_LEF) $(LEFS))" -rd cells="$(CELL_GDS)" \
	  -rd layers=$(KLAYOUT_TECH) -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py > $(ECO)/final/gds.log 2>&1 \
	  || (tail -20 $(ECO)/final/gds.log; exit 1)

endif

.PHONY: qps_cqrf_eco
qps_cqrf_eco: qps_cqrf
	$(MAKE) CONFIG=qps_cqrf_eco synth eco-faults $(ECO)/final/qps.gds

# The layers whose shapes differ between the base and the change, from the
# two DEFs; a held layer that differs fails.
eco-layers: $(ECO)/final/qps.def
	python3 scripts/eco_layers.py $(ECO_BASE)/qps.def $< --nets $(ECO)/bind/changed_nets.txt --lef $(TECH_LEF) \
	  --top-layer $(ECO_TOP_LAYER) > $(ECO)/final/layers.txt || (cat $(ECO)/final/layers.txt; exit 1)
	@cat $(ECO)/final/layers.txt

# PICTURES
picture: runs/place.png

runs/place.png: $(BUILD)/place/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

route-picture: runs/route.png

runs/route.png: $(BUILD)/final/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

compact-pictures: runs/place_compact.png runs/route_compact.png

runs/place_compact.png: $(COMPACT)/place/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > $(COMPACT)/place/picture.log 2>&1

runs/route_compact.png: $(COMPACT)/final/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > $(COMPACT)/final/picture.log 2>&1

# The drop map of the compact outline's placement, from make CONFIG=qps_compact
# ir-drop with revision A's sign-off powers.
runs/ir_compact_place.png: $(COMPACT)/place/ir/VDD.png
	cp $< $@

cqrf-pictures: runs/route_cqrf.png runs/spares_cqrf.png runs/ir_cqrf_place.png runs/ir_cqrf_final_vss.png

runs/route_cqrf.png: build/qps_cqrf/final/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > build/qps_cqrf/final/picture.log 2>&1

# The derivative's spare clusters over its placement: gates in orange,
# flops in red.
runs/spares_cqrf.png: build/qps_cqrf/place/qps.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --lef $(LEFS) --out $@

# The metal-only change over the derivative's final layout: its routed
# nets in blue and the spares it took in green.
runs/eco_cqrf.png: $(ECO)/final/qps.def $(ECO)/bind/spares_taken.txt scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --lef $(LEFS) --out $@ --nets $(ECO)/bind/changed_nets.txt \
	  --taken $(ECO)/bind/spares_taken.txt

# The drop map of the register-file derivative's placement, from make
# CONFIG=qps_cqrf ir-drop with revision A's sign-off powers.
runs/ir_cqrf_place.png: build/qps_cqrf/place/ir/VDD.png
	cp $< $@

# The VSS drop map of the derivative's final layout at its own estimated
# power, from make CONFIG=qps_cqrf ir-drop IR_STAGE=final with the power
# estimate's instance table.
runs/ir_cqrf_final_vss.png: build/qps_cqrf/final/ir/VSS.png
	cp $< $@

# Any saved stage of any configuration, for reading while working.
STAGE ?= place
stage-picture: $(BUILD)/$(STAGE)/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$(BUILD)/$(STAGE)/qps.png $(draw) flow/picture.tcl > $(BUILD)/$(STAGE)/picture.log 2>&1

grade-picture: runs/route_1g.png

runs/route_1g.png: build/qps_1g/final/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > build/qps_1g/final/picture.log 2>&1

# The pin order is a hand-off item: the recorded copy is written from the
# floorplan, and the floorplan check holds later layouts to it.
pin-order: $(BUILD)/floorplan/qps.odb
	(echo "# $(PIN_ORDER_NAME) pin order, written by the floorplan stage: edge, interface, port, x and y in um"; \
	  cat $(BUILD)/floorplan/pin_order.txt) > $(PIN_ORDER)

# The sign-off's supply feed points follow the die and the M9 straps, so
# they are written from the placed layout into the sign-off configuration.
power-sources: $(BUILD)/place/qps.def
	python3 scripts/power_sources.py $< signoff/$(CONFIG).toml

# PORT TIMING
# Every port group and direction at each corner, with the fifty worst clk
# paths, on any saved stage (PORT_STAGE=place, cts, groute or final), on
# its own parasitics or on PORT_SPEF.
PORT_STAGE ?= place
port-timing: $(BUILD)/$(PORT_STAGE)/qps.odb
	REPORT=$(BUILD)/$(PORT_STAGE)/port_timing.txt START_DB=$< $(if $(PORT_SPEF),PORT_SPEF=$(PORT_SPEF)) \
	  $(layout) flow/port_timing.tcl \
	  > $(BUILD)/$(PORT_STAGE)/port_timing.log 2>&1 || (tail -20 $(BUILD)/$(PORT_STAGE)/port_timing.log; exit 1)
	@cat $(BUILD)/$(PORT_STAGE)/port_timing.txt

# STATIC DROP
# On any saved stage, with the instance powers of a sign-off run
# (IR_POWERS, its power/instances.tsv) and the assumed macro power.
IR_STAGE ?= place
IR_POWERS ?= build/signoff-full/power/instances.tsv
MACRO_ASSUMED_MW = fakeram7_64x256 4.0 fakeram_256x64 4.0 fakeregfile_128x64 2.5 fakeram7_64x21 1.5
ir-drop: $(BUILD)/$(IR_STAGE)/qps.odb
	IR_DIR=$(BUILD)/$(IR_STAGE)/ir START_DB=$< IR_POWERS=$(IR_POWERS) IR_MACRO_MW="$(MACRO_ASSUMED_MW)" \
	  $(layout) flow/ir_drop.tcl > $(BUILD)/$(IR_STAGE)/ir_drop.log 2>&1 || (tail -20 $(BUILD)/$(IR_STAGE)/ir_drop.log; exit 1)
	python3 scripts/ir_map.py --def $(BUILD)/$(IR_STAGE)/qps.def --log $(BUILD)/$(IR_STAGE)/ir_drop.log \
	  --voltages $(BUILD)/$(IR_STAGE)/ir/VDD.voltage.csv $(BUILD)/$(IR_STAGE)/ir/VSS.voltage.csv --out $(BUILD)/$(IR_STAGE)/ir \
	  $(if $(IR_JUDGE),--judge)

# IR_JUDGE=1 fails a drop over the limit of 3% of the supply. The bad case
# drops 4.29% on VDD.
check-ir-judge-bad:
	@mkdir -p $(BUILD)/ir_bad
	@python3 scripts/ir_map.py --def tests/cases/ir_bad/qps.def --log tests/cases/ir_bad/ir_drop.log \
	  --voltages tests/cases/ir_bad/VDD.voltage.csv tests/cases/ir_bad/VSS.voltage.csv --out $(BUILD)/ir_bad --judge \
	  > $(BUILD)/ir_bad.txt; \
	  scripts/expect_failure.sh ir-judge-bad $$? $(BUILD)/ir_bad.txt "VDD 4.29%"

# POWER ESTIMATE
# The final layout's power at the typical corner on the bench's workload
# window, simulated on the final netlist, with the views' extraction and the
# assumed macro power. It stands in where the sign-off gives no power, and
# its instance table serves the static drop above (IR_POWERS).
POWER_DIR = $(BUILD)/final/power
POWER_SPEF ?= $(BUILD)/views/work/qps.spef
power-estimate: $(BUILD)/final/qps.odb $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_estimate.py --design $(DESIGN_FILE) --netlist $(BUILD)/final/qps.final.v \
	  --models $(CELL_MODELS) --macros $(MACRO_MODELS) --out $(POWER_DIR) --db $(BUILD)/final/qps.odb \
	  --spef $(POWER_SPEF) --macro-mw "$(MACRO_ASSUMED_MW)" --layout '$(layout)' \
	  --simulate '$(call simulate_netlist_tops,qps_tb power_window,$(abspath $(POWER_DIR))/files.f)'

# The bad cases: a log whose window counts one WQE more than the bench's
# figure gives, and an annotation report in which the dump names a third of
# the pins.
power_bad = tests/cases/power_bad
check-power-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/power_estimate.py --check-log $(power_bad)/simulation.log > $(BUILD)/power_bad_log.txt; \
	  scripts/expect_failure.sh power-window-bad $$? $(BUILD)/power_bad_log.txt "the dump is not the measured window"
	@python3 scripts/power_estimate.py --check-annotation $(power_bad)/annotation.txt > $(BUILD)/power_bad_annotation.txt; \
	  scripts/expect_failure.sh power-annotation-bad $$? $(BUILD)/power_bad_annotation.txt "annotates 33.3% of"

# ROUTE USAGE
# Global routes by layer over the band below the context block, the gap
# between its rows and the block itself.
USAGE_STAGE ?= groute
route-usage: $(BUILD)/$(USAGE_STAGE)/qps.odb
	REPORT=$(BUILD)/$(USAGE_STAGE)/route_usage.txt START_DB=$< $(layout) flow/route_usage.tcl \
	  > $(BUILD)/$(USAGE_STAGE)/route_usage.log 2>&1 || (tail -20 $(BUILD)/$(USAGE_STAGE)/route_usage.log; exit 1)
	@cat $(BUILD)/$(USAGE_STAGE)/route_usage.txt

# PIN ACCESS
# Router violations near each edge in every iteration that kept its report
# (ROUTE_DRC_STEP).
pin-access: $(BUILD)/route/qps.def
	python3 scripts/pin_access.py --def $< --depth $(PIN_ROOM) $(sort $(wildcard $(BUILD)/route/drc.rpt-*.rpt)) $(BUILD)/route/drc.rpt

# CHECKS
early: $(BUILD)/place/qps.def
	signoff run signoff/$(CONFIG).toml --early $< --out build/signoff-early$(if $(filter-out qps,$(CONFIG)),-$(CONFIG))

equivalence: $(BUILD)/place/qps.def
	SYNTH_STAGES=$(BUILD)/synth/stages $(prove_equal) $(BUILD)/place/qps.place.v $(BUILD)/equivalence

CHECK_PLACED ?= $(BUILD)/place/qps.def

CHECK_FLOORPLAN ?= $(BUILD)/floorplan/qps.def

check-floorplan: $(CHECK_PLACED)
	python3 scripts/check_floorplan.py --floorplan $(CHECK_FLOORPLAN) --placed $< --lef $(LEFS) \
	  --pin-order $(PIN_ORDER) --signoff signoff/$(CONFIG).toml --die $(DIE_AREA) --core $(CORE_AREA) \
	  --cq-state $(CQ_STATE_PLACE) $(if $(START_UTILIZATION),--utilization $(START_UTILIZATION)) \
	  $(if $(SPARE_PITCH),--spares $(SPARE_PITCH) $(SPARE_TIMER_CLUSTERS)) $(if $(findstring /place/,$<),,--routed)

# The clock tree is measured at every corner on the final layout's
# parasitics, over every register and SRAM clock pin of clk.
clock_tree_corners = --corner ss $(1) "$(CELL_LIBS_SLOW) $(MACRO_LIBS)" --corner tt $(1) "$(CELL_LIBS_TYPICAL) $(MACRO_LIBS)" \
  --corner ff $(1) "$(CELL_LIBS_FAST) $(MACRO_LIBS)"

CLOCK_TREE_STAGE ?= $(BUILD)/final
CLOCK_TREE_SDC ?= $(FUNC_SDC)

check-clock-tree: $(CLOCK_TREE_STAGE)/qps.def
	python3 scripts/clock_tree.py --netlist $(CLOCK_TREE_STAGE)/qps.final.v --lef $(TECH_LEF) $(LEFS) \
	  $(call clock_tree_corners,$(CLOCK_TREE_STAGE)/qps.spef) --sdc $(CLOCK_TREE_SDC) --work $(CLOCK_TREE_STAGE)/clock_tree

# The bad tree has one register 24 buffers below the other.
check-clock-tree-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/clock_tree.py --netlist tests/cases/clock_tree_bad/qps.v --lef $(TECH_LEF) $(LEFS) \
	  $(call clock_tree_corners,tests/cases/clock_tree_bad/qps.spef) --sdc tests/cases/clock_tree_bad/clock.sdc \
	  --work $(BUILD)/clock_tree_bad > $(BUILD)/clock_tree_bad.txt; \
	  status=$$?; cat $(BUILD)/clock_tree_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL skew/ss " $(BUILD)/clock_tree_bad.txt \
	    && grep -q "^FAIL insertion/ss " $(BUILD)/clock_tree_bad.txt

# The bad floorplan must fail, and for the faults planted in it.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad/qps.def \
	  --placed tests/cases/floorplan_bad/qps.def --lef $(LEFS) --pin-order doc/pin_order_rev_a.txt \
	  > $(BUILD)/floorplan_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL outline/die" $(BUILD)/floorplan_bad.txt \
	    && grep -q "^FAIL macros/context_channel" $(BUILD)/floorplan_bad.txt \
	    && grep -q "^FAIL pins/db " $(BUILD)/floorplan_bad.txt && grep -q "^FAIL keepout/halo" $(BUILD)/floorplan_bad.txt

# A compact floorplan redone at 64% must fail the utilization band, and the
# outline with it.
check-floorplan-band-bad: $(BUILD)/floorplan/qps.def
	@mkdir -p $(BUILD)/floorplan_band_bad
	@python3 tests/cases/floorplan_band_bad/outline_64pct.py $< $(BUILD)/floorplan_band_bad/qps.def
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan_band_bad/qps.def --pending /dev/null \
	  --placed $(BUILD)/floorplan_band_bad/qps.def --lef $(LEFS) --pin-order $(PIN_ORDER) --signoff signoff/$(CONFIG).toml \
	  --die $(DIE_AREA) --core $(CORE_AREA) --cq-state $(CQ_STATE_PLACE) --utilization 64.5 65.5 \
	  > $(BUILD)/floorplan_band_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_band_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL outline/utilization .*63.95%" $(BUILD)/floorplan_band_bad.txt \
	    && grep -q "^FAIL outline/die" $(BUILD)/floorplan_band_bad.txt

# The derivative's floorplan with its files stacked as two pairs and one of
# them turned must fail the row and the channels.
check-floorplan-files-bad: $(BUILD)/floorplan/qps.def
	@mkdir -p $(BUILD)/floorplan_files_bad
	@python3 tests/cases/cq_files_bad/stack_files.py $< $(BUILD)/floorplan_files_bad/qps.def
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan_files_bad/qps.def \
	  --placed $(BUILD)/floorplan_files_bad/qps.def --lef $(LEFS) --pin-order $(PIN_ORDER) --signoff signoff/$(CONFIG).toml \
	  --die $(DIE_AREA) --core $(CORE_AREA) --cq-state $(CQ_STATE_PLACE) \
	  > $(BUILD)/floorplan_files_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_files_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL macros/cq_row" $(BUILD)/floorplan_files_bad.txt \
	    && grep -q "^FAIL macros/cq_channel .*even FN|FN" $(BUILD)/floorplan_files_bad.txt

# The derivative's placement without one of its spare clusters must fail
# the cluster count.
check-floorplan-spares-bad: $(BUILD)/place/qps.def
	@mkdir -p $(BUILD)/floorplan_spares_bad
	@python3 tests/cases/spares_bad/drop_cluster.py $< spare_1_2 $(BUILD)/floorplan_spares_bad/qps.def > /dev/null
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/qps.def \
	  --placed $(BUILD)/floorplan_spares_bad/qps.def --lef $(LEFS) --pin-order $(PIN_ORDER) --signoff signoff/$(CONFIG).toml \
	  --die $(DIE_AREA) --core $(CORE_AREA) --cq-state $(CQ_STATE_PLACE) --spares $(SPARE_PITCH) $(SPARE_TIMER_CLUSTERS) \
	  > $(BUILD)/floorplan_spares_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_spares_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL spares/count .*48 clusters, 49 grid points" $(BUILD)/floorplan_spares_bad.txt

# SIGN-OFF
# Every configuration is built to GDS with its views first. The five
# sign-offs then run two at a time, each followed by its own checks, and the
# target fails if any of them failed. Each sign-off holds 8 to 10 GB, and
# four side by side ran out of the machine's 47 GB. SIGNOFF_FLAGS=--record writes the
# figures to runs/signoff.csv: give it to one configuration at a time
# (SIGNOFF_FLAGS_A, _REVB, _1G, _COMPACT or _CQRF), since the runs share the file.
SIGNOFF_JOBS = 6
SIGNOFF_PARALLEL = 2
SIGNOFF_FLAGS_A ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_REVB ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1G ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_COMPACT ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_CQRF ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_ECO ?= $(SIGNOFF_FLAGS)
verdicts = grep -E '^(FAIL|OPEN|N/A) |^ +(fail|note)|^SIGNOFF' $(1)
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) --out $(3) > $(4) 2>&1
revb_checks = CHECKS=build/checks-revb CHECK_NETLIST=$(REVB)/final/qps.final.v CHECK_DEF=$(REVB)/final/qps.def HOLD_SDC=$(REVB_SDC)
grade = CONFIG=qps_1g CHECKS=build/checks-qps_1g
compact = CONFIG=qps_compact CHECKS=build/checks-qps_compact
cqrf = CONFIG=qps_cqrf CHECKS=build/checks-qps_cqrf
eco = CONFIG=qps_cqrf_eco CHECKS=build/checks-qps_cqrf_eco CHECK_STAGE=final CHECK_NETLIST=$(ECO)/final/qps.final.v \
  CHECK_DEF=$(ECO)/final/qps.def CHECK_CHAINS=build/qps_cqrf/place/scan_chains.txt
mk = $(MAKE) --no-print-directory
SIGNOFF_PARTS = signoff-a signoff-b signoff-1g signoff-compact signoff-cqrf
.PHONY: $(SIGNOFF_PARTS)

signoff: $(BUILD)/final/qps.gds $(REVB)/final/qps.gds
	@$(mk) qps_1g
	@$(mk) qps_compact
	@$(mk) qps_cqrf
	@$(mk) views
	@status=0; \
	  $(mk) -j$(SIGNOFF_PARALLEL) -k $(SIGNOFF_PARTS) || status=1; \
	  for part in $(SIGNOFF_PARTS); do cat build/$$part.txt; done; \
	  echo "== RTL and views"; \
	  $(mk) check-index-bounds || status=1; \
	  $(mk) check-index-bounds-bad > /dev/null && echo "PASS check-index-bounds-bad" \
	    || { echo "FAIL check-index-bounds-bad"; status=1; }; \
	  $(mk) check-views-bad > /dev/null && echo "PASS check-views-bad" \
	    || { echo "FAIL check-views-bad"; status=1; }; \
	  exit $$status

# Each part writes its verdicts to build/PART.txt and fails if any check
# failed.
signoff-a:
	@{ status=0; echo "== revision A"; \
	  $(call signoff_run,qps,$(SIGNOFF_FLAGS_A),build/signoff-full,$(BUILD)/signoff-full.log) || status=1; \
	  $(call verdicts,$(BUILD)/signoff-full.log); \
	  $(mk) check-clock-tree || status=1; \
	  $(mk) check-clock-tree-bad > /dev/null && echo "PASS check-clock-tree-bad" \
	    || { echo "FAIL check-clock-tree-bad"; status=1; }; \
	  $(mk) check-floorplan || status=1; \
	  $(mk) check-floorplan CHECK_PLACED=$(BUILD)/route/qps.def || status=1; \
	  $(mk) own-checks CHECK_STAGE=final || status=1; \
	  $(mk) equivalence-final-a || status=1; \
	  $(mk) check-views-spef-a || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

signoff-b:
	@{ status=0; echo "== revision B"; \
	  $(call signoff_run,qps_revb,$(SIGNOFF_FLAGS_REVB),build/signoff-revb,$(REVB)/signoff-revb.log) || status=1; \
	  $(call verdicts,$(REVB)/signoff-revb.log); \
	  $(mk) check-clock-tree CLOCK_TREE_STAGE=$(REVB)/final CLOCK_TREE_SDC=$(REVB_SDC) || status=1; \
	  $(mk) check-revb || status=1; \
	  $(mk) check-revb-bad > /dev/null && echo "PASS check-revb-bad" \
	    || { echo "FAIL check-revb-bad"; status=1; }; \
	  $(mk) own-checks $(revb_checks) || status=1; \
	  $(mk) equivalence-final-b || status=1; \
	  $(mk) check-views-spef-b || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

signoff-1g:
	@{ status=0; echo "== 1 GHz grade"; \
	  $(call signoff_run,qps_1g,$(SIGNOFF_FLAGS_1G),build/signoff-qps_1g,$(GRADE)/signoff.log) || status=1; \
	  $(call verdicts,$(GRADE)/signoff.log); \
	  $(mk) check-clock-tree $(grade) || status=1; \
	  $(mk) check-floorplan $(grade) || status=1; \
	  $(mk) check-floorplan $(grade) CHECK_PLACED=$(GRADE)/route/qps.def || status=1; \
	  $(mk) own-checks $(grade) CHECK_STAGE=final || status=1; \
	  $(mk) equivalence-final-1g || status=1; \
	  $(mk) check-views-spef-1g || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

signoff-compact:
	@{ status=0; echo "== compact outline"; \
	  $(call signoff_run,qps_compact,$(SIGNOFF_FLAGS_COMPACT),build/signoff-qps_compact,$(COMPACT)/signoff.log) || status=1; \
	  $(call verdicts,$(COMPACT)/signoff.log); \
	  $(mk) check-clock-tree $(compact) || status=1; \
	  $(mk) check-floorplan $(compact) || status=1; \
	  $(mk) check-floorplan $(compact) CHECK_PLACED=$(COMPACT)/route/qps.def || status=1; \
	  $(mk) check-floorplan-band-bad $(compact) > /dev/null && echo "PASS check-floorplan-band-bad" \
	    || { echo "FAIL check-floorplan-band-bad"; status=1; }; \
	  $(mk) own-checks $(compact) CHECK_STAGE=final || status=1; \
	  $(mk) equivalence-final-compact || status=1; \
	  $(mk) check-views-spef-compact || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

signoff-cqrf:
	@{ status=0; echo "== register-file derivative"; \
	  $(call signoff_run,qps_cqrf,$(SIGNOFF_FLAGS_CQRF),build/signoff-qps_cqrf,build/qps_cqrf/signoff.log) || status=1; \
	  $(call verdicts,build/qps_cqrf/signoff.log); \
	  $(mk) check-clock-tree $(cqrf) || status=1; \
	  $(mk) check-floorplan $(cqrf) || status=1; \
	  $(mk) check-floorplan $(cqrf) CHECK_PLACED=build/qps_cqrf/route/qps.def || status=1; \
	  $(mk) check-floorplan-files-bad $(cqrf) > /dev/null && echo "PASS check-floorplan-files-bad" \
	    || { echo "FAIL check-floorplan-files-bad"; status=1; }; \
	  $(mk) check-floorplan-spares-bad $(cqrf) > /dev/null && echo "PASS check-floorplan-spares-bad" \
	    || { echo "FAIL check-floorplan-spares-bad"; status=1; }; \
	  $(mk) own-checks $(cqrf) CHECK_STAGE=final || status=1; \
	  $(mk) equivalence-final-cqrf || status=1; \
	  $(mk) check-views-spef-cqrf || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

# The change's layout is the derivative's with spares bound, so its
# floorplan check reads the derivative's floorplan, and its chains are the
# derivative's.
signoff-eco:
	@{ status=0; echo "== metal-only change of the derivative"; \
	  $(call signoff_run,qps_cqrf_eco,$(SIGNOFF_FLAGS_ECO),build/signoff-qps_cqrf_eco,$(ECO)/signoff.log) || status=1; \
	  $(call verdicts,$(ECO)/signoff.log); \
	  $(mk) check-clock-tree $(eco) CLOCK_TREE_STAGE=$(ECO)/final || status=1; \
	  $(mk) check-floorplan $(eco) CHECK_FLOORPLAN=build/qps_cqrf/floorplan/qps.def CHECK_PLACED=$(ECO)/final/qps.def || status=1; \
	  $(mk) own-checks $(eco) || status=1; \
	  $(mk) equivalence-final-eco || status=1; \
	  $(mk) check-views-spef-eco || status=1; \
	  $(mk) eco-layers CONFIG=qps_cqrf_eco || status=1; \
	  exit $$status; } > build/$@.txt 2>&1

# CI
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

# READY-TREE RATES
# The doorbell rate of the ready tree alone for eleven doorbell patterns, and
# a reference of its bits in each. The rates are measurements. A bit that the
# reference holds and that is not picked fails the target.
RATES = build/ready_tree_rates
RATE_PATTERNS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RATE_FILES = rtl/qps_ready_tree.v rtl/qps_sram_128x64.v macros/fakeregfile_128x64.v \
  tests/cases/ready_tree_rates/ready_tree_rates.sv
.PHONY: ready-tree-rates
ready-tree-rates:
	@mkdir -p $(RATES)
	@printf '%s\n' $(RATE_FILES) > $(RATES)/files.f
	@for pattern in $(RATE_PATTERNS); do \
	  $(call simulate_rtl,ready_tree_rates,$(RATES)/files.f) +pattern=$$pattern > $(RATES)/pattern_$$pattern.log 2>&1 \
	    || { tail -20 $(RATES)/pattern_$$pattern.log; exit 1; }; \
	  grep -h '^FIGURE' $(RATES)/pattern_$$pattern.log || { echo "FAIL pattern $$pattern: no figure"; exit 1; }; \
	  grep -h '^PASS' $(RATES)/pattern_$$pattern.log || { grep -h '^FAIL' $(RATES)/pattern_$$pattern.log || echo "FAIL pattern $$pattern: no verdict"; exit 1; }; \
	done

# The bad case: a tree whose held sets keep only the last doorbell of their
# row must lose a bit that the reference holds.
.PHONY: ready-tree-rates-bad
ready-tree-rates-bad:
	@mkdir -p $(RATES)/bad
	@sed 's/held_bits <= ({64{held_valid & ~take_held\[m\]}} & held_bits) | doorbell_onehot;/held_bits <= doorbell_onehot;/' \
	  rtl/qps_ready_tree.v > $(RATES)/bad/qps_ready_tree.v
	@! cmp -s rtl/qps_ready_tree.v $(RATES)/bad/qps_ready_tree.v || { echo "FAIL ready-tree-rates-bad: the held sets were not found"; exit 1; }
	@if $(MAKE) --no-print-directory ready-tree-rates RATES=$(RATES)/bad \
	    RATE_FILES="$(RATES)/bad/qps_ready_tree.v $(filter-out rtl/qps_ready_tree.v,$(RATE_FILES))" > $(RATES)/bad/run.log 2>&1; then \
	  echo "FAIL ready-tree-rates-bad: the reference found no lost bit"; exit 1; \
	else \
	  grep -h '^FAIL pattern' $(RATES)/bad/run.log || { tail -5 $(RATES)/bad/run.log; exit 1; }; \
	  echo "PASS ready-tree-rates-bad"; \
	fi

FORCE:

-include scripts/checks.mk
-include scripts/bounds.mk
-include flow/revb.mk
-include flow/views.mk
