R11: shift-mode timing ECO, sign-off pass
=========================================

R11 built commit 438e509, which adds the shift-mode pass of the timing ECO stage (5_4_eco) to the design of
R10. Its clone took R10's build folder, so make kept every stage up to detailed routing by the content of its
inputs, which had not changed, and ran the timing ECO stages, fill, GDS and ``make signoff
SIGNOFF_FLAGS=--record`` again. The stages that R10 built from an empty folder are therefore those of R11.

Timing ECO
----------

The functional pass (5_3_eco, 141 s) found nothing to repair, as in R10. The shift pass (5_4_eco, 2,718 s on
12 threads) read the removal miss that sign-off had shown, extracted as sign-off extracts::

    before: setup WNS 5.281 ns TNS 0.00 ns (0 failing), hold WNS 0.039 ns slow -0.035 ns fast (2 failing)
    Round 1: 37 cells added, 0 resized (moved up to 0.0 um), 0 moved, 0 removed, 69 nets to reroute
    Round 1, antenna pass 0: 9 violating nets, 0 before
    Round 1, antenna pass 1: 0 violating nets, 0 before
    round1: setup WNS 5.281 ns TNS 0.00 ns (0 failing), hold WNS 0.212 ns slow 0.039 ns fast (0 failing)

Hold repair added one delay cell at rst_core_n. The other cells came from repair_design, which every round runs
first and which works to 60% of the capacitance limit: it buffered 83 nets (26 buffers). The rerouted nets
broke the antenna rule on 9 nets, and one repair (13 diodes) mended them.

Sign-off
--------

``signoff run signoff/yarra_xip.toml -j 8 --record``, 53 minutes, 52 of them DRC::

    SIGNOFF PASS yarra_xip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so lock was compared in the release run instead (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R11
   * - Setup, worst of every mode and corner (ns)
     - +0.154
     - +0.109 (func, slow: decrypt_engine.round_key[54] to state[61])
   * - Hold, worst (ns)
     - +0.021
     - +0.053 (func and shift, fast)
   * - Removal, shift, fast (ns)
     - passed
     - passed (R10: -0.022)
   * - Clock skew over the registers, slow (ns)
     - not read (missing parasitics)
     - 0.289
   * - Clock slew, worst (ps, limit 150)
     - not read
     - 94
   * - Nets without parasitics
     - 50
     - 0
   * - Clock drivers over the fanout limit
     - 4
     - 0
   * - Antenna violations
     - 1
     - 0
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop, worse rail
     - not read
     - 0.134% (1.61 mV, VSS)
   * - Power at the workload (typical corner)
     - not read
     - 44.34 mW, clock 9.64 mW
   * - Placed cells (antenna diodes, tie cells)
     - 51,908 at global route
     - 51,955 (125, 339)

Bench, coverage and mutants are those of the RTL, unchanged since R8: hit latency 4 cycles, miss latency 13,
one line every 22.0 cycles, lines 99.2% and branches 98.7%, mutants 29 of 30 and 20 of 20.

The own checks passed on the R11 layout: scan shift through all nine chains (SCAN SHIFT PASS), four-state
reset (XSTATE PASS), nothing on TopMetal2 or TopVia2, at most 7 sinks on every leaf under the ECO's gates.
The clock figures with sign-off's parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core insertion, registers (min / mean / max)
     - 1.709 / 1.856 / 1.998 ns
   * - clk_core skew over the registers
     - 0.289 ns
   * - SRAM clock, mean, ahead of the registers' mean
     - 0.652 ns
   * - SRAM read slack (A_DOUT into the capture flops)
     - +1.447 ns
   * - SRAM write slack (launch flops into the SRAM inputs)
     - +0.367 ns
   * - SRAM clock offset that would balance them
     - 0.112 ns ahead
   * - ECO reserve, setup slack into the engine's output register
     - +0.959 ns over 128 flops

Closure findings
----------------

The closure list from the R4 layout, each with its figure on R11:

1. SRAM read data. Fixed in R5: every capture flop stands fixed in the pin band in front of its SRAM pin, and
   the floorplan check fails one over 50 um away. No A_DOUT pin is over its limit (worst 10 fF against 64), and
   the read side has 1.447 ns of slack.
2. SRAM address and write paths. Fixed: setup repair may buffer at global routing and the channel buffers
   follow it (R5), and every channel buffer is a buf_8 (R9). The write side has +0.367 ns and no pin is over
   its slew limit (worst A_DIN 0.409 ns against 0.595). The offset was derived again from extracted slack on
   both sides: the SRAMs are clocked 0.652 ns ahead of the registers, and 0.112 ns ahead would balance read
   and write slack. The tree was not changed, because both sides pass and the clock tree is frozen for the
   ECO. No launch register was added.
3. Decrypt engine round loop. Fixed in R8 by mixing the round key on its own (one XOR level fewer). The loop is
   still the worst path, at +0.109 ns. The engine was not fenced (R8 gives the reason).
4. R skid, output registers and splitter. Fixed by placement alone. No register stage was added, and the
   latencies stay at 4 and 13 cycles.
5. Clock tree. The planned trunk and gate placement (R6 to R9) took the mean insertion from 2.08 to 1.86 ns,
   the skew from 0.434 to 0.289 ns and the clock power from 15.6 to 9.6 mW. The skew is above the aim of
   0.2 ns, so this finding is only partly met.
6. Antenna diodes. Fixed in R5. The diodes stood on every SRAM input, tied inputs included. They are gone, and
   the router's repair now places them where the check asks: 125 in R11.
7. ECO reserve. Measured on every layout by the clock figures: +0.959 ns in R11, against the plan's 0.4 ns.
8. Planned size. Corrected in the plan (R8): 40,669 synthesized logic cells and 51,955 placed, against the
   estimate of about 32,000, with the reason for each unit's difference.

Release run
-----------

``signoff run signoff/yarra_xip.toml --release`` on the R11 layout, from the repository at commit 1e4aadc
(R11's commit with its recorded figures), where the locked limits lie beside it. The design and scripts are those
of 438e509::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure was within its 2% of runs/signoff.csv, and nothing stood in the pending list.

Hand-off views of the base
--------------------------

``make handoff-base`` wrote every view from the R11 layout in 10 minutes on 2 threads, one OpenROAD session for
each timing model, and read each back (READBACK PASS in build/handoff/base/readback.txt):

* OpenROAD linked ``yarra_xip.v`` against the kit's cells and SRAMs (51,965 instances, 316 ports), annotated it
  with each corner's SPEF (no net with loads left out), and timed it with each mode's SDC. Its slack is within
  1 ps of sign-off's: setup +0.109 ns at the slow corner, hold +0.054 ns at the fast one.
* OpenROAD read the LEF (318 pins, supplies on TopMetal1 only, Metal1 to Metal5 obstructed over the whole
  outline) and the three Liberty models, whose 316 pins equal the LEF's. A one-instance top timed with the
  models gives clock-to-output falling from slow to typical to fast.
* Yosys read ``yarra_xip.pg.v`` with every instance on VDD and VSS, and KLayout read the GDS (outline equal to
  the LEF's, nothing on TopVia2 or TopMetal2).

Not checked by the read-back: DRC and LVS of the GDS (sign-off ran them on the same layout), the GDS against the
LEF pin by pin, and the models' arcs against flat timing. The fast models use the SRAMs' -55 C views, because
the kit has none at -40 C, so their SRAM arcs are estimates.

ECO revision on the R11 base
----------------------------

``make signoff`` built the ECO revision on the R11 base while the base was signed off. Its synthesis and patch
stage ran as designed (7_1_patch, 258 s)::

    Placement: 322 new cells, 37 in the reserve, moved 8.9 um on average and 52.2 um at most by legalization
    ECO paths, placed              setup slow    hold slow    hold fast
    rewired registers D                 0.742        0.987        0.377
    new flops D and SCD                 1.553        0.406        0.101
    from new flops                      2.615        0.532        0.163
    whole design                 0.223 (TNS 0.00, 0 ends)        0.249 0.030 (0 ends)
    Global route: 660 changed nets, 339 of them lost their wires
    Compared 12176 points and 4757 register clocks: 0 differ
    ECO CHECK PASS

No cell of the base was moved or resized, so the patch changes 322 cells against the limit of 400. Detailed
routing of the 660 changed nets did not converge. It came down from 4,860 violations to 52 in four
iterations and to 2 by the eleventh, and the two were still there after the 26th::

    [INFO DRT-0195] Start 3rd optimization iteration.    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0195] Start 11th stubborn tiles iteration.  [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0195] Start 26th guides tiles iteration.    [INFO DRT-0199]   Number of violations = 2.

The run was stopped in the 27th iteration, after 2 h 20 min on 4 threads, so the ECO revision has no routed
database, no GDS and no sign-off from R11. On the R8 base the same patch routed clean in its sixth iteration.
Had the two stayed to the 30th iteration, the stage would have failed, since route.tcl stops on any violation
that the router leaves.

To see where the two stand, the same routing was repeated outside the flow on 12 threads with ten iterations
(deterministic up to there: 4,860, 2,006 and 52 violations as in the run). Its report places the last
violations at one spot of Metal2, beside the output register's clock tree::

    violation type: Metal Spacing
        srcs: net:_031944_ net:clknet_0_decrypt_engine.output_gate.cell_tree_3_net
        bbox = (1254.5800, 833.1350) - (1254.6550, 833.4250) on Layer Metal2

_031944_ is a net of the base that the patch did not change and the router ripped up around the new cells
(it joins four base cells).
The clock net carries the tree builder's non-default rule (CTS_NDR_56, read from the database), and the router
did not fit the signal wire beside it within that rule. Routing that signal net again from new global routes, with the clock net kept, did not help: on the probe's
database it came back to 3 violations in the same place within seven iterations. No new cell stands within
15 um of the spot. It lies at the pins of two base cells on _031944_ (_145091_ and _110307_), which the wire
of the clock net crosses on its way from its buffer, 50 um to the north, to its leaves. So the patch's
routing disturbed a net it did not need to touch. The open question for the ECO's routing stage is how to
keep such base nets' wires, or to route the clock net's wire there again as well.
