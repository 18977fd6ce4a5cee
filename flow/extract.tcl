# ============================================================================
# extract.tcl : extracted parasitics of a stage, one SPEF a corner
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
file mkdir $::env(EXTRACT_DIR)
set_thread_count $THREADS

read_db [stage_db $::env(EXTRACT_STAGE)]
write_extracted {slow fast} $::env(EXTRACT_DIR)
