#==============================================================================
# droute_snapshot.tcl  --  database after each detailed-route pass
#==============================================================================

# A pass over the whole block takes 50 to 90 minutes, and a stopped router
# leaves nothing. The router writes drt_iterN.odb after each pass, so that
# the later stages can start from the last one while it goes on.
file mkdir $::env(RESULTS_DIR)/droute_passes
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/droute_passes
set_debug_level DRT snapshot 1
