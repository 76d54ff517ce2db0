# Functional ECO: rerouting of the nets that the first routing left in violation

source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
flow_load 7_2_route.odb slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(FLOW_BUILD)/reports
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)

# The router writes its report, empty when clean, at the end of each run; a
# missing report is an error, never a clean route.
proc report_text {report} {
  if {![file exists $report]} { error "reroute: the router wrote no report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}

proc drc_violations {report} {
  return [regexp -all -inline -line {^\s*violation type:.*$} [report_text $report]]
}

proc violation_nets {report} {
  set names {}
  foreach {-> sources} [regexp -all -inline -line {srcs:(.*)$} [report_text $report]] {
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} { dict set names $name 1 }
    }
  }
  return [dict keys $names]
}

# Violation boxes in database units
proc violation_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline -line \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [report_text $report]] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  return $boxes
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
}

# Signal nets on the pins of cells within MARGIN um of a violation
proc nets_near {report margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas [lmap area [violation_boxes $report] {
    lassign $area x0 y0 x1 y1
    list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
  }]
  set names {}
  foreach inst [$block getInsts] {
    foreach area $areas {
      if {![overlaps [$inst getBBox] $area]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set names [$net getName] 1
      }
      break
    }
  }
  return [dict keys $names]
}

# Rip-up rounds
# On the R11, R12 and R13 bases the first routing left Metal2 spacing
# violations where the root net of the output register's local clock tree
# passes two base cells' pins. Its global route there is a single Metal2 guide,
# one gcell wide and nine tall, so the detailed router keeps the net on Metal2
# beside the pins' access vias, with or without its double-spacing rule. The
# clock round moves each such guide of a clock net to the next layer of the
# same direction (Metal2 to Metal4) and routes the net again, rule kept. On
# the R13 database that cleared the spot in seven iterations. The second
# round, the fallback, routes again every net on a cell within 5 um.
set drc_report $reports/7_3_reroute_drc.rpt
file copy -force $reports/7_2_route_drc.rpt $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter 10 -or_seed 42 -verbose 1]
set lifted {}
set rounds {clock 5}
for {set round 0} {$round < [llength $rounds]} {incr round} {
  set violations [drc_violations $drc_report]
  if {![llength $violations]} break
  set named [violation_nets $drc_report]
  set kind [lindex $rounds $round]
  foreach name $named {
    if {[$block findNet $name] eq "NULL"} { error "reroute: net $name of a violation is not in the database" }
  }
  puts "Rip-up round $round ($kind): [llength $violations] violations on nets $named"
  if {$kind eq "clock"} {
    set areas [violation_boxes $drc_report]
    set clocks {}
    foreach name $named {
      if {[[$block findNet $name] getSigType] eq "CLOCK"} { lappend clocks $name }
    }
    # A spot without a clock net has all its nets routed again
    if {![llength $clocks]} { set clocks $named }
    foreach name $clocks {
      set net [$block findNet $name]
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 2}]]
        # Only a run along the layer's direction, never a pin's gcell
        set along [expr {[$layer getDirection] eq "VERTICAL" ? [$box dy] > [$box dx] : [$box dx] > [$box dy]}]
        if {$upper eq "NULL" || !$along} continue
        set crossed 0
        foreach area $areas {
          if {[overlaps $box $area]} { set crossed 1 }
        }
        if {!$crossed} continue
        puts "Rip-up round $round: guide of $name on [$layer getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) moves to [$upper getName]"
        lappend lifted "$name [$layer getName] [$upper getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        odb::dbGuide_create $net $upper [$guide getViaLayer] $box [$guide isCongested]
        odb::dbGuide_destroy $guide
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  } else {
    set names $named
    foreach name [nets_near $drc_report $kind] {
      if {$name ni $names} { lappend names $name }
    }
    puts "Rip-up round $round: [llength $names] nets destroyed"
    global_route -start_incremental
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
  }
  file delete $drc_report
  detailed_route {*}$route_args
  file copy -force $drc_report $reports/7_3_reroute_drc_$round.rpt
}
set file [open $reports/7_3_guides_lifted.txt w]
puts $file "net layer new_layer x0 y0 x1 y1"
foreach line $lifted { puts $file $line }
close $file

# Antennas
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/7_3_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
  file delete $drc_report
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $reports/7_3_antennas.txt]

# Figures, against the patched database before any routing
proc wire_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
    } else {
      dict set state [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $state
}

proc diode_count {block} {
  return [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
}

set patch_db [odb::dbDatabase_create]
odb::read_db $patch_db $::env(FLOW_BUILD)/7_1_patch.odb
set patch [[$patch_db getChip] getBlock]
set before [wire_state $patch]
set rerouted 0
dict for {name state} [wire_state $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr rerouted }
}
set diodes [expr {[diode_count $block] - [diode_count $patch]}]
set drc [llength [drc_violations $drc_report]]
puts "Route: $rerouted nets rerouted, $drc router violations, $antennas antenna violations, $diodes diodes added,\
  [llength $lifted] clock guides moved up"
global_connect
flow_write 7_3_reroute.odb

# Router violations that stay are left to sign-off's routing and DRC checks,
# which fail on them, so that the ECO's other checks and views go on from the
# best routed database. An antenna violation stops the ECO here.
if {$drc} { puts "reroute: $drc router violations remain in 7_3_reroute.odb (reports/7_3_reroute_drc.rpt)" }
if {$antennas} { error "reroute: $antennas antenna violations remain" }
