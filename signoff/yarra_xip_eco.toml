include = ["signoff/yarra_xip.limits.toml", "signoff/yarra_xip.feed.toml"]
design = "eco/design.json"

# Timeouts: the full-size netlist and GDS take several times the default
patience = 4

# Data transition limit that the SDC sets (plan, Electrical limits)
[timing]
max_slew_ns = 1.0

[files]
synth = "build/eco/yarra_xip/1_synth.v"
odb = "build/eco/yarra_xip/6_eco.odb"
gds = "build/eco/yarra_xip/6_eco.gds"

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
reason = "the flow swaps every flop for its mux-D scan twin before the power grid and stitches the chains after placement, and the ECO's flops join those chains"

# Frozen since the base layout
[frozen]
start = "build/yarra_xip/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "apb_regs.ctrl_plain_boot*",
  "apb_regs.apb_prdata*2*",
  "tweak_encrypt.plain_boot_copy*",
  "fill_buffer.entry_store*bypass*",
]
reason = "the ECO's new flops join existing clock leaves: PLAIN_BOOT and its read-back flop in the APB block, the core's copy under the key-copy gate and one bypass flag under each fill-buffer entry's gate"

# ECO size on the routed base database
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400

# Outputs that are constant by definition

[[allow]]
what = "constant_output"
names = ["apb_prdata[3]", "apb_prdata[4]", "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "reserved register bits read as zero; no register has a field above bit 2"

[[allow]]
what = "constant_output"
names = ["axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, never EXOKAY or DECERR"

# Crossings between clk_apb and clk_core, and the asynchronous resets

[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.ctrl_enable", "apb_regs.invalidate_request", "cache_ctrl.core_enabled", "cache_ctrl.invalidate_done"]
reason = "single-bit level and toggle, each through a two-flop sync_bit in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.key_byte[*].key2_value"]
to = ["tweak_encrypt.key_copy"]
reason = "the tweak key is held while ENABLE is 0 and copied under a gate that the synchronized ENABLE opens"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.ctrl_plain_boot"]
to = ["tweak_encrypt.plain_boot_copy"]
reason = "PLAIN_BOOT holds while ENABLE is 1 and is copied with the tweak key under the gate that the synchronized ENABLE opens"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.key_byte[*].key1_value"]
to = ["decrypt_engine.k10", "decrypt_engine.round_key"]
reason = "the data key is held while ENABLE is 0 and read by the key schedule only after the synchronized ENABLE starts it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage", "core_handshake_reset_sync.first_stage", "core_handshake_reset_sync.second_stage", "apb_handshake_reset_sync.first_stage", "apb_handshake_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the domain of each flop it clears; the invalidate handshake is cleared by either reset in both domains"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["apb_reset_sync.first_stage", "apb_reset_sync.second_stage", "apb_handshake_reset_sync.first_stage", "apb_handshake_reset_sync.second_stage", "core_handshake_reset_sync.first_stage", "core_handshake_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the domain of each flop it clears; the invalidate handshake is cleared by either reset in both domains"
