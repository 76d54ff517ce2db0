# Held clock wiring for the ECO's routing stages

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

# Non-default rule of each path, in the decoder's order
proc path_rules {wire} {
  set rules {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set rule [odb::dbWirePath_rule_get $path]
    lappend rules [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    while {[$paths getNextShape $path_shape]} {}
  }
  return $rules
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

# A net's wiring, as its source database has it, becomes special wiring of
# the same shapes, which the detailed router keeps as it stands and routes
# other nets around.
proc hold_net {source net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$source getWire]] {
    lassign $shape kind name
    switch $kind {
      segment - rect {
        lassign [lrange $shape 2 5] x0 y0 x1 y1
        odb::dbSBox_create $special [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
      }
      tech_via { odb::dbSBox_create $special [$tech findVia $name] {*}[lrange $shape 2 3] NONE }
      via { odb::dbSBox_create $special [$block findVia $name] {*}[lrange $shape 2 3] NONE }
    }
  }
  # The router reads a special net's guides too, and stops on them
  # (DRT-0218), so they go.
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setSpecial
}

# Copy of a wire from a net of another database with the same technology and
# the same block vias. The decoder's rule is not the path's own for a block's
# rules, so the rules come from the path iterator. The copy is checked shape
# by shape.
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set source_wire [$source getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  set decoder [odb::new_dbWireDecoder]
  $encoder begin $wire
  $decoder begin $source_wire
  set junctions {}
  set offsets [rect_offsets $source_wire]
  set rules [path_rules $source_wire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set rules [lassign $rules rule]
        set args [list [$decoder getWireType]]
        if {$rule ne ""} { lappend args [[$block findNonDefaultRule $rule] getLayerRule $layer] }
        if {$opcode == $::odb::dbWireDecoder_PATH} {
          $encoder newPath $layer {*}$args
        } else {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] {*}$args
        }
      } $::odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } $::odb::dbWireDecoder_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addVia [$block findVia [[$decoder getVia] getName]]]
      } $::odb::dbWireDecoder_RECT {
        set offsets [lassign $offsets offset]
        $encoder addRect {*}$offset
      } $::odb::dbWireDecoder_RULE {
      } default {
        error "copy_wire: opcode $opcode of [$source getName] is not copied"
      }
  }
  $encoder end
  if {[wire_shapes $wire] ne [wire_shapes $source_wire]} {
    error "copy_wire: the wiring of [$net getName] differs from its source"
  }
}

# Clock nets that are wired in the source database, which are all but the
# leaves that take new sinks
proc hold_clock_nets {block source} {
  set held {}
  foreach source_net [$source getNets] {
    if {[$source_net getSigType] ne "CLOCK" || [$source_net isSpecial] || [$source_net getWire] eq "NULL"} continue
    set net [$block findNet [$source_net getName]]
    if {$net eq "NULL"} { error "hold: clock net [$source_net getName] is not in the database" }
    hold_net $source_net $net
    lappend held [$net getName]
  }
  return $held
}

proc release_clock_nets {block source held} {
  foreach name $held {
    set net [$block findNet $name]
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    copy_wire [$source findNet $name] $net
  }
}
