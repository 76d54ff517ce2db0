R4: first full pass to GDS
==========================

The frozen RTL of R3 went through the whole flow for the first time: scan stitching, clock trees, repair at both
corners, global and detailed routing, fill and the GDS with the SRAM layouts merged. The layout was built from
the flow of commit e59d71b (the stages have not changed since) and then judged by a whole ``signoff run`` with every
check, both modes and all three corners. This record covers what the stages found, the changes that made the
design routable, and the sign-off result.

Scan stitching
--------------

Eight chains on clk_core take 559 or 560 flops each and the chain on clk_apb takes 275. Each chain runs through a
vertical strip of the die in 20 um bands, and each synchronizer's first stage is stitched directly ahead of its
second stage, so it still feeds nothing but that flop and no chain ends on it. The first stitch left one flop out:
setup repair at placement had sized it up to ``sg13g2_sdfrbpq_2``, which the script did not look for. The scan
shift simulation (``make scan-shift``) found it, and the script now takes every size and stops on any open scan
data pin.

Clock trees
-----------

The tree builder was given leaves of seven sinks at most, so every leaf under the ECO's clock gates has a free
place (review finding R6, ``make check-leaves``: the fill-buffer entry gates have 64 to 72 leaves of at most 7).
The SRAMs hang on a branch of their own that starts at the clock port. Delay cells ahead of it bring their mean
arrival to about 0.5 ns before the registers' mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, ``make clock-figures`` on 4_cts.odb)
     - Slow
     - Fast
   * - clk_core insertion, min / mean / max (ns)
     - 1.913 / 2.123 / 2.384
     - 0.988 / 1.083 / 1.303
   * - clk_core skew over the registers (ns)
     - 0.470
     - 0.315
   * - SRAMs against the registers' mean arrival (ns)
     - -0.452 (-0.597 to -0.407)
     - -0.200
   * - clk_apb insertion mean, skew (ns)
     - 0.991, 0.107
     - 0.469, 0.087

The tree builder balances the gated branches with chains of delay buffers, which makes the insertion delay long.
The SRAMs are only 0.2 ns early at the fast corner, since the offset is set at the slow one. Hold repair adds the
rest of the SRAMs' input hold.

Routing the SRAM stacks
-----------------------

The first global route would not converge. Its report showed about 960 gcells of zero capacity in use, on nets
that ran straight across the SRAMs. The SRAMs block Metal2 to Metal4, and the write data, masks, addresses and
clock leaves are shared by the macros of a stack, whose pins face two channels 100 um apart. The detour round a
784 um wide stack lies outside the global router's search box, so those nets stayed on the blocked gcells.

Two changes solved it. First, each such net gets a buffer at the corridor end of each channel that it reaches
(flow/scripts/channel_buffers.tcl), so its trunk runs in the corridor. Second, the placer had filled the
channels with logic whose partners sat in the corridor, above the stack or in the other stack, and the mouths
then overflowed horizontally. The floorplan now blocks the middle of each channel and leaves a 15 um band beside
each row of pins for the capture flops, diodes and hold buffers. The resizer puts its buffers on the straight line
between pins, so the buffers are placed again after each repair that buffers, and the repairs after them only
size cells and add hold delay.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow
     - Gcells of zero capacity in use
   * - Placement as in R3, Metal2/Metal3 kept at 35%/50%
     - not finished after 15 extra rounds
     - not reported
   * - The same at 60%/70%
     - 1,806
     - about 960
   * - Channel buffers on nets that reach both channels, 70%/80% from here on
     - 847
     - 636
   * - Channel buffers on every net that leaves a channel
     - 4,455
     - 2,912 (the buffers jammed the mouths)
   * - Channel middles blocked
     - 243
     - 243, on 18 nets from a channel to the area above its stack
   * - The area above a stack counted too, buffers placed again after repair
     - 0
     - 0

Detailed routing
----------------

Detailed routing on 12 threads took 86 minutes. It started from 27,402 violations and reached none in the
seventh round. Three rounds of antenna repair followed (24 nets, then one, then one), each with its own routing
pass, and check_antennas then found nothing.

Sign-off
--------

``signoff run signoff/yarra_xip.toml --record -j 12`` took 53 minutes, most of it the DRC deck. Its verdict was
SIGNOFF FAIL: 27 checks passed and two failed, slack and electrical. The pending list was written from this run,
so the run itself did not have it. A run of ``--only slack,electrical`` afterwards shows both as pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow / typical / fast (ns)
     - -0.801 / +1.528 / +2.339
   * - Setup, shift, slow (ns)
     - +5.320
   * - Hold, worst of all corners and modes (ns)
     - +0.016 (shift, fast)
   * - Failing setup endpoints, func slow
     - 346 of 10,191, TNS -62.25 ns
   * - Electrical misses, slow corner
     - 68 SRAM read-data pins over 64 fF, 3 SRAM write-data pins over the slew limit
   * - Placed cells, utilization
     - 54,480 (3,176 antenna diodes), 60.1%
   * - Router violations, DRC, LVS
     - 0, 0 (density not checked), clean
   * - Static IR drop at the workload
     - 0.18% (2.2 mV), fed at 351 VDD and 364 VSS points of assumed 100 um TopMetal2 straps
   * - Power at the workload
     - 46.9 mW (clock 15.6 mW)
   * - Wire length
     - 3.53 m, 397,286 vias

The failing endpoints are spread over the engine and tweak round registers (85 and 42), the R skid and output
registers (94), the splitter (47) and the SRAM addresses (16). The worst is an SRAM address path of 7.4 ns,
whose last nets were split by the channel buffers after the last buffering repair, so their long wires in the
corridor kept only sized drivers. The placer also put the capture flops up to about 300 um along the channel
from their pins, where the plan wants 50 um, and those read-data pins are the ones over their capacitance limit.

With extracted parasitics the SRAMs are clocked 0.615 ns ahead of the registers' mean at the slow corner (0.34 ns
at the fast corner), against the 0.5 ns of the plan, because their offset was set on placement estimates. That
costs the address and write paths about 0.1 ns.

The project's own checks passed on this layout: the scan shift through all nine chains, the four-state reset
simulation, nothing on TopMetal2, and at most 7 sinks on the leaves under the ECO's gates with none over 8.

.. list-table::
   :header-rows: 1

   * - Clock figures (``make clock-figures`` with the sign-off's SPEF)
     - Slow
     - Fast
   * - clk_core insertion, min / mean / max (ns)
     - 1.834 / 2.079 / 2.268
     - 0.839 / 0.951 / 1.053
   * - clk_core skew over the registers (ns)
     - 0.434
     - 0.214
   * - SRAMs against the registers' mean (ns)
     - -0.615 (-0.778 to -0.556)
     - -0.339
   * - clk_apb insertion mean, skew (ns)
     - 0.970, 0.064
     - 0.415, 0.036

Not run: the stricter copy of the antenna deck for the SRAM pins, and DRC density (the sign-off's note).
