# REVISION B
# The pin and budget ECO on the final layout of revision A. That layout is
# taken as it stands: these rules never start revision A's flow, and the
# ECO reruns whenever its content changes.

# The host write pins run along the south edge from the south-west corner,
# four M5 tracks apart. Their outputs are held to about the worst slew of
# revision A's outputs.
export REVB_PIN_LAYER = M5
export REVB_PIN_PITCH = 0.192
export REVB_PORT_SLEW = 180
ECO_SETTINGS = $(FINAL_SETTINGS) $(REVB_PIN_LAYER) $(REVB_PIN_PITCH) $(REVB_PORT_SLEW)

.PHONY: revb revb-gds check-revb check-revb-bad pin-order-revb revb-picture

revb: $(REVB)/final/qps.def $(REVB)/final/qps.gds

$(REVB)/eco/inputs.sum: FORCE
	@$(stamp) $@ "$(ECO_SETTINGS)" $(BUILD)/final/qps.odb $(REVB_SDC) constraints/func.sdc flow/setup.tcl flow/eco_revb.tcl

$(REVB)/eco/qps.def: $(REVB)/eco/inputs.sum
	STAGE_DIR=$(REVB)/eco START_DB=$(BUILD)/final/qps.odb STAGE_SDC=$(REVB_SDC) \
	  $(layout) flow/eco_revb.tcl > $(REVB)/eco/eco.log 2>&1 || (tail -30 $(REVB)/eco/eco.log; exit 1)
	scripts/check_log.sh $(REVB)/eco/eco.log
	@cat $(REVB)/eco/summary.txt

$(REVB)/final/inputs.sum: $(REVB)/eco/qps.def FORCE
	@$(stamp) $@ "$(FINAL_SETTINGS)" $(REVB)/eco/qps.odb $(REVB_SDC) constraints/func.sdc flow/setup.tcl flow/final.tcl

$(REVB)/final/qps.def: $(REVB)/final/inputs.sum
	STAGE_DIR=$(REVB)/final START_DB=$(REVB)/eco/qps.odb STAGE_SDC=$(REVB_SDC) \
	  $(layout) flow/final.tcl > $(REVB)/final/final.log 2>&1 || (tail -30 $(REVB)/final/final.log; exit 1)
	scripts/check_log.sh $(REVB)/final/final.log
	@cat $(REVB)/final/summary.txt

revb-gds: $(REVB)/final/qps.gds

$(REVB)/final/qps.gds: $(REVB)/final/qps.def flow/gds.py
	klayout -zz -rd layout_def=$< -rd gds=$@ -rd lefs="$(abspath $(TECH_LEF) $(LEFS))" -rd cells="$(CELL_GDS)" \
	  -rd layers=$(KLAYOUT_TECH) -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py > $(REVB)/final/gds.log 2>&1 \
	  || (tail -20 $(REVB)/final/gds.log; exit 1)

pin-order-revb: $(REVB)/eco/qps.def
	(echo "# Revision B pin order, written by the ECO stage: edge, interface, port, x and y in um"; \
	  cat $(REVB)/eco/pin_order.txt) > doc/pin_order_rev_b.txt

# CHECKS
check-revb: $(REVB)/final/qps.def
	python3 scripts/check_revb.py --start $(BUILD)/final/qps.def --eco $< --lef $(LEFS)

# The bad layout must fail each check, and an unknown DEF statement must stop
# the check.
check-revb-bad:
	@mkdir -p $(REVB)
	@python3 scripts/check_revb.py --start tests/cases/revb_bad/rev_a.def --eco tests/cases/revb_bad/rev_b.def \
	  --lef $(CELL_LEFS) > $(REVB)/revb_bad.txt; \
	  status=$$?; cat $(REVB)/revb_bad.txt; \
	  test $$status -eq 1 && grep -q "^FAIL clock_cells " $(REVB)/revb_bad.txt && grep -q "^FAIL flops " $(REVB)/revb_bad.txt \
	    && grep -q "^FAIL disturbed " $(REVB)/revb_bad.txt && grep -q "^FAIL pins/other " $(REVB)/revb_bad.txt \
	    && grep -q "^FAIL pins/hw_edge " $(REVB)/revb_bad.txt && grep -q "^FAIL pins/hw_order " $(REVB)/revb_bad.txt
	@python3 scripts/check_revb.py --start tests/cases/revb_bad/rev_a.def --eco tests/cases/revb_bad/unparsed.def \
	  --lef $(CELL_LEFS) > $(REVB)/revb_unparsed.txt; \
	  status=$$?; cat $(REVB)/revb_unparsed.txt; \
	  test $$status -eq 2 && grep -q "^FAIL check could not run: Unparsed" $(REVB)/revb_unparsed.txt

# PICTURE
revb-picture: runs/route_revb.png

runs/route_revb.png: $(REVB)/final/qps.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(draw) flow/picture.tcl > $(REVB)/final/picture.log 2>&1
