# Power grid

source [file join [file dirname [info script]] load.tcl]
flow_load 2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip, so the grid has no ring and nothing on it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 over
# the whole macro, VDD! in the third nearest the signal pins and VDDARRAY!
# in the rest. Metal5 straps every 10 um cross both parts in either
# orientation and carry them up to the TopMetal1 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $srams} { lappend srams [$master getName] }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid and the macros are checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

flow_write 2_3_pdn.odb
