# Functional ECO: the patch, its placement and global routing on the routed base database

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join $::env(ECO_SCRIPTS) dump.tcl]
source [file join $::env(ECO_SCRIPTS) timing.tcl]
source $::env(FLOW_SCRIPTS)/wires.tcl
set ::clock_tree_built 1
set eco_build $::env(FLOW_BUILD)
set ::env(FLOW_BUILD) [file dirname $::env(ECO_BASE)]
flow_load [file tail $::env(ECO_BASE)]
set ::env(FLOW_BUILD) $eco_build
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set_dont_use $eco_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $eco_build/reports
file mkdir $reports

# ECO reserve
# The floorplan keeps a partial blockage over the corridor mouth, in stripes
# between the two SRAM stacks. The stripes are the blockages that lie wholly
# inside the corridor, and the reserve is their bounding box.
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_left [$core xMin]
set corridor_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $core_middle} {
    set corridor_left [expr {max($corridor_left, [$box xMax])}]
  } elseif {[$box xMin] >= $core_middle} {
    set corridor_right [expr {min($corridor_right, [$box xMin])}]
  }
}
set stripes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $corridor_left && [$box xMax] <= $corridor_right} {
    lappend stripes $blockage
    lappend reserve_x [$box xMin] [$box xMax]
    lappend reserve_y [$box yMin] [$box yMax]
  }
}
if {![llength $stripes]} { error "patch: no ECO reserve in the corridor" }
set reserve [list [tcl::mathfunc::min {*}$reserve_x] [tcl::mathfunc::min {*}$reserve_y] \
  [tcl::mathfunc::max {*}$reserve_x] [tcl::mathfunc::max {*}$reserve_y]]
puts [format "ECO reserve: %.2f %.2f %.2f %.2f um, %d stripes" \
  {*}[lmap value $reserve {expr {double($value) / $dbu}}] [llength $stripes]]

# Plan
set base_dump $eco_build/7_1_base.tsv
set plan $eco_build/7_1_patch.tsv
eco_dump $base_dump
exec python3 -B [file join $::env(ECO_SCRIPTS) patch_plan.py] plan --base $base_dump --eco $::env(ECO_NETLIST) \
  --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --inserted {scan_in*} {scan_out*} \
  --reserve {*}$reserve --dbu $dbu --plan $plan >@ stdout 2>@ stderr
file delete $base_dump

set file [open $plan]
set plan_lines [split [string trimright [read $file] \n] \n]
close $file

# Base timing of the existing registers that the patch gives a new next state
set rewired {}
foreach line $plan_lines {
  lassign [split $line \t] kind inst_name pin
  if {$kind eq "connect" && $pin eq "D" && [$block findInst $inst_name] ne "NULL"} {
    lappend rewired $inst_name
  }
}
puts "Existing registers with a new next state: [llength $rewired]"
estimate_parasitics -placement
eco_timing $rewired {} base

# Edit
# The global router follows every change from here, so that the end of the
# incremental step routes exactly the nets that changed.
global_route -start_incremental
remove_fillers
foreach blockage $stripes {
  odb::dbBlockage_destroy $blockage
}

set changed_nets {}
set new_cells {}
set removed 0
foreach line $plan_lines {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed_nets [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master_name x y group
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "patch: no cell $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set new_cells $name [list $x $y $group]
    }
    connect {
      lassign $fields kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} { error "patch: no instance $inst_name or net $net_name" }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set changed_nets $net_name 1
    }
    default {
      error "patch: unknown line in the plan: $line"
    }
  }
}
global_connect
puts "Patch: [dict size $new_cells] cells added, $removed removed, [dict size $changed_nets] nets changed"

# Placement
# Only the new cells move. Everything else is locked while the detailed
# placer legalizes them, then gets its own status back.
proc legalize {} {
  global block new_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
check_placement -verbose

proc displacement_report {label} {
  global block new_cells dbu reserve
  set largest 0.0
  set total 0.0
  set inside 0
  dict for {name entry} $new_cells {
    lassign $entry x y group
    set box [[$block findInst $name] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set moved [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set largest [expr {max($largest, $moved)}]
    set total [expr {$total + $moved}]
    lassign $reserve x0 y0 x1 y1
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} { incr inside }
  }
  puts [format "%s: %d new cells, %d in the reserve, moved %.1f um on average and %.1f um at most by legalization" \
    $label [dict size $new_cells] $inside [expr {$total / max(1, [dict size $new_cells])}] $largest]
}
displacement_report "Placement"

# Repair of the new nets
# The new wires, such as the PLAIN_BOOT crossing into the core, are buffered
# for slew, capacitance and length like repair_design would, but net by net,
# so that no base net changes.
estimate_parasitics -placement
set names_before {}
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
set max_length [rsz::find_max_wire_length]
dict for {name entry} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {[llength $net]} {
      rsz::repair_net_cmd [lindex $net 0] $max_length 20 20
    }
  }
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    set box [$inst getBBox]
    dict set new_cells [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] repair]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
    incr repair_cells
  }
}
puts "Net repair: $repair_cells buffers"
if {$repair_cells} {
  global_connect
  legalize
  check_placement -verbose
  displacement_report "Placement after net repair"
}

# Sizing
# The new cells are sized to 0.3 ns of setup margin on placement parasitics,
# because the extracted wires of the new nets came out up to 0.8 ns slower.
# Sizing repeats after each legalization, which moves the resized cells.
estimate_parasitics -placement
set new_flops {}
dict for {name entry} $new_cells {
  if {[lindex $entry 2] eq "flop"} { lappend new_flops $name }
}
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set changes [eco_size $new_cells [eco_pins [concat $rewired $new_flops] D]]
  if {![dict size $changes]} break
  set resized [dict merge $resized $changes]
  legalize
  check_placement -verbose
  displacement_report "Placement after sizing"
  estimate_parasitics -placement
}
set sizes {}
dict for {name master} $resized { dict incr sizes $master }
puts "Sizing: [dict size $resized] new cells resized: $sizes"

# New cells clear of the clock wiring
# The clock wiring stays as the base has it, and the router reaches a pin
# under a clock net's Metal2 only by moving that wire. On the R14 patch twelve
# new cells sat so and kept the held routing at 23 shorts (R16). Each such
# cell moves to the nearest free sites, in its own row first, where none of
# its pins lies within 0.1 um of clock Metal2. The leaves that take new flops
# are routed again and don't count.
set grid 10000
set clock_metal2 {}
proc add_box {x0 y0 x1 y1} {
  global grid clock_metal2
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      dict lappend clock_metal2 $gx,$gy [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $changed_nets [$net getName]]} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind
    if {$kind in {segment rect}} {
      lassign $shape kind layer x0 y0 x1 y1
      if {$layer eq "Metal2"} { add_box $x0 $y0 $x1 $y1 }
      continue
    }
    lassign $shape kind name x y
    set via [expr {$kind eq "tech_via" ? [[ord::get_db_tech] findVia $name] : [$block findVia $name]}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "Metal2"} {
        add_box [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
}

proc covered {inst} {
  global grid clock_metal2
  set margin 100
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        if {![dict exists $clock_metal2 $gx,$gy]} continue
        foreach wire [dict get $clock_metal2 $gx,$gy] {
          lassign $wire a0 b0 a1 b1
          if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} { return 1 }
        }
      }
    }
  }
  return 0
}

# Occupied sites of each row, with the macros' rows blocked
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]
}]]

proc free {name y x0 x1} {
  global occupied
  if {![dict exists $occupied $y]} { return 1 }
  foreach entry [dict get $occupied $y] {
    lassign $entry a0 a1 other
    if {$other ne $name && $x1 > $a0 && $x0 < $a1} { return 0 }
  }
  return 1
}

set cleared 0
set unmoved {}
dict for {name entry} $new_cells {
  set inst [$block findInst $name]
  if {![covered $inst]} continue
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set index [lsearch -integer -index 0 $rows $y]
  set found 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set row [lindex $rows [expr {$index + $step}]]
    if {$index + $step < 0 || $row eq ""} continue
    lassign $row row_y row_x0 row_x1 row_orient site
    for {set k 0} {$k <= 200 && !$found} {incr k} {
      foreach sign {1 -1} {
        set candidate [expr {$x + $sign * $k * $site}]
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        if {![free $name $row_y $candidate [expr {$candidate + $width}]]} continue
        $inst setOrient [expr {$step == 0 ? $orient : $row_orient}]
        $inst setLocation $candidate $row_y
        if {[covered $inst]} continue
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend unmoved $name
    continue
  }
  set box [$inst getBBox]
  dict set occupied $y [lsearch -all -inline -not -exact -index 2 [dict get $occupied $y] $name]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
  incr cleared
}
check_placement -verbose
displacement_report "Placement clear of the clock wiring"
puts "Clock wiring: $cleared new cells moved clear of clock Metal2, [llength $unmoved] left under it: $unmoved"

# Timing of the ECO's paths on placement parasitics
estimate_parasitics -placement
eco_timing $rewired $new_flops placed

# Global routing of the changed nets
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set congestion $reports/7_1_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  error "patch: incremental global routing overflows, see $congestion"
}
puts "Global route: [dict size $changed_nets] changed nets, $rerouted of them lost their wires"

# Record
set record [open $reports/7_1_patch_cells.tsv w]
puts $record "cell\tmaster\tx_um\ty_um\tgroup"
dict for {name entry} $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [join [list $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [lindex $entry 2]] \t]
}
close $record
set record [open $reports/7_1_changed_nets.txt w]
puts $record [join [lsort [dict keys $changed_nets]] \n]
close $record

eco_check 7_1_check
write_db $eco_build/7_1_patch.odb
