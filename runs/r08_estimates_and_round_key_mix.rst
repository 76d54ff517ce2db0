R8: wire estimates at sign-off's scale, round key mixed on its own
===================================================================

In R5 global routing ended at -0.033 ns after repair, and sign-off on the same layout read -0.949 ns. Most of
that gap came from the wire estimates. The platform's values are the same at both corners, while sign-off scales
the extracted capacitance by 1.12 at the slow corner, and on the routed R4 layout the extracted wire capacitance
was a further 1.1 times the estimate in the median. Every repair before routing therefore sized cells for loads
about 20% lighter than the ones sign-off sees. Read with the estimates scaled by 1.23, the R5 database at global
routing gives -0.750 ns, much nearer sign-off's figure.

The round loop also carried one XOR level that the arithmetic does not need. The round key was added ahead of
InvMixColumns, so each S-box output passed the key XOR and then a tree of 11 to 19 terms, six levels on the
worst bits:

::

    1   39.9146    0.5544    0.4969    5.4111 ^ _097414_/Y (sg13g2_a22oi_1)
    ...
     2  123.9878    0.1761    0.2324    6.7649 v channel_buffer_155/X (sg13g2_buf_4)
     1    7.8640    0.2024    0.2397    7.0046 ^ _101932_/Y (sg13g2_xnor2_1)
     ...
     1   32.7468    0.4566    0.4458    7.7158 ^ _108083_/Y (sg13g2_xnor2_1)
     1   12.1952    0.2340    0.3513    8.0671 ^ _108085_/Y (sg13g2_xnor2_1)
     1   11.8331    0.2544    0.2787    8.3458 ^ _108087_/Y (sg13g2_xnor2_1)
     1    8.1984    0.1747    0.2417    8.5874 ^ _108089_/Y (sg13g2_xnor2_1)
     1   15.3033    0.2403    0.2924    8.8799 ^ _108099_/Y (sg13g2_xnor2_1)

(R5 sign-off, func, slow, decrypt_engine.state[11] to state[51], -0.650 ns.)

Changes
-------

* ``flow/scripts/load.tcl`` scales the platform's layer and wire capacitance by 1.23 at the slow corner and 0.88
  at the fast one in every stage. The fast corner takes no extra factor, so hold is estimated on the short side.
* ``rtl/decrypt_engine.sv``: InvMixColumns is linear, so the round key gets an InvMixColumns of its own and
  joins each output bit's XOR tree as one more leaf. The S-box outputs then pass four or five XOR levels. The
  new engine was proved equivalent to the old one with Yosys (equiv_make, equiv_simple and equiv_induct over
  the flattened module, every register proven), and the bench, coverage and mutants pass on it
  (``signoff run --only lock,design,bench,coverage,mutants``, 29 of 30 and 20 of 20 mutants killed as before).
  The engine grows by about 1,300 cells.
* With the heavier estimates, repair_design in scan stitching upsized a capture flop, which overlapped its
  fixed neighbour (DPL-0033). A dont_touch mark stopped buffering of the scan enable at their SCE pins
  (RSZ-3006), so the stages now note the masters of fixed cells and put them back before each legalization.

Results
-------

Both global-routing databases were read again with the same model (scaled placement estimates, slow corner,
scan_en held at 0), so that the figures compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 flow (3d6b4b3)
     - R8 flow (1de93ba)
   * - Setup at global route after repair, the stage's own parasitics (ns, WNS / TNS)
     - -0.027 / -0.050 (unscaled)
     - -0.222 / -4.248 (scaled)
   * - Setup, same model (ns, WNS / TNS, failing endpoints)
     - -0.572 / -30.86 / 268
     - +0.292 / 0 / 0
   * - Worst state-to-state loop path, same model (slack, arrival)
     - -0.352 ns, 9.026 ns, 24 stages
     - +0.388 ns, 8.343 ns, 23 stages, five XOR levels
   * - Global routing overflow
     - 0
     - 0
   * - Placed cells at global routing
     - 49,976
     - 51,908

These runs were made in separate build folders from the working tree. ``make signoff`` in a fresh clone of
1de93ba followed, and reproduced the same global-routing figures. Its detailed routing took 4,743 s and ended
with no violation, and with one antenna violation that three rounds of repair did not mend (channel_net_384 into
channel_buffer_383/A, cumulative ratio 212 against 200 on Metal2).

The timing ECO stage first threw away every round, because that one antenna violation counted against each of
them. Commit 01f93e7 compares a round's antenna violations with the routed database's own, and the clean build
was resumed from the stage that changed (make kept every earlier stage by the content of its inputs).

.. list-table::
   :header-rows: 1

   * - Figure, extracted as sign-off extracts
     - R7 routed
     - R8 routed
     - R8 after the timing ECO (round 1)
   * - Setup, func, slow (ns, WNS / TNS, failing)
     - -0.627 / -15.74 / 92
     - -0.050 / -0.05 / 2 (engine)
     - +0.154 / 0 / 0
   * - Hold, slow / fast (ns, failing, scan_en free)
     - +0.026 / -0.042 (4)
     - -0.107 / -0.093 (14, scan data pins)
     - +0.233 / +0.054 (0)
   * - Pins over slew / capacitance limits
     - 0 / 1
     - 0 / 0
     - 0 / 0
   * - Antenna violations (check_antennas)
     - 1 (a channel buffer input)
     - 1 (a channel buffer input)
     - 1

The ECO round added 76 cells (hold buffers), resized none and rerouted 146 nets in 1,716 s on 12 threads.

Not done: the engine was not placed in a fenced area. Its registers in R5 spanned about 550 x 545 um, and its
180,000 um2 of cells need about 550 um square at the placement density, so a fence would not have shortened
the loop by much.

Sign-off of R8
--------------

``signoff run --record`` on the R8 layout (about 70 minutes on 8 threads, 40 of them DRC) ended SIGNOFF FAIL
with 18 checks passed. It passed slack in every mode and corner (42 items; setup +0.154 ns, hold +0.021 ns),
clocks (16, so the port skew and clock slew misses of R5 are gone with the planned tree), DRC with the kit's
deck, LVS, routing, placement, macros, grid, goals, bench, coverage, mutants and the constraint checks. It
failed on three things, none of them timing:

* The planned tree named each buffer's output net after the buffer. The routed netlist then holds a wire and a
  cell of one name, which Yosys refuses to read::

      ERROR: Cannot add cell `\cache_ctrl.data_capture_gate.cell_tree' because a signal with the same name
      was already created

  so rtl, structure, crossings, equiv, power, ir and the gate-level simulation of the final netlist could not
  run, and sign-off's extraction left 50 of those clock nets without parasitics (parasitics check).
* Four capture-tree roots drove 32 leaf buffers each, against a fanout limit of 8 (electrical)::

      fanout/func/slow_1p08V_125C: 4 pins over; worst
      clkbuf_0_cache_ctrl.data_capture_gate.cell_tree_h0_b0_tap/X 32 (at most 8)

* The antenna net that repair had left (antenna check, ratio 212.13 against 200).

Commit 0be9a99 names the planned nets apart from their buffers, splits any clock driver over eight loads
along its channel into groups behind new buffers (four drivers in this layout, worst fanout 8 afterwards), and
makes every channel buffer a buf_8, whose input gate area (0.725 um2 against 0.315 um2) brings that wire's ratio
to about 92. Run R9 builds it.

The project's scan-shift and four-state checks failed on the same name clash (Icarus: "has already been declared
in this scope"); the TopMetal2 and clock-leaf checks passed. The clock figures of this run rest on a SPEF in which
50 clock nets have no parasitics, so they are not used.
