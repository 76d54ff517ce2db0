R10: clean build of the renamed clock tree, and reset removal in shift mode
=========================================================================

R9 built commit 0be9a99, which names the planned clock nets apart from their buffers, splits the capture-tree
roots to eight loads and makes the channel buffers buf_8. It was stopped in detailed routing when its session
ended, and it decided nothing. R10 built the same design from a fresh clone of 8bd906f with an empty build
folder (``make signoff SIGNOFF_FLAGS=--record``, started 2026-12-26 21:40 UTC).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan stitching
     - 558
     - placement 344 s
   * - clock tree, repair
     - 336
     - four clock drivers split to at most eight loads, no net named as a cell
   * - global route
     - 1,093
     - no overflow; -0.277 / -4.563 ns after repair (slow, scaled estimates)
   * - detailed route
     - 4,596
     - 0 violations; 22 antenna nets after the first pass, 0 after one repair round
   * - timing ECO (5_3_eco)
     - 113
     - nothing to repair: setup +0.107 ns, hold +0.189 ns slow and +0.015 ns fast, extracted
   * - fill and GDS
     - 65
     -

The whole build took 1 h 53 min on 6 threads (12 in routing). Routing came out clean at the first attempt, so
the timing ECO stage had no round to run. The channel wire that broke the antenna rule in R8 (ratio 212) is no
longer flagged.

Sign-off
--------

Every check that had failed in R8 on the name clash or the fanout now passed its items: rtl, structure,
crossings, equiv, power, ir, the gate-level simulation, parasitics (no net without), electrical (no fanout
over 8) and antenna. Each of them failed only on its stale pending row ("nothing fails under the pending row:
remove the row"). Slack failed one item of 42::

    FAIL  slack        41 of 42 items passed, 196 s
            fail removal/shift/fast_1p32V_m40C: -0.021743 ns (at least 0), rst_core_n to
            core_reset_sync.first_stage$_DFF_PN0_/RESET_B; 2 of 4750 endpoints miss, by 0.04311 ns in all

The sign-off run was stopped by hand while DRC ran, so R10 has no DRC result and no verdict line. The scan
shift and four-state checks were run on its netlist afterwards and passed (SCAN SHIFT PASS, XSTATE PASS).

Diagnosis
---------

While shifting, the SDC times rst_core_n as an ordinary input of clk_core, with its minimum input delay of
0 counted from the mean clock arrival. The synchronizer's flops sit on a branch that arrives 0.11 ns after
that mean, and the port reaches them through one buf_2::

    0.0000    0.7504 ^ input external delay
    0.0064    0.7568 ^ rst_core_n (in)
    0.0611    0.8180 ^ input1986/X (sg13g2_buf_2)
    0.0016    0.8195 ^ core_reset_sync.first_stage$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
              0.8612 ^ core_reset_sync.first_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.0500    0.9112   clock uncertainty
   -0.0699    0.8413   library removal time
             -0.0217   slack (VIOLATED)

Every stage of the flow is constrained in functional mode, where the reset ports carry a false path for hold,
so no repair ever saw this check. R8's layout passed it, with no repair aimed at it.

Fix
---

The timing ECO stage now runs twice: in functional mode on the routed database (5_3_eco), then in shift mode
on its result (5_4_eco), with scan_en held at 1 for setup and free for hold, as before. A trial on the R10
layout with sign-off's parasitics showed that repair_timing -hold treats the removal check like a hold check:
it put one sg13g2_dlygate4sd3_1 between rst_core_n and its input buffer, which took the removal slack to
+0.21 ns. The clock figures also give the ECO reserve from this run on (below). R11 builds the fix.

Clock and SRAM figures
----------------------

``make clock-figures`` on the R10 layout with sign-off's extracted parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_core insertion, registers (min / mean / max)
     - 1.714 / 1.861 / 2.001 ns
   * - clk_core skew over the registers
     - 0.288 ns (fast corner 0.117 ns)
   * - SRAM clock offset (mean, ahead of the registers' mean)
     - 0.655 ns
   * - SRAM read slack, A_DOUT into the capture flops
     - +1.450 ns
   * - SRAM write slack, launch flops into the SRAM inputs
     - +0.191 ns
   * - Offset that would leave both sides the same slack
     - 0.026 ns
   * - ECO reserve, setup slack into the engine's output register (128 flops)
     - +0.955 ns
