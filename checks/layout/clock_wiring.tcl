# Clock wiring of the ECO revision against the base

source $::env(FLOW_SCRIPTS)/wires.tcl

read_db $::env(WIRING_DB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(WIRING_BASE_DB)
set base [[$base_db getChip] getBlock]

proc pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc shapes {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "none" : [wire_shapes $wire]}]
}

# A clock net with the base's pins must have the base's wiring. A net whose
# pins changed is a leaf that took new sinks and is listed.
set kept 0
set leaves {}
set failures {}
foreach base_net [$base getNets] {
  if {[$base_net getSigType] ne "CLOCK" || [$base_net isSpecial]} continue
  set name [$base_net getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "$name is not in the database"
  } elseif {[pins $net] ne [pins $base_net]} {
    lappend leaves $name
  } elseif {[shapes $net] ne [shapes $base_net]} {
    lappend failures "$name has other wiring than the base"
  } else {
    incr kept
  }
}

puts "Clock nets with the base's wiring: $kept"
puts "Clock nets with new pins, routed again: [llength $leaves]"
foreach name $leaves { puts "  $name" }
if {$kept == 0} { lappend failures "no clock net was compared" }
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] { puts "  $line" }
  puts "FAIL: [llength $failures] clock nets differ from the base"
  exit 1
}
puts "CLOCK WIRING PASS"
