# Functional ECO: detailed routing with the frozen clock wiring held

# The router cannot be told to leave a net alone, and on the patched
# database it rerouted about 250 of the 1,333 clock nets (R13, R14). So this
# session reads the patched design from DEF, turns the wiring of every clock
# net into special wiring, which the router takes as fixed, and routes the
# rest. The same change made on the database itself crashed the router's
# database write (R14). Only the signal wiring of this session is copied
# back into the patched database, by route.tcl.
source $::env(FLOW_SCRIPTS)/wires.tcl
set_thread_count $::env(ROUTE_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
set route_name $::env(ECO_ROUTE_NAME)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $::env(SRAM_KIT)/lef/$macro.lef
}
read_def $build/${route_name}_patch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_SIGNAL_LAYERS)

# The router reads a special segment as a path along its direction and
# extends it by half its width at each end, so each held segment is given
# its direction and shortened by that much. Held as drawn, the base's own
# clean wiring showed 2,811 spacing markers, and without the direction the
# short segments were read across.
#
# Special wiring carries no non-default rule, so the trunks' segments above
# Metal2 are held wider by the margin that makes the layer's spacing to the
# wider shape reach the rule's spacing to the drawn wire. A wire wider than
# 0.39 um takes 0.24 um on a long run, so a trunk of 0.2 um with the rule's
# 0.42 um is held 0.56 um wide. On Metal2 the base's own wiring comes closer
# than the rule beside cell pins (158 segments in R17), and a wider trunk
# there would mark that wiring, so Metal2 is held as drawn. A wider segment
# keeps the drawn shortening, so its ends reach the margin past the drawn ends.
proc margin {rule layer width length} {
  if {$rule eq "NULL" || [$layer getRoutingLevel] <= 2} { return 0 }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { return 0 }
  set spacing [$layer_rule getSpacing]
  set margin [expr {$spacing - [$layer getSpacing]}]
  set margin [expr {$spacing - [$layer findV55Spacing [expr {$width + 2 * $margin}] $length]}]
  return [expr {max(0, $margin)}]
}

proc hold {net shapes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set special [odb::dbSWire_create $net ROUTED]
  set wider 0
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment - rect {
        lassign $shape kind layer x0 y0 x1 y1
        set layer [$tech findLayer $layer]
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set extra [margin $rule $layer [expr {min($dx, $dy)}] [expr {max($dx, $dy)}]]
        if {$dx >= $dy} {
          odb::dbSBox_create $special $layer [expr {$x0 + $dy / 2}] [expr {$y0 - $extra}] \
            [expr {$x1 - $dy / 2}] [expr {$y1 + $extra}] NONE $::odb::dbSBox_HORIZONTAL [expr {$dy + 2 * $extra}]
        } else {
          odb::dbSBox_create $special $layer [expr {$x0 - $extra}] [expr {$y0 + $dx / 2}] \
            [expr {$x1 + $extra}] [expr {$y1 - $dx / 2}] NONE $::odb::dbSBox_VERTICAL [expr {$dx + 2 * $extra}]
        }
        incr wider [expr {$extra > 0}]
      }
      tech_via {
        lassign $shape kind name x y
        odb::dbSBox_create $special [$tech findVia $name] $x $y NONE
      }
      via {
        lassign $shape kind name x y
        odb::dbSBox_create $special [$block findVia $name] $x $y NONE
      }
    }
  }
  $net setSpecial
  return $wider
}

proc report_text {report} {
  if {![file exists $report]} { error "held_route: the router wrote no report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}

proc violations {report} {
  return [llength [regexp -all -inline -line {^\s*violation type:.*$} [report_text $report]]]
}

# Clock nets
set clocks 0
set open 0
set wider 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  } elseif {[$net getSigType] eq "CLOCK"} {
    set shapes [wire_shapes [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    incr wider [hold $net $shapes]
    incr clocks
  }
}
puts "Held: $clocks clock nets, $open nets to route, $wider trunk segments held wider for their rule"

# The router's own check must find nothing between held wiring and fixed
# shapes before routing, because the router can move neither. A marker
# between a wider trunk and a regular net's wiring is left to the router,
# which moves that net to the rule's spacing.
set check $reports/${route_name}_held_check.rpt
drt::check_drc -output_file $check
set markers 0
set regular 0
foreach {- sources} [regexp -all -inline -line {srcs:(.*)$} [report_text $check]] {
  set moved 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && ![$net isSpecial]} { set moved 1 }
  }
  if {$moved} { incr regular } else { incr markers }
}
if {$markers + $regular != [violations $check]} { error "held_route: unparsed markers in $check" }
puts "Markers with the clock wiring held: $markers on held or fixed shapes only, $regular with a regular net"
if {$markers} { error "held_route: $markers markers on the held wiring before routing, see $check" }

# Guides of every net that is routed, from the patch's global route
set input [open $build/${route_name}_patch.guide]
set output [open $build/${route_name}_held.guide w]
set keep 0
while {[gets $input line] >= 0} {
  if {$line ni {( )} && [llength $line] == 1} {
    set net [$block findNet $line]
    if {$net eq "NULL"} { error "held_route: guide of an unknown net $line" }
    set keep [expr {![$net isSpecial]}]
  }
  if {$keep} { puts $output $line }
}
close $input
close $output
read_guides $build/${route_name}_held.guide

# Routing
set drc_report $reports/${route_name}_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 12 -or_seed 42 -verbose 1]
file delete $drc_report
detailed_route {*}$route_args
file copy -force $drc_report $reports/${route_name}_route_drc_first.rpt
puts "First pass: [violations $drc_report] router violations"

# Antennas
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas -report_file $reports/${route_name}_antennas_$round.txt]
  puts "Antenna round $round: $antennas violating nets"
  if {!$antennas} break
  repair_antennas -ratio_margin 10
  file delete $drc_report
  detailed_route {*}$route_args
}
puts "Held route: [violations $drc_report] router violations"
write_db $build/${route_name}_held.odb
