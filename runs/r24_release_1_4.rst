R24: release 1.4, both revisions with the four control mends
============================================================

R23 signed off both revisions with three control mends (runs/r22_control_mends.rst), but its RTL had a fourth
fault. A core reset holds the APB side of the invalidate handshake through a reset synchronizer that only
``clk_apb`` edges release. With ``clk_apb`` stopped across a core reset, a CTRL write that sets INVALIDATE as
the first transfer after the clock restarted completed at the second edge, while the request toggle was still
held in reset. The write was taken with OKAY and had no effect, so lines cached before it were returned after
STATUS.INVALIDATING had cleared. The port accepted a transfer while the logic behind it was in reset.

Such a write now waits with PREADY low until the APB side is out of reset, so it completes at the fourth
``clk_apb`` edge after the clock restarts (commit 5c6f042). Every other access keeps its timing, and an APB
reset alone releases both APB synchronizers at the same edge, so it adds no wait there. The ``resets`` bench
run drives the case and checks every beat. On the RTL before the mend it fails with stale data::

    ERROR 231842.865 ns: INVALIDATE at the clk_apb restart (setup before the first edge): ended at edge 2, expected 4
    ERROR 231921.865 ns: INVALIDATE at the clk_apb restart: STATUS read 0x00000001 right after it, expected INVALIDATING set
    ERROR 231961.447 ns: burst 497 (read after INVALIDATE at the clk_apb restart: id 0x68 addr 0x8acac0 len 3 size 3 INCR) beat 0 (line 0x45656 word 0, core enabled): expected 0x125a84e2c850d173, got 0xed1b00779bcdf616

The interface document and the integration notes give the new ready edge and no longer say that an INVALIDATE
written during a core reset is taken without effect.

Since the routed databases of R23 were lost with its machine, both revisions were built again from an empty
build folder in one run.

Base revision
-------------

R24 ran ``make gds THREADS=8`` in a fresh clone of commit 5c6f042 with an empty build folder. The clone was then
moved to commit 6ca30bf, which changes only the bench and documents, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` kept every base stage by its input hash and went on. Stage times: synthesis
168 s, placement 665 s, clock tree 319 s, repair 219 s, global route 1,506 s, detailed route
6,745 s, the two timing ECOs 109 s and 111 s. Detailed routing needed 18 iterations to clear its last seven
violations, and one round of antenna repair mended 24 nets::

    0th 22028, 1st 14397, 2nd 13603, 3rd 830, 4th 169, 5th 88, 7th 15, 9th 7, ... 17th 22, 18th 0
    Antenna round 0: 24 violating nets
    Antenna round 1: 0 violating nets

Global route ended at -0.189 ns after its repair, and the routed database needed no timing ECO in either mode::

    before: setup WNS 0.308 ns TNS 0.00 ns (0 failing), hold WNS 0.245 ns slow 0.050 ns fast (0 failing), 0 pins over slew, 0 over capacitance
    before: setup WNS 5.276 ns TNS 0.00 ns (0 failing), hold WNS 0.181 ns slow 0.021 ns fast (0 failing), 0 pins over slew, 0 over capacitance

Sign-off gave ``SIGNOFF PASS yarra_xip: 29 passed``. The worst setup path is the tweak encryptor's round loop
(``state[57]`` to ``state[76]``, +0.308 ns), and the worst hold +0.024 ns in shift mode at the fast corner. The
own checks passed (scan shift through all nine chains, four-state reset, nothing on TopMetal2, the ECO's clock
leaves, clock figures).

ECO revision
------------

The ECO revision's patches applied to the mended base with fuzz 0. Its stages took 217 s (synthesis), 252 s
(patch), 2,293 s (routing with the clock wiring held) and 129 s (repair). Net repair took the patch from 311 to
321 new cells, and the repair stage after routing had nothing to mend::

    Patch: 311 cells added, 1 removed, 649 nets changed
    Base nets with a slew or capacitance miss joined to the ECO's nets: 0
    After: setup WNS 0.312 ns TNS 0.00 ns (0 failing), hold WNS 0.245 ns slow 0.051 ns fast (0 failing), 0 pins over slew, 0 over capacitance, 0 cells added, 0 resized, 0 nets rerouted

Sign-off gave ``SIGNOFF PASS yarra_xip_eco: 30 passed``, with 321 cells added and none moved against the base.
The gate-level checks passed: scan shift through all nine chains of the ECO's netlist (chain 8 two flops longer,
the ``clk_core`` chains five), four-state reset, and the clock wiring (1,327 clock nets with the base's wiring,
7 leaves routed again for the new flops). The ECO's own paths (``make eco-timing`` on sign-off's parasitics)
have +1.082 ns of setup into the rewired registers.

Release bars and views
----------------------

``signoff run --release`` then ran on both configurations from the same clone, each with its own output
folder, and gave ``SIGNOFF PASS yarra_xip: 30 passed`` and ``SIGNOFF PASS yarra_xip_eco: 31 passed``. ``make
handoff`` wrote the views of both revisions, and both read back (READBACK PASS).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R20)
     - R23
     - Release 1.4 (R24)
   * - Setup, worst, base (ns)
     - +0.227
     - +0.173
     - +0.308
   * - Setup, worst, ECO (ns)
     - +0.227
     - +0.165 (repair stage)
     - +0.312
   * - Hold, worst, base (ns)
     - +0.060
     - +0.053
     - +0.024 (shift mode, fast corner)
   * - Power at the workload, base (mW)
     - 44.61 (clock 9.79)
     - 43.82 (clock 9.60)
     - 43.80 (clock 9.39)
   * - Placed cells, base and ECO
     - 52,999 and 53,326
     - 52,662 and not read
     - 53,335 and 53,661
   * - Synthesized logic cells and flops, base
     - 40,669
     - 40,344
     - 40,934
   * - ECO cells added and moved
     - 325 and 0
     - 331 and 0
     - 321 and 0
   * - ECO reserve, base (ns)
     - +1.473
     - +1.048
     - +1.619
   * - Clock skew over the core registers (ns)
     - 0.358
     - 0.309
     - 0.321
   * - Static IR drop, base
     - 0.17%
     - 0.13%
     - 0.14%
   * - Segments closer to a clock trunk than its rule, base and ECO
     - 58 and 114
     - 58 and not run
     - 159 and 190, all Metal2

The worst setup path moved from the decrypt engine's round loop to the tweak encryptor's (``state[57]`` to
``state[76]``), and the worst hold is a shift path. Synthesis gave 590 more logic cells and flops than R23's, and
we did not trace where. More
segments of other nets sit closer to the clock trunks on Metal2 than in R20 and R23. Sign-off times them with
their extracted coupling, and both revisions pass.

Not run or not checked
----------------------

The density rules were run on the base GDS only (every layer below its minimum, as in R20 and R23). Release 1.4
was built once, on one machine, so no second build was compared. The bench does not drive a core reset asserted
in the access phase of an INVALIDATE write (doc/interface.rst, Clocks and resets, says what happens then).
