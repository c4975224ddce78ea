# -----------------------------------------------------------------------------
# extract_rcx.tcl  Extraction of a routed DEF as the sign-off reads it
# -----------------------------------------------------------------------------

# openroad flow/extract_rcx.tcl, with RCX_DEF, RCX_SPEF, RCX_RULES, RCX_LEFS
# (technology first) and RCX_CUTS (cut layer and ohms, in pairs) in the
# environment. The sign-off command extracts with this extractor, model 0 of
# the rules and these cut resistances; the router's own extractor reads about
# 8 % more wire capacitance on the same layout.

foreach name {RCX_DEF RCX_SPEF RCX_RULES RCX_LEFS RCX_CUTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(RCX_CUTS) {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "cut layer $layer is not in the technology"
  }
  $found setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
