# OWN CHECKS
# These read what the flow has left in build/qps and build nothing, so a
# missing netlist or DEF fails the check. CHECK_STAGE selects the layout
# stage (place now, final once it exists).
CHECKS = build/checks
CHECK_STAGE ?= place
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/qps.$(CHECK_STAGE).v
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/qps.def
CHECK_CHAINS ?= $(BUILD)/place/scan_chains.txt
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(foreach macro,$(MACROS),macros/$(macro).v)
SLVT_MAX_PCT = 35
START_UTILIZATION_PCT ?= 50
UTILIZATION_BELOW = 1
UTILIZATION_ABOVE = 5

HOLD_SDC ?= $(FUNC_SDC)
HOLD_MARGIN_FF_PS = 6
export PYTHONDONTWRITEBYTECODE = 1

# Hold is timed on the extracted parasitics, which a placed layout does not
# have yet, so own-checks leaves check-hold out there.
OWN_CHECKS = check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad \
  check-utilization check-utilization-bad $(if $(findstring /place/,$(CHECK_DEF)),,check-hold) check-hold-bad \
  check-hold-extract-bad
.PHONY: own-checks $(OWN_CHECKS) check-hold

own-checks:
	@MAKE="$(MAKE)" scripts/own_checks.sh $(CHECKS)/logs $(OWN_CHECKS)

# SCAN SHIFT
scan_shift = python3 scripts/scan_shift.py --models $(CELL_MODELS) --timeout 1800

check-scan-shift:
	@$(scan_shift) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --macros $(MACRO_MODELS) \
	  --out $(CHECKS)/scan --simulate '$(call simulate_netlist,scan_shift_tb,$(CHECKS)/scan/files.f)'

check-scan-shift-bad:
	@mkdir -p $(CHECKS)
	@$(scan_shift) --netlist tests/cases/scan_bad/qps.v --chains tests/cases/scan_bad/scan_chains.txt \
	  --out $(CHECKS)/scan_bad --simulate '$(call simulate_netlist,scan_shift_tb,$(CHECKS)/scan_bad/files.f)' \
	  > $(CHECKS)/scan_bad.txt; \
	  scripts/expect_failure.sh scan-shift-bad $$? $(CHECKS)/scan_bad.txt "chain 1 inversion" "chain 2 broken"

# RESET
# The RTL's clock gate instantiates the kit's cell, so its model comes along.
reset_x = python3 scripts/reset_x.py --design $(DESIGN_FILE) --timeout 600 \
  --models $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS)

check-reset-x:
	@$(reset_x) --dut scripts/reset_x_dut.sv --out $(CHECKS)/reset_x \
	  --simulate '$(call simulate_rtl,reset_x_tb,$(CHECKS)/reset_x/files.f)'

check-reset-x-bad:
	@mkdir -p $(CHECKS)
	@$(reset_x) --dut tests/cases/reset_x_bad/reset_x_dut.sv --out $(CHECKS)/reset_x_bad \
	  --simulate '$(call simulate_rtl,reset_x_tb,$(CHECKS)/reset_x_bad/files.f)' > $(CHECKS)/reset_x_bad.txt; \
	  scripts/expect_failure.sh reset-x-bad $$? $(CHECKS)/reset_x_bad.txt "wqe_last unknown"

# CELLS
check-slvt:
	@python3 scripts/check_slvt.py $(CHECK_DEF) --lef $(LEFS) --max-pct $(SLVT_MAX_PCT)

check-slvt-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_slvt.py tests/cases/slvt_bad/qps.v --lef $(LEFS) --max-pct $(SLVT_MAX_PCT) \
	  > $(CHECKS)/slvt_bad.txt; \
	  scripts/expect_failure.sh slvt-bad $$? $(CHECKS)/slvt_bad.txt "57.1% SLVT"

check-utilization:
	@python3 scripts/check_utilization.py $(CHECK_DEF) --lef $(LEFS) --start-pct $(START_UTILIZATION_PCT) \
	  --below $(UTILIZATION_BELOW) --above $(UTILIZATION_ABOVE)

check-utilization-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_utilization.py tests/cases/utilization_bad/qps.def --lef $(LEFS) \
	  --start-pct $(START_UTILIZATION_PCT) --below $(UTILIZATION_BELOW) --above $(UTILIZATION_ABOVE) \
	  > $(CHECKS)/utilization_bad.txt; \
	  scripts/expect_failure.sh utilization-bad $$? $(CHECKS)/utilization_bad.txt "84.00% of a 5.400 x 1.080 um core"

# HOLD
# Every corner in both modes. FF keeps the margin for the chip's flat
# timing, SS and TT are held to 0 ps. The routed DEF is extracted again
# with the via cuts' resistance (scripts/hold_extract.tcl), as the sign-off
# extracts it, rather than read from the flow's SPEF, which leaves the cuts
# at zero and read 0.6 to 1.2 ps more FF hold than the sign-off.
hold = python3 scripts/check_hold.py --lef $(TECH_LEF) $(LEFS) --min-slack $(HOLD_MARGIN_FF_PS) --margin-corner ff --jobs 4

# Arguments: the DEF, the RC settings and the work folder, which receives
# qps.spef and extract.log.
hold_extract = mkdir -p $(3) && rm -f $(3)/qps.spef && \
  HOLD_LEFS="$(TECH_LEF) $(LEFS)" HOLD_DEF=$(1) RC_TCL=$(2) HOLD_SPEF=$(3)/qps.spef \
  openroad -no_splash -threads 1 -exit scripts/hold_extract.tcl > $(3)/extract.log 2>&1 \
  && test -s $(3)/qps.spef \
  || { echo "FAIL hold: extraction of $(1) failed ($$(grep -m 1 '^Error' $(3)/extract.log)), see $(3)/extract.log"; \
       exit 1; }

check-hold:
	@$(call hold_extract,$(CHECK_DEF),$(RC_TCL),$(CHECKS)/hold)
	@$(hold) --netlist $(CHECK_NETLIST) $(call clock_tree_corners,$(CHECKS)/hold/qps.spef) \
	  --sdc func $(HOLD_SDC) --sdc shift constraints/shift.sdc --work $(CHECKS)/hold

# The bad settings name a cut that the technology LEF does not have, so the
# extraction stops before it reads the DEF.
check-hold-extract-bad:
	@mkdir -p $(CHECKS)
	@($(call hold_extract,$(CHECK_DEF),tests/cases/hold_extract_bad/rc.tcl,$(CHECKS)/hold_extract_bad)) \
	  > $(CHECKS)/hold_extract_bad.txt; \
	  scripts/expect_failure.sh hold-extract-bad $$? $(CHECKS)/hold_extract_bad.txt "names the cut V12"

# The bad case clocks its capturing flop through one buffer more than the
# launching flop, which leaves hold at FF positive but under the margin.
check-hold-bad:
	@mkdir -p $(CHECKS)
	@$(hold) --netlist tests/cases/hold_bad/qps.v $(call clock_tree_corners,tests/cases/hold_bad/qps.spef) \
	  --sdc func tests/cases/hold_bad/hold.sdc --work $(CHECKS)/hold_bad > $(CHECKS)/hold_bad.txt; \
	  scripts/expect_failure.sh hold-bad $$? $(CHECKS)/hold_bad.txt "ff/func under the $(HOLD_MARGIN_FF_PS) ps margin"
