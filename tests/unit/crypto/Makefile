# Cipher unit testbenches; run from anywhere, outputs under build/unit_crypto
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD := $(ROOT)/build/unit_crypto
VECTORS := $(BUILD)/vectors
RTL := $(ROOT)/rtl
VERILATOR := verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all vectors sbox engine tweak4 tweak8 tweak16 clean

all: sbox engine tweak4 tweak8 tweak16

vectors: $(VECTORS)/engine.hex

$(VECTORS)/engine.hex: $(HERE)/gen_vectors.py
	python3 $(HERE)/gen_vectors.py --out $(VECTORS)

$(BUILD)/sbox/Vsbox_tb: $(HERE)/sbox_tb.sv $(RTL)/aes_sbox.sv $(RTL)/aes_inv_sbox.sv
	$(VERILATOR) --top-module sbox_tb -Mdir $(BUILD)/sbox -o Vsbox_tb $^

$(BUILD)/engine/Vdecrypt_engine_tb: $(HERE)/decrypt_engine_tb.sv $(HERE)/clock_gate.sv $(RTL)/decrypt_engine.sv $(RTL)/aes_sbox.sv $(RTL)/aes_inv_sbox.sv
	$(VERILATOR) --top-module decrypt_engine_tb -Mdir $(BUILD)/engine -o Vdecrypt_engine_tb $^

$(BUILD)/tweak%/Vtweak_encrypt_tb: $(HERE)/tweak_encrypt_tb.sv $(HERE)/clock_gate.sv $(RTL)/tweak_encrypt.sv $(RTL)/aes_sbox.sv
	$(VERILATOR) --top-module tweak_encrypt_tb -GSBOX_COLUMNS=$* -Mdir $(BUILD)/tweak$* -o Vtweak_encrypt_tb $^

sbox: vectors $(BUILD)/sbox/Vsbox_tb
	cd $(ROOT) && $(BUILD)/sbox/Vsbox_tb +vectors=$(VECTORS) $(ARGS) | tee $(BUILD)/sbox.log
	grep -q "^BENCH PASS" $(BUILD)/sbox.log

engine: vectors $(BUILD)/engine/Vdecrypt_engine_tb
	cd $(ROOT) && $(BUILD)/engine/Vdecrypt_engine_tb +vectors=$(VECTORS) $(ARGS) | tee $(BUILD)/engine.log
	grep -q "^BENCH PASS" $(BUILD)/engine.log

tweak4 tweak8 tweak16: tweak%: vectors $(BUILD)/tweak%/Vtweak_encrypt_tb
	cd $(ROOT) && $(BUILD)/tweak$*/Vtweak_encrypt_tb +vectors=$(VECTORS) $(ARGS) | tee $(BUILD)/tweak$*.log
	grep -q "^BENCH PASS" $(BUILD)/tweak$*.log

clean:
	rm -rf $(BUILD)/sbox $(BUILD)/engine $(BUILD)/tweak4 $(BUILD)/tweak8 $(BUILD)/tweak16 $(VECTORS)
