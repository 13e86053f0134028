# HAND-OFF VIEWS
# The views are written from a configuration's final layout as it stands,
# and these rules never rerun the flow. The layout comes first, from
# `make gds` or the configuration's own target.
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
view_libs_ss = $(CELL_LIBS_SLOW)
view_libs_tt = $(CELL_LIBS_TYPICAL)
view_libs_ff = $(CELL_LIBS_FAST)
VIEW_SIGNAL_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEW_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# A session takes four threads at most, so two of them fit in the eight
# threads of a make -j2.
VIEW_THREADS = $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Revision A
build_a = build/qps
name_a = qps_rev_a
func_a = constraints/func.sdc
shift_a = constraints/shift.sdc
pin_order_a = doc/pin_order_rev_a.txt
stages_a = $(build_a)/synth/stages
SIGNOFF_SPEF_A ?= build/signoff-full/parasitics/SS.spef

# Revision B
# Shift mode has no budget of its own in revision B, and its sign-off reads
# revision A's shift constraints.
build_b = build/qps_revb
name_b = qps_rev_b
func_b = constraints/func_revb.sdc
shift_b = $(firstword $(wildcard constraints/shift_revb.sdc) constraints/shift.sdc)
pin_order_b = doc/pin_order_rev_b.txt
# Revision B keeps revision A's synthesis.
stages_b = $(stages_a)
SIGNOFF_SPEF_B ?= build/signoff-revb/parasitics/SS.spef

# 1 GHz grade
# The grade keeps revision A's pins and shift constraints.
build_1g = build/qps_1g
name_1g = qps_1g
func_1g = constraints/func_1g.sdc
shift_1g = constraints/shift.sdc
pin_order_1g = doc/pin_order_rev_a.txt
stages_1g = $(build_1g)/synth/stages
SIGNOFF_SPEF_1G ?= build/signoff-qps_1g/parasitics/SS.spef

# Compact outline
build_compact = build/qps_compact
name_compact = qps_compact
func_compact = constraints/func.sdc
shift_compact = constraints/shift.sdc
pin_order_compact = doc/pin_order_compact.txt
stages_compact = $(build_compact)/synth/stages
SIGNOFF_SPEF_COMPACT ?= build/signoff-qps_compact/parasitics/SS.spef

# Register-file derivative
# Revision A's pins and constraints on the derivative's own RTL.
build_cqrf = build/qps_cqrf
name_cqrf = qps_cqrf
func_cqrf = constraints/func.sdc
shift_cqrf = constraints/shift.sdc
pin_order_cqrf = doc/pin_order_rev_a.txt
stages_cqrf = $(build_cqrf)/synth/stages
design_cqrf = design_cqrf.json
SIGNOFF_SPEF_CQRF ?= build/signoff-qps_cqrf/parasitics/SS.spef

# Metal-only change of the derivative
# The derivative's pins and constraints; its equivalence is with the
# patched RTL that its synthesis built.
build_eco = build/qps_cqrf_eco
name_eco = qps_cqrf_eco
func_eco = constraints/func.sdc
shift_eco = constraints/shift.sdc
pin_order_eco = doc/pin_order_rev_a.txt
stages_eco = $(build_eco)/rtl/synth/stages
design_eco = design_cqrf_eco.json
SIGNOFF_SPEF_ECO ?= build/signoff-qps_cqrf_eco/parasitics/SS.spef

# Every other configuration builds the RTL of design.json.
design_file = $(or $(design_$(1)),design.json)
design_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: views views-a views-b views-1g views-compact views-cqrf check-views-a check-views-b check-views-1g \
  check-views-compact check-views-cqrf check-views-spef-a check-views-spef-b check-views-spef-1g check-views-spef-compact \
  check-views-spef-cqrf check-views-bad equivalence-final-a equivalence-final-b equivalence-final-1g \
  equivalence-final-compact equivalence-final-cqrf views-eco check-views-eco check-views-spef-eco equivalence-final-eco
views: views-a views-b views-1g views-compact views-cqrf

define revision_views
views_$(1) = $$(build_$(1))/views
work_$(1) = $$(build_$(1))/views/work
final_$(1) = $$(build_$(1))/final
view_$(1) = $$(views_$(1))/$$(name_$(1))
view_files_$(1) = $$(addprefix $$(view_$(1)),.gds .lef .v _pg.v $$(foreach corner,$$(VIEW_CORNERS),_$$(corner).lib \
  _$$(corner).spef) $$(foreach mode,$$(VIEW_MODES),_$$(mode).sdc) _pin_order.txt)
.SECONDARY: $$(foreach corner,$$(VIEW_CORNERS),$$(work_$(1))/timing_$$(corner).sum) \
  $$(foreach mode,$$(VIEW_MODES),$$(work_$(1))/sdc_$$(mode).sum)

views-$(1): $$(view_$(1)).manifest $$(work_$(1))/check.txt

# STAMPS
# Every stamp below counts the final layout through this one.
$$(work_$(1))/final.sum: FORCE
	@for file in $$(addprefix $$(final_$(1))/qps,.odb .def .spef .gds); do \
	  test -f $$$$file || { echo "views: $$$$file is missing, so $$(name_$(1)) has no final layout yet"; exit 1; }; done
	@$$(stamp) $$@ "" $$(addprefix $$(final_$(1))/qps,.odb .def .spef .gds)

$$(work_$(1))/layout.sum: $$(work_$(1))/final.sum FORCE
	@$$(stamp) $$@ "$$(VIEW_LEFS)" $$< flow/views.tcl

$$(work_$(1))/extract.sum: $$(work_$(1))/final.sum FORCE
	@$$(stamp) $$@ "$$(VIEW_LEFS)" $$< $$(RC_TCL) $$(RCX_RULES) scripts/hold_extract.tcl

$$(work_$(1))/timing_%.sum: $$(work_$(1))/final.sum $$(work_$(1))/qps.spef $$(work_$(1))/func_model.sdc FORCE
	@$$(stamp) $$@ "$$(VIEW_LEFS) $$(view_libs_$$*) $$(MACRO_LIBS)" $$(work_$(1))/final.sum $$(work_$(1))/qps.spef \
	  $$(work_$(1))/func_model.sdc flow/view_timing.tcl

$$(work_$(1))/sdc_%.sum: $$(work_$(1))/final.sum $$(work_$(1))/qps.spef FORCE
	@$$(stamp) $$@ "$$(VIEW_LEFS) $$(CELL_LIBS_SLOW) $$(CELL_LIBS_TYPICAL) $$(CELL_LIBS_FAST) $$(MACRO_LIBS) $$($$*_$(1))" \
	  $$(work_$(1))/final.sum $$(work_$(1))/qps.spef $$(wildcard constraints/*.sdc) flow/view_sdc.tcl

# LAYOUT AND NETLISTS
$$(view_$(1)).gds: $$(work_$(1))/final.sum
	cp $$(final_$(1))/qps.gds $$@

$$(view_$(1)).lef $$(view_$(1)).v $$(view_$(1))_pg.v &: $$(work_$(1))/layout.sum
	THREADS=$$(VIEW_THREADS) VIEW_DB=$$(final_$(1))/qps.odb VIEW=$$(view_$(1)) \
	  $$(layout) flow/views.tcl > $$(work_$(1))/views.log 2>&1 || (tail -30 $$(work_$(1))/views.log; exit 1)
	scripts/check_log.sh $$(work_$(1))/views.log

# PARASITICS
# The flow's extraction gives the via cuts no resistance, so the final
# DEF is extracted again with the kit's cut values, as the hold check and
# the sign-off do. This runs in openroad, because the router ignores cut
# resistances set on the technology. The kit has one set of RC rules with a
# single model, so the slow, typical and fast SPEF are all this extraction.
$$(work_$(1))/qps.spef: $$(work_$(1))/extract.sum
	rm -f $$@ $$@.part
	HOLD_LEFS="$$(VIEW_LEFS)" HOLD_DEF=$$(final_$(1))/qps.def RC_TCL=$$(RC_TCL) HOLD_SPEF=$$@.part \
	  $$(PIN_CORES) openroad -no_splash -threads 1 -exit scripts/hold_extract.tcl > $$(work_$(1))/extract.log 2>&1 \
	  || (tail -30 $$(work_$(1))/extract.log; exit 1)
	scripts/check_log.sh $$(work_$(1))/extract.log
	@test -s $$@.part || { echo "views: extraction of $$(final_$(1))/qps.def wrote no SPEF"; exit 1; }
	mv $$@.part $$@

$$(view_$(1))_%.spef: $$(work_$(1))/qps.spef
	cp $$< $$@

# TIMING MODELS
# Each corner is written in a session of its own, from the functional
# constraints without port drivers, because a driver on the clock port would
# be counted into every arc of the model.
$$(work_$(1))/func_model.sdc: $$(func_$(1)) $$(wildcard constraints/*.sdc) flow/views_sdc.py
	@mkdir -p $$(@D)
	python3 flow/views_sdc.py $$< $$@

$$(view_$(1))_%.lib: $$(work_$(1))/timing_%.sum
	THREADS=$$(VIEW_THREADS) VIEW_CELL_LIBS="$$(view_libs_$$*)" VIEW_DB=$$(final_$(1))/qps.odb VIEW_SPEF=$$(work_$(1))/qps.spef \
	  VIEW_SDC=$$(work_$(1))/func_model.sdc VIEW_LIBRARY=$$(name_$(1))_$$* VIEW_LIB=$$(work_$(1))/$$*.lib \
	  VIEW_SUMMARY=$$(work_$(1))/timing_$$*.txt \
	  $$(layout) flow/view_timing.tcl > $$(work_$(1))/timing_$$*.log 2>&1 || (tail -30 $$(work_$(1))/timing_$$*.log; exit 1)
	scripts/check_log.sh $$(work_$(1))/timing_$$*.log
	mv $$(work_$(1))/$$*.lib $$@

# MODE CONSTRAINTS
# The written SDC names the slow library in its port drivers. Without the
# name the drivers serve every corner, as in the project's SDC.
$$(view_$(1))_%.sdc: $$(work_$(1))/sdc_%.sum
	THREADS=$$(VIEW_THREADS) VIEW_MODE_SDC=$$($$*_$(1)) VIEW_DB=$$(final_$(1))/qps.odb VIEW_SPEF=$$(work_$(1))/qps.spef \
	  VIEW_OUT=$$(work_$(1))/$$*.sdc \
	  $$(layout) flow/view_sdc.tcl > $$(work_$(1))/sdc_$$*.log 2>&1 || (tail -30 $$(work_$(1))/sdc_$$*.log; exit 1)
	sed -E '/^set_driving_cell/ s/ -library [^ ]+//' $$(work_$(1))/$$*.sdc > $$(work_$(1))/$$*.alone.sdc
	@! grep -n '^[[:space:]]*source' $$(work_$(1))/$$*.alone.sdc || { echo "views: $$*.sdc still sources a file"; exit 1; }
	mv $$(work_$(1))/$$*.alone.sdc $$@

$$(view_$(1))_pin_order.txt: $$(pin_order_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# PORT HOLD
# The hold each input needs from the chip, read from the three models.
$$(view_$(1))_hold.txt: $$(foreach corner,$$(VIEW_CORNERS),$$(view_$(1))_$$(corner).lib) scripts/port_hold.py
	python3 scripts/port_hold.py --out $$@.part $$(filter %.lib,$$^) && mv $$@.part $$@

# MANIFEST
$$(view_$(1)).manifest: $$(view_files_$(1)) $$(view_$(1))_hold.txt $$(work_$(1))/final.sum
	(echo "# Views $$(name_$(1)) from commit $$$$(git describe --always --dirty): file, bytes, sha256"; \
	  sed -n 's|^\([0-9a-f]*\)  \(.*/qps.odb\)$$$$|# Layout \2, sha256 \1|p' $$(work_$(1))/final.sum; \
	  cd $$(views_$(1)) && for file in $$(notdir $$(view_files_$(1)) $$(view_$(1))_hold.txt); do \
	    printf '%-24s %11d  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1); done) > $$@

# READ-BACK
$$(work_$(1))/check.txt: $$(view_files_$(1)) $$(work_$(1))/final.sum scripts/check_views.py
	$$(call check_views,$$(work_$(1))/check,$$(final_$(1))/qps.def,$$(view_$(1))) > $$@.part; \
	  status=$$$$?; cat $$@.part; test $$$$status -eq 0 && mv $$@.part $$@

check-views-$(1):
	@$$(call check_views,$$(work_$(1))/check,$$(final_$(1))/qps.def,$$(view_$(1)))

# The sign-off writes its SPEF after the views are built, so the SS view is
# compared with it in a target of its own.
check-views-spef-$(1):
	@python3 scripts/check_views.py --spef $$(view_$(1))_ss.spef $$(SIGNOFF_SPEF_$(2))

# EQUIVALENCE
# The synthesis stages serve as hints.
equivalence-final-$(1):
	PIN_CORES="$$(PIN_CORES)" SYNTH_STAGES=$$(stages_$(1)) RTL_FILES="$$(call design_rtl,$$(call design_file,$(1)))" \
	  $$(prove_equal) $$(final_$(1))/qps.final.v build/equivalence-final-$(1)
endef

$(eval $(call revision_views,a,A))
$(eval $(call revision_views,b,B))
$(eval $(call revision_views,1g,1G))
$(eval $(call revision_views,compact,COMPACT))
$(eval $(call revision_views,cqrf,CQRF))
$(eval $(call revision_views,eco,ECO))

# READ-BACK CHECK
# Arguments: work folder, DEF and the views' common stem.
check_views = python3 scripts/check_views.py --layout "$(layout)" --work $(1) --def $(2) --lef $(3).lef \
  --libs $(foreach corner,$(VIEW_CORNERS),$(3)_$(corner).lib) --netlist $(3).v --pg-netlist $(3)_pg.v \
  --sdc $(foreach mode,$(VIEW_MODES),$(3)_$(mode).sdc) \
  --pin-order $(3)_pin_order.txt --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) $(MACRO_LEFS) --cell-libs $(CELL_LIBS_TYPICAL) $(MACRO_LIBS) \
  --signal-layers $(VIEW_SIGNAL_LAYERS)

# The bad views have a die taller than the abstract, a pin order with one
# port on the wrong edge, a fast-corner cell whose output has no known
# direction and whose arc names a table template that the library lacks, an
# SDC that sources a file and names a port that the netlist lacks, and a
# supply-pin netlist with one instance's VDD on VSS. The driver filter must
# refuse an SDC without drivers and one that names them on a line it keeps.
# The bad models have no hold arc, which the port hold table must refuse.
# The bad SS SPEF leaves one via cut at 0 ohm against a sign-off copy of
# another date, and a sign-off SPEF that is missing must fail as well.
views_bad = tests/cases/views_bad

check-views-bad: $(MACRO_VIEWS)/fakeregfile_128x64.lef
	@mkdir -p $(work_a)
	@$(call check_views,$(work_a)/bad,$(views_bad)/qps.def,$(views_bad)/qps) > $(work_a)/bad.txt; \
	  scripts/expect_failure.sh views-bad $$? $(work_a)/bad.txt "lef/size" "pin_order/qps_pin_order.txt" "liberty/qps_ff.lib" "read/qps_ff.lib" \
	    "sdc/qps_func.sdc" "sdc_qps_func/qps_func.sdc" "pg_netlist/supply"
	@python3 flow/views_sdc.py $(views_bad)/qps_shift.sdc $(work_a)/bad/shift.sdc 2> $(work_a)/bad_filter.txt; \
	  test $$? -eq 1 && grep -q "sets no port driver" $(work_a)/bad_filter.txt
	@python3 flow/views_sdc.py $(views_bad)/drivers.sdc $(work_a)/bad/drivers.sdc 2>> $(work_a)/bad_filter.txt; \
	  test $$? -eq 1 && grep -q "set_driving_cell left behind" $(work_a)/bad_filter.txt
	@cat $(work_a)/bad_filter.txt
	@echo "PASS views-sdc-bad: the driver filter refuses both SDCs"
	@python3 scripts/port_hold.py --out $(work_a)/bad/hold.txt $(foreach corner,$(VIEW_CORNERS),$(views_bad)/qps_$(corner).lib) \
	  > $(work_a)/bad_hold.txt; \
	  scripts/expect_failure.sh port-hold-bad $$? $(work_a)/bad_hold.txt "no hold arcs"
	@python3 scripts/check_views.py --spef $(views_bad)/qps_ss.spef $(views_bad)/parasitics/SS.spef > $(work_a)/bad_spef.txt; \
	  scripts/expect_failure.sh views-spef-bad $$? $(work_a)/bad_spef.txt "spef/qps_ss.spef" "1 line differs" "at line 51"
	@python3 scripts/check_views.py --spef $(views_bad)/qps_ss.spef $(views_bad)/parasitics/TT.spef > $(work_a)/bad_spef_missing.txt; \
	  scripts/expect_failure.sh views-spef-missing $$? $(work_a)/bad_spef_missing.txt "no file $(views_bad)/parasitics/TT.spef"
