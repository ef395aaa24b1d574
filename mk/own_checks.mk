# ==========================================================================
# own_checks.mk  Four-state and reset-phase simulations
# ==========================================================================

.PHONY: xprop reset-phase

xprop:
	scripts/icarus_run.sh xprop_tb tests/xprop_tb.sv "XPROP PASS"

# About two minutes in Icarus
reset-phase:
	scripts/icarus_run.sh reset_phase_tb tests/reset_phase_tb.sv "RESET PHASE PASS"

# --------------------------------------------------------------------------
# Checks on a built database (DB defaults to the final one)
# --------------------------------------------------------------------------
DB ?= build/flow/final.odb

# Sign-off's extraction, one file a corner; empty for placement parasitics
SPEF ?=
SPEF_OPTION = $(if $(SPEF),-spef $(SPEF))

.PHONY: xprop-netlist reset-phase-netlist scan-shift clock-report slvt crossing-report power-sources own-layout-checks hold-classes

xprop-netlist:
	scripts/netlist_sim.sh xprop_tb tests/xprop_tb.sv "XPROP PASS" $(DB)

# The reset-phase bench on the netlist of the database, about ten minutes in Icarus
reset-phase-netlist:
	scripts/netlist_sim.sh reset_phase_tb tests/reset_phase_tb.sv "RESET PHASE PASS" $(DB)

scan-shift:
	scripts/scan_shift.sh $(DB)

clock-report:
	tclsh scripts/clock_report.tcl $(DB) $(SPEF_OPTION)

slvt:
	python3 scripts/slvt_share.py $(DB)

crossing-report:
	tclsh scripts/crossing_report.tcl $(DB) runs/crossing_report.txt $(SPEF_OPTION)

# Hold cells and hold misses by clock pair and path kind, one corner a session
HOLD_CORNER ?= FF
hold-classes:
	mkdir -p build/scripts
	TIMING_DB=$(abspath $(DB)) TIMING_CORNER=$(HOLD_CORNER) TIMING_SPEF=$(if $(SPEF),$(abspath $(subst CORNER,$(HOLD_CORNER),$(SPEF)))) \
	    HOLD_CLASSES_OUT=$(abspath build/scripts/hold_classes_$(HOLD_CORNER).txt) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 4 scripts/hold_classes.tcl > build/scripts/hold_classes_$(HOLD_CORNER).log 2>&1 \
	    || (tail -5 build/scripts/hold_classes_$(HOLD_CORNER).log; exit 1)
	cat build/scripts/hold_classes_$(HOLD_CORNER).txt

power-sources:
	python3 scripts/power_sources.py build/flow/floorplan.odb

own-layout-checks: scan-shift clock-report slvt crossing-report
