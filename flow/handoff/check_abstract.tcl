# Read-back of the LEF abstract and the timing models in a one-instance top

source [file join [file dirname [info script]] kit.tcl]
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
handoff_results $dir/check/abstract.txt

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc area {boxes} {
  set sum 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set sum [expr {$sum + double($x2 - $x1) * ($y2 - $y1)}]
  }
  return $sum
}

proc agree {a b} {
  return [expr {abs($a - $b) <= 1e-5 + 1e-5 * max(abs($a), abs($b))}]
}

# Abstract, beside the kit's technology, cell and SRAM LEFs
foreach lef [handoff_lefs] {
  read_lef $lef
}
read_lef $dir/$top.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  error "check_abstract.tcl: $top.lef has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set outline [list 0 0 $width $height]
result read "$top.lef: CLASS [$master getType], SIZE [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um,\
  [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} {
  result fail "$top.lef: CLASS [$master getType], not BLOCK"
}

# Pins against the netlist's ports, which has no supplies
set ports {}
set file [open $dir/check/ports.txt r]
foreach line [split [string trim [read $file]] \n] {
  dict set ports {*}$line
}
close $file
set pin_boxes {}
set lef_pins {}
set supplies {}
set pin_layers {}
set mismatched {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set supply [expr {$type in {POWER GROUND}}]
  if {!$supply} {
    dict set lef_pins $name [$mterm getIoType]
    if {![dict exists $ports $name]} {
      lappend mismatched "$name not in the netlist"
    } elseif {[dict get $ports $name] ne [$mterm getIoType]} {
      lappend mismatched "$name [$mterm getIoType] in the LEF, [dict get $ports $name] in the netlist"
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        dict incr supplies "$name $type $layer"
      } else {
        dict incr pin_layers $layer
      }
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} { lappend mismatched "$name missing from the LEF" }
}
if {[llength $mismatched]} {
  result fail "LEF pins and netlist ports differ: [llength $mismatched], [join [lrange $mismatched 0 4] {; }]"
} else {
  result pass "LEF signal pins equal the netlist's [dict size $ports] ports in name and direction"
}
set layers {}
dict for {layer count} $pin_layers { lappend layers "$count on $layer" }
result note "signal pin shapes: [join $layers {, }]"
set wrong {}
dict for {key count} $supplies {
  lassign $key name type layer
  if {$layer ne "TopMetal1"} { lappend wrong "$name on $layer" }
  result note "supply pin $name ($type): $count shapes on $layer"
}
if {![dict size $supplies] || [llength $wrong]} {
  result fail "supply pins not on TopMetal1 alone: [join $wrong {, }]"
}

# Antenna figures
# Each signal pin's figures in the LEF are compared with those of its net in
# the routed database, with the masters' figures taken from the kit's LEFs.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(HANDOFF_DB)
set antenna [handoff_antenna_masters [ord::get_db] $dir/check]
set differ {}
set bare {}
set checked 0
set counts {}
foreach bterm [[[$routed getChip] getBlock] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set layout [handoff_antenna_net [$bterm getNet] $antenna]
  foreach pin [dict get $layout bare] { lappend bare "$name to $pin" }
  if {![dict exists $antenna [list $top $name]]} {
    lappend differ "$name missing from the LEF"
    continue
  }
  set lef [handoff_antenna_pin [dict get $antenna [list $top $name]]]
  incr checked
  foreach {kind keyword} {gate ANTENNAGATEAREA diff ANTENNADIFFAREA} {
    if {[dict get $lef $kind] eq ""} {
      lappend differ "$name has no $keyword"
    } elseif {![agree [dict get $lef $kind] [dict get $layout $kind]]} {
      lappend differ [format "%s %s %g in the LEF, %.5f in the layout" $name $keyword [dict get $lef $kind] [dict get $layout $kind]]
    }
  }
  foreach {kind keyword} {metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA} {
    foreach layer [lsort -unique [concat [dict keys [dict get $lef $kind]] [dict keys [dict get $layout $kind]]]] {
      set written [expr {[dict exists $lef $kind $layer] ? [dict get $lef $kind $layer] : "none"}]
      set measured [expr {[dict exists $layout $kind $layer] ? [format %.5f [dict get $layout $kind $layer]] : "none"}]
      if {"none" in [list $written $measured] || ![agree $written $measured]} {
        lappend differ "$name $keyword on $layer $written in the LEF, $measured in the layout"
      }
    }
  }
  set gate [expr {[dict get $layout gate] > 0 ? "a gate" : "no gate"}]
  set diff [expr {[dict get $layout diff] > 0 ? "diffusion" : "no diffusion"}]
  dict lappend counts "[string tolower [$bterm getIoType]]s with $gate and with $diff" $name
}
odb::dbDatabase_destroy $routed
if {[llength $bare]} {
  result fail "instance pins without antenna figures in the kit's LEFs: [llength $bare], [join [lrange $bare 0 4] {; }]"
}
if {!$checked || [llength $differ]} {
  result fail "antenna figures of [llength $differ] signal pins differ from the routed database: [join [lrange $differ 0 4] {; }]"
} else {
  result pass "antenna figures of the $checked signal pins (OXIDE1 gate and diffusion, partial metal and cut by layer)\
    agree with the routed database"
}
dict for {group names} $counts {
  result note "antenna: [llength $names] ${group}, such as [lindex [lsort -dictionary $names] 0]"
}

# Obstructions
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
  set covered [expr {100.0 * [area $boxes] / [area [list $outline]]}]
  set touching 0
  foreach box $boxes {
    foreach pin $pins { incr touching [overlap $box $pin] }
  }
  set text [format "%s: obstruction over %.2f%% of the block, %d pin shapes, %d overlaps between them" \
    $layer $covered [llength $pins] $touching]
  if {$layer eq "TopMetal2"} {
    result [expr {[llength $boxes] || [llength $pins] ? "fail" : "pass"}] $text
  } elseif {$layer eq "TopMetal1"} {
    result [expr {$touching || $covered < 50.0 ? "fail" : "pass"}] $text
  } else {
    result [expr {$touching || $covered < 99.0 ? "fail" : "pass"}] $text
  }
}

# Timing models, one corner each, against the abstract's signal pins, with
# the kit's cells for the constraints' drivers
# Buses come as one pin and as their bits, and only the bits are compared.
set buses {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set range [expr {[dict exists $buses $base] ? [dict get $buses $base] : [list $index $index]}]
    dict set buses $base [list [expr {min([lindex $range 0], $index)}] [expr {max([lindex $range 1], $index)}]]
  }
}
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  read_liberty -corner $corner [lindex [handoff_liberty $corner] 0]
  read_liberty -corner $corner $dir/${top}_$corner.lib
  result read "${top}_$corner.lib: on the $corner corner"
}
foreach corner [dict keys $handoff_corners] {
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    result fail "${top}_$corner.lib: no cell $top"
    continue
  }
  set differ {}
  set count 0
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set name [get_name $pin]
    if {[dict exists $buses $name]} continue
    incr count
    set direction [string toupper [get_property $pin direction]]
    if {![dict exists $lef_pins $name]} {
      lappend differ "$name not in the LEF"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend differ "$name $direction"
    }
  }
  dict for {name direction} $lef_pins {
    if {[get_lib_pins -quiet ${top}_$corner/$top/$name] eq ""} {
      lappend differ "$name missing"
    }
  }
  set text "${top}_$corner.lib: $count pins"
  if {[llength $differ]} {
    result fail "$text, differing from the LEF: [join [lrange $differ 0 4] {; }]"
  } else {
    result pass "$text, equal to the LEF's in name and direction"
  }
}

# One-instance top, timed with the func constraints
# The wrapper has no inner pins, so each port budget's -reference_pin is
# dropped and the budgets count from the clock ports. Hold at the inputs then
# misses by about the block's clock latency, which the chip's tree must match.
set declarations {}
set names {}
set connections {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
    if {$base in $names} continue
    lassign [dict get $buses $base] low high
    set name $base
    set range "\[$high:$low\] "
  } else {
    set range ""
  }
  lappend names $name
  lappend declarations "  [dict get {INPUT input OUTPUT output INOUT inout} $direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set file [open $dir/check/wrapper.v w]
puts $file "module ${top}_top ([join $names {, }]);\n[join $declarations \n]\n  $top block ([join $connections {, }]);\nendmodule"
close $file
read_verilog $dir/check/wrapper.v
link_design ${top}_top
result note "wrapper.v: ${top}_top linked with one instance of [get_property [get_cells block] ref_name]"

set file [open $dir/$top.func.sdc r]
set constraints [read $file]
close $file
regsub -all {\s+-reference_pin \[get_pins \{[^\}]*\}\]} $constraints "" constraints
regsub -line {^current_design .*$} $constraints "current_design ${top}_top" constraints
set file [open $dir/check/wrapper.func.sdc w]
puts $file $constraints
close $file
read_sdc $dir/check/wrapper.func.sdc
result read "$top.func.sdc: on the one-instance top, without its reference pins"

# Clock-to-output at each corner, which must fall from slow to fast for
# both the latest and the earliest output
set latest {}
set earliest {}
foreach corner [dict keys $handoff_corners] {
  set figures {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.3f $worst]
    }
  }
  set late ""
  set early ""
  foreach path [find_timing_paths -scenes $corner -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$late eq "" || $arrival > $late} { set late $arrival }
  }
  foreach path [find_timing_paths -scenes $corner -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$early eq "" || $arrival < $early} { set early $arrival }
  }
  if {$late eq "" || $early eq ""} {
    result fail "$corner: no timed output at the top"
    continue
  }
  lappend latest $late
  lappend earliest $early
  result note [format "top %s, budgets from the clock ports: worst setup slack %s ns, worst hold slack %s ns, outputs from %.3f to %.3f ns after the clock edge" \
    $corner {*}$figures $early $late]
}
if {[llength $latest] == 3 && [lindex $latest 0] > [lindex $latest 1] && [lindex $latest 1] > [lindex $latest 2]
    && [lindex $earliest 0] > [lindex $earliest 1] && [lindex $earliest 1] > [lindex $earliest 2]} {
  result pass "clock-to-output falls from slow to typical to fast, for the latest and the earliest output"
} else {
  result fail "clock-to-output is not ordered by corner: latest $latest, earliest $earliest"
}
result done abstract
