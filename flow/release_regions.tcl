# RELEASE REGIONS
# The units stand in their bands. The regions are removed, because the placer keeps every
# other cell out of a region even when it has no members, and each box is kept as a
# property of the block for the floorplan check.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create $block "region [$region getName]" \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
utl::info FLW 24 "released the unit regions"

source [file join [file dirname [info script]] macro_registers.tcl]
