# A figure, not a check: cell outputs whose transition at the slow corner is
# above 0.8, 1.0 and 1.5 ns, on a sign-off run's final netlist and the
# parasitics that sign-off extracted, with the flow's SDC. The base of
# release 1.2 had no transition limit in its SDC, and this gives its counts
# and those of a later layout in the same terms.
# Environment: SLEW_NETLIST, SLEW_SPEF, FLOW_SDC, SLEW_TSV, SLEW_REPORTS

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $lib/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach name {SLEW_NETLIST SLEW_SPEF} {
  if {![file exists $::env($name)]} { error "slew_figures: $name $::env($name) does not exist" }
}
read_verilog $::env(SLEW_NETLIST)
link_design yarra_xip
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SLEW_SPEF)

set tsv [open $::env(SLEW_TSV) w]
puts $tsv "limit_ns\tcell_outputs_over\tworst_output\tworst_slew_ns\tcells_by_kind"
foreach limit {0.8 1.0 1.5} {
  set_max_transition $limit [current_design]
  set report $::env(SLEW_REPORTS)/slew_over_$limit.txt
  report_check_types -max_slew -violators -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  set over 0
  set worst ""
  set worst_slew ""
  set kinds {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> pin]} continue
    if {$pin eq "" || ![regexp {^slew\s+(\S+)} $line -> slew]} continue
    set object [get_pins $pin]
    if {[get_property $object direction] eq "output"} {
      incr over
      if {$worst eq ""} {
        set worst $pin
        set worst_slew $slew
      }
      dict incr kinds [get_property [get_cells -of_objects $object] ref_name]
    }
    set pin ""
  }
  set pins [llength [regexp -all -inline -line {^Pin } $text]]
  set slews [llength [regexp -all -inline -line {^slew\s} $text]]
  if {$pins != $slews} { error "slew_figures: $pins pins and $slews slew lines in $report" }
  set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
  puts $tsv [join [list $limit $over $worst $worst_slew $kinds] \t]
  puts "over $limit ns: $over cell outputs[expr {$over ? ", worst $worst at $worst_slew ns" : ""}]; [lrange $kinds 0 9]"
}
close $tsv
