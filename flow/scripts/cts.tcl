# Clock trees, with the SRAMs on an early branch of their own

source [file join [file dirname [info script]] load.tcl]
flow_load 4_1_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SRAM branch
# The SRAMs hang on a buffer of their own, so that the tree builder gives
# them a subtree apart from the registers'. Once the trees stand, the branch
# moves ahead of the root buffer and its arrival is set on its own.
set clock_net [[$block findBTerm clk_core] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_root]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
$root setLocation [expr {[$port_box xMax] + 30 * $dbu}] [$port_box yMin]
$root setPlacementStatus PLACED
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$root findITerm X] connect $sram_net
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} { error "cts: [$inst getName]/A_CLK is not on clk_core" }
  $pin disconnect
  $pin connect $sram_net
  lappend sram_pins $pin
}
[$root findITerm A] connect $clock_net
global_connect

# Clock trees
# Leaves drive seven sinks at most. The Liberty limit is eight, and a spare
# place on every leaf lets the functional ECO's flops join the leaves of the
# gates it touches.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -repair_clock_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Branch ahead of the root buffer
set input [[$root findITerm A] getNet]
if {$input ne $clock_net} {
  [$root findITerm A] disconnect
  [$root findITerm A] connect $clock_net
}

detailed_placement
global_connect
flow_write 4_2_tree.odb

# Macro clock offset
# The plan clocks the SRAMs about 0.5 ns ahead of the registers' mean
# arrival at the slow corner. Delay cells and buffers go ahead of the branch
# root until the SRAMs' mean arrival comes within 0.1 ns of that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
proc sram_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set sta_pin [sta::find_pin "[[$pin getInst] getName]/A_CLK"]
    set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
    set total [expr {$total + [dict get $times clk_core slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}
set target [expr {[mean_clock_arrival clk_core slow] - 0.5}]
for {set step 0} {$step < 12} {incr step} {
  set arrival [sram_arrival $sram_pins]
  puts [format "SRAM clock: mean arrival %.3f ns, target %.3f ns" $arrival $target]
  if {$arrival > $target - 0.1} break
  set cell [expr {$target - $arrival > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins sram_clock_root/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_delay_$step -net_name sram_clock_delayed_$step
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
if {$arrival > $target + 0.1} {
  puts [format "FAIL: SRAM clock arrives at %.3f ns, later than %.3f ns" $arrival [expr {$target + 0.1}]]
}

report_clock_skew
check_placement -verbose
flow_write 4_2_cts.odb
