# -----------------------------------------------------------------------------
# views_read_lef.tcl  Abstract of the block read back on the kit
# -----------------------------------------------------------------------------

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(VIEWS_MACRO)]
if {$master eq "NULL"} {
  error "no macro $::env(VIEWS_MACRO) in $::env(VIEWS_LEF)"
}
puts "macro [$master getName] class [$master getType] size [$master getWidth] [$master getHeight]\
  pins [llength [$master getMTerms]] obstructions [llength [$master getObstructions]]"
