# -----------------------------------------------------------------------------
# views_netlist.tcl  Netlists of the routed block, with and without fill
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)

# Physical netlist: taps, fill and supply connections included
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/rri_physical.v

# Logical netlist, as the layout's final stage writes it
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(VIEWS_DIR)/rri.v
