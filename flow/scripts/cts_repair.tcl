# Timing repair on the built clock trees

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
flow_load 4_2_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
keep_fixed_cells

proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $label $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Nets between SRAM pin channels
source [file join [file dirname [info script]] channel_buffers.tcl]
channel_buffers 1
fixed_cells_back
detailed_placement
global_connect

estimate_parasitics -placement
timing_summary "Before repair"

# Electrical repair of the new wiring
repair_design -slew_margin 10

# Setup
# scan_en is held at 0 here as in functional sign-off, so that repair works
# on the functional paths and not on the scan enable tree. Routed wires
# cost about 0.7 ns on the worst paths against these placement estimates
# (run R4), so repair aims 0.3 ns beyond the target here.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0.3
fixed_cells_back
detailed_placement
estimate_parasitics -placement
timing_summary "After setup repair"

# Hold
# With scan_en free the same session also sees every shift path from a Q to
# the next scan data pin, so one pass mends hold in both modes.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -repair_tns 100
fixed_cells_back
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
timing_summary "After hold repair, functional"

# Second pass
# The resizer puts its buffers on the straight line between pins, which
# may run over an SRAM. The nets it made are split again, and the repairs
# after that only size cells and add hold delay beside the loads.
channel_buffers 1
fixed_cells_back
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
fixed_cells_back
detailed_placement
estimate_parasitics -placement
timing_summary "After the second pass"
channel_buffers 0

optimize_mirroring
check_placement -verbose
global_connect
flow_write 4_cts.odb
