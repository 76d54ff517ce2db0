# Functional ECO: the patched database as DEF and route guides for the held routing session

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
set from $::env(ECO_ROUTE_FROM)
set route_name $::env(ECO_ROUTE_NAME)
flow_load $from slow
if {![grt::have_routes]} { error "export: $from has no global routes" }
write_def $::env(FLOW_BUILD)/${route_name}_patch.def
write_guides $::env(FLOW_BUILD)/${route_name}_patch.guide
