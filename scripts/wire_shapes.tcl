# Shapes of a signal net's wire, each as {is_via layers xmin xmax}: a segment has its
# layer, a via its bottom and top layers.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list 1 [list [$via getBottomLayer] [$via getTopLayer]] [$shape xMin] [$shape xMax]]
      } else {
        lappend shapes [list 0 [list [$shape getTechLayer]] [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $shapes
}
