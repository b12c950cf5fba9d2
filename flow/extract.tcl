# ============================================================================
# extract.tcl
# Parasitics of a routed database, in a session that writes no database
# ============================================================================

# Extraction rewrites the routed wires in the database it reads, and the
# rewritten wires hold none of the router's patch shapes: on the tile's
# routed database the patch count went from 47,821 to 0 (runs/tile-route-3,
# section 8). So it runs on its own, and only the SPEF leaves the session.
read_db $::env(EXTRACT_DB)
source flow/platform.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
