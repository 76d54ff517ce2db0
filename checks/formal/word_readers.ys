# Readers of the beat and fill buffer word selects in the design, after the kit models are read

read_slang --keep-hierarchy --top yarra_xip rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/sram_data.sv rtl/sram_tag.sv rtl/aes_sbox.sv rtl/aes_inv_sbox.sv rtl/decrypt_engine.sv rtl/tweak_encrypt.sv rtl/apb_regs.sv rtl/axi_read.sv rtl/cache_ctrl.sv rtl/fill_buffer.sv rtl/yarra_xip.sv
hierarchy -check -top yarra_xip
proc
opt_clean

# Fill buffer word select
# Its cone must reach entry_read_data and no other output, through logic only, so that the word
# read depends on the select of the same cycle and on nothing else that the select has touched.
select -assert-count 2 fill_buffer$*/i:entry_read_entry fill_buffer$*/i:entry_read_word %u
select -set word_cone fill_buffer$*/i:entry_read_entry fill_buffer$*/i:entry_read_word %u %co*
select -assert-count 1 @word_cone fill_buffer$*/o:entry_read_data %i
select -assert-none @word_cone fill_buffer$*/o:* %i fill_buffer$*/o:entry_read_data %d
select -assert-none @word_cone t:$*dff* t:$*latch* %u t:$mem* %u t:$ff %u %i
select -assert-none @word_cone t:* %i t:$* %d

# Readers at the top
select -assert-count 1 yarra_xip/w:beat_read_word %co1 yarra_xip/c:cache_ctrl %i
select -assert-none yarra_xip/w:beat_read_word %co1 yarra_xip/w:beat_read_word %d yarra_xip/c:cache_ctrl %d
select -assert-count 1 yarra_xip/w:entry_read_entry yarra_xip/w:entry_read_word %u %co1 yarra_xip/c:fill_buffer %i
select -assert-none yarra_xip/w:entry_read_entry yarra_xip/w:entry_read_word %u %co1 yarra_xip/w:entry_read_entry yarra_xip/w:entry_read_word %u %d yarra_xip/c:fill_buffer %d
select -assert-count 1 yarra_xip/w:entry_read_data %co1 yarra_xip/c:axi_read %i
select -assert-none yarra_xip/w:entry_read_data %co1 yarra_xip/w:entry_read_data %d yarra_xip/c:axi_read %d
