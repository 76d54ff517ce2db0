# Scan flop replacement

source [file join [file dirname [info script]] load.tcl]
flow_load 2_1_floorplan.odb
set block [ord::get_db_block]

# Every flop becomes its mux-D twin (sg13g2_sdfrbpq_1 for sg13g2_dfrbpq_1).
# This stage comes before the power grid, because scan_replace crashes on
# IHP once the grid exists.
scan_replace

# Scan enable
# The scan enables join the scan_en port now rather than a tie, so the flow,
# which leaves scan_en free, times both sides of every scan mux. Scan data
# pins stay open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set counts {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $cell]} { dict incr counts $cell }
  if {[regexp {^sg13g2_sdf} $cell]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}
dict for {cell count} $counts { puts "Flops: $count $cell" }

flow_write 2_2_scan.odb
