# Read-back of the netlist with supplies in Yosys, against black boxes of
# the kit's LEF cells with all their pins. OpenROAD's reader would drop the
# supply pins.

source [file join [file dirname [info script]] kit.tcl]
set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
handoff_results $dir/check/pg.txt

proc count {selection} {
  yosys tee -q -o $::dir/check/pg_count.txt select -count {*}$selection
  set file [open $::dir/check/pg_count.txt r]
  set text [read $file]
  close $file
  if {![regexp {([0-9]+) objects} $text -> number]} {
    error "check_pg.tcl: no count for $selection"
  }
  return $number
}

yosys read_verilog $dir/check/cells.v
yosys read_verilog $dir/$top.pg.v
yosys hierarchy -check -top $top
set cells [count c:*]
result read "$top.pg.v: linked against black boxes of the kit's LEF cells, $cells instances"

set ports [count {x:VDD x:VSS}]
result [expr {$ports == 2 ? "pass" : "fail"}] "supply ports VDD and VSS: $ports found"
set power [count {w:VDD %x1:+[VDD,VDD!,VDDARRAY!] c:* %i}]
set ground [count {w:VSS %x1:+[VSS,VSS!] c:* %i}]
set kind [expr {$power == $cells && $ground == $cells ? "pass" : "fail"}]
result $kind "supply pins on VDD in $power instances, on VSS in $ground, of $cells"
result done pg
