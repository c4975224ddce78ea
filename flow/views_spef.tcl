# -----------------------------------------------------------------------------
# views_spef.tcl  Extracted parasitics of the routed block, by corner
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)

# The kit has one set of extraction rules, so every corner's SPEF is this
# one extraction. Extractions in separate sessions differed in the sixth
# digit of a few values, which would make the three files differ.
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $::env(VIEWS_DIR)/rri_$corner.spef
}
