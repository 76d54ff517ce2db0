# Placed-design check for the mode in MODE

source [file join [file dirname [info script]] load.tcl]
set mode $::env(MODE)
set reports $::env(FLOW_BUILD)/reports
set failures {}

# Unmatched names
# OpenSTA only warns when a pattern matches nothing. Each object query is
# wrapped so that every pattern of the SDC is tried on its own and a miss
# is recorded.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $options && "-filter" ni $options} {
      foreach pattern [lindex $args end] {
        if {![llength [flow_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [flow_COMMAND {*}$args]
  }]
}
flow_load 3_place.odb slow
foreach miss $unmatched {
  lappend failures "constraint matches nothing: $miss"
}

# Unconstrained endpoints and other setup problems
# Scan data pins stay open until the chains are stitched. They are counted
# apart, and every other line of the report fails the check.
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    set awaiting_stitch([string map {\\ ""} [$inst getName]]/SCD) 1
  }
}
check_setup -verbose -unconstrained_endpoints > $reports/3_setup_$mode.txt
set channel [open $reports/3_setup_$mode.txt]
set open_scan 0
set problems 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
  if {[info exists awaiting_stitch($line)]} {
    incr open_scan
    continue
  }
  incr problems
  if {$problems <= 20} { lappend failures "check_setup: $line" }
}
close $channel
puts "check_setup: $open_scan open scan data pins awaiting stitching, $problems other lines"
if {$problems > 20} {
  lappend failures "check_setup: [expr {$problems - 20}] more lines in 3_setup_$mode.txt"
}

# Timing at the slow corner
set timing $reports/3_timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_wns -max -digits 3 >> $timing
puts [format "Timing %s, slow corner, estimated parasitics: WNS %.3f ns, TNS %.3f ns" \
  $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Macros
# Inside the core, on the 5 nm grid, in an orientation that the LEF allows,
# fixed, and at least 10 um from each other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name has orientation [$inst getOrient], allowed $allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < 10 * $dbu} {
      lappend failures "macros [$first getName] and [$second getName] are [expr {max($gap_x, $gap_y) / double($dbu)}] um apart"
    }
  }
}

# Placement legality
if {[catch {check_placement -verbose -report_file_name $reports/3_placement_$mode.json} result]} {
  lappend failures "check_placement: $result"
} elseif {$result ne "" && $result != 0} {
  lappend failures "check_placement finds $result violations"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  file delete $reports/3_grid_$net.txt
  if {[catch {check_power_grid -net $net -error_file $reports/3_grid_$net.txt} message]} {
    lappend failures "supply $net: $message"
  } elseif {[file exists $reports/3_grid_$net.txt] && [file size $reports/3_grid_$net.txt]} {
    lappend failures "supply $net has unconnected shapes (see 3_grid_$net.txt)"
  }
}

set channel [open $reports/3_check_$mode.txt w]
foreach failure $failures { puts $channel $failure }
close $channel
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  puts "Check of 3_place.odb in $mode: [llength $failures] failures"
  exit 1
}
puts "Check of 3_place.odb in $mode: clean"
