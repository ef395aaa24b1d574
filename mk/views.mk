# ==========================================================================
# views.mk  Hand-off views of the final database
# ==========================================================================

# DB and SPEF are those of own_checks.mk. The GDS is the one beside DB.
VIEWS          := build/views
VIEWS_WORK     := $(VIEWS)/work
VIEWS_LOGS     := $(VIEWS)/logs
VIEWS_GDS      ?= $(DB:.odb=.gds)
VIEWS_OPENROAD  = openroad -exit -no_splash -threads 2
VIEW_CORNERS   := SS FF
VIEW_MODES     := func shift

corner_spef = $(if $(SPEF),$(subst CORNER,$(1),$(SPEF)))

# A corner's SPEF is a prerequisite of its views
.SECONDEXPANSION:

VIEW_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tieq_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tieq_$(corner).spef)
VIEW_SDCS  = $(foreach mode,$(VIEW_MODES),$(VIEWS)/tieq_$(mode).sdc)
VIEW_FILES = $(VIEWS)/tieq.gds $(VIEWS)/tieq.lef $(VIEWS)/tieq.v $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES)
	@echo "views of $(DB) in $(VIEWS), timing on $(if $(SPEF),$(SPEF),placement estimates)"

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Rewritten only when DB or SPEF change, so that every view follows them
$(VIEWS_WORK)/source.txt: FORCE
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@echo "database $(abspath $(DB)), parasitics $(if $(SPEF),$(abspath $(SPEF)),estimated)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Library lists and extraction rules as the flow sets them for its corners
$(VIEWS_WORK)/platform.tcl: $(TIEQ_ROOT)/flow/config.mk
	@mkdir -p $(@D)
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES print-PLATFORM_DIR print-TECH_LEF \
	    print-SC_LEF print-ADDITIONAL_LEFS > $@.txt
	sed -n -e 's/^SLOW_LIB_FILES: *\(.*\)/set views_libs(SS) {\1}/p' \
	       -e 's/^FAST_LIB_FILES: *\(.*\)/set views_libs(FF) {\1}/p' \
	       -e 's/^RCX_RULES: *\(.*\)/set views_rcx_rules {\1}/p' \
	       -e 's/^PLATFORM_DIR: *\(.*\)/set views_platform_dir {\1}/p' \
	       -e 's/^TECH_LEF: *\(.*\)/set views_tech_lef {\1}/p' \
	       -e 's/^SC_LEF: *\(.*\)/set views_cell_lef {\1}/p' \
	       -e 's/^ADDITIONAL_LEFS: *\(.*\)/set views_more_lefs {\1}/p' $@.txt > $@
	test "$$(grep -c '{/' $@)" -eq 7

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), and the parent adds its own driver on top. The model is
# therefore written from a copy of the constraints without set_driving_cell.
$(VIEWS_WORK)/tieq_model.sdc: constraints/tieq.sdc scripts/model_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_sdc.py $< $@

VIEW_SESSION_INPUTS = $(DB) $(VIEWS_WORK)/source.txt $(VIEWS_WORK)/platform.tcl

# --------------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------------

$(VIEWS)/tieq.gds: $(VIEWS_GDS) $(VIEWS_WORK)/source.txt
	cp $< $@

$(VIEWS)/tieq.lef: $(VIEW_SESSION_INPUTS) scripts/views_lef.tcl
	VIEWS_DB=$(DB) VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_LOGS)/lef.log; exit 1)
	test -s $@

$(VIEWS)/tieq.v: $(VIEW_SESSION_INPUTS) scripts/views_netlist.tcl
	VIEWS_DB=$(DB) VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_LOGS)/netlist.log; exit 1)
	test -s $@

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Sign-off's extraction when SPEF names it, else an extraction of DB. The
# kit has one set of extraction rules for every corner, so the corners share
# one extraction.
ifeq ($(SPEF),)
$(VIEWS_WORK)/extracted.spef: $(VIEW_SESSION_INPUTS) scripts/views_extract.tcl
	VIEWS_DB=$(DB) VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_LOGS)/extract.log; exit 1)
	test -s $@

$(VIEW_SPEFS): $(VIEWS)/tieq_%.spef: $(VIEWS_WORK)/extracted.spef
	cp $< $@
else
$(VIEW_SPEFS): $(VIEWS)/tieq_%.spef: $$(call corner_spef,$$*) $(VIEWS_WORK)/source.txt
	cp $< $@
endif

# --------------------------------------------------------------------------
# Timing models and constraints
# --------------------------------------------------------------------------

# One session a corner, with that corner's libraries alone
$(VIEW_LIBS): $(VIEWS)/tieq_%.lib: $(VIEW_SESSION_INPUTS) $(VIEWS_WORK)/tieq_model.sdc $$(call corner_spef,$$*) \
                                  scripts/views_lib.tcl scripts/views_corner.tcl
	VIEWS_DB=$(DB) VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_CORNER=$* \
	VIEWS_SDC=$(VIEWS_WORK)/tieq_model.sdc VIEWS_SPEF=$(call corner_spef,$*) VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_lib.tcl > $(VIEWS_LOGS)/lib_$*.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_LOGS)/lib_$*.log; exit 1)
	test -s $@
	echo "$(call corner_spef,$*)" > $(VIEWS_WORK)/parasitics_$*.txt

# The mode is the one that sign-off names in SIGNOFF_MODE
$(VIEW_SDCS): $(VIEWS)/tieq_%.sdc: $(VIEW_SESSION_INPUTS) $(foreach corner,$(VIEW_CORNERS),$(call corner_spef,$(corner))) \
                                  constraints/tieq.sdc scripts/views_sdc.tcl
	VIEWS_DB=$(DB) VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_MODE=$* \
	VIEWS_SDC=constraints/tieq.sdc VIEWS_SPEF=$(SPEF) VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1)
	test -s $@

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

VIEWS_CHECK    := $(VIEWS)/check
VIEWS_BAD      := $(VIEWS)/bad
VIEWS_READBACK  = $(VIEWS_OPENROAD) scripts/views_readback.tcl
VIEWS_PYTHON   ?= $(PYTHON_EXE)

$(VIEWS_CHECK)/database.txt: $(VIEW_SESSION_INPUTS) scripts/views_readback.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=database VIEWS_DB=$(DB) VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_OUT=$@ \
	    $(VIEWS_READBACK) > $(VIEWS_CHECK)/database.log 2>&1 || (rm -f $@; tail -20 $(VIEWS_CHECK)/database.log; exit 1)

$(VIEWS_CHECK)/abstract.txt: $(VIEWS)/tieq.lef $(VIEW_LIBS) scripts/views_readback.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=abstract VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_LEF=$(VIEWS)/tieq.lef \
	VIEWS_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/tieq_$(corner).lib)" VIEWS_OUT=$@ \
	    $(VIEWS_READBACK) > $(VIEWS_CHECK)/abstract.log 2>&1 || (rm -f $@; tail -20 $(VIEWS_CHECK)/abstract.log; exit 1)

# The netlist, one corner's SPEF and one mode's constraints, read together
view_mode_corner = $(if $(filter func,$(1)),SS,FF)

VIEWS_NETLIST_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEWS_CHECK)/netlist_$(mode).txt)
VIEWS_REFERENCES     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/reference_$(corner).txt)

$(VIEWS_NETLIST_CHECKS): $(VIEWS_CHECK)/netlist_%.txt: $(VIEWS)/tieq.v $(VIEW_SPEFS) $(VIEWS)/tieq_%.sdc \
                                                       scripts/views_readback.tcl
	@mkdir -p $(@D)
	VIEWS_STEP=netlist VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_NETLIST=$(VIEWS)/tieq.v \
	VIEWS_SPEF=$(VIEWS)/tieq_$(call view_mode_corner,$*).spef VIEWS_SDC=$(VIEWS)/tieq_$*.sdc VIEWS_OUT=$@ \
	    $(VIEWS_READBACK) > $(VIEWS_CHECK)/netlist_$*.log 2>&1 || (rm -f $@; tail -20 $(VIEWS_CHECK)/netlist_$*.log; exit 1)

# Block timing at the model's sample ports, from the model's constraints and parasitics
$(VIEWS_REFERENCES): $(VIEWS_CHECK)/reference_%.txt: $(VIEWS)/tieq_%.lib scripts/views_reference.tcl \
                                                   scripts/views_corner.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(DB) VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_CORNER=$* \
	VIEWS_SDC=$(VIEWS_WORK)/tieq_model.sdc VIEWS_SPEF="$$(cat $(VIEWS_WORK)/parasitics_$*.txt)" VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views_reference.tcl > $(VIEWS_CHECK)/reference_$*.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_CHECK)/reference_$*.log; exit 1)

$(VIEWS_CHECK)/gds.txt: $(VIEWS)/tieq.gds scripts/views_check.py
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/views_check.py gds $< $@

VIEWS_CHECK_INPUTS = $(VIEWS_CHECK)/database.txt $(VIEWS_CHECK)/abstract.txt $(VIEWS_NETLIST_CHECKS) \
                     $(VIEWS_REFERENCES) $(VIEWS_CHECK)/gds.txt

views-check: $(VIEW_FILES) $(VIEWS_CHECK_INPUTS)
	$(VIEWS_PYTHON) scripts/views_check.py check > $(VIEWS)/readback.txt; status=$$?; \
	cat $(VIEWS)/readback.txt; exit $$status

# The read-back must reject views with planted faults
views-check-bad: $(VIEW_FILES) $(VIEWS_CHECK_INPUTS)
	$(VIEWS_PYTHON) scripts/views_check.py plant $(VIEWS_BAD)
	VIEWS_STEP=abstract VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_LEF=$(VIEWS_BAD)/tieq.lef \
	VIEWS_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS_BAD)/tieq_$(corner).lib)" \
	VIEWS_OUT=$(VIEWS_BAD)/abstract.txt $(VIEWS_READBACK) > $(VIEWS_BAD)/abstract.log 2>&1
	@if $(VIEWS_PYTHON) scripts/views_check.py check --abstract $(VIEWS_BAD)/abstract.txt \
	    --liberty-dir $(VIEWS_BAD) > $(VIEWS_BAD)/readback.txt 2>&1; then \
	    echo "views_check.py passed views with planted faults"; exit 1; \
	else \
	    grep FAIL $(VIEWS_BAD)/readback.txt; \
	fi
	@for fault in "LEF pins: .*missing adc_data\[17\]" "LEF south order: .*acq_data\[4\]" \
	             "supply straps VDD: .* 0 M8" "Liberty SS timing: .*setup adc_data\[43\] rise"; do \
	    grep -q "^FAIL $$fault" $(VIEWS_BAD)/readback.txt \
	        || { echo "views_check.py missed the planted fault: $$fault"; exit 1; }; \
	done
	@echo "views_check.py rejected the planted faults"
