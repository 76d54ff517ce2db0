diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -5,6 +5,7 @@
 decrypted lines in a 16 KB, 2-way cache of 32-byte lines. On a miss it requests the line from the octal flash
 controller, decrypts the two AES blocks of the line and returns the requested beats while it installs the
 plaintext. Software loads the two keys and controls the cache through an APB4 register block on its own clock.
+The first 4 KB of the window can hold a plaintext boot image, which is then served without decryption.
 
 This document gives everything that is visible at the ports and registers. The AES cipher follows FIPS 197 and
 the XTS mode follows IEEE 1619, Section 5, with a data unit of one 32-byte line.
@@ -133,7 +134,8 @@
 
 The response of a beat is SLVERR when either flash beat of its AES block carried an error (see Flash ports), or
 when the core was not enabled at the lookup of the beat's line (see Enable and disable). SLVERR beats carry zero
-data. Every other beat is OKAY and carries the plaintext of the current flash contents under the keys in force.
+data. Every other beat is OKAY and carries the plaintext of the current flash contents under the keys in force,
+or the flash contents as stored for a line of the boot image (see Plaintext boot image).
 
 Latency and rate
 ~~~~~~~~~~~~~~~~
@@ -262,7 +264,7 @@
    * - 0x00
      - CTRL
      - read/write
-     - bit 0 ENABLE, bit 1 INVALIDATE (write 1 to request, reads 0), bit 2 reserved (reads 0, writes ignored)
+     - bit 0 ENABLE, bit 1 INVALIDATE (write 1 to request, reads 0), bit 2 PLAIN_BOOT
    * - 0x04
      - STATUS
      - read only
@@ -280,6 +282,10 @@
 numbered as in FIPS 197, so the key 000102...0f of its Appendix C.1 has word 0 = 0x03020100. Key words honor
 ``apb_pstrb`` byte by byte. A write to CTRL with ``apb_pstrb[0]`` low changes nothing and is never refused.
 
+PLAIN_BOOT takes the written value only while CTRL.ENABLE reads 0, and that includes the write that sets ENABLE.
+While ENABLE is set, bit 2 of a CTRL write is ignored and the rest of the write is taken as usual, so a write
+of 0x0 then clears ENABLE and leaves PLAIN_BOOT set.
+
 STATUS.ENABLED is set while the core is enabled, as seen through a synchronizer, so it follows CTRL.ENABLE
 some time later. STATUS.INVALIDATING is set from an INVALIDATE request until the core has finished it or a
 reset has cleared it (see Clocks and resets).
@@ -297,11 +303,11 @@
 ------------------
 
 Software writes both keys while ENABLE is 0, sets ENABLE, and waits for STATUS.ENABLED. The core sees ENABLE
-rise through a synchronizer, copies both keys, derives the last round key of KEY1, and writes every tag of the
-cache invalid (256 sets, one per cycle). Only then does it report ENABLED. STATUS.ENABLED reads 1 in every read
-that ends at least 273 core cycles plus 5 ``clk_apb`` cycles after the CTRL write has ended (287 core cycles with
-``clk_apb`` at 50 MHz). AXI reads that reach the lookup once the core has seen ENABLE set wait until it is
-enabled.
+rise through a synchronizer, copies both keys and PLAIN_BOOT, derives the last round key of KEY1, and writes
+every tag of the cache invalid (256 sets, one per cycle). Only then does it report ENABLED. STATUS.ENABLED reads
+1 in every read that ends at least 273 core cycles plus 5 ``clk_apb`` cycles after the CTRL write has ended (287
+core cycles with ``clk_apb`` at 50 MHz). AXI reads that reach the lookup once the core has seen ENABLE set wait
+until it is enabled.
 
 When ENABLE falls, the core stops allocating. Every line of a burst that is looked up from then on returns
 SLVERR beats, so bursts in progress complete. Lines already in flight finish with the keys they started with.
@@ -311,10 +317,10 @@
 
 If ENABLE falls while the core is still enabling (this can happen through an APB reset), the sequence stops at
 once, and the next rise of ENABLE starts it again from the key copy. The core therefore never reports ENABLED
-with keys other than those held when ENABLE last rose.
+with keys or PLAIN_BOOT other than those held when ENABLE last rose.
 
-Keys can change only across a disable, and every enable empties the cache, so no line decrypted under old keys
-is returned after STATUS.ENABLED is set again.
+Keys and PLAIN_BOOT can change only across a disable, and every enable empties the cache, so no line decrypted
+under old keys, or served under an old PLAIN_BOOT, is returned after STATUS.ENABLED is set again.
 
 Invalidate
 ----------
@@ -329,6 +335,29 @@
 the request (see Clocks and resets) and makes the core start its wait and walk again. The disable that the
 reset causes then ends the walk as every disable does.
 
+Plaintext boot image
+--------------------
+
+The first 4 KB of the window (byte addresses 0x000000 to 0x000FFF, lines 0 to 127) can hold a boot image that
+is stored in flash as plaintext. When PLAIN_BOOT is in force, every line in that range is served as the flash
+controller delivers it. Its beats return the flash words, and the line is installed in the cache as it was
+read. Lines 128 and above are decrypted as usual. With PLAIN_BOOT clear, the whole window is decrypted.
+
+The core copies PLAIN_BOOT together with the keys when it sees ENABLE rise, and uses that copy until the next
+rise. Software therefore writes the keys and PLAIN_BOOT while ENABLE is 0, or sets PLAIN_BOOT in the write
+that sets ENABLE (CTRL = 0x5). To change the setting later, software clears ENABLE and, once STATUS.ENABLED
+has cleared, sets ENABLE again together with the new value. That enable empties the cache.
+
+The choice is made for each line by its line number (``axi_araddr[23:5]``, the number that goes out on
+``flash_req_line``). The boundary at 0x001000 is a 4 KB boundary, so a legal AXI4 burst lies wholly on one side
+of it. An INCR burst that crosses it anyway is served line by line (INCR of four 8-byte beats from 0x000FF0
+returns flash words for the first two beats and plaintext for the last two), and so is an INCR burst that
+wraps at 16 MB into line 0.
+
+A line of the boot image has the same hit and miss latency and the same sequential rate as a decrypted line,
+because it passes through the decrypt engine in the same number of cycles. Flash errors act as on any other
+line. The beats of an AES block in error return SLVERR with zero data, and the line is not kept in the cache.
+
 Requests that meet
 ------------------
 
