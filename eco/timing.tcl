# Setup and hold of the ECO's paths

# Instances go by their database names, whose escaped brackets the STA reads as plain ones
proc eco_pins {instances names} {
  set pins {}
  foreach instance $instances {
    foreach name $names {
      lappend pins {*}[get_pins -quiet "$instance/$name"]
    }
  }
  return $pins
}

# Worst slack in ns over the given ends, or "none"
proc eco_slack {delay corner args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]
}

# Setup is read with scan_en held at 0 as in functional sign-off, hold with
# scan_en free, so that the scan data hops into and out of the new flops count.
proc eco_timing {registers new_flops label} {
  set report $::env(FLOW_BUILD)/reports/eco_timing_$label.txt
  set scan_en [get_ports scan_en]
  set groups [list \
    "rewired registers D" [list -to [eco_pins $registers D]] \
    "new flops D and SCD" [list -to [eco_pins $new_flops {D SCD}]] \
    "from new flops" [list -from [eco_pins $new_flops CLK]]]
  set file [open $report w]
  close $file
  puts [format "%-28s %12s %12s %12s" "ECO paths, $label" "setup slow" "hold slow" "hold fast"]
  foreach {name ends} $groups {
    if {![llength [lindex $ends 1]]} continue
    set_case_analysis 0 $scan_en
    set setup [eco_slack max slow {*}$ends]
    set file [open $report a]
    puts $file "\n$name: setup, slow corner"
    close $file
    report_checks {*}$ends -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> $report
    unset_case_analysis $scan_en
    set hold_slow [eco_slack min slow {*}$ends]
    set hold_fast [eco_slack min fast {*}$ends]
    set file [open $report a]
    puts $file "\n$name: hold, fast corner"
    close $file
    report_checks {*}$ends -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> $report
    puts [format "%-28s %12s %12s %12s" $name $setup $hold_slow $hold_fast]
  }

  # The whole design, to show what the ECO did to the base's own paths
  set_case_analysis 0 $scan_en
  set setup [format "%.3f (TNS %.2f, %d ends)" [sta::worst_slack -max -corner slow] \
    [sta::total_negative_slack -max -corner slow] [sta::endpoint_violation_count max]]
  unset_case_analysis $scan_en
  set hold_slow [format %.3f [sta::worst_slack -min -corner slow]]
  set hold_fast [format "%.3f (%d ends)" [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
  set_case_analysis 0 $scan_en
  puts [format "%-28s %12s %12s %12s" "whole design" $setup $hold_slow $hold_fast]
}

# Sizing of the new cells on failing paths
# Each pass takes the new cells on the paths with less than the margin of
# slack at the slow corner and
# tries the next drive strength of each. A change stays only if the worst
# slack at the ends that the cell reaches improves, because a larger input
# also loads the driver in front of it. Base cells are never touched.
proc eco_next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] && $other > $size && $other <= 8 &&
          $name ni $::eco_dont_use && ($best eq "" || $other < [lindex $best 1])} {
        set best [list $name $other]
      }
    }
  }
  return [lindex $best 0]
}

proc eco_size {new_cells endpoints {margin 0.3} {passes 4}} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_en]
  set resized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [find_timing_paths -to $endpoints -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} break
    set cells {}
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {[dict exists $new_cells [$inst getName]] && ![dict exists $cells [$inst getName]]} {
          dict set cells [$inst getName] [$path pin]
        }
      }
    }
    set changed 0
    dict for {name end} $cells {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next [eco_next_size $master]
      if {$next eq "" || [string match *sdfrbpq* $master]} continue
      set ends [list $end]
      set before [eco_slack max slow -to $ends]
      replace_cell [get_cells [$inst getName]] $next
      set after [eco_slack max slow -to $ends]
      if {$after eq "none" || $before eq "none" || $after <= $before + 0.001} {
        replace_cell [get_cells [$inst getName]] $master
      } else {
        dict set resized $name $next
        incr changed
      }
    }
    puts "Sizing pass $pass: [llength $paths] failing ends, [dict size $cells] new cells on them, $changed resized"
    if {!$changed} break
  }
  return $resized
}
