# Shapes of a routed net

# Offsets of a wire's patch rectangles from their points, in their order
# The decoder's getRect returns nothing to Tcl, so they are read from the
# wire's data, where opcode 14 starts a rectangle of four values.
proc rect_offsets {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
  }
  return $offsets
}

# Shapes of a regular wire: segments and vias from the path iterator, which
# leaves out the patch rectangles
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech_via
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind via
        }
        set box [$via getBBox]
        lappend shapes [list $kind [$via getName] [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        set rule [odb::dbWirePath_rule_get $path]
        set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        lappend shapes [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $rule]
      }
    }
  }

  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set offsets [rect_offsets $wire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
      } $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
      } $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y
      } $::odb::dbWireDecoder_RECT {
        set offsets [lassign $offsets offset]
        lassign $offset x0 y0 x1 y1
        lappend shapes [list rect $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
  }
  return $shapes
}
