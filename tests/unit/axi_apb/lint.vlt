`verilator_config
// Stand-in modules and the kit cell model are not linted
lint_off -file "*tests/unit/axi_apb/stubs/*"
lint_off -file "*tests/unit/axi_apb/models/*"
// The scan inputs are read once the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/yarra_xip.sv" -match "*scan_in*"
