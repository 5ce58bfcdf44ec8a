FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export FLOW_BUILD FLOW_THREADS FLOW_RTL
export TMPDIR = /tmp

PLACED_CI_ODB = $(FLOW_BUILD)/5_chains.odb

OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
MODES = func shift capture

.PHONY: synth floorplan place place-ci place-pictures check-floorplan flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/6_place.floorplan_check $(foreach mode,func capture,$(FLOW_BUILD)/6_place.$(mode).rpt)
place-pictures: $(FLOW_BUILD)/6_place.png $(FLOW_BUILD)/6_place.congestion.rpt
place-ci: $(FLOW_BUILD)/5_chains.ci_check $(FLOW_BUILD)/5_chains.floorplan_check

# INPUT FINGERPRINTS
# A stage runs again only when the content of one of its inputs changed. Each fingerprint is rewritten
# only when it differs, so touching a file without changing it restarts nothing.
define fingerprint
@mkdir -p $(dir $@)
@md5sum $(1) > $@.new
@echo "$(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/inputs/%: FORCE
	$(call fingerprint,$(wildcard $(STAGE_INPUTS_$*)),$(STAGE_NOTE_$*))

FORCE:

STAGE_INPUTS_synth = $(FLOW_RTL) flow/synth.tcl
STAGE_NOTE_synth = $(FLOW_RTL)
STAGE_INPUTS_floorplan = $(FLOW_BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl
STAGE_INPUTS_pdn = $(FLOW_BUILD)/1_floorplan.odb flow/setup.tcl flow/pdn.tcl
STAGE_INPUTS_scan = $(FLOW_BUILD)/2_pdn.odb flow/setup.tcl flow/scan.tcl
STAGE_INPUTS_global_place = $(FLOW_BUILD)/3_scan.odb flow/setup.tcl flow/global_place.tcl constraints/func.sdc
STAGE_INPUTS_chains = $(FLOW_BUILD)/4_global_place.odb flow/setup.tcl flow/chains.tcl flow/scan_shares.tcl
STAGE_INPUTS_place = $(FLOW_BUILD)/5_chains.odb flow/setup.tcl flow/place.tcl constraints/func.sdc
STAGE_INPUTS_ci = flow/setup.tcl flow/ci_check.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)
STAGE_INPUTS_check = scripts/check_floorplan.py

$(FLOW_BUILD)/inputs/floorplan: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/inputs/pdn: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/inputs/scan: $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/inputs/global_place: $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/inputs/chains: $(FLOW_BUILD)/4_global_place.odb
$(FLOW_BUILD)/inputs/place: $(FLOW_BUILD)/5_chains.odb

# LIBRARIES
# OpenSTA passes no rising edge through an ASAP7 clock gate whose enable is held at 1, because the condition on
# its falling arc also disables the default arc. The flow reads copies of the SEQ libraries without that condition.
$(FLOW_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

FLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# STAGES
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/inputs/synth
	@test -n "$(FLOW_RTL)" || (echo "no RTL: design.json lists no files" && false)
	yosys -q -c flow/synth.tcl -l $(FLOW_BUILD)/synth.log > /dev/null

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/inputs/floorplan $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/inputs/pdn $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/2_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/inputs/scan $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/3_scan.log flow/scan.tcl

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/inputs/global_place $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/4_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/5_chains.odb: $(FLOW_BUILD)/inputs/chains $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/5_chains.log flow/chains.tcl

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/inputs/place $(FLOW_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/6_place.log flow/place.tcl

# CHECKS
# The CI check reads every mode's SDC on the globally placed design. A constraint that matches nothing
# is only a warning in OpenSTA, so the log is searched for it.
$(FLOW_BUILD)/%.ci_check: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/inputs/ci $(FLOW_LIBS)
	@for mode in $(MODES); do \
	  FLOW_DB=$< FLOW_MODE=$$mode $(OPENROAD) -log $@.$$mode.log flow/ci_check.tcl > /dev/null || { grep -E "CHECK|Error" $@.$$mode.log; exit 1; }; \
	  if grep -E "STA-[0-9]+.*(not found|no valid|ignored)" $@.$$mode.log; then echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	  grep "CHECK" $@.$$mode.log; \
	done
	@touch $@

$(FLOW_BUILD)/%.floorplan_check: $(FLOW_BUILD)/%.odb $(FLOW_BUILD)/inputs/check
	openroad -python -no_splash -exit scripts/check_floorplan.py $< $(if $(findstring 5_chains,$*),--global) > $@.log 2>&1 \
	  || (cat $@.log && false)
	@cat $@.log
	@touch $@

check-floorplan: $(FLOW_BUILD)/5_chains.floorplan_check

# REPORTS
$(FLOW_BUILD)/6_place.%.rpt: $(FLOW_BUILD)/6_place.odb flow/report.tcl
	FLOW_DB=$< FLOW_MODE=$* $(OPENROAD) -log $@.log flow/report.tcl > /dev/null
	grep -v "STA-1212" $@.log > $@

$(FLOW_BUILD)/6_place.congestion.rpt: $(FLOW_BUILD)/6_place.odb flow/layers.tcl flow/congestion.tcl
	FLOW_DB=$< FLOW_REPORT=$@ $(OPENROAD) -log $(FLOW_BUILD)/6_place.congestion.log flow/congestion.tcl > /dev/null

$(FLOW_BUILD)/6_place.png: $(FLOW_BUILD)/6_place.odb flow/image.py
	openroad -python -no_splash -exit flow/image.py $< $@

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.log $(FLOW_BUILD)/inputs $(FLOW_BUILD)/1_synth.v

# CLOCK TREE AND GLOBAL ROUTE
# Both stages time the slow and the fast corner in one session, so they read copies of both SEQ corners.
.PHONY: cts groute
cts: $(FLOW_BUILD)/7_cts.odb
groute: $(FLOW_BUILD)/8_groute.odb

STAGE_INPUTS_cts = $(FLOW_BUILD)/6_place.odb flow/corners.tcl flow/cts.tcl flow/trunk_rule.tcl flow/hold_cells.tcl flow/clock_align.tcl flow/clock_balance.tcl flow/scan_reorder.tcl flow/scan_shares.tcl constraints/func.sdc constraints/environment.sdc
STAGE_INPUTS_groute = $(FLOW_BUILD)/7_cts.odb flow/corners.tcl flow/layers.tcl flow/global_route.tcl flow/trunk_rule.tcl flow/route_timing.tcl constraints/func.sdc constraints/environment.sdc
$(FLOW_BUILD)/inputs/cts: $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/inputs/groute: $(FLOW_BUILD)/7_cts.odb

CORNER_LIBS = $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,$(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/inputs/cts $(CORNER_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/7_cts.log flow/cts.tcl

$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/inputs/groute $(CORNER_LIBS)
	FLOW_REPORT=$(FLOW_BUILD)/8_groute.congestion.rpt $(OPENROAD) -log $(FLOW_BUILD)/8_groute.log flow/global_route.tcl

# DETAILED ROUTE AND FINISH
.PHONY: route eco fix close final
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
fix: $(FLOW_BUILD)/11_fix.odb
close: $(FLOW_BUILD)/12_close.odb
final: $(FLOW_BUILD)/6_final.odb

ROUTE_THREADS ?= 14
STAGE_INPUTS_repair = $(FLOW_BUILD)/8_groute.odb flow/corners.tcl flow/layers.tcl flow/route_session.tcl flow/hold_cells.tcl flow/route_repair.tcl flow/trunk_rule.tcl flow/route_timing.tcl constraints/func.sdc constraints/environment.sdc
STAGE_INPUTS_shift = $(FLOW_BUILD)/8_repair.odb flow/corners.tcl flow/layers.tcl flow/route_session.tcl flow/hold_cells.tcl flow/shift_repair.tcl flow/trunk_rule.tcl constraints/shift.sdc constraints/environment.sdc
STAGE_INPUTS_route = $(FLOW_BUILD)/8_shift.odb flow/corners.tcl flow/detail_route.tcl constraints/func.sdc constraints/environment.sdc
STAGE_INPUTS_eco = $(FLOW_BUILD)/9_route.odb flow/corners.tcl flow/layers.tcl flow/eco.sh flow/trunk_rule.tcl flow/eco_extract.tcl flow/eco_session.tcl flow/eco_probe.tcl flow/eco_loads.tcl \
  flow/eco_select.py flow/eco.tcl flow/eco_place.tcl flow/eco_route.tcl flow/eco_pin_net.tcl flow/strip_nets.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) constraints/environment.sdc
STAGE_INPUTS_fix = $(FLOW_BUILD)/10_eco.odb flow/corners.tcl flow/route_fix.tcl flow/route_fix.sh flow/eco_pin_net.tcl flow/strip_nets.tcl
STAGE_INPUTS_close = $(FLOW_BUILD)/11_fix.odb flow/corners.tcl flow/layers.tcl flow/trunk_rule.tcl flow/strip_nets.tcl \
  flow/eco_pin_net.tcl flow/close.sh flow/close_extract.tcl flow/close_edit.tcl flow/close_probe.tcl flow/close_hold.tcl \
  flow/close_route.tcl flow/eco_place.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) constraints/environment.sdc
STAGE_INPUTS_final = $(FLOW_BUILD)/12_close.odb flow/corners.tcl flow/final.tcl
$(FLOW_BUILD)/inputs/repair: $(FLOW_BUILD)/8_groute.odb
$(FLOW_BUILD)/inputs/shift: $(FLOW_BUILD)/8_repair.odb
$(FLOW_BUILD)/inputs/route: $(FLOW_BUILD)/8_shift.odb
$(FLOW_BUILD)/inputs/eco: $(FLOW_BUILD)/9_route.odb
$(FLOW_BUILD)/inputs/fix: $(FLOW_BUILD)/10_eco.odb
$(FLOW_BUILD)/inputs/close: $(FLOW_BUILD)/11_fix.odb
$(FLOW_BUILD)/inputs/final: $(FLOW_BUILD)/12_close.odb

# REPAIR ON GLOBAL ROUTES
$(FLOW_BUILD)/8_repair.odb: $(FLOW_BUILD)/inputs/repair $(CORNER_LIBS)
	FLOW_REPORT=$(FLOW_BUILD)/8_repair.congestion.rpt $(OPENROAD) -log $(FLOW_BUILD)/8_repair.log flow/route_repair.tcl

# REPAIR IN SHIFT MODE, in a session of its own
$(FLOW_BUILD)/8_shift.odb: $(FLOW_BUILD)/inputs/shift $(CORNER_LIBS)
	FLOW_REPORT=$(FLOW_BUILD)/8_shift.congestion.rpt $(OPENROAD) -log $(FLOW_BUILD)/8_shift.log flow/shift_repair.tcl

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/inputs/route $(CORNER_LIBS)
	FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/9_route.log flow/detail_route.tcl

# TIMING ECO on the routed database, one corner a session for the analysis (flow/eco.tcl)
TT_LIBS = $(foreach vt,LVT RVT SLVT,$(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/inputs/eco $(CORNER_LIBS) $(TT_LIBS)
	ECO_THREADS=$(ROUTE_THREADS) bash flow/eco.sh

$(FLOW_BUILD)/11_fix.odb: $(FLOW_BUILD)/inputs/fix $(CORNER_LIBS)
	FIX_THREADS=$(ROUTE_THREADS) bash flow/route_fix.sh

# CLOSING ECO on the repaired database: few cells, untouched wires kept (flow/close.sh)
$(FLOW_BUILD)/12_close.odb: $(FLOW_BUILD)/inputs/close $(CORNER_LIBS) $(TT_LIBS)
	CLOSE_THREADS=$(ROUTE_THREADS) bash flow/close.sh

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/inputs/final $(CORNER_LIBS)
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl

# ROUTED PICTURE
.PHONY: routed-picture
routed-picture: $(FLOW_BUILD)/6_final.png

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.gds flow/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=330 -rd height=490 -r flow/picture.py
