# Timing ECO on the routed database in the mode of MODE: repair on extracted parasitics, then incremental routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] channel_buffers.tcl]
if {[info exists ::env(ROUTE_THREADS)]} { set_thread_count $::env(ROUTE_THREADS) }
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set start $::env(ECO_START)
flow_load $start
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Flops keep their size. A larger flop seldom fits beside its locked
# neighbours, and the legalizer moved such flops up to 170 um away.
set_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set block [ord::get_db_block]
keep_fixed_cells
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set scan_en [get_ports scan_en]

# Sign-off holds scan_en at 0 in functional mode and at 1 while shifting.
# Only hold is read with it free.
set scan_en_held [expr {$::env(MODE) eq "shift"}]

# Extraction as at sign-off
# Sign-off extracts with the platform's rules and the tech LEF's cut
# resistances, which setRC.tcl has replaced in the database, and scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# extract_parasitics rewrites every wire and drops the router's patches, so
# it runs in a second openroad on the written database and only the SPEF
# comes back. adjust_rc scales the extracted values, not the last adjusted
# ones.
set capacitance_scale {slow 1.12 fast 0.88}
proc extract_corners {database} {
  set spef [file rootname $database]
  set script [string map [list @database@ $database @spef@ $spef \
    @slow@ [dict get $::capacitance_scale slow] @fast@ [dict get $::capacitance_scale fast] \
    @rules@ $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] {
    if {[catch {
      read_db @database@
      foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file @rules@
      adjust_rc -cc_factor @slow@ -gndc_factor @slow@
      write_spef @spef@_slow.spef
      adjust_rc -cc_factor @fast@ -gndc_factor @fast@
      write_spef @spef@_fast.spef
    } error]} {
      puts "Error: $error"
      exit 1
    }
    exit 0
  }]
  exec openroad -no_init -no_splash -threads 1 << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
    file delete ${spef}_$corner.spef
  }
}

# Figures
# Setup and the electrical limits are read with scan_en held as sign-off
# holds it, and hold with scan_en free, so that both sides of every scan
# mux are seen.
proc endpoint_class {pin} {
  switch -regexp -- $pin {
    {^decrypt_engine\.} { return engine }
    {^tweak_encrypt\.} { return tweak }
    {^axi_read\.(skid|axi_r)} { return r_output }
    {^axi_read\.(split|segment)} { return splitter }
    {\.macro/A_} { return sram }
    default { return other }
  }
}

set figure_file $reports/${stage}_figures.tsv
set figure_names {setup_wns setup_tns setup_failing hold_wns_slow hold_wns_fast hold_failing
  slew_over capacitance_over engine tweak r_output splitter sram other}
set file [open $figure_file w]
puts $file [join [concat step $figure_names] \t]
close $file

proc timing_figures {step} {
  global scan_en scan_en_held reports figure_file figure_names stage
  set_case_analysis $scan_en_held $scan_en
  set figures [dict create setup_wns [format %.3f [sta::worst_slack -max -corner slow]] \
    setup_tns [format %.2f [sta::total_negative_slack -max -corner slow]] \
    setup_failing [sta::endpoint_violation_count max]]
  set worst {}
  foreach class {engine tweak r_output splitter sram other} { dict set figures $class 0 }
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    set class [endpoint_class $pin]
    dict incr figures $class
    if {![dict exists $worst $class]} { dict set worst $class [$path pin] }
  }
  set report $reports/${stage}_setup_$step.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner slow > $report
  dict for {class pin} $worst {
    set file [open $report a]
    puts $file "\nWorst $class endpoint"
    close $file
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 -corner slow >> $report
  }

  dict set figures slew_over [sta::max_slew_violation_count]
  dict set figures capacitance_over [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators -verbose > $reports/${stage}_electrical_$step.txt

  unset_case_analysis $scan_en
  dict set figures hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]
  dict set figures hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]
  dict set figures hold_failing [sta::endpoint_violation_count min]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner fast > $reports/${stage}_hold_$step.txt
  set_case_analysis $scan_en_held $scan_en

  puts [format "%s: setup WNS %s ns TNS %s ns (%d failing), hold WNS %s ns slow %s ns fast (%d failing),\
    %d pins over slew, %d over capacitance" $step \
    {*}[lmap name {setup_wns setup_tns setup_failing hold_wns_slow hold_wns_fast hold_failing slew_over capacitance_over} \
    { dict get $figures $name }]]
  puts "$step: failing setup endpoints by class: [lmap class {engine tweak r_output splitter sram other} \
    { string cat $class " " [dict get $figures $class] }]"
  set file [open $figure_file a]
  puts $file [join [concat $step [lmap name $figure_names { dict get $figures $name }]] \t]
  close $file
  return $figures
}

proc open_count {figures} {
  expr {[dict get $figures setup_failing] + [dict get $figures hold_failing] +
    [dict get $figures slew_over] + [dict get $figures capacitance_over]}
}

# A round gains when it is no worse than the best round so far in setup
# TNS, electrical misses and failing hold endpoints, and better in one.
proc gains {figures best} {
  set better 0
  foreach side [list $figures $best] {
    lappend misses [list [expr {-[dict get $side setup_tns]}] \
      [expr {[dict get $side slew_over] + [dict get $side capacitance_over]}] [dict get $side hold_failing]]
  }
  foreach now [lindex $misses 0] was [lindex $misses 1] {
    if {$now > $was} { return 0 }
    if {$now < $was} { set better 1 }
  }
  return $better
}

proc router_violations {} {
  set report $::env(FLOW_BUILD)/reports/${::stage}_drc.rpt
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
  return $count
}

proc channel_count {} {
  tee -variable text -quiet {channel_buffers 0}
  if {![regexp {Channel check: (\d+) nets} $text -> count]} { error "route_eco: no channel check count" }
  return $count
}

# Cells and their connections, to find what a repair changed
proc cell_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_state {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] \
      { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $nets
}

# Legalization of new and resized cells
# Every other cell is locked, so that only these move. Their moves are
# reported, because a buffer that the resizer put over a macro or a
# blockage can land far from where it was timed.
proc legalize {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set free $name [$inst getLocation]
    }
  }
  fixed_cells_back
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # The estimates do not follow the legalizer, so the nets of every cell
  # that it moved are estimated again.
  set dbu [$block getDbUnitsPerMicron]
  set most 0
  set far {}
  set nets {}
  dict for {name location} $free {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {!$distance} continue
    set most [expr {max($most, $distance)}]
    if {$distance > 50} { lappend far "$name [format %.0f $distance] um" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $nets] { est::estimate_parasitic_net [sta::find_net $name] }
  sta::delays_invalid
  puts "Legalization: [dict size $free] cells, moved up to [format %.1f $most] um"
  if {[llength $far]} { puts "Moved more than 50 um: [join $far {, }]" }
}

# Setup repair, buffers against the SRAM stacks, hold repair, legalization
# Pins are not swapped, because a swap costs two rerouted nets for little
# gain, and a long net rerouted that way came back with 1.7 times its
# capacitance. The resizer puts buffers on the straight line between pins.
# A net that then joins two parts of a stack is split at the channel
# mouths, and the setup repair after that only sizes cells.
proc repair_and_legalize {setup buffering cells_before} {
  global scan_en scan_en_held channel_nets
  if {$setup && $buffering} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  } elseif {$setup} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence sizeup
  }
  set channel_after [channel_count]
  if {$channel_after > $channel_nets} {
    puts "$channel_after nets join two parts of a stack, $channel_nets before"
    channel_buffers 1
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence sizeup
  }

  unset_case_analysis $scan_en
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  set_case_analysis $scan_en_held $scan_en
  legalize $cells_before
  puts [format "Estimated after legalization: setup WNS %.3f ns, TNS %.2f ns" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
}

# Routing layers and capacity as at global routing
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1]

# Before
extract_corners $::env(FLOW_BUILD)/$start
set before [timing_figures before]
set best_figures $before
set best_database $::env(FLOW_BUILD)/$start
set channel_nets [channel_count]
set antennas_before [check_antennas -report_file $reports/${stage}_antennas_before.txt]
puts "Before: $channel_nets nets join two parts of a stack, $antennas_before antenna violations"

# Rounds
# Nets that a repair creates or changes are estimated from placement, with
# the wire capacitance that flow_load scales by corner. Extracted wire
# capacitance still came out up to 1.5 times that estimate on the SRAM
# read-data nets, so repair_design works to 60% of the capacitance limits and
# 80% of the slew limits, and setup repair to a margin of 0.1 ns.
set figures $before
for {set round 1} {$round <= 4 && [open_count $best_figures]} {incr round} {
  set start [clock seconds]
  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental
  est::set_parasitics_src placement

  # repair_design runs first in every round, even with no limit missed.
  # Without it, repair_timing on a loaded routed database builds its buffer
  # trees from the global routes and stops with RSZ-0074.
  set_case_analysis $scan_en_held $scan_en
  repair_design -cap_margin 40 -slew_margin 20

  # Setup and hold
  # A new buffer in a full region can land 50 to 170 um from where it was
  # timed, and buffers added after that fared no better. Up to two more
  # passes therefore repair what legalization broke by sizing alone.
  repair_and_legalize [expr {[dict get $figures setup_failing] > 0}] 1 $cells_before
  for {set pass 2} {$pass <= 3 && [sta::worst_slack -max -corner slow] < 0} {incr pass} {
    repair_and_legalize 1 0 $cells_before
  }

  # Changes
  set added 0
  set resized 0
  set moved 0
  set displacement 0
  set changed_nets {}
  dict for {name state} [cell_state] {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
      incr resized
      lassign [lindex $state 1] x y
      lassign [lindex [dict get $cells_before $name] 1] x0 y0
      set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
    } elseif {$state ne [dict get $cells_before $name]} {
      incr moved
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set changed_nets [[$iterm getNet] getName] 1 }
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set changed_nets $name 1 }
  }
  set channel_final [channel_count]
  puts "Round $round: $added cells added, $resized resized (moved up to\
    [format %.1f [expr {$displacement / double([$block getDbUnitsPerMicron])}]] um), $moved moved, $removed removed,\
    [dict size $changed_nets] nets to reroute, $channel_final nets join two parts of a stack"

  # Incremental routing
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set congestion $reports/${stage}_congestion_$round.rpt
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion]} {
    puts "Round $round: incremental global routing overflows (see $congestion), keeping [file tail $best_database]"
    break
  }
  file delete $reports/${stage}_drc.rpt
  detailed_route {*}$route_args
  set violations [router_violations]

  # Antennas
  # The rerouted nets can break antenna rules again. Each repair reroutes the
  # nets it touched, up to five times. A violation that the routed database
  # already had and that repair could not mend there is not held against the
  # round.
  for {set pass 0} {$pass < 5} {incr pass} {
    set antennas [check_antennas -report_file $reports/${stage}_antennas_${round}_$pass.txt]
    puts "Round $round, antenna pass $pass: $antennas violating nets, $antennas_before before"
    if {$antennas <= $antennas_before} break
    repair_antennas -ratio_margin 10
    file delete $reports/${stage}_drc.rpt
    detailed_route {*}$route_args
    set violations [router_violations]
  }
  set antennas [check_antennas -report_file $reports/${stage}_antennas_$round.txt]
  global_connect

  # After
  set database $::env(FLOW_BUILD)/${stage}_round$round.odb
  fixed_cells_back
  write_db $database
  extract_corners $database
  set figures [timing_figures round$round]
  puts "Round $round: $violations router violations, $antennas antenna violations,\
    [expr {[clock seconds] - $start}] s"
  if {$violations || $antennas > $antennas_before} {
    puts "Round $round leaves $violations router violations and $antennas antenna violations,\
      keeping [file tail $best_database]"
    break
  }
  if {![gains $figures $best_figures]} {
    puts "Round $round gains nothing, keeping [file tail $best_database]"
    break
  }
  set best_figures $figures
  set best_database $database
}

# A layout that no round improved goes on unchanged: sign-off reports what
# stays open.
if {[open_count $before] && $best_figures eq $before} {
  puts "No round improved on $start, which goes on unchanged"
}
file copy -force $best_database $::env(FLOW_BUILD)/$stage.odb
file delete {*}[glob -nocomplain $::env(FLOW_BUILD)/${stage}_round*.odb]
puts "$stage.odb from [file tail $best_database]: [open_count $best_figures] open items, [open_count $before] before"
