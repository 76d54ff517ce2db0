# Functional ECO: fill, the final database, DEF and netlist

source $::env(FLOW_SCRIPTS)/load.tcl
source [file join $::env(ECO_SCRIPTS) dump.tcl]
set ::clock_tree_built 1
flow_load 7_3_repair.odb slow

# Fill
# As in the base flow, fill cells alone, because the kit's decap cells break
# Metal1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

eco_check 6_eco_check
flow_write 6_eco.odb
write_def $::env(FLOW_BUILD)/6_eco.def
write_verilog $::env(FLOW_BUILD)/6_eco.v
