# -----------------------------------------------------------------------------
# delay_register.tcl  Buffers put before one register's clock pin
# -----------------------------------------------------------------------------

read_db $::env(DELAY_INPUT)

set block [ord::get_db_block]
set inst [$block findInst $::env(DELAY_REGISTER)]
if {$inst eq "NULL"} {
  error "no instance $::env(DELAY_REGISTER)"
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$inst getLocation] x y

$clock_pin disconnect
for {set index 0} {$index < $::env(DELAY_BUFFERS)} {incr index} {
  set buffer [odb::dbInst_create $block $master delay_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block delay_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

puts "$::env(DELAY_BUFFERS) buffers before [$inst getName]/CLK"
write_db $::env(DELAY_OUTPUT)
