include = "signoff/yarra_xip.limits.toml"
design = "design.json"

[files]
synth = "build/yarra_xip/1_synth.v"
odb = "build/yarra_xip/6_final.odb"
gds = "build/yarra_xip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/yarra_xip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/yarra_xip.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its mux-D scan twin before the power grid and stitches the chains after placement"
