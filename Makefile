# Build, check and sign off the flit packer.
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
NAME := fpk
CONFIG := signoff/$(NAME).toml

.PHONY: all ci function bench mutants coverage early model own-checks occ four-state ref-tests scan-shift signoff \
  own-signoff utilization-bad pin-order bump-sources clean

all: place

include flow/flow.mk
include flow/gds.mk
include flow/views.mk

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# MODELS
model:
	bash model/run_models.sh $(BUILD)/model

ref-tests:
	python3 -m pytest -q model tests

# OWN CHECKS
occ:
	bash scripts/occ_sim.sh $(BUILD)/occ

four-state:
	bash scripts/four_state.sh $(BUILD)/four_state

utilization-bad:
	sh tests/utilization_bad.sh

own-checks: occ four-state ref-tests utilization-bad

# Regenerates doc/pin_order.rst from the floorplan.
pin-order: $(FLOW_BUILD)/1_floorplan.odb scripts/pin_order.py
	openroad -python -no_splash -exit scripts/pin_order.py $< doc/pin_order.rst

# Regenerates the power sources of signoff/fpk.toml (the supply bumps) from the power grid.
bump-sources: $(FLOW_BUILD)/2_pdn.odb scripts/bump_sources.py
	openroad -python -no_splash -exit scripts/bump_sources.py $< $(CONFIG)

# Needs the placed database, so it runs outside CI.
scan-shift: $(FLOW_BUILD)/6_place.odb
	bash scripts/scan_shift.sh $(FLOW_BUILD)/6_place.odb

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(PLACED_CI_ODB)
	signoff run $(CONFIG) --early $(PLACED_CI_ODB) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci: function own-checks place-ci early check-floorplan

# FULL SIGN-OFF
# Builds the level to GDS, runs the sign-off command on it, then the own scripts on the routed layout. Every
# step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT = $(BUILD)/signoff/$(NAME)
FINAL_DB = $(FLOW_BUILD)/6_final.odb
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures (commit it afterwards).
SIGNOFF_FLAGS ?=

signoff: $(FINAL_DB) $(FLOW_BUILD)/6_final.gds
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status

own-signoff: $(CORNER_LIBS) $(TT_LIBS)
	@status=0; \
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; \
	  CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$${pair##*:}.spef FLOW_BUILD=$(FLOW_BUILD) \
	    FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^clock_|corner|unclocked" $(BUILD)/clock_$$corner.log || { echo "clock report $$corner: no figures"; status=1; }; \
	done; \
	openroad -python -no_splash -exit scripts/utilization.py $(FINAL_DB) 2>/dev/null || status=1; \
	openroad -python -no_splash -exit scripts/slvt_share.py $(FINAL_DB) 2>/dev/null || status=1; \
	bash scripts/scan_shift.sh $(FINAL_DB) || status=1; \
	bash scripts/occ_sim.sh $(BUILD)/occ || status=1; \
	bash scripts/four_state.sh $(BUILD)/four_state || status=1; \
	signoff run $(CONFIG) --only power -D power_test=idle --out $(BUILD)/signoff/idle > $(BUILD)/idle_power.log 2>&1; \
	python3 scripts/idle_power.py $(BUILD)/signoff/idle/report.json $(SIGNOFF_OUT)/report.json || status=1; \
	python3 scripts/macro_power.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/ir/VDD.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
