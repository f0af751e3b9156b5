# deliberate test bug: one capture-drain register of the clk_core tree gets its clock through
# a chain of twelve buffers, about 130 ps late at FF, so the clock report fails with
# "FAIL spread/func/fast/clk_core".
set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/frl_decoder/base/4_cts.odb"}]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match u_capture_drain/* [$inst getName]] && [$inst findITerm CLK] ne "NULL" &&
      [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set stage 1} {$stage <= 12} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] fault_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$register getName] clocked through 12 buffers"
write_db $odb_file
