# Floorplan and scan rules, held against the placed database and the flow's settings

set database $::env(FLOW_BUILD)/[expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc fail {message} {
  lappend ::failures $message
}

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - 1.6) > 0.001} {
  fail [format "die is %.2f x %.2f um, ratio %.4f, not 1.6" $die_width $die_height [expr {$die_width / $die_height}]]
}
set insets [list \
  west [um [expr {[$core xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$core xMax]}]] \
  south [um [expr {[$core yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$core yMax]}]]]
foreach {edge inset} $insets {
  set target [expr {$edge in {west east} ? 24.0 : 15.0}]
  # North and south insets round up to the 3.78 um row grid
  set slack [expr {$edge in {west east} ? 0.001 : 3.78}]
  if {$inset < $target - 0.001 || $inset > $target + $slack} {
    fail [format "core inset on the %s edge is %.3f um, target %.1f um" $edge $inset $target]
  }
}

# Utilization
# The outline is sized from the areas that the floorplan stage recorded.
# Placement then adds port buffers and repair, which the placed figure shows.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "the database lacks the floorplan's area figures"
  set start_utilization 0.0
} else {
  set start_utilization [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
if {abs($start_utilization - 52.0) > 1.0} {
  fail [format "starting utilization is %.2f%%, target 52%%" $start_utilization]
}
puts [format "Utilization: %.2f%% at the floorplan, %.2f%% placed" $start_utilization $placed_utilization]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, the plan has ten"
}
# Edge of a macro's bounding box that its signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set near [list \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
    dict incr edges [lindex [lsort -integer -stride 2 -index 1 $near] 0]
  }
  if {[dict size $edges] != 1} { return mixed }
  return [lindex [dict keys $edges] 0]
}
set stack_top [um [$core yMin]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^data_w([01])_b([01])_h([01])\.macro$} $name -> way data_block half]} {
    set data($way,$data_block,$half) $inst
    set stack_top [expr {max($stack_top, [um [$box yMax]])}]
    set edge [expr {$half == 0 ? [$core xMin] : [$core xMax]}]
    if {[$box xMin] != $edge && [$box xMax] != $edge} {
      fail "$name is not against the core's [expr {$half == 0 ? "west" : "east"}] edge"
    }
    set want [expr {$way == 0 ? "north" : "south"}]
    if {[pin_edge $inst] ne $want} {
      fail "$name ([$inst getOrient]) has its pins [pin_edge $inst], not $want toward its channel"
    }
  } elseif {[regexp {^tag_w([01])\.macro$} $name -> way]} {
    set tag($way) $inst
    if {[pin_edge $inst] ne "north"} {
      fail "$name ([$inst getOrient]) has its pins [pin_edge $inst], not north"
    }
  } else {
    fail "macro $name is not one of the plan's"
  }
}
foreach half {0 1} {
  foreach data_block {0 1} {
    if {![info exists data(0,$data_block,$half)] || ![info exists data(1,$data_block,$half)]} {
      fail "data macros of block $data_block half $half are missing"
      continue
    }
    set lower [$data(0,$data_block,$half) getBBox]
    set upper [$data(1,$data_block,$half) getBBox]
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {abs($channel - 100.0) > 0.01} {
      fail [format "pin channel of block %d half %d is %.2f um, target 100" $data_block $half $channel]
    }
  }
  if {[info exists data(1,0,$half)] && [info exists data(0,1,$half)]} {
    set gap [um [expr {[[$data(0,1,$half) getBBox] yMin] - [[$data(1,0,$half) getBBox] yMax]}]]
    if {abs($gap - 20.0) > 0.01} {
      fail [format "pairs of half %d stand %.2f um apart, target 20" $half $gap]
    }
  }
}
foreach way {0 1} {
  if {![info exists tag($way)]} {
    fail "tag_w$way is missing"
    continue
  }
  set gap [expr {[um [[$tag($way) getBBox] yMin]] - $stack_top}]
  if {abs($gap - 15.0) > 0.01} {
    fail [format "tag_w%d stands %.2f um above the stacks, target 15" $way $gap]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {$gap < 10.0} {
      fail [format "%s and %s are %.2f um apart, at least 10 needed" [$first getName] [$second getName] $gap]
    }
  }
}

# Keep-outs
# No row and no cell within the halo around a macro, and about 30% of the
# ECO reserve above the corridor mouth blocked.
set halo_property [odb::dbDoubleProperty_find $block floorplan_macro_halo_um]
set halo [expr {$halo_property eq "NULL" ? 10.0 : max(10.0, [$halo_property getValue])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc inside_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return $name }
  }
  return ""
}
set intruders 0
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    incr intruders
    if {$intruders <= 10} { fail "row [$row getName] enters the keep-out of $name" }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set name [inside_keepout [$inst getBBox]]
  if {$name ne ""} {
    incr intruders
    if {$intruders <= 10} { fail "[$inst getName] lies in the keep-out of $name" }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more rows or cells in keep-outs"
}
set corridor_left [expr {[info exists data(1,1,0)] ? [[$data(1,1,0) getBBox] xMax] : 0}]
set corridor_right [expr {[info exists data(1,1,1)] ? [[$data(1,1,1) getBBox] xMin] : 0}]
set reserve_area 0
set reserve_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle > $corridor_left && $middle < $corridor_right && [um [$box yMin]] >= $stack_top} {
    set reserve_area [expr {$reserve_area + double([$box getDX]) * [$box getDY]}]
    if {![llength $reserve_box]} {
      set reserve_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $reserve_box x0 y0 x1 y1
    set reserve_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {![llength $reserve_box]} {
  fail "no placement blockage above the corridor mouth"
} else {
  lassign $reserve_box x0 y0 x1 y1
  set share [expr {100.0 * $reserve_area / (double($x1 - $x0) * ($y1 - $y0))}]
  if {$share < 25.0 || $share > 40.0} {
    fail [format "the blockage above the corridor mouth covers %.0f%%, target about 30%%" $share]
  }
  puts [format "ECO reserve: %.0f x %.0f um, %.0f%% blocked" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $share]
}

# Capture flops
# Each SRAM read-data pin drives one flop and nothing else, within 50 um.
set capture_count 0
set capture_far 0
set capture_worst 0.0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      fail "$pin_name drives [llength $loads] pins, not one capture flop"
      continue
    }
    set pin_box [$iterm getBBox]
    set flop_box [[lindex $loads 0] getBBox]
    set distance [um [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$flop_box xMin] + [$flop_box xMax]) / 2) + \
      abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$flop_box yMin] + [$flop_box yMax]) / 2)}]]
    incr capture_count
    set capture_worst [expr {max($capture_worst, $distance)}]
    if {$distance > 50.0} {
      incr capture_far
      if {$capture_far <= 10} { fail [format "capture flop %s is %.1f um from %s" [$flop getName] $distance $pin_name] }
    }
  }
}
if {$capture_far > 10} {
  fail "[expr {$capture_far - 10}] more capture flops over 50 um from their pins"
}
puts [format "Capture flops: %d, farthest %.1f um from its SRAM pin" $capture_count $capture_worst]

# Pins
# Every port has one pin, on the north or west edge as the plan lists them,
# and the north edge holds its buses west to east in the plan's order.
proc ports_of {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
      if {$base eq $name} { lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]] }
    }
    if {![llength $bits]} { fail "no port $name" }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}
set north [ports_of {
  axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready
  axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready
  flash_req_valid flash_req_ready flash_req_line
  flash_rsp_valid flash_rsp_ready flash_rsp_data flash_rsp_last flash_rsp_error
}]
set west [ports_of {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr
  clk_core clk_apb rst_core_n rst_apb_n scan_en scan_mode scan_in scan_out
}]
set signal_top [$tech findLayer Metal5]
set previous ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin of $name on [[$box getTechLayer] getName], not TopMetal1"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > [$signal_top getRoutingLevel] || [$layer getRoutingLevel] == 0} {
    fail "port $name is on [$layer getName]"
  }
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box xMax] == [$die xMax]} { set edge east }
  set want [expr {$name in $north ? "north" : ($name in $west ? "west" : "none")}]
  if {$edge ne $want} {
    fail "port $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, the plan puts it [expr {$want eq "none" ? "nowhere" : "on the $want edge"}]"
  }
  set position($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach name $north {
  if {![info exists position($name)]} continue
  if {$previous ne "" && $position($name) <= $position($previous)} {
    fail "north pin $name is not east of $previous"
  }
  set previous $name
}

# Layers
# Signals stay on Metal5 and below, the supply straps on TopMetal1 and below,
# and nothing at all is on TopMetal2.
set top_name [lindex [split $::env(FLOW_SIGNAL_LAYERS) -] end]
set top_layer [$tech findLayer $top_name]
if {$top_layer eq "NULL"} {
  fail "the flow's signal layers $::env(FLOW_SIGNAL_LAYERS) name no layer $top_name"
} elseif {[$top_layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
  fail "the flow routes signals up to $top_name, above Metal5"
}
set supply_top [$tech findLayer TopMetal1]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$supply_top getRoutingLevel]} {
        fail "net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
        fail "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# Scan
# Every flop is a mux-D scan flop. A flop that must stay plain is listed
# below as a pattern with its reason.
set scan_exempt {}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $cell]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} $cell]} {
    set reason ""
    dict for {pattern why} $scan_exempt {
      if {[string match $pattern [$inst getName]]} { set reason $why }
    }
    if {$reason eq ""} {
      incr plain
      if {$plain <= 10} { fail "flop [$inst getName] is a plain $cell" }
    }
  }
}
if {$plain > 10} {
  fail "[expr {$plain - 10}] more plain flops"
}
puts "Scan: $scan scan flops, $plain plain flops"

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "Floorplan check of [file tail $database]: [llength $failures] failures"
  exit 1
}
puts "Floorplan check of [file tail $database]: clean"
