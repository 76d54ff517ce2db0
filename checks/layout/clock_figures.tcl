# Clock tree and utilization figures at one corner

source $::env(FLOW_SCRIPTS)/load.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
flow_load $::env(LAYOUT_DB) [list $corner]
set block [ord::get_db_block]

# Parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Before the tree, every register hangs on a clock port's own net, which then
# drives far more than the Liberty's eight loads, and the figures would mean
# nothing.
foreach clock [sta::all_clocks] {
  foreach source [$clock sources] {
    set net [[$block findBTerm [sta::get_full_name $source]] getNet]
    # Antenna diodes on the port net are no loads of the tree
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    if {$loads > 8} {
      puts "FAIL: [$net getName] drives $loads pins, so the database has no clock tree"
      exit 1
    }
  }
}

set figures [open $::env(FIGURES_TSV) w]
proc figure {clock name value} {
  global figures corner
  puts $figures [join [list $corner $clock $name $value] "\t"]
}

# Arrivals
# Each sink takes the midpoint of its early and late arrival, so the 5% OCV
# derate of the SDC cancels and the figure is the tree's own delay.
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    puts "FAIL: $name reaches no register at the $corner corner"
    exit 1
  }

  set first [tcl::mathfunc::min {*}$registers]
  set last [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  figure $name registers [llength $registers]
  figure $name insertion_min_ns [format %.3f $first]
  figure $name insertion_mean_ns [format %.3f $mean]
  figure $name insertion_max_ns [format %.3f $last]
  figure $name skew_registers_ns [format %.3f [expr {$last - $first}]]

  if {[llength $macros]} {
    set all [concat $registers $macros]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set offsets [lmap arrival $macros {expr {$arrival - $mean}}]
    figure $name skew_with_macros_ns [format %.3f $skew]
    figure $name macros [llength $macros]
    figure $name macro_offset_min_ns [format %.3f [tcl::mathfunc::min {*}$offsets]]
    set macro_offset($name) [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    figure $name macro_offset_mean_ns [format %.3f $macro_offset($name)]
    figure $name macro_offset_max_ns [format %.3f [tcl::mathfunc::max {*}$offsets]]
  }
}

# SRAM setup on both sides, slow corner, func
# Clocking the SRAMs later by d takes d from the read side (A_DOUT into the
# capture flops) and gives it to the write side (launch flops into the SRAM
# inputs). The offset that leaves both sides the same slack is therefore the
# mean offset plus half their difference.
if {$corner eq "slow" && [info exists macro_offset(clk_core)]} {
  set_case_analysis 0 [get_ports scan_en]
  set read {}
  set write {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] isBlock]} continue
          set slack [get_property [sta::find_pin "[[$load getInst] getName]/D"] slack_max]
          if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend read $slack }
        }
      } elseif {[$iterm isInputSignal] && [$net getName] ne ""} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend write $slack }
      }
    }
  }
  if {![llength $read] || ![llength $write]} {
    puts "FAIL: no timed SRAM read or write path at the slow corner"
    exit 1
  }
  set read_slack [tcl::mathfunc::min {*}$read]
  set write_slack [tcl::mathfunc::min {*}$write]
  figure clk_core sram_read_slack_ns [format %.3f $read_slack]
  figure clk_core sram_write_slack_ns [format %.3f $write_slack]
  figure clk_core macro_offset_balanced_ns [format %.3f [expr {$macro_offset(clk_core) + ($read_slack - $write_slack) / 2}]]

  # ECO reserve
  # The functional ECO puts its ciphertext select ahead of the engine's
  # output register, so the plan keeps 0.4 ns of setup slack there.
  set reserve {}
  foreach inst [$block getInsts] {
    # The database escapes the brackets of a flattened register's name
    if {![regexp {^decrypt_engine\.out_data\\?\[} [$inst getName]]} continue
    set slack [get_property [sta::find_pin "[$inst getName]/D"] slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend reserve $slack }
  }
  if {![llength $reserve]} {
    puts "FAIL: no timed path into the engine's output register at the slow corner"
    exit 1
  }
  figure clk_core eco_reserve_slack_ns [format %.3f [tcl::mathfunc::min {*}$reserve]]
  figure clk_core eco_reserve_registers [llength $reserve]
  unset_case_analysis [get_ports scan_en]
}

# Utilization
# Standard cells count with every buffer and repeater, fill and decap cells
# (class CORE SPACER) do not.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure - parasitics $parasitics
figure - core_area_um2 [format %.0f $core_area]
figure - cell_area_um2 [format %.0f $cell_area]
figure - macro_area_um2 [format %.0f $macro_area]
figure - utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures
