# -----------------------------------------------------------------------------
# views_sdc.tcl  Constraints of one mode as read on the routed block
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)
foreach path $::env(VIEWS_LIBERTY) {
  read_liberty $path
}
read_spef $::env(VIEWS_SPEF)

# Sign-off holds scan_en by case analysis in the functional mode, so the
# enable is not left free as in the layout. Behind the tree the sign-off
# helpers give each port budget the register nearest the mean clock arrival
# on the extracted wires, and write_sdc names that register, so the written
# file needs no helpers.
unset -nocomplain ::env(RRI_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -digits 4 $::env(VIEWS_OUTPUT)
