# -----------------------------------------------------------------------------
# views_timing.tcl  Timing model of one corner
# -----------------------------------------------------------------------------

# VIEWS_COMMON is the flow's common.tcl for the installed kit, or the ECO's
# for the updated one. Its read_constraints takes that kit's RC setup.
source $::env(VIEWS_COMMON)

# -----------------------------------------------------------------------------
# Design, the corner's Liberty and parasitics
# -----------------------------------------------------------------------------

# One corner alone, because with several loaded every corner's model gets
# the slow clock-to-output
read_db $::env(VIEWS_DB)
foreach path $::env(VIEWS_LIBERTY) {
  read_liberty $path
}

# The database's one extraction, read ahead of the constraints so that the
# port budgets take the register nearest the mean arrival on extracted
# wires, as sign-off does
read_spef $::env(VIEWS_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The functional constraints without set_driving_cell, which the model would
# otherwise count into every arc. read_constraints leaves the scan enable
# free, as the layout was timed, so scan_en and scan_in keep their arcs.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

write_timing_model -library_name rri_$::env(VIEWS_CORNER) -cell_name rri $::env(VIEWS_OUTPUT)
