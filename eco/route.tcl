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
set route_args [list -output_drc $reports/7_2_route_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of repair reroutes the nets it touched, so it stops after
# three rounds or when check_antennas is clean.
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/7_2_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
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
set drc 0
if {[file exists $reports/7_2_route_drc.rpt]} {
  set file [open $reports/7_2_route_drc.rpt]
  set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
puts "Route: $rerouted nets rerouted, $drc router violations, $antennas antenna violations, $diodes diodes added"
global_connect
flow_write 7_2_route.odb
if {$drc || $antennas} { error "route: $drc router violations and $antennas antenna violations remain" }
