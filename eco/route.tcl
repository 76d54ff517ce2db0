# Functional ECO: the held session's signal wiring and diodes copied into the patched database

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/wires.tcl
set ::clock_tree_built 1
set route_name $::env(ECO_ROUTE_NAME)
flow_load $::env(ECO_ROUTE_FROM) slow
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_BUILD)/reports
set held_db [odb::dbDatabase_create]
odb::read_db $held_db $::env(FLOW_BUILD)/${route_name}_held.odb
set held [[$held_db getChip] getBlock]

proc pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Diodes
set diodes 0
foreach inst [$held getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_antennanp"} { error "route: new cell [$inst getName] ($master) is not a diode" }
  set diode [odb::dbInst_create $block [$db findMaster $master] [$inst getName]]
  $diode setOrient [$inst getOrient]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$diode findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
  }
  incr diodes
}

# Signal wiring
# A regular net of the held session whose shapes differ from the patched
# database's takes its wiring from there, and the copy must give the same
# shapes. The DEF may split a path otherwise, so shapes are compared as sets.
# A net that the session held keeps the patched database's wiring, which is
# the base's.
set rerouted 0
set rerouted_nets {}
set failures {}
foreach source [$held getNets] {
  if {[$source isSpecial] || [$source getSigType] in {POWER GROUND}} continue
  set name [$source getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    lappend failures "$name is not a signal net of the patched database"
    continue
  }
  if {[pins $net] ne [pins $source]} {
    lappend failures "$name has other pins than in the held session"
    continue
  }
  set wire [$source getWire]
  set shapes [expr {$wire eq "NULL" ? "none" : [wire_shapes $wire]}]
  set old [$net getWire]
  if {$old eq "NULL" && $wire eq "NULL"} continue
  if {$old ne "NULL" && [lsort [wire_shapes $old]] eq [lsort $shapes]} continue
  if {$old ne "NULL"} { odb::dbWire_destroy $old }
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $net]
    $copy append $wire
    if {[wire_shapes $copy] ne $shapes} { lappend failures "$name has other wiring after the copy" }
  }
  incr rerouted
  lappend rerouted_nets $net
}
foreach line [lrange $failures 0 19] { puts "  $line" }
if {[llength $failures]} { error "route: [llength $failures] nets could not be copied" }

# Nets left open
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "  [$net getName] has no wiring"
    incr open
  }
}
if {$open} { error "route: $open nets have no wiring" }

global_connect

# Figures
# The held session's report also lists the markers on its held wiring, so
# the copied wiring is checked again here with every net regular, as
# sign-off's routing check reads it.
set antennas [check_antennas -report_file $reports/${route_name}_antennas.txt]
set file [open $reports/${route_name}_route_drc.rpt]
set held_drc [llength [regexp -all -inline -line {^\s*violation type:.*$} [read $file]]]
close $file
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set check $reports/${route_name}_route_check.rpt
drt::check_drc -output_file $check
set file [open $check]
set drc [llength [regexp -all -inline -line {^\s*violation type:.*$} [read $file]]]
close $file
puts "Held session: $held_drc router violations"

# Spacing to the clock trunks
# The held session keeps the trunks' double spacing above Metal2 only, so a
# rerouted segment on Metal2 may lie as close to a trunk as the layer allows.
# The segments closer than the rule's spacing are counted.
set tech [ord::get_db_tech]
set grid 10000
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "segment"} continue
    lassign $shape kind layer x0 y0 x1 y1
    set spacing [[$rule getLayerRule [$tech findLayer $layer]] getSpacing]
    for {set gx [expr {($x0 - $spacing) / $grid}]} {$gx <= ($x1 + $spacing) / $grid} {incr gx} {
      for {set gy [expr {($y0 - $spacing) / $grid}]} {$gy <= ($y1 + $spacing) / $grid} {incr gy} {
        dict lappend trunks $layer,$gx,$gy [list $x0 $y0 $x1 $y1 $spacing [$net getName]]
      }
    }
  }
}
set close 0
foreach net $rerouted_nets {
  if {[$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "segment"} continue
    lassign $shape kind layer x0 y0 x1 y1
    set near 0
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid && !$near} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid && !$near} {incr gy} {
        if {![dict exists $trunks $layer,$gx,$gy]} continue
        foreach trunk [dict get $trunks $layer,$gx,$gy] {
          lassign $trunk a0 b0 a1 b1 spacing name
          if {$name eq [$net getName]} continue
          set dx [expr {max(0, max($x0, $a0) - min($x1, $a1))}]
          set dy [expr {max(0, max($y0, $b0) - min($y1, $b1))}]
          if {hypot($dx, $dy) < $spacing} { set near 1; break }
        }
      }
    }
    incr close $near
  }
}
puts "Rerouted segments closer to a clock trunk than its rule's spacing: $close"
puts "Route: $rerouted nets rerouted, $drc router violations, $antennas antenna violations, $diodes diodes added"
flow_write $::env(ECO_ROUTE_TO)

# Router violations that stay are left to sign-off's routing and DRC checks,
# which fail on them, so that the ECO's other checks and views go on from the
# best routed database. An antenna violation stops the ECO here.
if {$drc} { puts "route: $drc router violations remain in $::env(ECO_ROUTE_TO) (reports/${route_name}_route_check.rpt)" }
if {$antennas} { error "route: $antennas antenna violations remain" }
