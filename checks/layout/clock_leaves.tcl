# Free slot on the clock leaves that the functional ECO joins

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname [info script]] clock_tree.tcl]
flow_load $::env(LAYOUT_DB) slow
set block [ord::get_db_block]

# Fanout limit
# The leaves under the ECO's gates keep one load below the Liberty's
# default_max_fanout, so the ECO can add one flop to each.
set liberty [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set header [read $liberty 20000]
close $liberty
if {![regexp {default_max_fanout\s*:\s*([0-9]+)} $header -> fanout_limit]} {
  puts "FAIL: no default_max_fanout in the slow Liberty"
  exit 1
}
set eco_limit [expr {$fanout_limit - 1}]

# Gates the ECO touches, by instance name, with the number each must match.
# The database escapes the brackets of generate blocks, so names are matched
# without their backslashes.
set eco_gates {
  apb_regs.ctrl_gate.cell 1
  tweak_encrypt.key_copy_gate.cell 1
  {fill_buffer.entry_store\[*\].entry_gate.cell} 4
}

# Every clock net of every clock
set leaf_loads {}
set gate_count 0
foreach clock [sta::all_clocks] {
  foreach source [$clock sources] {
    set port [$block findBTerm [sta::get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "FAIL: clock [sta::get_name $clock] has no net at [sta::get_full_name $source]"
      exit 1
    }
    foreach net [clock_nets [$port getNet] {buffer inverter gate}] {
      lassign [net_loads $net] registers others children
      foreach child $children {
        if {[lindex $child 0] eq "gate"} {
          incr gate_count
        }
      }
      if {[llength $registers]} {
        dict set leaf_loads [$net getName] [list [llength $registers] [expr {[llength $registers] + [llength $others]}]]
      }
    }
  }
}
if {![dict size $leaf_loads]} {
  puts "FAIL: no clock net reaches a register"
  exit 1
}
puts "clock gates on the clock network: $gate_count"

# Leaves under the ECO's gates
set failed 0
set rows {}
foreach {pattern expected} $eco_gates {
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [cell_kind [$inst getMaster]] eq "gate"} {
      lappend gates [$inst getName]
    }
  }
  if {[llength $gates] != $expected} {
    puts "FAIL: $pattern matches [llength $gates] clock gates, expected $expected"
    set failed 1
  }
  foreach gate [lsort -dictionary $gates] {
    set nets [clock_nets [output_net [$block findInst $gate]] {buffer inverter}]
    set leaves [lmap net $nets {expr {[dict exists $leaf_loads [$net getName]] ? [$net getName] : [continue]}}]
    if {![llength $leaves]} {
      puts "FAIL: $gate reaches no register"
      set failed 1
    }
    foreach leaf [lsort -dictionary $leaves] {
      lassign [dict get $leaf_loads $leaf] registers loads
      set verdict ok
      if {$loads > $eco_limit} {
        set verdict over
        set failed 1
      }
      lappend rows [list $gate $leaf $registers $loads $verdict]
    }
  }
}

# Table
set report [open $::env(LEAVES_TSV) w]
puts $report "gate\tleaf_net\tregisters\tloads\tverdict"
puts [format "%-46s %-56s %9s %5s" gate "leaf net" registers loads]
foreach row $rows {
  lassign $row gate net registers loads verdict
  puts $report [join $row "\t"]
  puts [format "%-46s %-56s %9d %5d%s" $gate $net $registers $loads [expr {$verdict eq "over" ? "  over $eco_limit" : ""}]]
}
close $report

# Summary by gate
puts ""
puts [format "%-46s %6s %9s %9s" gate leaves registers "max loads"]
set summary {}
foreach row $rows {
  lassign $row gate net registers loads
  dict update summary $gate entry {
    if {![info exists entry]} {
      set entry {0 0 0}
    }
    lassign $entry count total largest
    set entry [list [incr count] [incr total $registers] [expr {max($largest, $loads)}]]
  }
}
dict for {gate entry} $summary {
  puts [format "%-46s %6d %9d %9d" $gate {*}$entry]
}

# Every leaf against the Liberty limit
set over {}
set largest 0
dict for {net entry} $leaf_loads {
  set loads [lindex $entry 1]
  set largest [expr {max($largest, $loads)}]
  if {$loads > $fanout_limit} {
    lappend over "$net ($loads)"
  }
}
puts ""
puts "clock leaf nets: [dict size $leaf_loads], largest fanout $largest"
if {[llength $over]} {
  puts "FAIL: [llength $over] clock leaf nets drive more than $fanout_limit loads: [lrange $over 0 19][expr {[llength $over] > 20 ? " ..." : ""}]"
  set failed 1
}
if {$failed} {
  puts "FAIL: clock leaves"
  exit 1
}
puts "PASS: the ECO's leaves drive at most $eco_limit loads and every clock leaf at most $fanout_limit"
