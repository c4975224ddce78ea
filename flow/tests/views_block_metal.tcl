# -----------------------------------------------------------------------------
# views_block_metal.tcl  Every metal shape of a routed block, as LEF
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)

# Without bloat the abstract lists each shape as it is drawn
write_abstract_lef -bloat_factor 0 $::env(VIEWS_OUTPUT)
