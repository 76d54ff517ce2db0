# Global placement, electrical repair, detailed placement and setup repair

source [file join [file dirname [info script]] load.tcl]
flow_load 2_3_pdn.odb
set block [ord::get_db_block]

# Cells the resizer may not pick; the clock gates' sg13g2_slgcp_1 is allowed.
# sg13g2_buf_1 is left out because repair_design built fanout trees of it
# that took 0.4 to 1.2 ns a stage on the long wires here (run R4).
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_mode gets its
# buffer from insert_buffer.
buffer_ports
insert_buffer -buffer_cell sg13g2_buf_2 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Routing layers for the placer's congestion estimate
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) 0.05

# Capture flops
# Every SRAM read-data pin drives one capture flop and nothing else. The
# flops are fixed in the pin band in front of their pins, in two rows with
# the pins taken alternately, so that each pin drives a few microns of wire
# and the placer builds the read logic around them.
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(10.0 * $dbu)}]
set core_x [[$block getCoreArea] xMin]
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
  }
  error "place: no row at y [expr {$y / 1000.0}] um for a capture flop"
}
set capture_flops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdfrbpq_* [[$flop getMaster] getName]]} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] does not drive one capture flop alone"
    }
    set pin_box [$iterm getBBox]
    lappend flops [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
  }
  set row_end {0 0}
  set index 0
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item pin_x flop
    set row [expr {$index % 2}]
    incr index
    set width [[$flop getMaster] getWidth]
    if {$pins_north} {
      set base [expr {[$macro_box yMax] + $halo}]
      set y [expr {[[$block getCoreArea] yMin] + int(ceil(double($base - [[$block getCoreArea] yMin]) / $row_height)) * $row_height + $row * $row_height}]
    } else {
      set base [expr {[$macro_box yMin] - $halo}]
      set y [expr {[[$block getCoreArea] yMin] + int(floor(double($base - [[$block getCoreArea] yMin]) / $row_height)) * $row_height - ($row + 1) * $row_height}]
    }
    set x [expr {$core_x + round(double($pin_x - $width / 2 - $core_x) / $site_width) * $site_width}]
    set x [expr {max($x, [lindex $row_end $row])}]
    # The channel mouths' blockage stripes push a flop on toward the east
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {$core_x + int(ceil(double([$box xMax] - $core_x) / $site_width)) * $site_width}]
      }
    }
    lset row_end $row [expr {$x + $width}]
    $flop setOrient [row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr capture_flops
  }
}
puts "Capture flops: $capture_flops fixed beside their SRAM pins"
keep_fixed_cells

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
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
flow_write 3_2_repair.odb

# Detailed placement
fixed_cells_back
detailed_placement
flow_write 3_3_detail.odb

# Setup repair
# As in the later stages, repair_timing works on the legal placement and the
# cells it adds are legalized again. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.3 -verbose
flow_write 3_4_timing.odb
fixed_cells_back
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers added here
global_connect

flow_write 3_place.odb
