# Floorplan: outline, rows, tracks, macros, keep-outs and pins

source [file join [file dirname [info script]] load.tcl]
flow_load 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist cleanup
# Synthesis leaves one tie cell for the whole design and a buffer on most
# multi-fanout nets. Give every tied pin its own tie cell, then drop ABC's
# buffers, which repair_design replaces with sized ones after placement.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}
remove_buffers

# Area figures
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is 1.6:1 with the long edge north. Rows lie on a 3.78 um grid from
# the die's origin, so the north and south insets become 15.12 um (four rows)
# and the east and west ones stay 24 um (50 sites). A core of n rows then
# makes the die 1.6:1 with a whole number of sites only for n = 5k + 2, and
# we take the n nearest to 52% utilization of cells and macros.
set utilization 0.52
set row_height 3.78
set inset_x 24.0
set inset_y 15.12
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows_exact [expr {sqrt($core_target / 1.6) / $row_height}]
set rows [expr {5 * round(($rows_exact - 2) / 5.0) + 2}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $inset_y}]
set die_width [expr {1.6 * $die_height}]
set core_width [expr {$die_width - 2 * $inset_x}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The starting areas stay in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area

# Tracks
# Signal tracks follow the cells' pin grid (0.48 um sites, 0.42 um steps
# within a 3.78 um row) rather than the platform's pitches, which miss it.
set track_y [expr {fmod($inset_y, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# The kit's SRAMs have their signal pins on the south edge (R0). In each
# stack the lower macro of a pair is mirrored (MX, pins north) and the upper
# one is not (R0, pins south), so both face the pin channel between them.
# Way 0 is the lower macro of a pair, block 0 the lower pair, and half 0 the
# west stack. The tags stand above the stacks at the corridor's edges,
# mirrored so that their pins face the logic above.
set channel 100.0
set back_gap 20.0
set tag_gap 15.0
set core_left $inset_x
set core_right [expr {$inset_x + $core_width}]
set core_bottom $inset_y
set stack_top 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[regexp {^data_w([01])_b([01])_h([01])\.macro$} $name -> way data_block half]} {
    set x [expr {$half == 0 ? $core_left : $core_right - $width}]
    set y [expr {$core_bottom + $data_block * (2 * $height + $channel + $back_gap) + $way * ($height + $channel)}]
    set orient [expr {$way == 0 ? "MX" : "R0"}]
    set stack_top [expr {max($stack_top, $y + $height)}]
    set data_width $width
  } elseif {[regexp {^tag_w([01])\.macro$} $name -> way]} {
    lappend tags $inst $way
    continue
  } else {
    error "floorplan: macro $name is not one of the plan's"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach {inst way} $tags {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$way == 0 ? $core_left + $data_width - $width : $core_right - $data_width}]
  set y [expr {$stack_top + $tag_gap}]
  set tag_top [expr {$y + $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
}
set corridor_left [expr {$core_left + $data_width}]
set corridor_right [expr {$core_right - $data_width}]
puts [format "Corridor %.2f um wide, stacks up to %.2f um, tags up to %.2f um" \
  [expr {$corridor_right - $corridor_left}] $stack_top $tag_top]

# SRAM tie cells
# The wrappers tie about 200 pins of each data macro (bit masks, BIST
# inputs, A_DLY). A tie cell for each pin would crowd the pin bands where the
# capture flops must sit, so one tie cell serves up to eight neighbouring
# pins of one value within 40 um.
set tie_kept 0
set tie_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set members [$net getITerms]
    if {[llength $members] != 2} continue
    foreach member $members {
      set cell [[[$member getInst] getMaster] getName]
      if {$cell in {sg13g2_tiehi sg13g2_tielo}} {
        set pin_box [$iterm getBBox]
        lappend tied [list $cell [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm [$member getInst]]
      }
    }
  }
  set group_cell ""
  foreach pin [lsort -index 0 [lsort -integer -index 1 $tied]] {
    lassign $pin cell x iterm tie
    if {$cell ne $group_cell || $group_size == 8 || $x - $group_x > 40 * $dbu} {
      set group_cell $cell
      set group_x $x
      set group_size 1
      set group_net [$iterm getNet]
      incr tie_kept
      continue
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $group_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    incr group_size
    incr tie_removed
  }
}
puts "SRAM tie cells: $tie_kept kept, $tie_removed merged into them"

# Keep-outs
# Rows end 10 um from every macro. That also closes the 20 um gaps between
# pairs and the 15 um gap under the tags, which have no pins to serve.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbDoubleProperty_create $block floorplan_macro_halo_um $halo

# Partial blockages
# The detailed placer treats a blockage's -max_density as a full blockage, so
# a partial one is built as hard stripes, six sites wide on a 20-site pitch
# for 30%, that leave the rest of the region to the placer.
proc partial_blockage {x0 y0 x1 y1 fraction} {
  set pitch [expr {20 * 0.48}]
  set width [expr {round(20 * $fraction) * 0.48}]
  set x [expr {24.0 + ceil(($x0 - 24.0) / 0.48) * 0.48}]
  while {$x + $width <= $x1 + 0.001} {
    create_blockage -region [list $x $y0 [expr {$x + $width}] $y1]
    set x [expr {$x + $pitch}]
  }
}

# Channel mouths
# Each pin channel's read and write data, some 150 nets, turn into the
# corridor at its inner end. Half of the last 20 um of the channel is kept
# free of cells, so that the wires have room where they turn.
foreach inst [$block getInsts] {
  if {![regexp {^data_w0_b[01]_h([01])\.macro$} [$inst getName] -> half]} continue
  set box [$inst getBBox]
  set channel_bottom [expr {double([$box yMax]) / $dbu}]
  set channel_top [expr {$channel_bottom + $channel}]
  if {$half == 0} {
    partial_blockage [expr {$corridor_left - 20.0}] $channel_bottom $corridor_left $channel_top 0.5
  } else {
    partial_blockage $corridor_right $channel_bottom [expr {$corridor_right + 20.0}] $channel_top 0.5
  }
}

# Channel middles
# Only the capture flops, diodes and hold buffers of the SRAM pins belong in
# a channel. Other logic placed there pulls its wires across the SRAMs, which
# no route can cross, or through the crowded mouth, so the middle of each
# channel is blocked and cells keep to a 15 um band beside each row of pins.
foreach inst [$block getInsts] {
  if {![regexp {^data_w0_b[01]_h[01]\.macro$} [$inst getName]]} continue
  set box [$inst getBBox]
  set channel_bottom [expr {double([$box yMax]) / $dbu}]
  set channel_top [expr {$channel_bottom + $channel}]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {$channel_bottom + $halo + 15.0}] \
    [expr {double([$box xMax]) / $dbu}] [expr {$channel_top - $halo - 15.0}]]
}

# ECO reserve
# The engine's output register and the fill buffer's block select will sit
# above the corridor mouth. A 30% blockage over 240 x 120 um there keeps room
# for the functional ECO's select and flops beside them.
set corridor_middle [expr {($corridor_left + $corridor_right) / 2.0}]
set reserve_width [expr {min(240.0, $corridor_right - $corridor_left)}]
set reserve_bottom [expr {$stack_top + $tag_gap}]
partial_blockage [expr {$corridor_middle - $reserve_width / 2.0}] $reserve_bottom \
  [expr {$corridor_middle + $reserve_width / 2.0}] [expr {$reserve_bottom + 120.0}] 0.3

# Pins
# North, west to east: AR, R, flash request, flash stream, each bus from bit 0.
# They are centered on the edge at a pitch of up to 16 Metal4 tracks.
proc pins_of {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
      if {$base eq $name} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    if {![llength $bits]} { error "floorplan: no port matches $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend pins [lindex $bit 1] }
  }
  return $pins
}

set north [pins_of {
  axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready
  axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready
  flash_req_valid flash_req_ready flash_req_line
  flash_rsp_valid flash_rsp_ready flash_rsp_data flash_rsp_last flash_rsp_error
}]
set north_pitch [expr {min(16, floor(($die_width - 200.0) / ([llength $north] - 1) / 0.48)) * 0.48}]
set x [expr {round(($die_width - $north_pitch * ([llength $north] - 1)) / 2.0 / 0.48) * 0.48}]
foreach pin $north {
  place_pin -pin_name $pin -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# West, north to south: APB, clocks and resets, scan. They fill the edge
# above the west stack, where routes need not cross a macro.
set west [pins_of {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr
  clk_apb rst_apb_n clk_core rst_core_n
  scan_en scan_mode scan_in scan_out
}]
set west_top [expr {$die_height - 60.0}]
set west_bottom [expr {$tag_top + 20.0}]
set west_pitch [expr {min(10, floor(($west_top - $west_bottom) / ([llength $west] - 1) / 0.42)) * 0.42}]
if {$west_pitch < 0.84} { error "floorplan: no room for [llength $west] pins on the west edge" }
set y $west_top
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

flow_write 2_1_floorplan.odb
