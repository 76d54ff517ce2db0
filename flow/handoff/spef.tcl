# Parasitics of one corner

source [file join [file dirname [info script]] kit.tcl]
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)

# Nothing is written back to the database, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set scale [dict get $handoff_corners $corner capacitance]
if {$scale != 1.0} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(HANDOFF_SPEF)
