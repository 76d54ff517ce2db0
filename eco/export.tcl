# Functional ECO: the patched database as DEF and route guides for the held routing session

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
flow_load 7_1_patch.odb slow
if {![grt::have_routes]} { error "export: 7_1_patch.odb has no global routes" }
write_def $::env(FLOW_BUILD)/7_2_patch.def
write_guides $::env(FLOW_BUILD)/7_2_patch.guide
