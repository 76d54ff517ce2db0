Yarra-XIP integration notes
===========================

Yarra-XIP is placed in the microcontroller's top level as a hard block. The octal flash controller abuts its
north edge, and its AXI read port comes from the bus matrix across a channel. Every signal pin is on the north
or west edge, the supplies are TopMetal1 stripes, and everything on TopMetal2 belongs to the chip. What the
ports and registers do is specified in the interface document. Measured figures below name the run that
measured them, and the record of that run has the detail.

Run R24 built both revisions of release 1.4 from an empty build folder and signed both off. The views of
release 1.4 come from R24's build. The ECO revision is built on the base's routed database by the same flow
(see ECO revision below).

Outline and pins
----------------

The outline is a 1.6:1 rectangle with its long edge north. It was fixed at RTL freeze and is the same in both
revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2116.80 x 1323.00 um (2.80 mm2)
   * - Core
     - 2068.80 x 1292.76 um, inset 15.12 um from the north and south edges and 24 um from the east and west
       edges
   * - Signal pins
     - 316, of which 213 on the north edge (Metal4) and 103 on the west edge (Metal3)
   * - Supply pins
     - ``VDD`` and ``VSS``, TopMetal1 stripes over the core (see Supplies)

The north pins follow the order of the bus matrix's and the flash controller's ports, west to east. The west
pins run north to south. Every bus goes from bit 0 in that direction.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Ports, in order
     - Pins
   * - North
     - AXI AR
     - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arvalid``,
       ``axi_arready``
     - 47
   * - North
     - AXI R
     - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - 77
   * - North
     - Flash request
     - ``flash_req_valid``, ``flash_req_ready``, ``flash_req_line``
     - 21
   * - North
     - Flash stream
     - ``flash_rsp_valid``, ``flash_rsp_ready``, ``flash_rsp_data``, ``flash_rsp_last``, ``flash_rsp_error``
     - 68
   * - West
     - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 79
   * - West
     - Clocks and resets
     - ``clk_apb``, ``rst_apb_n``, ``clk_core``, ``rst_core_n``
     - 4
   * - West
     - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 20

The north pins are centred on the edge at a pitch of 7.68 um (16 Metal4 tracks), so they span x = 244.32 um to
1872.48 um. The west pins start 60 um below the north-west corner and run south at 3.78 um (nine Metal3 tracks),
ending above the SRAMs. The east and south edges carry no pins. The LEF abstract gives the shape of
every pin. Every AXI and flash port is registered near its pin inside the block.

Supplies
--------

The block's supply pins are its TopMetal1 stripes. They are 2.2 um wide and run north to south over the whole
core height, with VSS and VDD alternating 37.8 um apart, so each net repeats every 75.6 um. There are 28 VSS
stripes (the first centred at x = 37.6 um) and 27 VDD stripes (the first at x = 75.4 um). Below them, Metal1
followpins feed the rows and Metal5 straps take the SRAMs' supplies up to TopMetal1. The block has no ring.

The chip feeds the block through TopMetal2 straps that run east to west across the stripes, with TopVia2
wherever a strap crosses a stripe of its own net. We measured the block's IR drop with the supply fed only at
such crossings, for an assumed pitch of one VDD and one VSS strap every 100 um (VDD at y = 25 + 100k um and VSS
50 um above it, in block coordinates). That gives 351 VDD and 364 VSS feed points, which the sign-off reads
from ``signoff/yarra_xip.feed.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static IR drop of the block, worse rail, at the assumed straps
     - 0.13% (1.6 mV, VSS)
     - R11, sign-off ``ir``
   * - The specification's limit per rail, block and chip together
     - 3%
     -
   * - Power at the sign-off workload, 140 MHz
     - 44.3 mW, of which the clock 9.6 mW
     - R11, sign-off ``power``

The 0.13% is the block's own share, from the straps down to its cells. The chip's drop from its supply to the
straps over the block adds to it, so the chip may use about 2.8% of each rail for its own part. The figure holds
only if the chip's straps over the block are at least as dense as assumed. For a coarser pitch or another phase
the block's drop must be measured again. ``make feed-points FEED_PITCH=P FEED_TOML=signoff/yarra_xip.feed.toml``
writes the feed points for a pitch of P um (``checks/layout/feed_points.py`` also takes the phase as
``--offset``), and the sign-off's ``ir`` check is then run again.

Keep-outs
---------

TopMetal2 and TopVia2 belong to the chip. The block draws nothing on either, which ``make check-topmetal2``
confirmed on the GDS of run R11. The LEF abstract obstructs Metal1 to Metal5 over the whole outline except around
the signal pins, and TopMetal1 except for the supply stripes. Chip routes can therefore cross the block only on
TopMetal2, and no chip cell can be placed inside the outline. The abstract sets no halo of its own.

The chip's straps and rings over and around the block must keep the kit's rule TM2.bR, 5 um between TopMetal2
lines where one of them is wider than 5 um and they run side by side for more than 50 um. The block has no
TopMetal2 and can't check this itself, so the chip measures it on its own layout.

Antenna protection of the nets that cross the block's edge is checked by the chip, and the LEF abstract gives
the block's part of each net for that check. Every signal pin carries figures in the kit's OXIDE1 model, taken
from the routed layout:

.. list-table::
   :header-rows: 1

   * - LEF statement
     - Contents
   * - ``ANTENNAGATEAREA``, on the pin's layer
     - gate area of the block's cell and SRAM pins on the pin's net
   * - ``ANTENNADIFFAREA``, on the pin's layer
     - diffusion area on that net, from drivers, tie cells and antenna diodes (sg13g2_antennanp)
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``, by layer
     - the block's own wiring, pin shapes and vias on that net, with overlaps counted once

The kit's metal and via ratios are cumulative from Metal1 up, so a checker that reads the LEF adds the block's
metal to the chip's and divides by the gates on both sides. The block's diffusion counts as protection in the
same way as a diode of the chip's. For example, ``axi_araddr[3]`` goes to one sg13g2_buf_2 and carries a gate
area of 0.2132 um2, the buffer's figure in the kit's cell LEF. A gate area of 0 means that no gate of the block
is on the net, which is the case for every output. An output with a diffusion area of 0.2992 um2 is driven by a
sg13g2_tielo alone and is constant. ``make handoff-check`` computes every pin's figures again from the routed
database and compares them with the LEF.

The block carries no metal fill, and the sign-off's DRC leaves out the density rules. The kit's density rules,
run on the base GDS of run R24 with ``make density``, find every layer below its minimum and none above its
maximum, so the chip's fill must cover the block's outline as well:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
     - 800 x 800 um windows below 25%
   * - Activ
     - 30.9%
     - 35% to 55%
     -
   * - GatPoly
     - 19.4%
     - at least 15%
     -
   * - Metal1
     - 27.0%
     - 35% to 60%
     - 2
   * - Metal2
     - 17.6%
     - 35% to 60%
     - 15
   * - Metal3
     - 22.9%
     - 35% to 60%
     - 8
   * - Metal4
     - 16.9%
     - 35% to 60%
     - 12
   * - Metal5
     - 13.9%
     - 35% to 60%
     - 15
   * - TopMetal1
     - 5.6%
     - 25% to 70%
     -
   * - TopMetal2
     - 0% (the chip's)
     - 25% to 70%
     -

Fill over the block adds capacitance that the block's sign-off did not include, so chip timing across the block
must use parasitics extracted with the fill in place.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Driver assumed
     - Domain
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - 40 ns (25 MHz)
     - sg13g2_buf_8
     - everything but the APB slave
   * - ``clk_apb``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - sg13g2_buf_8
     - APB slave and key registers

The two clocks are asynchronous. The block synchronizes every crossing between them itself, so the chip needs
no phase relation between them. Each clock feeds a tree of its own inside the block, built from its pin.

.. list-table::
   :header-rows: 1

   * - Clock figure, run R11, with the sign-off's extracted parasitics
     - Slow
     - Fast
   * - ``clk_core`` insertion delay, min / mean / max (ns)
     - 1.709 / 1.856 / 1.998
     - 0.746 / 0.788 / 0.863
   * - ``clk_core`` skew over the registers (ns)
     - 0.289
     - 0.117
   * - ``clk_apb`` insertion delay mean, skew (ns)
     - 0.970, 0.147
     - 0.415, 0.081

``make clock-figures`` measured them on the final layout of run R11, at the slow and fast corners only. The
sign-off's mean arrival of ``clk_core`` at the typical corner was 1.175 ns.

Note that the port budgets below count from the mean clock arrival at the block's registers, not from the
clock pin. The chip's clock tree should therefore treat each clock pin of the block as a sink with the mean
insertion delay above, so that the registers at both ends of an AXI, flash or APB path are clocked together.
A tree balanced to the pin instead clocks the block's registers about 1.9 ns late at the slow corner. The
block's inputs then gain that much setup time and lose as much hold time, and its outputs lose it as setup
time. The Liberty models carry the insertion delay in their arcs, so chip timing with them shows the effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Minimum length
   * - ``rst_core_n``
     - ``clk_core``
     - 4 cycles (28.6 ns in ``func``)
   * - ``rst_apb_n``
     - ``clk_apb``
     - 4 cycles (80 ns in ``func``, 11 core cycles)

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer inside the
block, so the chip needs no synchronizer of its own. Four cycles of a reset's own clock are enough for the other
domain to see every crossing signal change. The resets may be asserted in any order and overlap in any way.

While a domain is in reset, and for the two cycles of its synchronizer after the release, no port of that
domain accepts a transfer. During a core reset ``axi_arready``, ``axi_rvalid``, ``flash_req_valid`` and
``flash_rsp_ready`` are low. During an APB reset ``apb_pready`` is low, and it rises at the fifth ``clk_apb``
edge after ``rst_apb_n`` rises. A write to CTRL with INVALIDATE set also waits during a core reset, with
``apb_pready`` low, and completes at the fourth ``clk_apb`` edge after ``rst_core_n`` rises at the earliest,
even when ``clk_apb`` was stopped across the reset. Masters should wait for the ready signal rather than count
cycles. Software that writes INVALIDATE while the core is held in reset stalls the APB bus until the reset ends.

A core reset alone clears the fill buffers, the AR and R queues and the LRU state, and abandons flash requests
and AXI bursts in flight. The flash controller and the bus matrix port must therefore be reset together with
``rst_core_n``. If ENABLE is set when the core leaves reset, the core copies the keys again and re-enables by
itself, and reads accepted meanwhile wait for it. If ENABLE is clear, they are answered with SLVERR.

An APB reset alone clears CTRL, the keys and the APB side of every crossing. The core sees ENABLE fall and
disables as if software had cleared it. Software must therefore load the keys again after an APB reset. Either
reset alone also clears a pending INVALIDATE in both domains, because the next enable empties the cache anyway.
An INVALIDATE written during a core reset waits for its end and then runs. The interface document, section
Clocks and resets, gives the exact behaviour.

Port budgets and loads
----------------------

The budgets, driving cells and loads are the locked sign-off limits. An input delay is the part of the cycle
that the chip takes before the block's pin, and an output delay the part that it needs after the pin. Both
count from the registers' mean clock arrival (see Clocks).

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max
     - Output delay, min / max
     - Driving cell
     - Load
   * - ``axi_*`` (bus matrix, across a channel)
     - ``clk_core``
     - 0 / 3.2 ns
     - 0 / 3.2 ns
     - sg13g2_buf_2
     - 30 fF
   * - ``flash_*`` (flash controller, abutting)
     - ``clk_core``
     - 0 / 2.5 ns
     - 0 / 2.5 ns
     - sg13g2_buf_2
     - 10 fF
   * - ``apb_*``
     - ``clk_apb``
     - 0 / 8.0 ns
     - 0 / 8.0 ns
     - sg13g2_buf_2
     - 20 fF
   * - ``rst_core_n``, ``rst_apb_n``, ``scan_en``, ``scan_mode``, chains 0 to 7
     - ``clk_core``
     - 0 / 2.14 ns (30%)
     - 0 / 2.14 ns (30%)
     - sg13g2_buf_2
     - 20 fF
   * - chain 8, and again ``scan_en`` and ``scan_mode``
     - ``clk_apb``
     - 0 / 6.0 ns (30%)
     - 0 / 6.0 ns (30%)
     - sg13g2_buf_2
     - 20 fF
   * - ``clk_core``, ``clk_apb``
     -
     -
     -
     - sg13g2_buf_8
     -

In ``shift`` every signal port is given 30% of the 40 ns period (12 ns) both ways, sg13g2_buf_2 and 20 fF.

In ``func`` both resets are also bounded by a maximum delay of 7.0 ns from the pin, as the crossings are, and
that bound includes the input delay. ``rst_apb_n`` therefore takes its 30% from
``clk_core``, because 30% of ``clk_apb`` (6 ns) and the tree's delay would use up the whole 7 ns.

Software sequence
-----------------

#. Write KEY1 (data key) and KEY2 (tweak key), four words each, while CTRL.ENABLE is 0.
#. Set CTRL.ENABLE and wait until STATUS.ENABLED reads 1. A read that ends 273 core cycles plus 5 ``clk_apb``
   cycles after the write (287 core cycles at 50 MHz) sees it.
#. Execute from the window. To change keys, clear ENABLE, wait until STATUS.ENABLED reads 0, and start again.
#. After the flash contents change, write CTRL.INVALIDATE and wait until STATUS.INVALIDATING reads 0.

A write that arrives while a previous change is still in progress is refused with PSLVERR and must be
repeated.

Flash controller
----------------

The controller must answer line requests in order with four 64-bit beats, lowest address first, and raise
``flash_rsp_last`` on the fourth. The miss latency of 14 cycles holds when the last beat of the burst's critical
block comes at least 11 core cycles after the request is taken. The sustained rate of one line every 22 cycles
needs the controller to continue sequential reads without new command, address and dummy cycles.

Test mode
---------

The block is full scan with mux-D flops (sg13g2_sdfrbpq) in nine chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. No chain mixes clocks, and every chain shifts on the rising edge of its clock.

.. list-table:: Chains of the base layout (run R11)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0, 2, 4, 5, 7
     - ``clk_core``
     - 559
   * - 1, 3, 6
     - ``clk_core``
     - 560
   * - 8
     - ``clk_apb``
     - 275

The longest chain takes 560 shift cycles, 22.4 us at 25 MHz. ``build/yarra_xip/reports/scan_chains.tsv``
lists each chain's length and its first and last flop for the layout in the build folder.

In functional use ``scan_en`` and ``scan_mode`` must be held low. For shifting, both are held high and both
clocks run at 25 MHz. ``scan_en`` is also the test enable of the clock gates, so gated register banks shift
too. With ``scan_mode`` high the reset synchronizers are bypassed and the reset pins act directly on the flops,
so the tester drives the resets in step with the clocks. Only the two modes ``func`` and ``shift`` are timed.
Capture cycles (``scan_en`` low with ``scan_mode`` high) are not a mode of their own in the sign-off.

Full scan can shift the keys and round keys that software loaded out of the chains, and the block has no
protection against this (design review, finding R12). The chip must therefore reset the block, with both
``rst_core_n`` and ``rst_apb_n``, on every entry into test mode.

Hand-off views
--------------

``make handoff`` writes the views of each revision into ``build/handoff/REVISION/`` (``base`` and ``eco``) and
then reads them back. ``make handoff-base`` and ``make handoff-eco`` make one revision each, and
``make handoff-check`` repeats the read-back, which writes its verdict to ``readback.txt`` in the revision's
folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``yarra_xip.gds``
     - layout, with the kit's SRAM layouts merged
   * - ``yarra_xip.v``
     - Verilog netlist without supplies or fill cells
   * - ``yarra_xip.pg.v``
     - Verilog netlist with ``VDD``, ``VSS`` and the fill cells
   * - ``yarra_xip.lef``
     - abstract: outline, signal and supply pins with the signal pins' antenna figures, obstructions on Metal1 to
       TopMetal1
   * - ``yarra_xip_slow_1p08V_125C.lib``, ``yarra_xip_typ_1p20V_25C.lib``, ``yarra_xip_fast_1p32V_m40C.lib``
     - timing model of mode ``func``, one corner each
   * - ``yarra_xip_CORNER.spef``
     - extracted parasitics, one file for each of the three corners
   * - ``yarra_xip.func.sdc``, ``yarra_xip.shift.sdc``
     - constraints of each mode, written out with the clock tree built

The base revision's views are written from ``build/yarra_xip/6_final.odb`` and its GDS, and the ECO revision's
from ``build/eco/yarra_xip/6_eco.odb``, which ``make eco-gds`` builds on the base's routed database. The views
of release 1.4 come from the build of run R24. Where that database is missing, ``make handoff`` stops at the
revision with a message naming the file.

Some figures in the views are estimates, and the timing models leave some things out:

* The kit's extraction rules hold one nominal model. The slow and fast SPEF files, like the sign-off's, take its
  capacitance times 1.12 and 0.88.
* The kit characterizes its SRAMs at slow, typical and fast at -55 C, with no view at -40 C. The fast corner's
  model and timing therefore use the SRAM arcs at -55 C, and its figures on SRAM paths are estimates. The
  model's header says so.
* The Liberty models cover mode ``func`` only. Chip timing in ``shift`` uses the netlist with its SPEF and
  ``yarra_xip.shift.sdc``.
* The models' arcs start at the clock pins, with no driving cell, and carry no OCV derate. Their area is the
  outline, and they have no power tables.

The read-back does not repeat DRC and LVS, which the sign-off runs on the same layout. It compares only the
outline and the chip's layers between the GDS and the LEF, not every pin, and it checks only the ordering of the
models' arcs across corners, not their values against flat timing.

ECO revision
------------

The ECO revision adds a plaintext boot image. When CTRL bit 2 (PLAIN_BOOT) is in force, the first 4 KB of the
window (byte addresses 0x000000 to 0x000FFF, lines 0 to 127) is served as the flash stores it, without
decryption, and lines 128 and above are decrypted as before. Such a line has the same hit and miss latency and
the same sequential rate, because it passes through the decrypt engine in the same number of cycles, and flash
errors act on it as on any other line. In the base revision bit 2 is reserved, reads 0 and ignores writes.

PLAIN_BOOT takes the written value only while CTRL.ENABLE reads 0, and that includes the write that sets ENABLE.
While ENABLE is set, bit 2 of a CTRL write is ignored and the rest of the write is taken as usual. A write of
0x0 therefore clears ENABLE and leaves PLAIN_BOOT set. The core copies PLAIN_BOOT together with the keys on the
rise of ENABLE and uses that copy until the next rise. Software sets it with the keys while ENABLE is 0, or in
the write that sets ENABLE (CTRL = 0x5). To change it, software clears ENABLE, waits until STATUS.ENABLED reads
0, and sets ENABLE again with the new value. That enable empties the cache. An APB reset clears PLAIN_BOOT with
the keys. The ECO revision's interface document, section Plaintext boot image, has the full rules, including
bursts that cross the 4 KB boundary.

For the chip, nothing else changes. The ports, pins, pin order, outline, power grid and clock tree are frozen
at the base's routed database, and the ECO is a script on that database that adds or moves at most 400 cells.
Its seven new flops (PLAIN_BOOT and its read-back flop on ``clk_apb``, the core's copy and one bypass flag for
each of the four fill-buffer entries on ``clk_core``) hang on existing clock leaves and join existing scan
chains of their own clock. Chain 8 therefore has two flops more than in the base, and the ``clk_core`` chains
five more between them. The ECO revision has its own sign-off configuration with the same locked limits, and
run R24 signed it off on a routed database that the flow built with ``make eco-gds``.

Beyond the register, the chip sees one difference, in the wiring. The clock tree's cells, pins and wiring are frozen. The ECO's routing holds the wiring of every clock net as the
base has it, and only the seven leaves that take the new flops are routed again (runs R16 to R24). Signal wiring
near the patch is routed again as well, so chip timing must use the ECO revision's SPEF and models, not the base's.
After its routing, the ECO revision's timing repair (stage 7_3_repair) reads setup, hold, transition and
capacitance on sign-off's extraction and repairs the misses on the nets that the ECO changed or rerouted, and
on any base net that the ECO pushed over the transition or capacitance limit, by new buffers and by sizing base
cells in place. It routes its changes with the clock wiring held in the same
way, and counts its cells within the goal of 400.
