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
# reroute stage, because its own routing can leave violations of its own.
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/7_2_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
  file delete $drc_report
  detailed_route {*}$route_args
}

# Figures
set after [wire_state]
set rerouted 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr rerouted }
}
set drc [llength [drc_violations $drc_report]]
set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]] - $diodes_before}]
puts "Route: $rerouted nets rerouted, $drc router violations left to the reroute stage, $diodes diodes added"
global_connect
flow_write 7_2_route.odb
