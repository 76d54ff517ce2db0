diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -316,9 +316,10 @@
     return int.from_bytes(line_bytes[offset:offset + 8], "little")
 
 
-def read(flash, araddr, arlen, arsize, arburst, arid=0x5C, errors=None, disabled=False, strict=True):
+def read(flash, araddr, arlen, arsize, arburst, arid=0x5C, errors=None, disabled=False, strict=True,
+         plain_boot=False):
     return model.read_burst(flash, KEY1_WORDS, KEY2_WORDS, arid, araddr, arlen, arsize, arburst,
-                            errors=errors, disabled=disabled, strict=strict)
+                            errors=errors, disabled=disabled, strict=strict, plain_boot=plain_boot)
 
 
 @pytest.mark.parametrize("araddr, arlen, arsize, arburst", [
@@ -439,3 +440,81 @@
     beats = read(flash, 0xFF0, 3, 3, model.INCR, strict=False)
     assert [b.rresp for b in beats] == [model.OKAY] * 4
     assert [b.rdata for b in beats] == [word_at(plaintext, a) for a in (0xFF0, 0xFF8, 0x1000, 0x1008)]
+
+
+# Plaintext boot image
+
+def cipher_word_at(flash, address):
+    line_bytes = flash[address >> 5]
+    offset = address & 0x18
+    return int.from_bytes(line_bytes[offset:offset + 8], "little")
+
+
+def test_boot_range():
+    assert model.BOOT_LINES * model.LINE_BYTES == 4096
+    assert model.is_boot_line(0)
+    assert model.is_boot_line(0x7F)
+    assert not model.is_boot_line(0x80)
+    assert not model.is_boot_line(model.LINE_MASK)
+
+
+@pytest.mark.parametrize("araddr, arlen, arsize, arburst", [
+    (0x000, 3, 3, model.INCR),
+    (0x018, 3, 3, model.WRAP),
+    (0xFE0, 3, 3, model.INCR),
+    (0x7E, 7, 1, model.WRAP),
+    (0x02A, 5, 1, model.FIXED),
+])
+def test_boot_lines_return_flash_bytes(araddr, arlen, arsize, arburst):
+    flash, plaintext = make_flash(range(128))
+    beats = read(flash, araddr, arlen, arsize, arburst, plain_boot=True)
+    addresses = model.beat_addresses(araddr, arlen, arsize, arburst)
+    for beat, address in zip(beats, addresses):
+        assert beat.rresp == model.OKAY
+        assert beat.rdata == cipher_word_at(flash, address)
+        assert beat.rdata != word_at(plaintext, address)
+
+
+def test_boot_bit_clear_decrypts_boot_lines():
+    flash, plaintext = make_flash([0, 0x7F])
+    beats = read(flash, 0xFE0, 3, 3, model.INCR)
+    assert [b.rdata for b in beats] == [word_at(plaintext, a) for a in (0xFE0, 0xFE8, 0xFF0, 0xFF8)]
+
+
+def test_boot_range_ends_at_4k():
+    # Line 0x7F is the last plaintext line, and the page crossing reaches line 0x80
+    flash, plaintext = make_flash([0x7F, 0x80])
+    beats = read(flash, 0xFF0, 3, 3, model.INCR, strict=False, plain_boot=True)
+    assert [b.rdata for b in beats] == [cipher_word_at(flash, 0xFF0), cipher_word_at(flash, 0xFF8),
+                                        word_at(plaintext, 0x1000), word_at(plaintext, 0x1008)]
+
+
+def test_boot_range_after_window_wrap():
+    flash, plaintext = make_flash([model.LINE_MASK, 0])
+    beats = read(flash, 0xFFFFF8, 1, 3, model.INCR, strict=False, plain_boot=True)
+    assert [b.rdata for b in beats] == [word_at(plaintext, 0xFFFFF8), cipher_word_at(flash, 0)]
+
+
+def test_boot_line_errors_and_disable():
+    flash, _ = make_flash([3])
+    beats = read(flash, 0x60, 3, 3, model.INCR, errors={3: 0b0100}, plain_boot=True)
+    assert [b.rresp for b in beats] == [model.OKAY, model.OKAY, model.SLVERR, model.SLVERR]
+    assert [b.rdata for b in beats] == [cipher_word_at(flash, 0x60), cipher_word_at(flash, 0x68), 0, 0]
+    beats = read(flash, 0x60, 1, 3, model.INCR, disabled=True, plain_boot=True)
+    assert all((b.rresp, b.rdata) == (model.SLVERR, 0) for b in beats)
+
+
+def test_ctrl_plain_boot_writes():
+    enable = model.CTRL_ENABLE
+    plain = model.CTRL_PLAIN_BOOT
+    # Taken while ENABLE is 0, also in the write that sets ENABLE
+    assert model.ctrl_after_write(0, plain) == plain
+    assert model.ctrl_after_write(0, plain | enable) == plain | enable
+    assert model.ctrl_after_write(plain, 0) == 0
+    # Held while ENABLE is 1, also in the write that clears ENABLE
+    assert model.ctrl_after_write(enable, plain | enable) == enable
+    assert model.ctrl_after_write(plain | enable, enable) == plain | enable
+    assert model.ctrl_after_write(plain | enable, 0) == plain
+    # INVALIDATE reads 0, and a write with PSTRB[0] low changes nothing
+    assert model.ctrl_after_write(0, model.CTRL_INVALIDATE | plain) == plain
+    assert model.ctrl_after_write(0, plain | enable, pstrb=0b1110) == 0
diff -ruN a/model/yarra_xip.py b/model/yarra_xip.py
--- a/model/yarra_xip.py
+++ b/model/yarra_xip.py
@@ -13,6 +13,14 @@
 OKAY = 0
 SLVERR = 2
 
+# CTRL fields
+CTRL_ENABLE = 1 << 0
+CTRL_INVALIDATE = 1 << 1
+CTRL_PLAIN_BOOT = 1 << 2
+
+# Lines of the plaintext boot image, the first 4 KB of the window
+BOOT_LINES = 128
+
 
 class IllegalRequest(ValueError):
     pass
@@ -258,6 +266,27 @@
     return [int.from_bytes(line_bytes[8 * w:8 * w + 8], "little") for w in range(4)]
 
 
+def is_boot_line(line):
+    return 0 <= line < BOOT_LINES
+
+
+# CTRL
+
+def ctrl_after_write(ctrl, wdata, pstrb=0xF):
+    """CTRL as read back after a write that the block takes.
+
+    PLAIN_BOOT changes only while ENABLE reads 0, so a write that sets ENABLE
+    may set it too. INVALIDATE always reads 0.
+    """
+    if not pstrb & 1:
+        return ctrl
+    if ctrl & CTRL_ENABLE:
+        plain_boot = ctrl & CTRL_PLAIN_BOOT
+    else:
+        plain_boot = wdata & CTRL_PLAIN_BOOT
+    return (wdata & CTRL_ENABLE) | plain_boot
+
+
 # AXI4 read bursts
 
 @dataclass(frozen=True)
@@ -331,7 +360,7 @@
 
 
 def read_burst(flash, key1, key2, arid, araddr, arlen, arsize, arburst,
-               errors=None, disabled=False, strict=True):
+               errors=None, disabled=False, strict=True, plain_boot=False):
     """Return the R beats of one AR request.
 
     flash maps a line number to its 32 ciphertext bytes. errors maps a line
@@ -341,6 +370,8 @@
     block does not support. strict=False answers it as the block does: an
     unsupported request (ARSIZE above 3, ARBURST 3, a WRAP length other than
     2, 4, 8 or 16) gets ARLEN+1 SLVERR beats, and the rest are served.
+    plain_boot is PLAIN_BOOT as the core copied it at the last enable: a line
+    of the boot image then returns its flash bytes without decryption.
     """
     check_fields(arid, araddr, arlen, arsize, arburst)
     refused = not strict and unsupported(arlen, arsize, arburst)
@@ -365,6 +396,9 @@
         if line not in plaintext:
             if line not in flash:
                 raise KeyError(f"flash image has no line 0x{line:05x}")
-            plaintext[line] = line_words(decrypt_line(key1, key2, line, flash[line]))
+            if plain_boot and is_boot_line(line):
+                plaintext[line] = line_words(flash[line])
+            else:
+                plaintext[line] = line_words(decrypt_line(key1, key2, line, flash[line]))
         beats.append(RBeat(arid, plaintext[line][word], OKAY, last))
     return beats
