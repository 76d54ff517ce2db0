# yarra_xip constraints for the modes func and shift, chosen by MODE

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  error "yarra_xip.sdc: MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
  error "yarra_xip.sdc: unknown MODE '$mode' (func or shift)"
}

source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "func"} {
  set core_period 7.142
  set apb_period 20.0
} else {
  set core_period 40.0
  set apb_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb}]

# Transition limit
# The kit's delay tables step from 1.263 ns to their edge at 2.507 ns, and a
# net near that edge moved a path by 0.11 ns between two builds of one
# commit. Every pin is held to 1.0 ns (derived in the plan). The clock tree
# is built far below it.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls held at 0 for functional timing and at 1 while shifting, so
# that each mode times only its own side of the scan muxes, clock-gate test
# enables and reset bypasses.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_mode]
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # Sign-off holds scan_en with its mode. The flow sets SCAN_EN_FREE and
  # leaves it free, so that timing repair also sees the shift paths.
  set_case_analysis $test_value [get_ports scan_en]
}

# Ports by clock and interface
set axi_inputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set flash_inputs [get_ports {flash_req_ready flash_rsp_valid flash_rsp_data* flash_rsp_last flash_rsp_error}]
set flash_outputs [get_ports {flash_req_valid flash_req_line* flash_rsp_ready}]
set core_inputs [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set apb_test_inputs [get_ports {scan_in[8]}]

# In functional mode rst_apb_n is asynchronous and bounded by the 7 ns
# maximum delay below, which counts its input delay too. Its 30% budget is
# therefore taken from clk_core, because 30% of clk_apb (6 ns) and the tree's
# latency would use up the whole 7 ns before the port's own buffer.
if {$mode eq "func"} {
  lappend core_inputs {*}[get_ports rst_apb_n]
} else {
  lappend apb_test_inputs {*}[get_ports rst_apb_n]
}
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_test_outputs [get_ports {scan_out[8]}]

# Drivers and loads
# They come ahead of the first at_mean_arrival, which times the design. While
# shifting, every port takes the 20 fF of the ports without a named interface.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $axi_inputs $flash_inputs $core_inputs $apb_inputs $apb_test_inputs]
set_load [expr {$mode eq "func" ? 0.030 : 0.020}] $axi_outputs
set_load [expr {$mode eq "func" ? 0.010 : 0.020}] $flash_outputs
set_load 0.020 [concat $core_outputs $apb_outputs $apb_test_outputs]

# Port budgets count from the mean clock arrival at the registers, so each
# delay below is given through at_mean_arrival. While shifting, every port
# takes 30% of its clock.
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival clk_apb]
set core_share [expr {0.3 * $core_period}]
set apb_share [expr {0.3 * $apb_period}]

# clk_core: AXI read slave
set axi_budget [expr {$mode eq "func" ? 3.2 : $core_share}]
set_input_delay {*}$core_clock -max $axi_budget $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max $axi_budget $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# clk_core: flash request and stream
set flash_budget [expr {$mode eq "func" ? 2.5 : $core_share}]
set_input_delay {*}$core_clock -max $flash_budget $flash_inputs
set_input_delay {*}$core_clock -min 0.0 $flash_inputs
set_output_delay {*}$core_clock -max $flash_budget $flash_outputs
set_output_delay {*}$core_clock -min 0.0 $flash_outputs

# clk_core: reset, test controls and scan chains 0 to 7
set_input_delay {*}$core_clock -max $core_share $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_share $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# clk_apb: APB slave
set apb_budget [expr {$mode eq "func" ? 8.0 : $apb_share}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clk_apb: reset and scan chain 8; the test controls reach this domain too
set_input_delay {*}$apb_clock -max $apb_share $apb_test_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_test_inputs
set_input_delay {*}$apb_clock -max $apb_share -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$apb_clock -max $apb_share $apb_test_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_test_outputs

# Crossings between clk_apb and clk_core
# The clocks are asynchronous. Single bits pass through sync_bit, and the
# keys cross as held data behind the synchronized enable.

# Enable, keys and the invalidate toggle, bounded to settle within a core cycle
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Status and the done toggle back to the APB side, bounded alike
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous resets
# In functional mode both resets assert asynchronously and are released
# through reset_sync, so their paths are bounded like a crossing. While
# shifting, scan_mode takes them straight to the flops and the tester drives
# them in step with the clocks, so there they are timed as ordinary inputs.
if {$mode eq "func"} {
  # Bounded like a crossing: the synchronizers take the release
  set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
  # Removal has no meaning for an asynchronous assertion
  set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
}
