Yarra-XIP implementation plan
=============================

Yarra-XIP is a read-only, decrypting execute-in-place cache. It sits between a microcontroller's bus matrix and
its octal flash controller and serves AXI4 reads of a 16 MB window whose contents are encrypted with
XTS-AES-128 (FIPS 197, IEEE 1619). Decrypted lines are kept in a 16 KB, 2-way cache of 32-byte lines. A miss
requests the line from the flash controller, decrypts its two AES blocks and installs the plaintext while the
requested beats go out on R. The block is implemented flat on IHP SG13G2 at 140 MHz, with ten SRAM macros.
What is seen at the ports and registers is specified in the interface document (doc/interface.rst).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - AXI read slave
     - ``axi_read``
     - clk_core
     - AR queue of 4 bursts, splitter of bursts into line segments, R beat sequencer and output registers
   * - Cache
     - ``cache_ctrl``
     - clk_core
     - lookup pipeline, tag compare, LRU, pins, victim choice, macro control, read capture and select,
       install, enable sequence and invalidate walk
   * - Fill buffers
     - ``fill_buffer``
     - clk_core
     - 4 entries with line, victim way, critical block, error flags, four data beats (ciphertext, then
       plaintext) and tweak; flash request and stream ports
   * - Tweak encryptor
     - ``tweak_encrypt``
     - clk_core
     - forward AES-128 with ``SBOX_COLUMNS`` S-boxes and an on-the-fly forward key schedule
   * - Decrypt engine
     - ``decrypt_engine``
     - clk_core
     - one inverse round per cycle, on-the-fly inverse key schedule from K10, tweak XOR on input and output
   * - APB slave
     - ``apb_regs``
     - clk_apb
     - CTRL, STATUS, KEY1 and KEY2, crossings to and from clk_core

The top is ``yarra_xip``. SRAMs (``sram_data``, ``sram_tag``), clock gates (``clock_gate``), synchronizers
(``sync_bit``) and reset synchronizers (``reset_sync``) sit behind wrappers.

Sizing parameter
~~~~~~~~~~~~~~~~

``SBOX_COLUMNS`` sets the number of S-boxes in the tweak encryptor. One tweak takes 10 x 16 / ``SBOX_COLUMNS``
+ 2 cycles, which is 42 at 4 columns, 22 at 8 and 12 at 16. Only 8 and 16 keep up with the line rate of 22
cycles. We build with 16 columns. At 8 columns the tweak is ready 22 cycles after the request, so the 14-cycle
miss latency would hold only for a flash whose first beat comes at least 21 cycles after the request. A
200 MB/s octal flash that continues a sequential read delivers the first block in about 11 cycles, and the miss
latency of an isolated sequential miss would then be about 22 cycles. At 16 columns the tweak is ready after 12
cycles and the bound holds for such a flash. Eight columns would save about 1,500 cells (run R1), which does
not bring the design near the planned size below, so the latency decides.

Planned size
~~~~~~~~~~~~

The plan estimated about 27,500 synthesized and 32,000 placed cells. Synthesis of the RTL at commit 1de93ba
gives 41,017 cells once the floorplan has removed ABC's buffers and merged the SRAM tie cells, and placement
brings that to about 52,000. The table counts every cell under the unit whose registers it feeds. Logic that feeds registers of
several units is counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Flops
     - Main reason for the difference
   * - ``decrypt_engine``
     - 9,500
     - 14,838
     - 523
     - 20 S-boxes (16 inverse in the round, 4 forward in the key schedule) and a 128-bit InvMixColumns mapped
       for area are larger than estimated, and the round key has an InvMixColumns of its own (about 1,300
       cells), which takes one XOR level off the round loop
   * - ``tweak_encrypt``
     - 5,500
     - 7,959
     - 522
     - 16 S-box columns instead of 8 (see above)
   * - ``fill_buffer``
     - 5,000
     - 7,193
     - 1,802
     - four entries of 256 data bits, a 128-bit tweak, line and state
   * - ``axi_read``
     - 1,800
     - 5,724
     - 688
     - the R beat select, which picks a 64-bit word from the two captured ways or an entry's plaintext, feeds
       the R registers and so counts here; the plan put it under the cache and the fill buffers
   * - ``cache_ctrl``
     - 4,000
     - 1,982
     - 902
     - the read select counts under ``axi_read``
   * - ``apb_regs``
     - 1,200
     - 397
     - 273
     - the key registers are flops with little logic
   * - logic shared by several units
     -
     - 2,154
     -
     -
   * - SRAM inputs (address and data selects, tie cells)
     -
     - 523
     -
     - one tie cell for up to eight tied SRAM pins
   * - top, synchronizers, other tie cells
     -
     - 247
     - 40
     -

After synthesis the flow adds, in run R5 at global routing: about 7,700 repair buffers, most of them because
Liberty allows a fanout of 8 and the 128-bit selects and enables fan out far wider, 1,734 clock-tree cells, 449
channel buffers, 282 port buffers, 147 hold buffers and 128 antenna diodes, for 50,360 placed cells. With the
wire estimates scaled to sign-off's extraction (run R8), repair adds about 1,900 more, and global routing ends
at 51,908 placed cells. The estimate is therefore replaced by about 52,000 placed cells. The design is neither
padded nor cut to reach the estimate.

Data flow
---------

**Hit.** The AR handshake registers the burst at edge 0. At edge 1 the set index (ARADDR[12:5]) reaches both tag
macros and the two data macros of the first beat, one per way. At edge 2 both tags and both data words are
captured in flops beside the macro pins. In the next cycle the tag compare selects the way, and the word is loaded
into the R output register at edge 3. The first beat is taken at edge 4, against a limit of 5.

**Miss.** The lookup allocates a free fill-buffer entry, or joins the entry that already holds the line. The
victim is the LRU way among the ways that no live entry holds and that no line awaiting R uses. Its tag is
written invalid at the allocation. The entry requests the line from the flash and starts the tweak encryptor in
the same cycle. When both beats of the critical block are in and the tweak is ready, the engine loads C xor T xor
K10, runs ten inverse rounds, and loads P into its output register 11 cycles later. That register writes the
block into the two half macros of its way, writes the plaintext back into the entry and feeds R. With the last
ciphertext beat at edge t, the first plaintext beat is taken on R at edge t+13, against a limit of 14.

**Throughput.** The engine takes a block every 11 cycles, so a line every 22. The tweak encryptor at 16 columns
needs 12 cycles per line and the four entries let requests run ahead, so the engine sets the sustained rate of
22 cycles per line. A 200 MB/s flash needs 22.4.

**Lookups.** Only one lookup is between its tag read and its decision at any time, and no tag write other than
the decision's own happens in that window. A lookup therefore never acts on tags that changed after it read them.
A lookup takes two or three cycles, so it stays ahead of R, which needs four cycles for a full line.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``data_w{0,1}_b{0,1}_h{0,1}``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - way, block and half of every set
   * - ``tag_w{0,1}``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - 11-bit tag and valid bit per set and way

The ten macros take 0.802 mm2. At the slow corner the macros' clock-to-output is 5.15 to 5.46 ns and their
input hold time is up to 1.38 ns. Every A_DOUT is therefore captured in a flop near its pin with no logic in
between, and the macros are clocked about 0.5 ns ahead of the registers' mean clock arrival. That early clock
adds 0.5 ns to the read path and covers most of the hold time, and costs 0.5 ns on write and address setup,
which have over 3 ns to spare.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 7.142 ns (140 MHz)
     - everything but the APB slave
   * - clk_apb
     - 20 ns (50 MHz), asynchronous to clk_core
     - APB slave and key registers

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - clk_core 7.142 ns, clk_apb 20 ns
     - scan_en = 0, scan_mode = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - scan_en = 1, scan_mode = 1

ENABLE and the INVALIDATE request toggle cross from clk_apb to clk_core through two-flop synchronizers, and
ENABLED and the invalidate done toggle cross back the same way. Both toggles are cleared by either reset,
through a reset synchronizer in each domain, so a reset of one side leaves them equal. Only clk_apb edges
release the APB side after a core reset, and clk_apb may be stopped then, so a CTRL write that sets INVALIDATE
waits with PREADY low until the APB side is out of reset. In scan mode each side takes only its own reset, so
no reset path crosses between the clocks while shifting. The keys cross as held
data: they are written only while the core is disabled and copied by the core on the rising edge of its
synchronized ENABLE. These paths and the asynchronous resets are bounded with a maximum delay of 7.0 ns.

Scan is mux-D (sg13g2_sdfrbpq_1) with eight chains on clk_core and one on clk_apb. Register banks with a common
enable are gated with sg13g2_slgcp_1, whose test enable is scan_en. In scan_mode the reset synchronizers pass
the reset pins straight through.

Floorplan
---------

The die is a 1.6:1 rectangle with its long edge north. The core sits inside with margins of 15 um north and
south and 24 um east and west. Its area follows from 52% utilization of the macros and the standard cells.
With an estimate of 0.60 mm2 of cells the core is (0.802 + 0.60) / 0.52 = 2.70 mm2, which gives a die of about
2,125 x 1,328 um. The floorplan stage recomputes the outline from the synthesized area after ABC's buffers are
removed. The first full synthesis (run R1 in runs/) gave a die of 2116.80 x 1323.00 um and a core of
2068.80 x 1292.76 um, with 51.5% utilization at the floorplan. The outline is frozen at RTL freeze (below).

The data macros stand in two stacks of four against the west and east core edges, half 0 west and half 1 east.
In a stack, the macros face each other in pairs across a 100 um pin channel, and the pairs sit back to back
20 um apart, so a stack is 4 x 118.78 + 2 x 100 + 20 = 695 um high. A channel holds the two macros of one
block and half, way 0 below and way 1 above, so every write-data bit lands on two pins a channel apart and the
way select of a beat happens in the channel. Between the stacks a corridor of about 508 um carries the write
data down and the read data up. The macros block Metal1 to Metal4, so no vertical route can cross them. The tag
macros sit 15 um above the stacks either side of the corridor mouth, pins north. Every macro keeps at least
10 um from any other, because their Metal4 supply pins run to their edges.

Because no route crosses a macro, a wire between the two channels of a stack, or between a channel and the
area above its stack, has to go round through the corridor, and the global router does not find such long
detours. Cells in a channel are therefore kept to a 15 um band beside each row of pins, for the capture flops,
antenna diodes and hold buffers, and the middle of the channel is blocked. A net that still reaches two parts of
a stack gets a buffer at the mouth of each channel it reaches, so that its trunk runs in the corridor (run R4).

The logic band above the macros holds the units in data-flow order, west to east: APB, AXI read, R stage and
cache control, decrypt engine over the corridor mouth, fill buffers and tweak encryptor. A partial placement
blockage of about 30% over the engine's output register and the fill buffer's block select keeps room for the
functional ECO.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8179ce4, the RTL of run R3, which later runs have not changed. Its synthesis gives
82,755 cells, of which 43,147 are ABC buffers that the floorplan removes, and 578,959 um2 of cells beside the
0.802 mm2 of macros. At 52% utilization and 1.6:1 that sets the die at 2116.80 x 1323.00 um and the core at
2068.80 x 1292.76 um (51.62%, with a whole number of rows and sites). From now on an RTL change needs a reason
from a report, a review finding or a failing test, and the run record that follows it names that reason.

Pins
----

The north edge carries 213 pins, west to east: AR, R, flash request, flash stream, each bus in bit order. The
west edge carries APB, clocks, resets and scan (103 pins). Every AXI and flash port is registered near its pin.

Power grid
----------

Metal1 followpins feed the rows. TopMetal1 stripes run north to south and are the block's supply pins. Metal5
stripes run east to west over the macros and cross their Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
Nothing is drawn on TopMetal2, which belongs to the chip.

Timing budgets at the slow corner
---------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Available
   * - Engine round: state, InvShiftRows, InvSubBytes, key add, InvMixColumns, load select
     - 5.3 ns
     - 6.6 ns
   * - A_DOUT to capture flop, macro clock 0.5 ns early
     - 5.7 ns
     - 7.1 ns
   * - Engine output to A_DIN, up to 1.5 mm
     - 2.0 ns
     - 6.1 ns
   * - Tag capture, compare, way select, beat select, R register
     - 4.7 ns
     - 6.6 ns
   * - AXI input to first register
     - 0.5 ns
     - 3.7 ns
   * - AR register to A_ADDR, macro clock 0.5 ns early
     - 1.5 ns
     - 4.9 ns

The available time is the period of 7.142 ns less 0.21 ns of setup uncertainty and a 5% derate.

Transition limit
----------------

The SDC holds every pin to a transition of 1.0 ns (``set_max_transition``), so that every repair step of the
flow works to it and sign-off checks it. The kit's own limit is 2.507 ns, the last point of its tables, whose
points above 0.6 ns are 0.641, 1.263 and 2.507 ns. A gate's delay grows with its load at about three quarters
of the rate of its output transition (NAND3_1 at the slow corner: 9.9 ns/pF of delay, 13 ns/pF of transition),
so a 10% change of load moves a stage's delay by about 0.076 times its transition. A net at 2.4 ns, which two
builds of one commit routed 10% apart, therefore moved its path by 0.22 ns (run R19). At 1.0 ns the same change
costs under 0.08 ns a net, every slew stays below the 1.263 ns table point, and the limit is 14% of the
7.142 ns period. A flop's setup time at the slow corner also grows with the transition at D (sg13g2_sdfrbpq_1:
0.39 ns at 0.52 ns, 0.51 ns at 1.26 ns, 0.64 ns at 2.51 ns), which the limit caps.

Repair before routing works to 90% of the limit (``repair_design -slew_margin 10``), because routed wires come
out longer than the placement estimate, and the timing ECO stages on the routed database work to 80%.

Setup margin
------------

The timing ECO stages on the routed database repair setup on the parasitics that sign-off extracts, to a
target of 0 ns with repair working to 0.1 ns above it, and keep no fixed margin beyond that. A fixed margin
would have to cover the difference between two builds of one commit at the point where it is applied. Two
clean builds of one commit on two machines (runs R17 and R19) parted at the repair after the clock trees, and
their routed layouts differed by 0.26 ns of setup WNS before the functional timing ECO (+0.107 ns and
-0.154 ns). The ECO revision, which then had no repair after its own routing, differed by 0.110 ns (R18
+0.068 ns, R19 -0.042 ns) and failed on the second machine. After the timing ECO the two base builds signed
off at +0.109 ns and +0.105 ns, 0.004 ns apart, because each build repairs its own layout, and each stage's
own reading lay within 0.002 ns of sign-off's and on its safe side (R17 +0.107 against +0.109 ns, R19 +0.105
against +0.105 ns).

The variation between builds is therefore taken by a repair on each build, not by a margin: the ECO revision
repairs after its routing as the base does (stage 7_3_repair, on the nets that the ECO changed or rerouted),
and the margin that a repair would need for itself is its reading against sign-off's, which these runs put at
0.002 ns on the safe side. The transition limit above keeps the rest small, because it bounds how far one
net's routing can move a path. Each run's record gives the slack that its repairs leave and relates it to the
0.004 ns that the two repaired builds differed by.
