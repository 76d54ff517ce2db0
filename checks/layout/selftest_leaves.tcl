# Bad input for check-leaves: one more flop on a leaf under a fill-buffer entry's gate

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname [info script]] clock_tree.tcl]
flow_load $::env(LAYOUT_DB) slow
set block [ord::get_db_block]

set gate [$block findInst {fill_buffer.entry_store\[0\].entry_gate.cell}]
if {$gate eq "NULL"} {
  error "selftest: no gate fill_buffer.entry_store\[0\].entry_gate.cell"
}
set leaves {}
foreach net [clock_nets [output_net $gate] {buffer inverter}] {
  set registers [lindex [net_loads $net] 0]
  if {[llength $registers]} {
    lappend leaves [list $net [llength [$net getITerms]] $registers]
  }
}
set leaves [lsort -integer -decreasing -index 1 $leaves]
if {[llength $leaves] < 2} {
  error "selftest: the gate has [llength $leaves] leaves, so the database has no tree under it"
}

# Move flops from the smallest leaves onto the fullest until it has eight loads
lassign [lindex $leaves 0] target
set donors {}
foreach leaf [lreverse [lrange $leaves 1 end]] {
  lappend donors {*}[lindex $leaf 2]
}
foreach iterm $donors {
  if {[llength [$target getITerms]] > 8} {
    break
  }
  $iterm disconnect
  $iterm connect $target
}
puts "selftest: [$target getName] now drives [expr {[llength [$target getITerms]] - 1}] loads"
write_db $::env(SELFTEST_DB)
