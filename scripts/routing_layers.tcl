# Signal wire above Metal5

# Count the signal wire shapes of a block above the fifth routing layer
proc high_wire_shapes {block} {
  set count 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
          incr count
        }
      }
    }
  }
  return $count
}
