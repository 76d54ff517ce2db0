# Functional ECO: timing repair of the nets that the ECO changed, in rounds judged on sign-off's extraction

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/wires.tcl
if {[info exists ::env(ROUTE_THREADS)]} { set_thread_count $::env(ROUTE_THREADS) }
set ::clock_tree_built 1
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set stage 7_3_repair
set round $::env(ECO_REPAIR_ROUND)
set rounds $::env(ECO_REPAIR_ROUNDS)
set goal $::env(ECO_CELL_GOAL)
if {![string is integer -strict $goal]} { error "repair: no cell goal (ECO_CELL_GOAL '$goal')" }
set input [expr {$round == 1 ? $::env(ECO_REPAIR_FROM) : "7_3_round[expr {$round - 1}].odb"}]
set sized $build/7_3_sized.odb
file delete $sized

# Setup counts as missed below this slack, and repair_timing works to 0.1 ns above it
set setup_target 0.0

flow_load $input
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set block [ord::get_db_block]
keep_fixed_cells
set scan_en [get_ports scan_en]

# Router violations of the previous round
# route.tcl leaves them to sign-off, but here a round that leaves any stops
# the stage.
if {$round > 1} {
  set file [open $reports/7_3_route_check.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:.*$} [read $file]]]
  close $file
  if {$violations} { error "repair: round [expr {$round - 1}] leaves $violations router violations (reports/7_3_route_check.rpt)" }
}

# Extraction as at sign-off
# As in the base's timing ECO, a second openroad extracts with the
# platform's rules and the tech LEF's cut resistances and scales the
# capacitance by corner, because extract_parasitics rewrites every wire and
# only the SPEF may come back.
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

# The base, for the ECO's nets and its cell count
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base [[$base_db getChip] getBlock]

proc pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Wires are compared by their encoding first and by their shapes only when
# that differs, because the shapes of every net take minutes.
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
proc same_wiring {net base_net} {
  set wire [$net getWire]
  set base_wire [$base_net getWire]
  if {$wire eq "NULL" || $base_wire eq "NULL"} { return [expr {$wire eq $base_wire}] }
  if {[$wire length] == [$base_wire length] && [wire_data $wire] eq [wire_data $base_wire]} { return 1 }
  return [expr {[lsort [wire_shapes $wire]] eq [lsort [wire_shapes $base_wire]]}]
}

# Nets that the ECO changed or rerouted, without the clock nets, and their
# pins by the names that the STA reports
proc eco_nets {} {
  global block base
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set base_net [$base findNet [$net getName]]
    if {$base_net ne "NULL" && [pins $net] eq [pins $base_net] && [same_wiring $net $base_net]} continue
    dict set nets [$net getName] 1
  }
  return $nets
}
proc eco_pins {nets} {
  global block
  set pins {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      dict set pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $name
    }
    foreach bterm [$net getBTerms] { dict set pins [$bterm getName] $name }
  }
  return $pins
}

# Base nets with a slew or capacitance miss. The base revision signs off with
# none, so each one comes from the ECO (a slower input, say) and joins the
# repair's scope like the ECO's own nets.
proc electrical_nets {} {
  global block reports scan_en
  set_case_analysis 0 $scan_en
  set report $reports/7_3_electrical_scope.txt
  report_check_types -max_slew -max_capacitance -violators -verbose > $report
  unset_case_analysis $scan_en
  set missed {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Pin (\S+) } $line -> pin]} { dict set missed $pin 1 }
  }
  close $file
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {[dict exists $missed [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
        dict set found [$net getName] 1
        break
      }
    }
  }
  return $found
}

# Logic cells added and moved against the base, as the ECO's goal counts them
proc physical {master} {
  return [expr {[$master getType] ne "CORE" || [string match {sg13g2_fill_*} [$master getName]] ||
    [string match {sg13g2_decap_*} [$master getName]] || [$master getName] eq "sg13g2_antennanp"}]
}
proc goal_count {} {
  global block base
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[physical [$inst getMaster]]} continue
    set base_inst [$base findInst [$inst getName]]
    if {$base_inst eq "NULL"} {
      incr added
    } elseif {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
      incr moved
    }
  }
  return [list $added $moved]
}

# Figures
# Setup and the electrical limits are read with scan_en at 0, hold with it
# free, as in the base's timing ECO. A miss is the ECO's when its path or
# pin lies on one of the ECO's nets, and only those are repaired.
set figure_file $reports/7_3_repair_figures.tsv
set figure_names {setup_wns setup_tns setup_failing hold_wns_slow hold_wns_fast hold_failing slew_over
  capacitance_over eco_setup eco_hold eco_slew eco_capacitance cells_added cells_resized nets_rerouted}
if {$round == 1} {
  set file [open $figure_file w]
  puts $file [join [concat step $figure_names] \t]
  close $file
}

proc path_on {path pins} {
  foreach pin [[$path path] pins] {
    if {[dict exists $pins [get_full_name $pin]]} { return 1 }
  }
  return 0
}

proc electrical_misses {report pins} {
  set file [open $report]
  set text [read $file]
  close $file
  set misses {slew {} capacitance {}}
  set kind ""
  foreach line [split $text \n] {
    if {$line eq "max slew"} { set kind slew }
    if {$line eq "max capacitance"} { set kind capacitance }
    if {[regexp {^Pin (\S+) } $line -> pin]} {
      if {$kind eq ""} { error "repair: pin before any section in $report" }
      dict set misses $kind $pin [dict exists $pins $pin]
    }
  }
  return $misses
}

proc timing_figures {step pins} {
  global scan_en reports setup_target
  set_case_analysis 0 $scan_en
  set figures [dict create setup_wns [format %.3f [sta::worst_slack -max -corner slow]] \
    setup_tns [format %.2f [sta::total_negative_slack -max -corner slow]] \
    setup_failing [sta::endpoint_violation_count max] \
    slew_over [sta::max_slew_violation_count] capacitance_over [sta::max_capacitance_violation_count]]
  set eco_setup 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_target] {
    if {[$path slack] * 1e9 < $setup_target && [path_on $path $pins]} { incr eco_setup }
  }
  dict set figures eco_setup $eco_setup
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner slow > $reports/7_3_setup_$step.txt
  set electrical $reports/7_3_electrical_$step.txt
  report_check_types -max_slew -max_capacitance -violators -verbose > $electrical
  set misses [electrical_misses $electrical $pins]
  foreach kind {slew capacitance} {
    set total [dict size [dict get $misses $kind]]
    if {$total != [dict get $figures ${kind}_over]} {
      error "repair: $total pins over $kind in $electrical, [dict get $figures ${kind}_over] by the STA's count"
    }
    set eco [llength [lsearch -all [dict values [dict get $misses $kind]] 1]]
    dict set figures eco_$kind $eco
    dict set figures base_$kind [expr {$total - $eco}]
  }

  unset_case_analysis $scan_en
  dict set figures hold_wns_slow [format %.3f [sta::worst_slack -min -corner slow]]
  dict set figures hold_wns_fast [format %.3f [sta::worst_slack -min -corner fast]]
  dict set figures hold_failing [sta::endpoint_violation_count min]
  set eco_hold 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[$path slack] < 0 && [path_on $path $pins]} { incr eco_hold }
  }
  dict set figures eco_hold $eco_hold
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner fast > $reports/7_3_hold_$step.txt
  set_case_analysis 0 $scan_en
  return $figures
}

proc figure_line {step figures} {
  return [format "%s: setup WNS %s ns TNS %s ns (%d failing), hold WNS %s ns slow %s ns fast (%d failing),\
    %d pins over slew, %d over capacitance, %d cells added, %d resized, %d nets rerouted" $step \
    {*}[lmap name {setup_wns setup_tns setup_failing hold_wns_slow hold_wns_fast hold_failing slew_over
      capacitance_over cells_added cells_resized nets_rerouted} { dict get $figures $name }]]
}

proc record {step figures} {
  global figure_file figure_names
  set file [open $figure_file a]
  puts $file [join [concat $step [lmap name $figure_names { dict get $figures $name }]] \t]
  close $file
}

proc open_count {figures} {
  expr {[dict get $figures eco_setup] + [dict get $figures eco_hold] +
    [dict get $figures eco_slew] + [dict get $figures eco_capacitance]}
}

# A round gains when it is no worse than the best so far in setup TNS,
# setup misses on the ECO's nets, electrical misses and failing hold
# endpoints, and better in one.
proc gains {figures best} {
  set better 0
  foreach side [list $figures $best] {
    lappend misses [list [expr {-[dict get $side setup_tns]}] [dict get $side eco_setup] \
      [expr {[dict get $side slew_over] + [dict get $side capacitance_over]}] [dict get $side hold_failing]]
  }
  foreach now [lindex $misses 0] was [lindex $misses 1] {
    if {$now > $was} { return 0 }
    if {$now < $was} { set better 1 }
  }
  return $better
}

# Rounds
# Each round is one session: the figures of the last round's routed
# database, then a repair that the sessions of route.tcl route. The state
# between them is kept in a file.
set state_file $build/7_3_repair_state.txt
extract_corners $build/$input
set nets [eco_nets]
set joined 0
foreach name [dict keys [electrical_nets]] {
  if {![dict exists $nets $name]} {
    dict set nets $name 1
    incr joined
  }
}
puts "Base nets with a slew or capacitance miss joined to the ECO's nets: $joined"
set eco_pin_names [eco_pins $nets]
set figures [timing_figures [expr {$round == 1 ? "before" : "round[expr {$round - 1}]"}] $eco_pin_names]
if {$round == 1} {
  dict set figures cells_added 0
  dict set figures cells_resized 0
  dict set figures nets_rerouted 0
  set state [dict create before $figures best $input best_figures $figures]
  record before $figures
} else {
  set file [open $state_file]
  set state [read $file]
  close $file
  foreach name {cells_added cells_resized} { dict set figures $name [dict get $state $name] }
  set file [open $build/logs/7_3_route_[expr {$round - 1}].log]
  if {![regexp {Route: (\d+) nets rerouted} [read $file] -> rerouted]} { error "repair: no count of rerouted nets" }
  close $file
  dict set figures nets_rerouted [expr {[dict get $state best_figures nets_rerouted] + $rerouted}]
  record round[expr {$round - 1}] $figures
}
puts [figure_line [expr {$round == 1 ? "Before" : "Round [expr {$round - 1}]"}] $figures]
puts [format "Misses on the ECO's nets: %d setup endpoints below %.2f ns, %d hold, %d slew, %d capacitance;\
  on base nets alone: %d slew, %d capacitance" [dict get $figures eco_setup] $setup_target [dict get $figures eco_hold] \
  [dict get $figures eco_slew] [dict get $figures eco_capacitance] [dict get $figures base_slew] [dict get $figures base_capacitance]]
puts "ECO nets: [dict size $nets], [llength [$block getInsts]] cells"

proc finish {reason} {
  global build state stage figure_file
  puts $reason
  set best [dict get $state best]
  file copy -force $build/$best $build/$stage.odb
  file delete {*}[glob -nocomplain $build/7_3_round*.odb] $build/7_3_sized.odb $build/7_3_repair_state.txt \
    $build/7_3_patch.def $build/7_3_patch.guide $build/7_3_held.guide
  record after [dict get $state best_figures]
  puts [figure_line Before [dict get $state before]]
  puts [figure_line After [dict get $state best_figures]]
  puts "$stage.odb from $best: [open_count [dict get $state best_figures]] misses on the ECO's nets,\
    [open_count [dict get $state before]] before"
  exit 0
}

if {$round > 1} {
  if {![gains $figures [dict get $state best_figures]]} {
    finish "Round [expr {$round - 1}] gains nothing, keeping [dict get $state best]"
  }
  dict set state best $input
  dict set state best_figures $figures
}
if {![open_count $figures]} {
  if {$round == 1} { finish "No misses on the ECO's nets: $input passes through unchanged, no routing" }
  finish "No misses left on the ECO's nets after round [expr {$round - 1}]"
}
if {$round > $rounds} { finish "Round limit of $rounds reached, keeping [dict get $state best]" }

# Repair scope
# Only the ECO's nets and the cells on them may change. Every other net and
# cell, the clock nets and the cells that drive them, and the macros are
# marked do-not-touch for the repair, and the marks are cleared before the
# database is written. The clock sinks stay free, because the resizer cannot
# buffer a net with a do-not-touch load (RSZ-3006), so every sequential
# cell is kept out of sizing instead.
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} [$master getName]]} { lappend sequential [$master getName] }
  }
}
set_dont_use $sequential
set untouchable {}
set free_cells 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend untouchable $net
}
set clock_cells {}
foreach inst [$block getInsts] {
  set free [expr {![[$inst getMaster] isBlock]}]
  set on_eco 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_cells [$inst getName] [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} { set free 0 }
    }
    if {[dict exists $nets [$net getName]]} { set on_eco 1 }
  }
  if {$free && $on_eco} {
    incr free_cells
    continue
  }
  $inst setDoNotTouch 1
  lappend untouchable $inst
}
puts "Repair scope: [dict size $nets] nets and the $free_cells cells on them"

# Cells and their connections, to find what the repair changed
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
set cells_before [cell_state]
set nets_before [net_state]

# Clock Metal2, which new and resized cells must keep clear of
# The held routing cannot reach a pin under a clock net's Metal2 without
# moving that wire, as the patch found on its own cells.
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

# A new cell under clock Metal2 moves to the nearest free sites, in its own
# row first, where its pins are clear.
proc clear_of_clock {names} {
  global block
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
  set unmoved {}
  foreach name $names {
    set inst [$block findInst $name]
    if {![covered $inst]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set index [lsearch -integer -index 0 $rows $y]
    set found 0
    foreach step {0 1 -1 2 -2 3 -3} {
      set row [lindex $rows [expr {$index + $step}]]
      if {$index + $step < 0 || $row eq ""} continue
      lassign $row row_y row_x0 row_x1 row_orient site
      for {set k 0} {$k <= 200 && !$found} {incr k} {
        foreach sign {1 -1} {
          set candidate [expr {$x + $sign * $k * $site}]
          if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
          set clear 1
          if {[dict exists $occupied $row_y]} {
            foreach entry [dict get $occupied $row_y] {
              lassign $entry a0 a1 other
              if {$other ne $name && $candidate + $width > $a0 && $candidate < $a1} { set clear 0; break }
            }
          }
          if {!$clear} continue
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
  }
  return $unmoved
}

# Legalization
# New cells are legalized with every other cell locked. A resized base cell
# must keep its place, so one that the legalizer moved or whose pins come
# under clock Metal2 gets its old size and place back, and the legalizer
# runs again, which can move another resized cell into the freed place.
# After six passes every resize is undone.
proc put_back {inst} {
  global cells_before
  lassign [dict get $cells_before [$inst getName]] master location orient
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setOrient $orient
  $inst setLocation {*}$location
}

proc legalize {} {
  global block cells_before
  set undone 0
  for {set pass 0} {$pass <= 6} {incr pass} {
    set locked {}
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
      if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        if {$pass < 6} {
          lappend resized $inst
          continue
        }
        put_back $inst
        incr undone
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    fixed_cells_back
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set moved 0
    foreach inst $resized {
      lassign [dict get $cells_before [$inst getName]] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [covered $inst]} {
        put_back $inst
        incr moved
      }
    }
    incr undone $moved
    if {!$moved} break
  }
  set new_cells [lmap {name state} [cell_state] { if {[dict exists $cells_before $name]} continue; set name }]
  set unmoved [clear_of_clock $new_cells]
  check_placement -verbose

  set nets {}
  foreach name $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $nets] { est::estimate_parasitic_net [sta::find_net $name] }
  sta::delays_invalid
  puts "Legalization: [llength $new_cells] new cells, $undone resized base cells put back to their own size,\
    [llength $unmoved] new cells left under clock Metal2: $unmoved"
}

proc eco_setup_worst {} {
  global eco_pin_names setup_target
  set worst 1e3
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_target] {
    if {[path_on $path $eco_pin_names]} { set worst [expr {min($worst, [$path slack] * 1e9)}] }
  }
  return $worst
}

# Repair
# As in the base's timing ECO, repair_design runs first and setup repair
# works to 0.1 ns above the target. Pins are not swapped and gates not
# cloned, because both reconnect pins of cells off the ECO's nets, and no
# buffer is removed, because the base's cells stay.
global_route -start_incremental
est::set_parasitics_src placement
set_case_analysis 0 $scan_en
repair_design -cap_margin 40 -slew_margin 20
set setup_margin [expr {$setup_target + 0.1}]
if {[dict get $figures eco_setup]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[dict get $figures eco_hold]} {
  unset_case_analysis $scan_en
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  set_case_analysis 0 $scan_en
}
legalize

# Legalization can move a new buffer far from where it was timed, so up to
# two passes repair setup by sizing alone.
for {set pass 2} {$pass <= 3 && [dict get $figures eco_setup] && [eco_setup_worst] < $setup_target} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup
  legalize
}
set worst [eco_setup_worst]
puts [format "Estimated after legalization: setup WNS %.3f ns, TNS %.2f ns, %s, %d pins over slew, %d over capacitance" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [expr {$worst < 1e3 ? [format "%.3f ns on the ECO's paths" $worst] : "no ECO path below $setup_target ns"}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

foreach object $untouchable { $object setDoNotTouch 0 }

# Changes
# A base cell may change its size in place, and nothing else of the base
# may change.
set added 0
set resized 0
set changed_nets {}
set failures {}
dict for {name state_now} [cell_state] {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $state_now 0] ne [lindex [dict get $cells_before $name] 0]} {
    if {[lrange $state_now 1 2] ne [lrange [dict get $cells_before $name] 1 2]} { lappend failures "$name was resized and moved" }
    incr resized
  } elseif {$state_now ne [dict get $cells_before $name]} {
    lappend failures "$name moved"
    continue
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set changed_nets [[$iterm getNet] getName] 1 }
  }
}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} { lappend failures "$name was removed" }
}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set changed_nets $name 1 }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend failures "clock net $name changed" }
}
dict for {name master} $clock_cells {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { lappend failures "clock cell $name was resized" }
}
foreach line [lrange $failures 0 19] { puts "  $line" }
if {[llength $failures]} { error "repair: [llength $failures] changes outside the repair's scope" }

lassign [goal_count] goal_added goal_moved
puts "Round $round: $added cells added, $resized resized, [dict size $changed_nets] nets to reroute;\
  against the base $goal_added cells added and $goal_moved moved, goal $goal"
if {$goal_added + $goal_moved > $goal} {
  error "repair: $goal_added cells added and $goal_moved moved against the base would break the ECO's goal of $goal, stopping before routing"
}
if {!$added && !$resized} {
  finish "Round $round changed no cell, keeping [dict get $state best]"
}

# Global routing of the changed nets
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set congestion $reports/7_3_congestion_$round.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion]} {
  error "repair: incremental global routing overflows, see $congestion"
}

dict incr state cells_added $added
dict incr state cells_resized $resized
set file [open $state_file w]
puts $file $state
close $file
global_connect
fixed_cells_back
write_db $sized
puts "Round $round: [file tail $sized] written for routing with the clock wiring held"
