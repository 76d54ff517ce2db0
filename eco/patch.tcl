# Functional ECO: the patch, its placement and global routing on the routed base database

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join $::env(ECO_SCRIPTS) dump.tcl]
source [file join $::env(ECO_SCRIPTS) timing.tcl]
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
