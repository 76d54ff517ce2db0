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
# On the R11 base the router reached two violations in its 11th iteration
# and kept them to the 27th, so the first pass ends at the 12th.
set route_args [list -output_drc $drc_report -droute_end_iter 12 -or_seed 42 -verbose 1]
file delete $drc_report
detailed_route {*}$route_args

# Nets of the violations that stay
# The router rips up base nets around the changed ones, clock nets among
# them. On the R11 base its last two violations were Metal2 spacing between a
# base net's pin access and the root net of a clock gate's local tree, which
# the tree builder gave a non-default rule of double spacing; with the wires
# of both destroyed and the rule kept, two violations stayed, and with the
# rule taken off the clock net, the same nets routed clean in four
# iterations (run record R12). Each net named by a remaining violation loses
# its non-default rule, and its wires are destroyed and routed again from new
# global routes, in two rounds at most. Each net whose rule is taken off is
# listed in the log and in reports/7_2_ndr_removed.txt.
set ndr_removed {}
for {set round 0} {$round < 2} {incr round} {
  set violations [drc_violations $drc_report]
  if {![llength $violations]} break
  set file [open $drc_report]
  set text [read $file]
  close $file
  set names {}
  foreach {-> sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} { dict set names $name 1 }
    }
  }
  puts "Rip-up round $round: [llength $violations] violations on nets [dict keys $names]"
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: net $name of a violation is not in the database" }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      puts "Rip-up round $round: $name loses non-default rule [$rule getName]"
      lappend ndr_removed "$name [$rule getName]"
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  file delete $drc_report
  detailed_route {*}[lreplace $route_args 3 3 20]
}
set file [open $reports/7_2_ndr_removed.txt w]
puts $file "net rule"
foreach line $ndr_removed { puts $file $line }
close $file

# Antennas
# Each round of repair reroutes the nets it touched, so it stops after
# three rounds or when check_antennas is clean.
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/7_2_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
  file delete $drc_report
  detailed_route {*}$route_args
}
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
