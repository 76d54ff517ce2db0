# Constraints of one mode, written out with the clock tree built

source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)

# All three corners, so that each port budget's reference register is the one
# nearest the mean clock arrival at every corner
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  foreach file [handoff_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]

# The SPEF comes first, so that at_mean_arrival measures the extracted tree
foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $out/${top}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $out/$top.$mode.sdc
handoff_header $out/$top.$mode.sdc "# $top constraints, mode $mode, written by flow/handoff/sdc.tcl\
  from $::env(FLOW_SDC) on $::env(HANDOFF_DB) with the clock tree built\n"
