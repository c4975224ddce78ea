# -----------------------------------------------------------------------------
# views_read_sdc.tcl  Written constraints read back on the routed block
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)
foreach path $::env(VIEWS_LIBERTY) {
  read_liberty $path
}
read_sdc $::env(VIEWS_SDC)

puts "clocks [llength [all_clocks]], inputs [llength [all_inputs]], outputs [llength [all_outputs]]"
