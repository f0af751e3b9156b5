# deliberate test bug: the setup arc of frl_data[0] in the SS timing model is made 20 ps
# shorter, so the model promises slack that the block does not have and the abstract check
# fails with "FAIL abstract/slow/slack".
set model_file [expr {[info exists ::env(FAULT_LIB)] ? $::env(FAULT_LIB) : "build/views/frl_decoder_slow.lib"}]
set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel

set pin_line [lsearch -exact $lines "    pin(\"frl_data\[0\]\") \{"]
set arc_line [lsearch -start $pin_line -exact $lines {        timing_type : setup_rising;}]
if {$pin_line < 0 || $arc_line < 0} {
  puts "no setup arc of frl_data\[0\] in $model_file"
  exit 1
}
set shifted 0
for {set index $arc_line} {$shifted < 2 && $index < [llength $lines]} {incr index} {
  if {[regexp {^(\s*values\(")(-?[\d.]+)("\);)$} [lindex $lines $index] -> head value tail]} {
    lset lines $index [format "%s%.5f%s" $head [expr {$value - 20.0}] $tail]
    incr shifted
  }
}
set channel [open $model_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "setup arc of frl_data\[0\] shortened by 20 ps in $shifted tables of $model_file"
