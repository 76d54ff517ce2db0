# Fill cells and the final database, DEF and netlist

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
flow_load 5_4_eco.odb slow
set block [ord::get_db_block]

# Fill
# Fill cells alone, because the kit's decap cells break Metal1.b beside
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

flow_write 6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v
