`verilator_config
// Stand-in macros and the kit cell model are not linted
lint_off -file "*tests/unit/axi_apb/stubs/*"
lint_off -file "*tests/unit/axi_apb/models/*"
// The scan inputs are read once the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/yarra_xip.sv" -match "*scan_in*"
// The fill buffer holds the engine's block until final_round, so in_ready has no reader
lint_off -rule PINCONNECTEMPTY -file "*rtl/yarra_xip.sv" -match "*in_ready*"
