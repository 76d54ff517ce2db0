# Liberty timing model of one corner, in mode func

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $out/work

# One corner only: with several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
foreach file [handoff_liberty $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]

# Constraints without the clock ports' driving cell, which
# write_timing_model would count into every arc
set file [open $out/$top.func.sdc r]
set lines [split [read $file] \n]
close $file
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} { lappend clock_ports $port }
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  error "model.tcl: found $dropped driving cells for the [llength $clock_ports] clock ports ($clock_ports)"
}
set file [open $work/model.func.sdc w]
puts $file [join $kept \n]
close $file

# The SPEF comes after the constraints, whose set_load would otherwise be
# timed without it
read_sdc $work/model.func.sdc
read_spef $out/${top}_$corner.spef

set model $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# Supplies as pg_pin, which write_timing_model writes as plain inputs
set file [open $model r]
set text [read $file]
close $file
set voltage [dict get $handoff_corners $corner voltage]
set maps {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern "\n( *)pin\\(\"$name\"\\) \\{\n *direction : input;\n *capacitance : \[0-9.\]+;\n *\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  if {![regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}" text]} {
    error "model.tcl: no pin $name in $model"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
if {![regsub {\n( *nom_voltage *: *[0-9.]+;\n)} $text "\n\\1$maps" text]} {
  error "model.tcl: no nom_voltage in $model"
}

# The block's outline as its area, in place of the sum of its cells, and
# with the semicolon that write_timing_model leaves off
set die [$block getDieArea]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / [$block getDefUnits] ** 2}]]
if {![regsub {\n( *)area : [0-9.]+ *;?\n} $text "\n\\1area : $outline;\n" text]} {
  error "model.tcl: no cell area in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Header
set sram [dict get $handoff_corners $corner sram]
set note ""
if {$sram ne $corner} {
  set note " *\n * The kit characterizes its SRAMs at $sram, not at\n * $corner, so the SRAM arcs in this model are those of\n * $sram.\n"
}
handoff_header $model "/*
 * $top timing model, corner $corner, mode func
 * Written by flow/handoff/model.tcl with write_timing_model from
 * $::env(HANDOFF_DB), its extracted SPEF of this corner and the
 * written-out func constraints, with only this corner's Liberty loaded:
 * sg13g2_stdcell_$corner and the SRAMs' $sram views
 * ([join $handoff_srams {, }]).
 *
 * The clock ports have no driving cell, so every arc starts at the pin.
 * The arcs carry no OCV derate, since write_timing_model leaves it out.
 * The area is the block's outline.
$note */
"
