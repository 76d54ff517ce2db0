# Signal wiring beside the clock trunks

source $::env(FLOW_SCRIPTS)/wires.tcl

read_db $::env(SPACING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Trunk segments, binned on a 10 um grid with their rule's spacing around them
set grid 10000
set trunks {}
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  incr trunk_nets
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "segment"} continue
    lassign $shape kind layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule eq "NULL"} continue
    set spacing [$layer_rule getSpacing]
    for {set gx [expr {($x0 - $spacing) / $grid}]} {$gx <= ($x1 + $spacing) / $grid} {incr gx} {
      for {set gy [expr {($y0 - $spacing) / $grid}]} {$gy <= ($y1 + $spacing) / $grid} {incr gy} {
        dict lappend trunks $layer,$gx,$gy [list $x0 $y0 $x1 $y1 $spacing]
      }
    }
  }
}
if {$trunk_nets == 0} {
  error "no net of $::env(SPACING_DB) has a non-default rule and wiring"
}

# Segments of nets without a rule that come closer than the rule's spacing
set close {}
set nets 0
set segments 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
  incr nets
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "segment"} continue
    lassign $shape kind layer x0 y0 x1 y1
    incr segments
    set near 0
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid && !$near} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid && !$near} {incr gy} {
        if {![dict exists $trunks $layer,$gx,$gy]} continue
        foreach trunk [dict get $trunks $layer,$gx,$gy] {
          lassign $trunk a0 b0 a1 b1 spacing
          set dx [expr {max(0, max($x0, $a0) - min($x1, $a1))}]
          set dy [expr {max(0, max($y0, $b0) - min($y1, $b1))}]
          if {hypot($dx, $dy) < $spacing} { set near 1; break }
        }
      }
    }
    if {$near} { dict incr close $layer }
  }
}

set total 0
set file [open $::env(SPACING_TSV) w]
puts $file "layer\tsegments"
foreach layer [lsort [dict keys $close]] {
  puts $file "$layer\t[dict get $close $layer]"
  incr total [dict get $close $layer]
}
close $file
puts "Nets with a non-default rule: $trunk_nets"
puts "Segments of $nets other nets read: $segments"
puts "Segments closer to a trunk than its rule's spacing: $total"
