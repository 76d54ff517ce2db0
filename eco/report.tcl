# Functional ECO: setup and hold of the ECO's paths on the final database

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join $::env(ECO_SCRIPTS) timing.tcl]
set ::clock_tree_built 1
flow_load 6_eco.odb
set block [ord::get_db_block]

# Parasitics that sign-off extracted from this layout, one file per corner
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  read_spef -corner $corner $::env(ECO_SPEF)/$file
}

# The patch's registers, from its plan
set rewired {}
set new_flops {}
set file [open $::env(FLOW_BUILD)/7_1_patch.tsv]
foreach line [split [string trimright [read $file] \n] \n] {
  lassign [split $line \t] kind name field_2 field_3 field_4 group
  if {$kind eq "cell" && $group eq "flop"} {
    lappend new_flops $name
  } elseif {$kind eq "connect" && $field_2 eq "D" && ![string match eco_* $name] && $name ni $new_flops} {
    lappend rewired $name
  }
}
close $file
puts "Existing registers with a new next state: [llength $rewired], new flops: [llength $new_flops]"
eco_timing $rewired $new_flops routed
