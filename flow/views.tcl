# LIBRARIES
# One corner a session. With several corners loaded the fast timing model takes the slow
# corner's clock-to-output and hides hold at the top.
set corner $::env(FLOW_CORNER)
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "model"}]
set views $::env(VIEWS_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                  OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                  SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}
# The macros have a typical view only, which stands at every corner.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} { read_liberty $library_dir/$macro.lib }

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
file mkdir $views/work
set ::clock_tree_built 1

proc fail {message} {
  puts "FAIL views/$::step/$::corner: $message"
  exit 1
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file_name text} {
  set channel [open $file_name w]
  puts -nonewline $channel $text
  close $channel
}

# STANDALONE CONSTRAINTS
# The mode's SDC with the port budgets written out. Each at_mean_arrival of the session
# becomes the register clock pin that it chose, and the lines that source the installed
# tool's procedures are dropped.
proc standalone_sdc {source_text target} {
  set start [string first "set signoff_command " $source_text]
  set end [string first "sdc.tcl\]\n" $source_text $start]
  if {$start < 0 || $end < 0} { fail "no source of the port budget procedures in the SDC" }
  set text [string replace $source_text $start [expr {$end + 8}] \
    "# Budgets count from the clock's mean arrival at the registers. Each is written against\n# the register that was nearest that mean at SS when the views were written.\n"]
  foreach {line name clock} [regexp -all -inline {set (\w+) \[at_mean_arrival (\w+)\]\n} $text] {
    lassign [at_mean_arrival $clock] clock_flag clock_name reference_flag pin
    set words "-clock $clock_name"
    if {$reference_flag eq "-reference_pin"} {
      append words " -reference_pin \[get_pins {[get_full_name $pin]}\]"
    }
    set text [string map [list $line "" "{*}\$$name" $words] $text]
    puts "NOTE views/$::step: $name is $words"
  }
  foreach word {at_mean_arrival signoff sdc.tcl "\{*\}\$"} {
    if {[string first $word $text] >= 0} { fail "$target still holds '$word'" }
  }
  write_text $target $text
}

# SHIFT CONSTRAINTS
if {$step eq "shift"} {
  set shift_text [read_text constraints/shift.sdc]
  read_sdc constraints/shift.sdc
  standalone_sdc $shift_text $views/frl_decoder_shift.sdc
  puts "VIEWS shift constraints written"
  exit 0
}

# TIMING MODELS
# The func SDC without its port driver, which would also drive the clock ports. The model
# writer puts the same driver on the data inputs alone, with its input transition swept.
# flow/timing_model.tcl writes a late and an early library, measured at nominal.
set func_text [read_text constraints/func.sdc]
if {![regexp {\n(set_driving_cell [^\n]*)\n} $func_text -> driving_command] ||
    ![regexp -- {-lib_cell (\S+) -pin (\S+)} $driving_command -> driver_cell driver_pin]} {
  fail "no set_driving_cell with -lib_cell and -pin in the func SDC"
}
write_text $views/work/func_model.sdc [string map [list "\n$driving_command\n" "\n"] $func_text]
read_sdc $views/work/func_model.sdc
set_propagated_clock [all_clocks]
source flow/timing_model.tcl
puts "VIEWS timing models $corner written"
if {$corner ne "slow"} { exit 0 }

# The ports get their driver and the derates back, so that the budgets' reference registers
# are chosen as sign-off times the block.
foreach derate_command [regexp -all -inline -line {^set_timing_derate .*$} $func_text] {
  eval $derate_command
}
eval $driving_command
standalone_sdc $func_text $views/frl_decoder_func.sdc

# ABSTRACT AND NETLISTS
# The host bands are routing obstructions in the database. They are removed before the
# abstract is written, so that the three M7 bands stay open to the top's buses.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $views/frl_decoder.lef

# write_abstract_lef states no symmetry, which allows the top no mirrored copy.
set lef_text [read_text $views/frl_decoder.lef]
if {[regsub {\n(  SIZE [^\n]*\n)} $lef_text "\n\\1  SYMMETRY X Y ;\n" lef_text] != 1} {
  fail "no SIZE line in the abstract"
}
write_text $views/frl_decoder.lef $lef_text

# Fillers, taps and decaps have supply pins only and stay out of the netlists.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/frl_decoder.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/frl_decoder_supply.v
puts "VIEWS abstract, netlists and func constraints written"
