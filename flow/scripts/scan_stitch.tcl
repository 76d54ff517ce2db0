# Scan chain stitching by placement

source [file join [file dirname [info script]] load.tcl]
flow_load 3_place.odb slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock domain
# Setup repair at placement may have sized some of them up (sdfrbpq_2).
set domains {}
foreach clock {clk_core clk_apb} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
      set domain_of([$inst getName]) $clock
    }
  }
}
set unassigned 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![info exists domain_of([$inst getName])]} {
    puts "FAIL: scan flop [$inst getName] is on neither clock"
    incr unassigned
  }
}
if {$unassigned} { error "scan_stitch: $unassigned scan flops without a clock domain" }

# Synchronizer pairs
# A first stage goes into its chain directly ahead of the flop it feeds, so
# that its output still reaches the second stage alone and no chain ends on it.
proc driven_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 1 || [llength [$net getITerms]] != 2} {
    error "scan_stitch: synchronizer stage [$inst getName] does not feed exactly one flop"
  }
  return [lindex $flops 0]
}
set second_of {}
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    dict set second_of [$inst getName] [driven_flop $inst]
  }
}
set seconds {}
dict for {first second} $second_of { lappend seconds [$second getName] }

# Units to order: single flops and synchronizer pairs, at the flop's place
proc units_of {flops} {
  global second_of seconds
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $seconds} continue
    lassign [$inst getLocation] x y
    if {[dict exists $second_of $name]} {
      lappend units [list $x $y [list $inst [dict get $second_of $name]]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

# Chain order
# Each chain takes a vertical strip with an equal share of the units, and
# runs through it in 20 um bands, alternately west and east, from north to
# south, so that each scan hop is a short local wire.
proc order_strip {units} {
  set band [expr {20 * $::dbu}]
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set ordered {}
  set east 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$east} { set sorted [lreverse $sorted] }
    set east [expr {!$east}]
    foreach unit $sorted { lappend ordered {*}[lindex $unit 2] }
  }
  return $ordered
}

set chains {}
set core_units [lsort -integer -index 0 [units_of [dict get $domains clk_core]]]
set core_flops [llength [dict get $domains clk_core]]
set start 0
set count 0
for {set chain 0} {$chain < 8} {incr chain} {
  set goal [expr {round(double($core_flops) * ($chain + 1) / 8)}]
  set strip {}
  while {$start < [llength $core_units] && ($count < $goal || $chain == 7)} {
    set unit [lindex $core_units $start]
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    incr start
  }
  lappend chains [order_strip $strip]
}
lappend chains [order_strip [units_of [dict get $domains clk_apb]]]

# Port buffers for the scan ports
proc port_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitching
# scan_out was tied low in the RTL, so its tie cell makes way for the chain.
set report [open $::env(FLOW_BUILD)/reports/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set index 0
foreach chain $chains {
  set clock [expr {$index < 8 ? "clk_core" : "clk_apb"}]

  set in_port [$block findBTerm "scan_in\[$index\]"]
  lassign [$in_port getFirstPinLocation] found px py
  set buffer [port_buffer "scan_in_buffer_$index" [expr {$px + 26 * $dbu}] $py]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $previous

  foreach inst $chain {
    if {$domain_of([$inst getName]) ne $clock} { error "scan_stitch: [$inst getName] is not on $clock" }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  lassign [$out_port getFirstPinLocation] found px py
  set buffer [port_buffer "scan_out_buffer_$index" [expr {$px + 26 * $dbu}] $py]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  puts $report "$index\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  puts "Chain $index on $clock: [llength $chain] flops"
  incr index
}
close $report

set stitched 0
foreach chain $chains { incr stitched [llength $chain] }
set all_flops [expr {[llength [dict get $domains clk_core]] + [llength [dict get $domains clk_apb]]}]
if {$stitched != $all_flops} { error "scan_stitch: $stitched of $all_flops flops stitched" }
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] ([[$inst getMaster] getName]) has an open scan data pin"
  }
}

# Long scan hops and the port wires get buffers, then the new cells are legalized
global_connect
keep_fixed_cells
estimate_parasitics -placement
repair_design -slew_margin 10
fixed_cells_back
detailed_placement
check_placement -verbose
global_connect

flow_write 4_1_stitch.odb
write_verilog $::env(FLOW_BUILD)/4_1_stitch.v
