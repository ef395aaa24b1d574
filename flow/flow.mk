#==============================================================================
# flow.mk  --  synthesis to the final GDS for tieq
#==============================================================================

TIEQ_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   := $(TIEQ_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/tieq/base
FLOW_LOGS    := $(FLOW_BUILD)/logs/asap7/tieq/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_THREADS ?= 8
FLOW_PYTHON  ?= python3
PYTHON_EXE   ?= python3
FLOW_HOME    ?= /opt/orfs/flow

include $(TIEQ_ROOT)/flow/dont_use.mk
include $(TIEQ_ROOT)/flow/detail.mk
include $(TIEQ_ROOT)/flow/cts.mk
include $(TIEQ_ROOT)/flow/hold.mk
include $(TIEQ_ROOT)/flow/route.mk
include $(TIEQ_ROOT)/flow/droute.mk
include $(TIEQ_ROOT)/flow/eco.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(TIEQ_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(FLOW_THREADS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       VERILOG_FILES='$(FLOW_RTL)'

CONTENT_HASH  = $(FLOW_PYTHON) $(TIEQ_ROOT)/flow/content_hash.py

#------------------------------------------------------------------------------
# Inputs of each stage
#------------------------------------------------------------------------------

FLOW_RTL ?= $(shell cd $(TIEQ_ROOT) && $(FLOW_PYTHON) flow/rtl_files.py)

SYNTH_INPUTS = $(FLOW_RTL) \
               $(TIEQ_ROOT)/flow/config.mk \
               $(TIEQ_ROOT)/flow/dont_use.mk \
               $(TIEQ_ROOT)/flow/rtl_files.py

FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.hash \
                   $(TIEQ_ROOT)/constraints/tieq.sdc \
                   $(TIEQ_ROOT)/flow/floorplan.py \
                   $(TIEQ_ROOT)/flow/pins.tcl \
                   $(TIEQ_ROOT)/flow/macro_place.tcl \
                   $(TIEQ_ROOT)/flow/pdn.tcl \
                   $(TIEQ_ROOT)/flow/scan_replace.tcl \
                   $(TIEQ_ROOT)/flow/floorplan_record.tcl \
                   $(TIEQ_ROOT)/flow/set_rc.tcl

PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.hash \
               $(TIEQ_ROOT)/flow/scan_stitch.tcl

DETAIL_INPUTS = $(FLOW_STAMPS)/place.hash \
                $(TIEQ_ROOT)/flow/detail.mk \
                $(TIEQ_ROOT)/flow/port_drivers.tcl

CTS_INPUTS = $(FLOW_STAMPS)/detail.hash \
             $(TIEQ_ROOT)/flow/cts.mk \
             $(TIEQ_ROOT)/flow/cts.tcl \
             $(TIEQ_ROOT)/flow/post_cts.tcl \
             $(TIEQ_ROOT)/flow/tree_procs.tcl

HOLD_INPUTS = $(FLOW_STAMPS)/cts.hash \
              $(TIEQ_ROOT)/flow/hold.mk \
              $(TIEQ_ROOT)/flow/post_tree.tcl \
              $(TIEQ_ROOT)/flow/tree_procs.tcl \
              $(TIEQ_ROOT)/flow/hold_procs.tcl \
              $(TIEQ_ROOT)/flow/hold_fix.tcl

ROUTE_INPUTS = $(FLOW_STAMPS)/hold.hash \
               $(TIEQ_ROOT)/flow/fastroute_layers.tcl \
               $(TIEQ_ROOT)/flow/grt_repair.tcl \
               $(TIEQ_ROOT)/flow/grt_clock.tcl \
               $(TIEQ_ROOT)/flow/route.mk

DROUTE_INPUTS = $(FLOW_STAMPS)/route.hash \
                $(TIEQ_ROOT)/flow/droute_snapshot.tcl \
                $(TIEQ_ROOT)/flow/droute.mk

ECO_INPUTS = $(FLOW_STAMPS)/droute.hash \
             $(TIEQ_ROOT)/flow/eco.mk \
             $(TIEQ_ROOT)/flow/hold_procs.tcl \
             $(TIEQ_ROOT)/flow/eco.tcl \
             $(TIEQ_ROOT)/flow/eco_slew.tcl \
             $(TIEQ_ROOT)/flow/eco_close.tcl \
             $(TIEQ_ROOT)/flow/eco_clock.tcl \
             $(TIEQ_ROOT)/flow/tree_procs.tcl \
             $(TIEQ_ROOT)/flow/net_check.tcl

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/synth.hash: FORCE
	@$(CONTENT_HASH) $@ $(SYNTH_INPUTS)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash FORCE
	@$(CONTENT_HASH) $@ $(FLOORPLAN_INPUTS)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	@$(CONTENT_HASH) $@ $(PLACE_INPUTS)

$(FLOW_STAMPS)/detail.hash: $(FLOW_STAMPS)/place.hash FORCE
	@$(CONTENT_HASH) $@ $(DETAIL_INPUTS)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/detail.hash FORCE
	@$(CONTENT_HASH) $@ $(CTS_INPUTS)

$(FLOW_STAMPS)/hold.hash: $(FLOW_STAMPS)/cts.hash FORCE
	@$(CONTENT_HASH) $@ $(HOLD_INPUTS)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/hold.hash FORCE
	@$(CONTENT_HASH) $@ $(ROUTE_INPUTS)

$(FLOW_STAMPS)/droute.hash: $(FLOW_STAMPS)/route.hash FORCE
	@$(CONTENT_HASH) $@ $(DROUTE_INPUTS)

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/droute.hash FORCE
	@$(CONTENT_HASH) $@ $(ECO_INPUTS)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.hash
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

#------------------------------------------------------------------------------
# Floorplan: outline, pins, macros, taps, grid and scan flops
#------------------------------------------------------------------------------

# The constraints join the netlist here, so that an SDC change needs no new
# synthesis: its clock period for ABC is fixed in config.mk.
$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_BUILD)/synth.v
	cp $(TIEQ_ROOT)/constraints/tieq.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(FLOW_PYTHON) $(TIEQ_ROOT)/flow/floorplan.py \
	    --netlist $(FLOW_BUILD)/synth.v --out $(FLOW_BUILD)/plan
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

#------------------------------------------------------------------------------
# Global placement and scan stitching
#------------------------------------------------------------------------------

$(FLOW_BUILD)/place_global.odb: $(FLOW_STAMPS)/place.hash $(FLOW_BUILD)/floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

#------------------------------------------------------------------------------
# Repair, port cells at their pins and detailed placement
#------------------------------------------------------------------------------

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/detail.hash $(FLOW_BUILD)/place_global.odb
	$(ORFS) $(DETAIL_SETTINGS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

#------------------------------------------------------------------------------
# Clock trees, SRAM clock pins and repair at both corners
#------------------------------------------------------------------------------

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_BUILD)/place.odb
	cp $(FLOW_BUILD)/place.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) $(CTS_SETTINGS) do-4_1_cts do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

#------------------------------------------------------------------------------
# Hold buffers after the tree
#------------------------------------------------------------------------------

$(FLOW_BUILD)/hold.odb: $(FLOW_STAMPS)/hold.hash $(FLOW_BUILD)/cts.odb
	cp $(FLOW_BUILD)/cts.odb $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/4_2_post_tree.odb $(FLOW_RESULTS)/4_2_hold_slow.odb $(FLOW_RESULTS)/4_2_hold.odb
	$(ORFS) $(HOLD_SETTINGS) TIEQ_HOLD_IN=4_cts.odb TIEQ_HOLD_OUT=4_2_post_tree.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/post_tree.tcl RUN_LOG_NAME_STEM=4_2_post_tree > /dev/null
	test -s $(FLOW_RESULTS)/4_2_post_tree.odb || (tail -30 $(FLOW_LOGS)/4_2_post_tree.log; exit 1)
	$(ORFS) $(HOLD_SETTINGS) CORNERS=slow TIEQ_HOLD_IN=4_2_post_tree.odb TIEQ_HOLD_OUT=4_2_hold_slow.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=4_2_hold_slow > /dev/null
	test -s $(FLOW_RESULTS)/4_2_hold_slow.odb || (tail -30 $(FLOW_LOGS)/4_2_hold_slow.log; exit 1)
	$(ORFS) $(HOLD_SETTINGS) CORNERS=fast TIEQ_HOLD_IN=4_2_hold_slow.odb TIEQ_HOLD_OUT=4_2_hold.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=4_2_hold_fast > /dev/null
	test -s $(FLOW_RESULTS)/4_2_hold.odb || (tail -30 $(FLOW_LOGS)/4_2_hold_fast.log; exit 1)
	cp $(FLOW_RESULTS)/4_2_hold.odb $@

#------------------------------------------------------------------------------
# Global and detailed routing
#------------------------------------------------------------------------------

# Global routing stops here, so that overflow and timing are read before the
# detailed router starts.
$(FLOW_BUILD)/grt.odb: $(FLOW_STAMPS)/route.hash $(FLOW_BUILD)/hold.odb
	cp $(FLOW_BUILD)/hold.odb $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) $(ROUTE_SETTINGS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/droute.hash $(FLOW_BUILD)/grt.odb
	$(ORFS) $(ROUTE_SETTINGS) $(DROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# A route stopped for time goes on to the later stages from the router's last
# complete pass (make route-from-pass DROUTE_PASS=N), violations and all. Its
# ECO stage must then run with TIEQ_ECO_REPAIR=0, or the ECO's own detailed
# route would start on every violation left.
route-from-pass:
	test -s $(FLOW_RESULTS)/droute_passes/drt_iter$(DROUTE_PASS).odb
	cp $(FLOW_RESULTS)/droute_passes/drt_iter$(DROUTE_PASS).odb $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) $(ROUTE_SETTINGS) $(DROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/route.odb

# A stopped route can also go on from such a pass (make route-resume
# DROUTE_PASS=N), with the pass's wiring as the router's input. It saves no
# time: the router starts again at pass 0, which rips up every net, and on
# route-seventh that pass ran 4.5 times slower than from global route. The
# global-route result is put back afterwards.
route-resume:
	test -s $(FLOW_RESULTS)/droute_passes/drt_iter$(DROUTE_PASS).odb
	cp $(FLOW_RESULTS)/droute_passes/drt_iter$(DROUTE_PASS).odb $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) $(ROUTE_SETTINGS) $(DROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || \
	    (cp $(FLOW_BUILD)/grt.odb $(FLOW_RESULTS)/5_1_grt.odb; exit 1)
	cp $(FLOW_BUILD)/grt.odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/route.odb

#------------------------------------------------------------------------------
# Timing ECO on extracted parasitics
#------------------------------------------------------------------------------

# The ECO's closing pass: $(call ECO_CLOSE,input database,stem,round).
# Round 1 reads the ECO's routed database (5_4_eco.odb), each later round the
# round before it (round r has the stem 5_<r+4>_close). Each round measures
# the route of the round before it, which can move a path near an SRAM pin
# by several ps, and with nothing under its goals leaves the database
# unchanged. Five rounds run.
define ECO_CLOSE
	rm -f $(FLOW_RESULTS)/$(2).spef $(FLOW_RESULTS)/$(2)_slow.odb $(FLOW_RESULTS)/$(2).odb
	$(ORFS) $(ECO_SETTINGS) CORNERS=slow TIEQ_ECO_STEP=extract TIEQ_ECO_IN=$(1) TIEQ_CLOSE_STEM=$(2) TIEQ_CLOSE_ROUND=$(3) \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco_close.tcl RUN_LOG_NAME_STEM=$(2)_extract > /dev/null
	test -s $(FLOW_RESULTS)/$(2).spef || (tail -30 $(FLOW_LOGS)/$(2)_extract.log; exit 1)
	$(ORFS) $(ECO_SETTINGS) CORNERS=slow TIEQ_ECO_IN=$(1) TIEQ_CLOSE_STEM=$(2) TIEQ_CLOSE_ROUND=$(3) \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco_close.tcl RUN_LOG_NAME_STEM=$(2)_slow > /dev/null
	test -s $(FLOW_RESULTS)/$(2)_slow.odb || (tail -30 $(FLOW_LOGS)/$(2)_slow.log; exit 1)
	$(ORFS) $(ECO_SETTINGS) CORNERS=fast TIEQ_ECO_IN=$(2)_slow.odb TIEQ_CLOSE_STEM=$(2) TIEQ_CLOSE_ROUND=$(3) \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco_close.tcl RUN_LOG_NAME_STEM=$(2)_fast > /dev/null
	test -s $(FLOW_RESULTS)/$(2).odb || (tail -30 $(FLOW_LOGS)/$(2)_fast.log; exit 1)
endef

# The stage always runs. With nothing failing it writes the routed database
# unchanged. Its closing pass (flow/eco_close.tcl) measures the ECO's routed
# database on its own extraction and mends what that route undid.
$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.hash $(FLOW_BUILD)/route.odb
	cp $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.spef $(FLOW_RESULTS)/5_4_eco_slow.odb $(FLOW_RESULTS)/5_4_eco.odb
	$(ORFS) $(ECO_SETTINGS) CORNERS=slow TIEQ_ECO_STEP=extract TIEQ_ECO_IN=5_route.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract > /dev/null
	test -s $(FLOW_RESULTS)/5_4_eco.spef || (tail -30 $(FLOW_LOGS)/5_4_eco_extract.log; exit 1)
	$(ORFS) $(ECO_SETTINGS) CORNERS=slow TIEQ_ECO_IN=5_route.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_slow > /dev/null
	test -s $(FLOW_RESULTS)/5_4_eco_slow.odb || (tail -30 $(FLOW_LOGS)/5_4_eco_slow.log; exit 1)
	$(ORFS) $(ECO_SETTINGS) CORNERS=fast TIEQ_ECO_IN=5_4_eco_slow.odb \
	    run RUN_SCRIPT=$(TIEQ_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_fast > /dev/null
	test -s $(FLOW_RESULTS)/5_4_eco.odb || (tail -30 $(FLOW_LOGS)/5_4_eco_fast.log; exit 1)
	$(call ECO_CLOSE,5_4_eco.odb,5_5_close,1)
	$(call ECO_CLOSE,5_5_close.odb,5_6_close,2)
	$(call ECO_CLOSE,5_6_close.odb,5_7_close,3)
	$(call ECO_CLOSE,5_7_close.odb,5_8_close,4)
	$(call ECO_CLOSE,5_8_close.odb,5_9_close,5)
	cp $(FLOW_RESULTS)/5_9_close.odb $@

# The closing pass alone, on the ECO database that results/ holds
eco-close:
	test -s $(FLOW_RESULTS)/5_4_eco.odb
	$(call ECO_CLOSE,5_4_eco.odb,5_5_close,1)
	$(call ECO_CLOSE,5_5_close.odb,5_6_close,2)
	$(call ECO_CLOSE,5_6_close.odb,5_7_close,3)
	$(call ECO_CLOSE,5_7_close.odb,5_8_close,4)
	$(call ECO_CLOSE,5_8_close.odb,5_9_close,5)
	cp $(FLOW_RESULTS)/5_9_close.odb $(FLOW_BUILD)/eco.odb

# One round of the closing pass alone (ROUND=2 to 5), on the database of the
# round before it in results/, and then as the ECO's database
ROUND ?= 5
close_stem = 5_$(shell echo $$(( $(1) + 4 )))_close
eco-close-round:
	test -s $(FLOW_RESULTS)/$(call close_stem,$(shell echo $$(( $(ROUND) - 1 )))).odb
	$(call ECO_CLOSE,$(call close_stem,$(shell echo $$(( $(ROUND) - 1 )))).odb,$(call close_stem,$(ROUND)),$(ROUND))
	cp $(FLOW_RESULTS)/$(call close_stem,$(ROUND)).odb $(FLOW_BUILD)/eco.odb

#------------------------------------------------------------------------------
# Final database and GDS
#------------------------------------------------------------------------------

# The finishing stages read 5_route.odb, which from here on holds the ECO's
# database. The final database must keep the router's patches (its min-area
# and corner fixes), which an extraction in the same session drops.
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb
	cp $(FLOW_BUILD)/eco.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	openroad -python -exit -no_splash $(TIEQ_ROOT)/flow/patch_check.py \
	    $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/6_final.odb > $(FLOW_LOGS)/patch_check.log 2>&1 \
	    || (tail -3 $(FLOW_LOGS)/patch_check.log; exit 1)
	cp $(FLOW_RESULTS)/6_final.odb $@

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

#------------------------------------------------------------------------------
# Checks and reports
#------------------------------------------------------------------------------

FLOW_CHECKS := $(FLOW_BUILD)/checks

$(FLOW_CHECKS)/place_global.json: $(FLOW_BUILD)/place_global.odb $(TIEQ_ROOT)/flow/flow_checks.tcl
	rm -f $@
	mkdir -p $(FLOW_CHECKS)
	FLOW_ODB=$< FLOW_JSON=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks > /dev/null
	test -s $@ || (tail -30 $(FLOW_LOGS)/flow_checks.log; exit 1)

$(FLOW_BUILD)/reports/place_timing.txt: $(FLOW_BUILD)/place.odb $(TIEQ_ROOT)/flow/place_timing.tcl
	rm -f $@
	mkdir -p $(dir $@)
	FLOW_ODB=$< FLOW_REPORT=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/place_timing.tcl RUN_LOG_NAME_STEM=place_timing > /dev/null
	grep -q "^Cells:" $@ || (tail -30 $(FLOW_LOGS)/place_timing.log; exit 1)

$(FLOW_BUILD)/reports/port_drivers.txt: $(FLOW_BUILD)/place.odb $(TIEQ_ROOT)/flow/port_report.tcl
	rm -f $@
	mkdir -p $(dir $@)
	FLOW_ODB=$< FLOW_REPORT=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/port_report.tcl RUN_LOG_NAME_STEM=port_report > /dev/null
	grep -q "^Output wire:" $@ || (tail -30 $(FLOW_LOGS)/port_report.log; exit 1)

$(FLOW_BUILD)/reports/route_trial.txt: $(FLOW_BUILD)/place.odb $(TIEQ_ROOT)/flow/route_trial.tcl
	rm -f $@
	mkdir -p $(dir $@)
	FLOW_ODB=$< FLOW_REPORT=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/route_trial.tcl RUN_LOG_NAME_STEM=route_trial > /dev/null
	test -s $@ || (tail -30 $(FLOW_LOGS)/route_trial.log; exit 1)

# The same trial on the hold-stage database with the trial layer capacities
$(FLOW_BUILD)/reports/layer_trial.txt: $(FLOW_BUILD)/hold.odb $(TIEQ_ROOT)/flow/route_trial.tcl $(TIEQ_ROOT)/flow/fastroute_layers.tcl
	rm -f $@
	mkdir -p $(dir $@)
	FLOW_ODB=$< FLOW_REPORT=$@ $(ORFS) FASTROUTE_TCL=$(TIEQ_ROOT)/flow/fastroute_layers.tcl run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/route_trial.tcl RUN_LOG_NAME_STEM=layer_trial > /dev/null
	test -s $@ || (tail -30 $(FLOW_LOGS)/layer_trial.log; exit 1)

$(FLOW_BUILD)/reports/ir_trial.txt: $(FLOW_BUILD)/place.odb $(TIEQ_ROOT)/flow/ir_trial.tcl
	rm -f $@
	mkdir -p $(dir $@)
	FLOW_ODB=$< FLOW_REPORT=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/ir_trial.tcl RUN_LOG_NAME_STEM=ir_trial > /dev/null
	grep -q "^VSS" $@ || (tail -30 $(FLOW_LOGS)/ir_trial.log; exit 1)

$(FLOW_BUILD)/reports/place_global.png: $(FLOW_CHECKS)/place_global.json $(TIEQ_ROOT)/flow/layout_picture.py
	mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(TIEQ_ROOT)/flow/layout_picture.py $< $(FLOW_CHECKS)/place_global.cells.tsv $@

# Cells of the final database coloured by unit, macros outlined, no wiring
$(FLOW_CHECKS)/final.json: $(FLOW_BUILD)/final.odb $(TIEQ_ROOT)/flow/flow_checks.tcl
	rm -f $@
	mkdir -p $(FLOW_CHECKS)
	FLOW_ODB=$< FLOW_JSON=$@ $(ORFS) run \
	    RUN_SCRIPT=$(TIEQ_ROOT)/flow/flow_checks.tcl RUN_LOG_NAME_STEM=final_checks > /dev/null
	test -s $@ || (tail -30 $(FLOW_LOGS)/final_checks.log; exit 1)
$(FLOW_BUILD)/reports/tieq_final.png: $(FLOW_CHECKS)/final.json $(TIEQ_ROOT)/flow/layout_picture.py
	mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(TIEQ_ROOT)/flow/layout_picture.py $< $(FLOW_CHECKS)/final.cells.tsv $@
$(FLOW_BUILD)/reports/tieq_routed.png: $(FLOW_BUILD)/final.gds $(TIEQ_ROOT)/flow/route_picture.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(TIEQ_ROOT)/flow/route_picture.py $< \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

.PHONY: synth floorplan place place-detail cts hold grt route route-from-pass route-resume eco eco-close eco-close-round gds place-timing port-report route-trial layer-trial ir-trial place-picture route-picture final-picture ci-flow check-floorplan check-floorplan-bad

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place_global.odb
place-detail: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
hold: $(FLOW_BUILD)/hold.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
gds: $(FLOW_BUILD)/final.gds
place-timing: $(FLOW_BUILD)/reports/place_timing.txt
port-report: $(FLOW_BUILD)/reports/port_drivers.txt
route-trial: $(FLOW_BUILD)/reports/route_trial.txt
layer-trial: $(FLOW_BUILD)/reports/layer_trial.txt
ir-trial: $(FLOW_BUILD)/reports/ir_trial.txt
place-picture: $(FLOW_BUILD)/reports/place_global.png
route-picture: $(FLOW_BUILD)/reports/tieq_routed.png
final-picture: $(FLOW_BUILD)/reports/tieq_final.png

check-floorplan: $(FLOW_CHECKS)/place_global.json
	$(FLOW_PYTHON) $(TIEQ_ROOT)/scripts/check_floorplan.py $<

# The checker must reject a layout that breaks the plan
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(FLOW_PYTHON) $(TIEQ_ROOT)/scripts/check_floorplan.py \
	    $(TIEQ_ROOT)/tests/cases/floorplan_bad.json > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan.py passed a bad layout"; exit 1; \
	else \
	    grep FAIL $(FLOW_BUILD)/check_floorplan_bad.log; \
	fi
	@for fault in "utilization" "stack pins face east" "adc order"; do \
	    grep -q "^FAIL $$fault" $(FLOW_BUILD)/check_floorplan_bad.log \
	        || { echo "check_floorplan.py missed the planted fault: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.py rejected the bad layout for each planted fault"

ci-flow: check-floorplan check-floorplan-bad
