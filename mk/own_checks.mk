# ==========================================================================
# own_checks.mk  Four-state and reset-phase simulations
# ==========================================================================

.PHONY: xprop reset-phase

# One run for each adc_frame pattern during the power-up reset
XPROP_FRAMES = periodic high every3 none

xprop:
	status=0; \
	for frames in $(XPROP_FRAMES); do \
	    scripts/icarus_run.sh xprop_tb tests/xprop_tb.sv "XPROP PASS" build/own/xprop_tb_$$frames +frames=$$frames || status=1; \
	done; \
	exit $$status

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

.PHONY: xprop-netlist reset-phase-netlist scan-shift clock-report slvt crossing-report power-sources own-layout-checks

xprop-netlist:
	status=0; \
	for frames in $(XPROP_FRAMES); do \
	    scripts/netlist_sim.sh xprop_tb tests/xprop_tb.sv "XPROP PASS" $(DB) build/own/xprop_tb_netlist_$$frames +frames=$$frames || status=1; \
	done; \
	exit $$status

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

power-sources:
	python3 scripts/power_sources.py build/flow/floorplan.odb

own-layout-checks: scan-shift clock-report slvt crossing-report
