# Detailed routing and antenna repair

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
flow_load 5_1_grt.odb slow
set reports $::env(FLOW_BUILD)/reports
if {![grt::have_routes]} { error "detail_route: 5_1_grt.odb has no global routes" }

set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set route_args [list -output_drc $reports/5_route_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of repair reroutes the nets it touched, so it stops after
# three rounds or when check_antennas is clean.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/5_route_antennas_$round.txt]
  puts "Antenna round $round: $violations violating nets"
  if {!$violations} break
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_route_antennas.txt

global_connect
flow_write 5_2_route.odb
