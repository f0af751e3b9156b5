# SCAN FLOPS
# Every plain flop becomes SDFHx1 of its own threshold flavour, under its own name, with its
# scan enable on scan_en. Chains are stitched after placement: until then each scan input
# takes the flop's own QN, which adds no cell. The reset synchronizers' flops have an
# asynchronous reset, which no scan flop of the kit has, and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "no SDFHx1 master for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_loop"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 3 "swapped $swapped flops to SDFHx1"
