# Read-back of the netlist with its SPEF and the constraints of one mode

source [file join [file dirname [info script]] kit.tcl]
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set mode $::env(MODE)
handoff_results $dir/check/netlist_$mode.txt

# Kit and netlist
foreach lef [handoff_lefs] {
  read_lef $lef
}
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  foreach file [handoff_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog $dir/$top.v
link_design $top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
set masters {}
foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
result read "$top.v: linked against the kit's cells and SRAMs, $instances instances of [dict size $masters] cells, $ports ports"
set unmapped {}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} { lappend unmapped "$master ($count)" }
}
if {[llength $unmapped]} {
  result fail "cells without a Liberty model: [join $unmapped {, }]"
} else {
  result pass "every cell of $top.v has a Liberty model at each corner"
}

# Ports and cell pins for the abstract and supply read-backs
if {$mode eq "func"} {
  set file [open $dir/check/ports.txt w]
  foreach bterm [$block getBTerms] {
    puts $file "[$bterm getName] [$bterm getIoType]"
  }
  close $file

  # Every master of the kit's LEFs as a black box with all its pins,
  # supplies too, for the netlist with supplies
  set file [open $dir/check/cells.v w]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set names {}
      set lines {}
      set buses {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
          if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction low high
            set low [expr {min($low, $index)}]
            set high [expr {max($high, $index)}]
          } else {
            set low $index
            set high $index
          }
          dict set buses $base [list $direction $low $high]
          continue
        }
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { set name "\\$name " }
        lappend names $name
        lappend lines "  $direction $name;"
      }
      dict for {base bus} $buses {
        lassign $bus direction low high
        lappend names $base
        lappend lines "  $direction \[$high:$low\] $base;"
      }
      puts $file "(* blackbox *)\nmodule [$master getName] ([join $names {, }]);\n[join $lines \n]\nendmodule\n"
    }
  }
  close $file
}

# Constraints
read_sdc $dir/$top.$mode.sdc
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$setup eq ""} {
  result pass "$top.$mode.sdc: check_setup is clean"
} else {
  result fail "$top.$mode.sdc: check_setup reports [lindex [split $setup \n] 0]"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [format %g [get_property $clock period]] ns"
}
result read "$top.$mode.sdc: clocks [join $clocks {, }]"

# Parasitics
# A driver with no SPEF net is accepted only where it drives nothing, as the
# dummy clock loads do.
foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $dir/${top}_$corner.spef
  result read "${top}_$corner.spef: on the $corner corner"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    result fail "${top}_$corner.spef: report_parasitic_annotation gave no count"
    continue
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  set first [expr {[llength $loaded] ? ", [lindex $loaded 0] the first" : ""}]
  result [expr {[llength $loaded] || $partial ? "fail" : "pass"}] "${top}_$corner.spef: $missing drivers\
    without a net in the SPEF ([llength $loaded] of them with loads$first), $partial partly annotated"
}

# Timing, for the record: sign-off judges it
foreach corner [dict keys $handoff_corners] {
  set figures {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
      result fail "$corner: no $side path in mode $mode"
      set worst none
    } else {
      set worst [format %.3f $worst]
    }
    lappend figures $worst
  }
  result note "$mode $corner: worst setup slack [lindex $figures 0] ns, worst hold slack [lindex $figures 1] ns"
}
result done "netlist_$mode"
