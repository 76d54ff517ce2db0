# Global routing and repair on routed parasitics

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
flow_load 4_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
keep_fixed_cells
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports

proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $label $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Routing layers and capacity
# Metal2 and Metal3 carry most pin access, so the global router leaves 30%
# and 20% of their tracks to the detailed router. Half and 40% overflowed at
# the channel mouths (run R6).
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Global routing
proc route_with_report {name args} {
  set report $::env(FLOW_BUILD)/reports/$name.rpt
  file delete $report
  global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report {*}$args
  if {[file exists $report] && [file size $report]} {
    puts "FAIL: global routing overflows, see $report"
    return 0
  }
  return 1
}
set_case_analysis 0 [get_ports scan_en]
pin_access
set routed [route_with_report 5_congestion -verbose]
estimate_parasitics -global_routing
timing_summary "Global route"

# Repair on routed parasitics
# Setup repair may buffer here, since the wires it sees are the routed ones.
# The nets that it and repair_design buffer are split at the channel mouths
# again, and a last pass then only sizes cells and adds hold delay beside
# the loads, so that no new wire has to cross an SRAM.
source [file join [file dirname [info script]] channel_buffers.tcl]
proc incremental_overflow {name} {
  set report $::env(FLOW_BUILD)/reports/$name.rpt
  if {[file exists $report] && [file size $report]} {
    puts "FAIL: incremental global routing overflows, see $report"
    return 0
  }
  return 1
}
if {$routed} {
  global_route -start_incremental
  repair_design -slew_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_gate_cloning
  channel_buffers 1
  fixed_cells_back
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_congestion_design.rpt
  set routed [incremental_overflow 5_congestion_design]
  estimate_parasitics -global_routing
  timing_summary "Global route after buffering repair"

  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
  fixed_cells_back
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_congestion_timing.rpt
  set routed [expr {$routed && [incremental_overflow 5_congestion_timing]}]
  estimate_parasitics -global_routing
  timing_summary "Global route after repair"
  channel_buffers 0

  # Antennas
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/5_antennas.txt
  global_connect
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 -corner slow > $reports/5_timing_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 -corner fast > $reports/5_timing_hold.txt
flow_write 5_1_grt.odb
if {!$routed} { exit 1 }
