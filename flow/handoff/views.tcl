# Netlists and LEF abstract of one revision

source [file join [file dirname [info script]] kit.tcl]
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
read_db $database
set block [ord::get_db_block]
set top [$block getName]

# Netlists
# Fill cells have no signal pins, so only the netlist with supplies keeps them.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
handoff_header $out/$top.v "// $top netlist without supplies or fill, written by flow/handoff/views.tcl from $database\n"
handoff_header $out/$top.pg.v "// $top netlist with supplies and fill, written by flow/handoff/views.tcl from $database\n"

# LEF abstract
set dbu [$block getDefUnits]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc layer_order {a b} {
  return [expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}]
}

proc rect {box} {
  lassign $box x1 y1 x2 y2
  return "RECT [microns [expr {$x1 - $::origin_x}]] [microns [expr {$y1 - $::origin_y}]]\
    [microns [expr {$x2 - $::origin_x}]] [microns [expr {$y2 - $::origin_y}]] ;"
}

# Rectangles that cover the area less the holes, from vertical slabs, each
# merged with its neighbour where the free spans match
proc subtract_boxes {area holes} {
  lassign $area left bottom right top
  set edges [list $left $right]
  set clipped {}
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend edges $x1 $x2
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $clipped {
      lassign $hole h1 v1 h2 v2
      if {$h1 <= $x1 && $h2 >= $x2} { lappend cuts [list $v1 $v2] }
    }
    set spans {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut v1 v2
      if {$v1 > $y} { lappend spans [list $y $v1] }
      set y [expr {max($y, $v2)}]
    }
    if {$y < $top} { lappend spans [list $y $top] }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $x1}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list $start {*}[lindex $span 0] $x1 {*}[lindex $span 1]] }
    }
    set open $next
  }
  dict for {span start} $open { lappend rects [list $start [lindex $span 0] $right [lindex $span 1]] }
  return $rects
}

set lef [open $out/$top.lef w]
puts $lef "# $top abstract, written by flow/handoff/views.tcl from $database"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [expr {[$die xMax] - $origin_x}]] BY [microns [expr {[$die yMax] - $origin_y}]] ;"
puts $lef "  SYMMETRY X Y ;"

# Pins: signals as placed, supplies on the TopMetal1 stripes
set pin_boxes {}
set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL ANALOG ANALOG}
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] $bterm
  } else {
    dict set signals [$bterm getName] $bterm
  }
}
set bterms [dict merge $signals $supplies]

# Antenna figures of the signal pins in the kit's OXIDE1 model, gate and
# diffusion on the pin's own layer
set antenna_masters [handoff_antenna_masters [ord::get_db] $out/work]
set tech [ord::get_db_tech]
foreach name [concat [lsort -dictionary [dict keys $signals]] [lsort [dict keys $supplies]]] {
  set bterm [dict get $bterms $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [dict get $uses [[$bterm getNet] getSigType]] ;"
  if {[dict exists $signals $name]} {
    set figures [handoff_antenna_net [$bterm getNet] $antenna_masters]
    if {[llength [dict get $figures bare]]} {
      error "views.tcl: $name reaches pins without antenna figures: [join [dict get $figures bare] {, }]"
    }
    foreach {kind keyword} {metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA} {
      foreach layer [lsort -command layer_order [dict keys [dict get $figures $kind]]] {
        puts $lef "    $keyword [format %.5f [dict get $figures $kind $layer]] LAYER $layer ;"
      }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $lef "    ANTENNADIFFAREA [format %.5f [dict get $figures diff]] LAYER $layer ;"
    puts $lef "    ANTENNAMODEL OXIDE1 ;"
    puts $lef "      ANTENNAGATEAREA [format %.5f [dict get $figures gate]] LAYER $layer ;"
  }
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set last ""
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $last} { puts $lef "      LAYER $layer ;" }
      set last $layer
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "        [rect $coordinates]"
      dict lappend pin_boxes $layer $coordinates
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Obstructions
# Metal1 to TopMetal1 are the block's over its whole area, less each pin and
# its spacing on the pin's own layer. TopMetal2 belongs to the chip.
puts $lef "  OBS"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[ord::get_db_tech] findLayer $name]
  set space [$layer getSpacing]
  set holes {}
  if {[dict exists $pin_boxes $name]} {
    foreach box [dict get $pin_boxes $name] {
      lassign $box x1 y1 x2 y2
      lappend holes [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
  }
  puts $lef "    LAYER $name ;"
  foreach box [subtract_boxes $area $holes] {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END $top\n\nEND LIBRARY"
close $lef
