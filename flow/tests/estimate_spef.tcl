# -----------------------------------------------------------------------------
# estimate_spef.tcl  Estimated parasitics of a stage written as SPEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

load_stage $::env(SPEF_STAGE)
read_constraints
estimate_parasitics -placement -spef_file $::env(SPEF_OUTPUT)
