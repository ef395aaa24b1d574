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

.PHONY: xprop-netlist reset-phase-netlist scan-shift clock-report slvt crossing-report power-sources own-layout-checks hold-classes droute-passes clock-compare clock-wires record-figures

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

# Hold cells and hold misses by clock pair and path kind, one corner a session
HOLD_CORNER ?= FF
hold-classes:
	mkdir -p build/scripts
	TIMING_DB=$(abspath $(DB)) TIMING_CORNER=$(HOLD_CORNER) TIMING_SPEF=$(if $(SPEF),$(abspath $(subst CORNER,$(HOLD_CORNER),$(SPEF)))) \
	    HOLD_CLASSES_OUT=$(abspath build/scripts/hold_classes_$(HOLD_CORNER).txt) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 4 scripts/hold_classes.tcl > build/scripts/hold_classes_$(HOLD_CORNER).log 2>&1 \
	    || (tail -5 build/scripts/hold_classes_$(HOLD_CORNER).log; exit 1)
	cat build/scripts/hold_classes_$(HOLD_CORNER).txt

# Pass table of the detailed router's log
DROUTE_LOG ?= build/flow/logs/asap7/tieq/base/5_2_route.log
droute-passes:
	python3 scripts/droute_passes.py $(DROUTE_LOG)

# Clock arrivals at SS on the tree stage's wire model against the SPEF
CLOCK_WIRE ?= platform
clock-compare:
	test -n "$(SPEF)" || (echo "clock-compare needs SPEF="; exit 1)
	mkdir -p build/scripts
	for source in estimate extracted; do \
	    spef=$$(test $$source = extracted && echo $(abspath $(subst CORNER,SS,$(SPEF)))); \
	    TIMING_DB=$(abspath $(DB)) TIMING_CORNER=SS TIMING_SPEF=$$spef CLOCK_WIRE=$(CLOCK_WIRE) \
	        CLOCK_SINKS_OUT=$(abspath build/scripts)/clock_sinks_$$source.tsv FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_splash -threads 4 scripts/clock_sinks.tcl > build/scripts/clock_sinks_$$source.log 2>&1 \
	        || { tail -5 build/scripts/clock_sinks_$$source.log; exit 1; }; \
	done
	python3 scripts/clock_compare.py build/scripts/clock_sinks_estimate.tsv build/scripts/clock_sinks_extracted.tsv 15

# Routed length of the clock nets against their pins' box
clock-wires:
	mkdir -p build/scripts
	openroad -python -exit -no_splash scripts/clock_wires.py $(DB) build/scripts/clock_wires.tsv

power-sources:
	python3 scripts/power_sources.py build/flow/floorplan.odb

own-layout-checks: scan-shift clock-report slvt crossing-report

# runs/signoff.csv again from the last whole sign-off run
record-figures:
	python3 scripts/record_figures.py build/signoff/tieq/report.json runs/signoff.csv
