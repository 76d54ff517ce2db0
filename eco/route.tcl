# Functional ECO: detailed routing of the changed nets and antenna repair

source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
flow_load 7_1_patch.odb slow
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
if {![grt::have_routes]} { error "route: 7_1_patch.odb has no global routes" }

# Wiring of every net before routing, to count the nets the router touches
proc wire_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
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
set before [wire_state]

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set drc_report $reports/7_2_route_drc.rpt
# The router writes its report, empty when clean, at the end of each run; a
# missing report is an error, never a clean route.
proc drc_violations {report} {
  if {![file exists $report]} { error "route: the router wrote no report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -inline -line {^\s*violation type:.*$} $text]
}

# First pass
# On the R11 base, on 4 threads, the router reached two violations in its
# 11th iteration and kept them to the 27th, so the first pass ends at the
# 12th. The stage runs on 8 threads (ECO_THREADS), which takes the first pass
# to about an hour.
set route_args [list -output_drc $drc_report -droute_end_iter 12 -or_seed 42 -verbose 1]
file delete $drc_report
detailed_route {*}$route_args

# Antennas
# Each round of repair reroutes the nets it touched, so it stops after
# three rounds or when check_antennas is clean. The repair comes ahead of the
# rip-up rounds below, because its own routing can leave violations of its own.
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/7_2_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
  file delete $drc_report
  detailed_route {*}$route_args
}

# Violations that stay
# The router rips up base nets around the changed ones, clock nets among
# them. Its last violations on the R11 and R12 bases were Metal2 spacing
# between a base net's pin access and the root net of a clock gate's local
# tree, which the tree builder gave a non-default rule of double spacing.
# Destroying both nets, or every net on the cells nearby, and routing them
# again left two to four violations on the same spot (run record R12). With
# only the clock net destroyed and its rule taken off, and the signal wires
# held, the spot routed clean in four iterations, so that is the first round.
# The second clears the neighbourhood (every net on a pin of a cell within
# 5 um of a violation) and the third takes the clock nets again. A net named
# by a violation loses its non-default rule, and each such net is listed in
# the log and in reports/7_2_ndr_removed.txt.
proc violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {-> sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} { dict set names $name 1 }
    }
  }
  return [dict keys $names]
}

proc violation_boxes {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

# Signal nets on the pins of cells within MARGIN um of a violation
proc nets_near {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {-> x0 y0 x1 y1} [violation_boxes $report] {
    lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
  }
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} continue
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

set ndr_removed {}
set rounds {clock 5 clock}
for {set round 0} {$round < [llength $rounds]} {incr round} {
  set violations [drc_violations $drc_report]
  if {![llength $violations]} break
  set named [violation_nets $drc_report]
  set kind [lindex $rounds $round]
  foreach name $named {
    if {[$block findNet $name] eq "NULL"} { error "route: net $name of a violation is not in the database" }
  }
  if {$kind eq "clock"} {
    set names {}
    foreach name $named {
      if {[[$block findNet $name] getSigType] eq "CLOCK"} { lappend names $name }
    }
    # A spot without a clock net takes all its nets
    if {![llength $names]} { set names $named }
    set scope "clock nets of the violations"
  } else {
    set names $named
    foreach name [nets_near $drc_report $kind] {
      if {$name ni $names} { lappend names $name }
    }
    set scope "cells within $kind um"
  }
  puts "Rip-up round $round: [llength $violations] violations on nets $named; [llength $names] nets destroyed ($scope)"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $name in $named} {
      puts "Rip-up round $round: $name loses non-default rule [$rule getName]"
      lappend ndr_removed "$name [$rule getName]"
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  file delete $drc_report
  detailed_route {*}[lreplace $route_args 3 3 10]
}
set file [open $reports/7_2_ndr_removed.txt w]
puts $file "net rule"
foreach line $ndr_removed { puts $file $line }
close $file

set antennas [check_antennas -report_file $reports/7_2_antennas.txt]
set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]] - $diodes_before}]

# Figures
set after [wire_state]
set rerouted 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr rerouted }
}
set drc [llength [drc_violations $drc_report]]
puts "Route: $rerouted nets rerouted, $drc router violations, $antennas antenna violations, $diodes diodes added,\
  [llength $ndr_removed] non-default rules taken off"
global_connect
flow_write 7_2_route.odb
if {$drc || $antennas} { error "route: $drc router violations and $antennas antenna violations remain" }
