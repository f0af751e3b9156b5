# ONE REPEATER AT EACH INPUT PORT
# Placement's repair_design buffers a port buffer's net when the buffer is too weak for it, and
# the new buffer then stands beside the port buffer and drives the whole net, so the port drives
# two repeaters in series (route-17: input734 BUFx12 > wire2423 BUFx24 on scan_en, with 58
# loads behind it). Where an input port buffer drives a single buffer and nothing else, that
# buffer is folded into it: the port buffer takes its cell and drives its net, and the buffer
# and the net between the two are removed. The detailed placer legalizes the port buffer next.
set block [ord::get_db_block]
set db [ord::get_db]
set folded 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set port_buffer [[lindex $iterms 0] getInst]
  if {![regexp {^input[0-9]+$} [$port_buffer getName]]} continue
  set middle_net [[$port_buffer findITerm Y] getNet]
  if {$middle_net eq "NULL" || [$middle_net isDoNotTouch]} continue
  set loads {}
  foreach iterm [$middle_net getITerms] {
    if {[$iterm getInst] ne $port_buffer} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$middle_net getBTerms]]} continue
  set second [[lindex $loads 0] getInst]
  set master [$second getMaster]
  if {![string match BUF* [$master getName]] || [$second isDoNotTouch]} continue
  set output [$second findITerm Y]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} continue
  utl::info FLW 735 "port [$bterm getName]: [$port_buffer getName] ([[$port_buffer getMaster] getName]) takes [$second getName] ([$master getName]) and drives [$output_net getName]"
  $output disconnect
  [$second findITerm A] disconnect
  odb::dbInst_destroy $second
  [$port_buffer findITerm Y] disconnect
  odb::dbNet_destroy $middle_net
  if {![$port_buffer swapMaster $master]} { utl::error FLW 736 "[$port_buffer getName] cannot take [$master getName]" }
  [$port_buffer findITerm Y] connect $output_net
  incr folded
}
utl::info FLW 737 "$folded port buffers took the single buffer behind them"
