# ==========================================================================
# views_extract.tcl  Parasitics of the routed database
# ==========================================================================

source $::env(VIEWS_PLATFORM)
read_db $::env(VIEWS_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $views_rcx_rules
write_spef $::env(VIEWS_OUT)
