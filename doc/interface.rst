Yarra-XIP interface
===================

Yarra-XIP serves AXI4 reads of a 16 MB flash window whose contents are encrypted with XTS-AES-128. It keeps
decrypted lines in a 16 KB, 2-way cache of 32-byte lines. On a miss it requests the line from the octal flash
controller, decrypts the two AES blocks of the line and returns the requested beats while it installs the
plaintext. Software loads the two keys and controls the cache through an APB4 register block on its own clock.

This document gives everything that is visible at the ports and registers. The AES cipher follows FIPS 197 and
the XTS mode follows IEEE 1619, Section 5, with a data unit of one 32-byte line.
The 128-bit tweak value of a line is its line number (byte address bits [23:5], 0 at the window base).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 140 MHz (7.142 ns). AXI, flash and all cache logic.
   * - ``clk_apb``
     - APB clock, any frequency up to 50 MHz (20 ns), in any phase to ``clk_core``.
   * - ``rst_core_n``
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``rst_apb_n``
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer.

``clk_apb`` may be stopped between APB transfers. The core does not need it.

Each reset must be held low for at least 4 cycles of its own clock. That is long enough for the other clock
domain to see the change of every signal that crosses (a 4-cycle APB reset lasts at least 80 ns, or 11 core
cycles). Both resets may be asserted in any order and overlap in any way.

While a domain is in reset and for the two cycles of its reset synchronizer after release, its ports accept
nothing. ``axi_arready``, ``flash_rsp_ready``, ``flash_req_valid`` and ``axi_rvalid`` are low during a core
reset, and ``axi_arready`` and ``flash_rsp_ready`` rise at the third ``clk_core`` edge after ``rst_core_n``
rises. ``apb_pready`` is low during an APB reset and rises at the fifth ``clk_apb`` edge after ``rst_apb_n``
rises, because the STATUS synchronizers must hold the core's values before the first access is decided. A
master should wait for the ready signal rather than count cycles after reset.

A core reset also holds the APB side of the invalidate handshake, which two ``clk_apb`` flops release. A write
to CTRL with INVALIDATE set waits with ``apb_pready`` low while that side is held. It waits during a core reset,
and after it until its access phase can end at the fourth ``clk_apb`` edge after ``rst_core_n`` rises, whether
``clk_apb`` ran during the reset or was stopped. It then completes and runs like any other INVALIDATE. Every
other APB access keeps its timing during and after a core reset. A master that writes INVALIDATE while the core
is held in reset therefore holds the APB bus until the reset ends. A write whose access phase has already begun
with ``apb_pready`` high when the core reset is asserted completes and has no effect. No line cached before the
reset is returned after it anyway, because the enable that follows writes every tag invalid.

A core reset alone clears the fill buffers, the AR and R queues and the LRU state, and abandons flash requests in
flight. The flash controller and the bus matrix port must therefore be reset together with the core. The tags are
not cleared by the reset. They are written invalid by the walk that every enable runs. If ENABLE is set when the
core leaves reset, the core copies the keys again and re-enables by itself (see Enable and disable). Reads
accepted meanwhile, from the first cycle that ARREADY allows, wait for ENABLED. If ENABLE is clear, they are
answered with SLVERR.

Either reset alone also clears the INVALIDATE request on both sides, so STATUS.INVALIDATING reads 0 during and
after it until the next INVALIDATE write completes.

An APB reset alone clears CTRL, the keys and the APB side of every crossing. The core sees ENABLE fall and
disables exactly as if software had cleared it. STATUS holds the core's state again before the first access
after the reset is taken, so STATUS.ENABLED reads 1 while the core is still draining.

AXI read port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``axi_arid``
     - 8
     - in
     - Read ID, returned on ``axi_rid``
   * - ``axi_araddr``
     - 24
     - in
     - Byte address in the flash window
   * - ``axi_arlen``
     - 8
     - in
     - Beats less one
   * - ``axi_arsize``
     - 3
     - in
     - Bytes per beat, 1 to 8 (0 to 3)
   * - ``axi_arburst``
     - 2
     - in
     - FIXED (0), INCR (1), WRAP (2)
   * - ``axi_arvalid``, ``axi_arready``
     - 1
     - in, out
     - AR handshake
   * - ``axi_rid``
     - 8
     - out
     - ID of the burst
   * - ``axi_rdata``
     - 64
     - out
     - Read data
   * - ``axi_rresp``
     - 2
     - out
     - OKAY (0) or SLVERR (2)
   * - ``axi_rlast``
     - 1
     - out
     - Last beat of the burst
   * - ``axi_rvalid``, ``axi_rready``
     - 1
     - out, in
     - R handshake

The handshakes follow AXI4. ``axi_arready`` is high whenever the core is out of reset and fewer than four
bursts are waiting to be cut into lines. A burst leaves that queue when its last line has been offered for
lookup, which is at the latest one cycle after its last beat has been taken. Once ``axi_rvalid`` is high, the R outputs hold until the beat is taken.

Bursts are answered strictly in AR order, whatever their IDs. Every beat of a burst returns the whole 64-bit word
of the line that contains the beat's address. Byte k of a line (address line_base + k) is in word k / 8 at bits
[8(k mod 8)+7 : 8(k mod 8)], the usual little-endian lane order. Beat addresses follow AXI4:

* INCR: 1 to 256 beats. The first beat is at ``axi_araddr``, and each later beat at the next address aligned to
  the size. An unaligned start address returns the word that holds it. The address wraps at 16 MB, and an INCR
  burst that crosses a 4 KB boundary (illegal in AXI4) is served as if it were legal.
* WRAP: 2, 4, 8 or 16 beats. The addresses wrap within a block of (beats x size) bytes aligned to that size. An
  unaligned start address is taken as aligned down to the size.
* FIXED: every beat returns the word of ``axi_araddr``. A FIXED burst of more than 16 beats (illegal in AXI4)
  is served as if it were legal.
* Narrow sizes (1, 2 or 4 bytes) give several beats from one word, and each returns the whole word.

A request that this block does not support is answered with ARLEN+1 beats of SLVERR and zero data and makes no
flash request. These are ARBURST = 3, a WRAP burst whose length is not 2, 4, 8 or 16, and ARSIZE of 4 or more,
which cannot be expressed on a 64-bit bus.

The response of a beat is SLVERR when either flash beat of its AES block carried an error (see Flash ports), or
when the core was not enabled at the lookup of the beat's line (see Enable and disable). SLVERR beats carry zero
data. Every other beat is OKAY and carries the plaintext of the current flash contents under the keys in force.

Latency and rate
~~~~~~~~~~~~~~~~

Latencies are counted in ``clk_core`` cycles between handshake edges, with ``axi_rready`` held high and nothing
else in progress.

.. list-table::
   :header-rows: 1

   * - Figure
     - From
     - To
     - Limit
   * - Hit latency
     - AR handshake of a burst whose first line is cached
     - R handshake of its first beat
     - 5
   * - Miss latency
     - Flash handshake of the last ciphertext beat of the critical block
     - R handshake of the first beat of that block
     - 14
   * - Sequential miss rate
     - Sustained reads of consecutive uncached lines, flash beats back to back
     - Average interval between line completions on R
     - 22

The critical block is the block that holds the first beat of the burst. It is decrypted first, so a burst that
starts in the upper half of a line (WRAP 4 at offset 0x18, say) waits only for its own block.

The miss latency needs the line's tweak to be ready when the critical block arrives. The tweak encryptor takes
12 cycles per line in this build (16 S-box columns), and starts when the line is requested. The 14-cycle bound
therefore holds when the last beat of the critical block is accepted at least 11 cycles after the flash request
handshake. A 200 MB/s flash that continues a sequential read needs about 11 cycles for two beats, so the bound
holds for it. With a faster flash the engine waits for the tweak, and the latency grows by the difference.

At most four lines are looked up ahead of R, so misses reach the flash early. Sustained sequential misses are
limited by the decrypt engine, which takes 11 cycles for each AES block.

Flash ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``flash_req_valid``, ``flash_req_ready``
     - 1
     - out, in
     - Line request handshake
   * - ``flash_req_line``
     - 19
     - out
     - Line address (byte address bits [23:5])
   * - ``flash_rsp_valid``, ``flash_rsp_ready``
     - 1
     - in, out
     - Ciphertext stream handshake
   * - ``flash_rsp_data``
     - 64
     - in
     - Ciphertext word
   * - ``flash_rsp_last``
     - 1
     - in
     - High on the fourth beat of a line
   * - ``flash_rsp_error``
     - 1
     - in
     - The beat is in error

Both interfaces are valid/ready streams. ``flash_req_valid`` and ``flash_req_line`` hold until the request is
taken. The block requests whole lines, one request for each line that misses, in the order of the misses.

The flash controller answers the requests in order, four beats each, lowest address first. Beat i carries word i
of the line in the lane order above. ``flash_rsp_ready`` is high whenever the core is out of reset, because every
outstanding request owns a fill-buffer entry. The block counts the beats itself. A beat whose
``flash_rsp_last`` does not match its position (high on the fourth beat only) is taken as carrying an error.

An error marks the AES block that holds the beat. Beats of that block return SLVERR, beats of the other block of
the line stay OKAY, and a line with any error is not kept in the cache, so a later read asks the flash again.
A read that reaches the lookup while the errored fill is still held for earlier readers may join it and then
gets the same responses. Which of the two happens is free.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 6 (bits [7:2])
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_pstrb``
     - 4
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out

The slave follows APB4. ``apb_pready`` is high in every access phase outside an APB reset, except for a write
to CTRL with INVALIDATE set during a core reset and up to the fourth ``clk_apb`` edge after it (see Clocks and
resets).
``apb_prdata`` is zero except in the access phase of a read of CTRL or STATUS.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - read/write
     - bit 0 ENABLE, bit 1 INVALIDATE (write 1 to request, reads 0), bit 2 reserved (reads 0, writes ignored)
   * - 0x04
     - STATUS
     - read only
     - bit 0 ENABLED, bit 1 INVALIDATING
   * - 0x10 to 0x1C
     - KEY1 words 0 to 3
     - write only, reads 0
     - Data key (decryption)
   * - 0x20 to 0x2C
     - KEY2 words 0 to 3
     - write only, reads 0
     - Tweak key

Unused bits read 0. Word k of a key holds key bytes 4k to 4k+3, byte 4k+j in bits [8j+7:8j]. Key bytes are
numbered as in FIPS 197, so the key 000102...0f of its Appendix C.1 has word 0 = 0x03020100. Key words honor
``apb_pstrb`` byte by byte. A write to CTRL with ``apb_pstrb[0]`` low changes nothing and is never refused.

STATUS.ENABLED is set while the core is enabled, as seen through a synchronizer, so it follows CTRL.ENABLE
some time later. STATUS.INVALIDATING is set from an INVALIDATE request until the core has finished it or a
reset has cleared it (see Clocks and resets).

A write is refused with ``apb_pslverr`` and changes nothing in these cases:

* the address is not one of the registers above (reads of such addresses also give PSLVERR and zero data),
* a write to STATUS,
* a write to a key word while CTRL.ENABLE or STATUS.ENABLED is set,
* a write to CTRL that changes ENABLE while STATUS.ENABLED differs from CTRL.ENABLE (the last change is not yet
  taken),
* a write to CTRL with INVALIDATE set while STATUS.INVALIDATING is set.

Enable and disable
------------------

Software writes both keys while ENABLE is 0, sets ENABLE, and waits for STATUS.ENABLED. The core sees ENABLE
rise through a synchronizer, copies both keys, derives the last round key of KEY1, and writes every tag of the
cache invalid (256 sets, one per cycle). Only then does it report ENABLED. STATUS.ENABLED reads 1 in every read
that ends at least 273 core cycles plus 5 ``clk_apb`` cycles after the CTRL write has ended (287 core cycles with
``clk_apb`` at 50 MHz). AXI reads that reach the lookup once the core has seen ENABLE set wait until it is
enabled.

When ENABLE falls, the core stops allocating. Every line of a burst that is looked up from then on returns
SLVERR beats, so bursts in progress complete. Lines already in flight finish with the keys they started with.
STATUS.ENABLED falls once every fill-buffer entry is free and R has taken the last beat of every line that was
looked up before the core saw ENABLE fall. Beats of lines looked up later do not hold it. While disabled, every
read is answered with SLVERR beats.

If ENABLE falls while the core is still enabling (this can happen through an APB reset), the sequence stops at
once, and the next rise of ENABLE starts it again from the key copy. The core therefore never reports ENABLED
with keys other than those held when ENABLE last rose.

Keys can change only across a disable, and every enable empties the cache, so no line decrypted under old keys
is returned after STATUS.ENABLED is set again.

Invalidate
----------

Writing INVALIDATE empties the cache, for example after the flash contents have changed. The request crosses to
the core, which stops allocating, waits until every fill-buffer entry is free, and then writes all 256 sets
invalid, one per cycle. STATUS.INVALIDATING stays set until then. A read that is accepted after
STATUS.INVALIDATING has cleared returns only data read from flash after the INVALIDATE write. Hits on lines
that are already looked up continue during the invalidate, and misses wait for it to finish. A miss that waits
for an invalidate returns SLVERR if the core sees ENABLE fall first. While the core is disabled an invalidate
completes at once, because the next enable empties the cache anyway. An APB reset during an invalidate clears
the request (see Clocks and resets) and makes the core start its wait and walk again. The disable that the
reset causes then ends the walk as every disable does.

Requests that meet
------------------

Several requests can involve one line, set, fill-buffer entry or macro. The outcome is as follows.

* Two bursts that read the same line are both answered with the line's data, in AR order. Whether the second
  hits, joins the first one's fill or waits is not visible except in timing.
* A read of a line that is cached issues no flash request. A line leaves the cache only through a miss in its
  set, an invalidate or an enable. In a set with no fill and no cached line awaiting R, a miss replaces the least
  recently used way (the way not most recently hit or allocated to a fill, even one that ended in error). While
  a way is being filled, or holds a line that a queued burst has hit but not yet read, the miss takes the other
  way or waits, so the choice of way is free under contention, but a line that a queued burst has hit is never
  replaced before it has been read.
* A burst whose lookups straddle a change of ENABLE or an invalidate gets, for each line, the outcome of the
  state at that line's lookup. Which lines fall on which side is free.
* A lookup never uses tags that another request has changed after they were read. When a fill writes the tags
  of a set, a lookup of that set waits for it.
* Key and CTRL writes are refused while a previous ENABLE change or INVALIDATE is still in progress, as listed
  under APB registers.

Scan
----

``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]`` serve full scan: eight chains on
``clk_core`` and one on ``clk_apb``. In functional use ``scan_en`` and ``scan_mode`` must be held low. In
``scan_mode`` the reset synchronizers are bypassed and the resets act directly. Full scan can shift the keys and
round keys out of the chains, so the chip must reset the block on every entry into test mode.
