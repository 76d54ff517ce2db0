# Cell count of the whole top at the slow corner: yosys -c tests/unit/core/synth_count.tcl
yosys -import

set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -ignore_miss_func $stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

set files [exec jq -r {.files[]} design.json]
read_slang {*}$files
hierarchy -check -top yarra_xip
synth -flatten -top yarra_xip
dfflibmap -liberty $stdcell
abc -liberty $stdcell
opt_clean -purge
stat -liberty $stdcell
