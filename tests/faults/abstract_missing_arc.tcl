# deliberate test bug: the setup and hold arcs of frl_data[0] are removed from the late and
# early SS timing models, so the port has no figure in the model session and the abstract
# check fails with "FAIL abstract/slow/figures".
set views [expr {[info exists ::env(FAULT_VIEWS)] ? $::env(FAULT_VIEWS) : "build/views"}]
foreach model_file [list $views/frl_decoder_slow.lib $views/frl_decoder_slow_early.lib] {
  set channel [open $model_file]
  set lines [split [read $channel] \n]
  close $channel

  set pin_line [lsearch -regexp $lines {^\s*pin\("frl_data\[0\]"\) \{$}]
  if {$pin_line < 0} {
    puts "no pin frl_data\[0\] in $model_file"
    exit 1
  }

  # PIN GROUP
  set kept [lrange $lines 0 $pin_line]
  set depth 1
  set removed 0
  set skipping 0
  for {set index [expr {$pin_line + 1}]} {$depth > 0 && $index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$depth == 1 && [regexp {^\s*timing\(\) \{$} $line]} {
      set skipping 1
      incr removed
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$skipping} { lappend kept $line }
    if {$depth == 1} { set skipping 0 }
  }
  if {$depth != 0 || $removed == 0} {
    puts "no timing group of frl_data\[0\] removed in $model_file (depth $depth, removed $removed)"
    exit 1
  }
  lappend kept {*}[lrange $lines $index end]

  set channel [open $model_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "$removed timing groups of frl_data\[0\] removed from $model_file"
}
