R6: a planned clock tree, judged at global routing
==================================================

The tree builder's tree of R4 and R5 balances the gated branches with chains of delay buffers and strings
single-fanout buffers from the west clock port. With extracted parasitics it gave clk_core a mean insertion of
2.08 ns and 0.43 ns of skew over the registers in R4, and the clock took 15.6 of the 46.9 mW. In R5 the capture
flops moved into the channel bands, their clock leaves were then split by channel buffers at the channel mouths,
and they came 1 to 2 ns late (2.1 ns of skew, sign-off's port-skew and clock-slew checks failed).

The new flow/scripts/cts.tcl (with flow/scripts/clock_plan.tcl) builds the tree from a plan:

* every clock gate is moved to the centre of its sinks before the tree is built;
* a trunk of sg13g2_buf_16 runs from the port, with repeaters at most 550 um apart, to a buffer at the centre of
  the registers, and H-trees split at medians drive the ungated registers and each gate's registers;
* each SRAM pin channel's 128 capture flops hang on one tap in that channel, fed by one net through its mouth,
  and the tree builder's buffers under it are moved back to the centres of their loads in the channel;
* the tree builder builds only the local trees under the taps, with leaves of at most 7 sinks (review finding
  R6), and delay cells ahead of early gates balance the branches;
* the SRAMs keep a branch of their own from the port, with one tap at the mouth of each channel and one for the
  tag macros, and delay cells ahead of its root clock them 0.5 ns before the registers' mean at the slow corner.

It was judged on the placed and stitched database of R5, through cts, cts_repair and global_route, with
placement estimates for the clock figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of R5
     - Planned tree, one tap per channel
   * - clk_core insertion min / mean / max, slow (ns)
     - 2.132 / 2.418 / 4.245 (extracted)
     - 1.805 / 1.886 / 1.997
   * - Skew over the registers, slow / fast (ns)
     - 2.113 / 0.917 (extracted)
     - 0.192 / 0.246
   * - SRAMs against the registers' mean, slow (ns)
     - -0.651 (extracted)
     - -0.498
   * - Setup after cts_repair, slow (ns, WNS / TNS)
     - -0.039 / -0.274
     - +0.267 / 0
   * - Global routing overflow
     - 0
     - 0
   * - Setup at global route after repair, slow (ns, WNS / TNS)
     - -0.033 / -0.086
     - -0.027 / -0.050
   * - Hold at global route after repair, fast (ns)
     - +0.050
     - +0.050

On the same input before the capture taps existed, the planned tree cut clock-network power at the default
activity from 18.7 to 11.3 mW at the slow corner and the clk_core clock buffers from 1,266 to 1,139.

Two tries failed first. With median-split taps for the capture flops, several leaf nets entered each channel
mouth, and global routing overflowed in 16 gcells at the mouths of the block-1 channels. Leaving the router
half of Metal2 and 40% of Metal3 (against 30% and 20%), to speed detailed routing, overflowed in 57 gcells at
the same mouths, so the adjustments stay as they were.

Not run: detailed routing and sign-off of this tree. In each west channel one capture flop per row sits just
past the macro's inner edge, pushed there by the mouth's blockage stripes, so four short leaf wires and the feed
cross each west mouth, against one net at the east mouths.
