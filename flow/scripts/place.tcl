# Global placement, electrical repair, detailed placement and setup repair

source [file join [file dirname [info script]] load.tcl]
flow_load 2_3_pdn.odb
set block [ord::get_db_block]

# Cells the resizer may not pick; the clock gates' sg13g2_slgcp_1 is allowed
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_mode gets its
# buffer from insert_buffer.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_2 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Routing layers for the placer's congestion estimate
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.05

# Global placement
# The platform's target density of 0.65 suits a core of cells alone. Here
# macros fill much of the core, so the target follows the cells' share of
# the free rows, 0.3 above it and at most the platform's.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.65, $cell_area / $row_area + 0.3)}]
puts [format "Placement: cells fill %.1f%% of the rows, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]
global_placement -density $density -timing_driven -routability_driven
flow_write 3_1_global.odb

# Electrical repair
# The resizer leaves nets under case analysis alone, so scan_en is freed for
# this step to get its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
flow_write 3_2_repair.odb

# Detailed placement
detailed_placement
flow_write 3_3_detail.odb

# Setup repair
# As in the later stages, repair_timing works on the legal placement and the
# cells it adds are legalized again. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
flow_write 3_4_timing.odb
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers added here
global_connect

flow_write 3_place.odb
