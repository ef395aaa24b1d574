# ==========================================================================
# markers.mk  Map of the detailed router's markers
# ==========================================================================

# MARKERS is a report of detailed_route -output_drc; DB is any database of
# the same placement (the global-route one will do)
MARKERS    ?=
MARKER_MAP ?= build/markers/$(basename $(notdir $(MARKERS)))
MARKER_RUN  = openroad -python -exit -no_splash scripts/marker_map.py

.PHONY: marker-map marker-map-bad

marker-map:
	@test -n "$(MARKERS)" || { echo "marker-map needs MARKERS=<router report>"; exit 1; }
	$(MARKER_RUN) $(MARKERS) $(DB) $(MARKER_MAP)

# The bad report has a box line without its layer, as a report cut while
# it is written would have
marker-map-bad:
	@mkdir -p build/markers
	@if $(MARKER_RUN) tests/cases/markers_bad.rpt $(DB) build/markers/bad > build/markers/bad.log 2>&1; then \
	    echo "marker_map.py passed a report with an unreadable line"; exit 1; \
	fi
	@grep "markers_bad.rpt line 6: expected 'bbox" build/markers/bad.log \
	    || { tail -5 build/markers/bad.log; echo "marker_map.py failed for another reason"; exit 1; }
	@echo "marker_map.py rejected the bad report at its line 6"
