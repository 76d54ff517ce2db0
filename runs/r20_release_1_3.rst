R20: release 1.3, a transition limit and a repair after the ECO's routing
=========================================================================

R19 showed that two clean builds of release 1.2 on two machines part at stage 4_3_repair, and that the ECO
revision then failed setup by 0.042 ns on a base net of 2.4 ns transition whose load the ECO's routing had
raised. Release 1.3 answers with two changes to the flow and none to the design:

* the SDC holds every pin to a transition of 1.0 ns, derived in doc/plan.rst (Transition limit), sign-off
  holds the same limit (``max_slew_ns``), and the flow repairs to 90% of it at placement, scan stitching,
  after the clock trees and at global routing (commit 2f315cf);
* the ECO revision has a timing repair stage after its routing (7_3_repair, commit eff9c4b), which reads setup,
  hold, transition and capacitance on sign-off's extraction and repairs the misses on the nets that the ECO
  changed or rerouted, base cells only resized in place, within the 400-cell goal.

R20 is the build whose layouts are release 1.3's: every stage of both revisions built by the flow of commit
eff9c4b in the main checkout, in two invocations (``make gds``, then ``make eco-gds``), with synthesis taken
from R17's build folder because its inputs' hash is the same (facbd16215d88d5d). Sign-off, the release bars,
the own checks and the hand-off views ran on it. R21 (below) is the same commit built by one ``make signoff``
from a fresh clone with an empty build folder.

Base revision, before and after
-------------------------------

Release 1.2's base is R17's layout. Both are read with sign-off's extracted parasitics at the slow corner
(``signoff run signoff/yarra_xip.toml --record``, and ``make slew-figures`` on each run's netlist and SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R17)
     - Release 1.3 (R20)
   * - Setup, worst (ns)
     - +0.109
     - +0.227
   * - Hold, worst (ns)
     - +0.053
     - +0.060
   * - Cell outputs over 1.0 ns of transition
     - 298 (17 over 1.5 ns, worst 2.02 ns)
     - 0 (1 over 0.8 ns, at 0.80 ns)
   * - Power at the workload (mW)
     - 44.34 (clock 9.6)
     - 44.61 (clock 9.79)
   * - Placed cells
     - 51,955
     - 52,999
   * - Cell area (um2)
     - 789,438
     - 807,159
   * - Wire length (um)
     - 3,619,260
     - 3,607,498
   * - ECO reserve, setup into the engine's output register (ns)
     - +0.959
     - +1.473
   * - Clock skew over the core registers (ns)
     - 0.289
     - 0.358
   * - SRAM read and write slack (ns)
     - +1.447, +0.367
     - +1.446, +0.264
   * - Segments closer to a clock trunk than its rule (``make trunk-spacing``)
     - 158, all Metal2
     - 58, all Metal2

The 1,044 extra cells are mostly buffers of the transition repair. Placement's first electrical repair found
891 pins over 90% of the limit and inserted 6,118 buffers in 1,334 nets (R17, to Liberty's limit: 323 pins,
5,335 buffers in 900 nets), and its second 238 pins and 297 buffers (R17: 17 and 37). Power rose by 0.27 mW. Synthesis is unchanged (40,669 logic cells and flops).

The net that failed R19 is driven by ``_144821_`` (NAND3_1), a synthesis name that both builds share. In R17 it
drives its one load 123 fF away at 1.663 ns of transition. In R20 placement put a buffer on it
(``place19915``, buf_2), the NAND3_1 now sees 5 fF and 0.079 ns, the buffer drives the long wire at 0.379 ns,
and the worst path through the gate has +0.952 ns of slack against +0.243 ns in R17.

The functional timing ECO (5_3_eco) found 3 pins over the limit on the routed database and no setup or hold
miss, and mended them in one round::

    before: setup WNS 0.225 ns TNS 0.00 ns (0 failing), hold WNS 0.164 ns slow 0.023 ns fast (0 failing), 3 pins over slew, 0 over capacitance
    Round 1: 17 cells added, 5 resized (moved up to 0.0 um), 0 moved, 0 removed, 46 nets to reroute, 0 nets join two parts of a stack
    round1: setup WNS 0.227 ns TNS 0.00 ns (0 failing), hold WNS 0.163 ns slow 0.044 ns fast (0 failing), 0 pins over slew, 0 over capacitance

The shift-mode ECO (5_4_eco) mended two hold misses of 0.107 ns with 3 cells. The worst setup path is now the
decrypt engine's round loop at +0.227 ns.

The clock skew rose from 0.289 to 0.358 ns (insertion 1.688 to 2.046 ns, mean 1.858 ns as in R17). The tree is
built by the same script; the placement under it differs by the new buffers. Skew is not a limit, the clock
checks pass, and it is listed as open.

ECO revision
------------

The patch added 325 cells and moved none (1 tie cell removed, 0 resized), and its routing rerouted 999 nets
with 0 router violations, 0 antenna violations and 3 diodes. The repair stage read the routed database on
sign-off's extraction and found nothing to do on the ECO's 992 signal nets::

    Before: setup WNS 0.227 ns TNS 0.00 ns (0 failing), hold WNS 0.166 ns slow 0.043 ns fast (0 failing), 0 pins over slew, 0 over capacitance, 0 cells added, 0 resized, 0 nets rerouted
    No misses on the ECO's nets: 7_2_route.odb passes through unchanged, no routing

Its figures are in build/eco/yarra_xip/reports/7_3_repair_figures.tsv. The round that repairs was run on
R18's ECO database with the new SDC, where the old base has pins over 1.0 ns: it cleared the 53 misses on
the ECO's nets with 40 new cells and 4 base cells resized in place, routed 181 nets with the clock wiring held
and ended with setup +0.070 ns (+0.068 ns before). The 920 misses on base nets were left, as the stage's scope
requires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R18)
     - Release 1.3 (R20)
   * - Setup, worst (ns)
     - +0.068
     - +0.227
   * - Hold, worst (ns)
     - +0.057
     - +0.060
   * - Power at the workload (mW)
     - 44.62
     - 44.92
   * - Placed cells
     - 52,282
     - 53,326
   * - Cells added, moved; nets rerouted
     - 323, 0; 992
     - 325, 0; 999
   * - ECO paths, setup: rewired registers, new flops, from new flops (ns)
     - +0.798, +1.757, +2.507
     - +1.075, +3.379, +2.573
   * - Segments closer to a clock trunk than its rule
     - 197, all Metal2
     - 114, all Metal2

Setup margin against the build difference
-----------------------------------------

doc/plan.rst (Setup margin) keeps a repair target of 0 ns and leaves to each run the margin that its repairs
leave. In R20 both revisions end at +0.227 ns. Two builds of release 1.2 differed by 0.26 ns of setup before
their repair and by 0.004 ns after it (R17, R19), and the ECO revision, with no repair, by 0.110 ns. So R20's
margin is 57 times the spread of two repaired builds and still covers 0.110 ns of unrepaired routing
difference in the ECO, and where routing moves more than that, the repair stage of that build acts. R21 below
is a second build of the same commit.

Sign-off, release bars, own checks and views
--------------------------------------------

``signoff run --record`` on both configurations from the main checkout, on 4 threads each, with the locked
limits beside it::

    SIGNOFF PASS yarra_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yarra_xip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` then ran on both from the main checkout with R20's figures recorded, on 4 threads
each, beside other runs (base 06:06 to 06:48 UTC, ECO 06:24 to 07:12 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2521 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 723 s
    PASS  drc          3 of 3 items passed, 2505 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yarra_xip_eco: 31 passed; not applicable: rebuilt, levels, faults

The release DRC left out the kit's extra rules, which the recorded runs ran and passed, and neither ran the
density rules.

The own checks on R20's layouts: ``make own-checks`` (scan shift through all nine chains, four-state reset,
nothing on TopMetal2, the clock leaves of the ECO, clock figures on sign-off's parasitics) and
``make eco-gate-checks`` (scan shift and four-state reset on the ECO's netlist, CLOCK WIRING PASS: 1,328 clock
nets with the base's wiring, 7 leaves routed again for their new flops) all passed.

``make handoff`` wrote every view of both revisions from R20's databases (GDS, netlists with and without supply
pins, LEF with the signal pins' antenna figures, SPEF and Liberty at three corners, the SDC of each mode), and
both read-backs gave READBACK PASS, the LEF's antenna figures of every signal pin recomputed from the routed
database among them. ``make handoff-check`` repeated both read-backs (READBACK PASS), and ``make
handoff-selftest`` failed the read-back once on a cut timing model and once on a LEF with one gate area
removed and one changed, as it must. The base read-back times the views at +0.227 ns setup (slow corner) and
+0.058 ns hold (fast corner) in mode func. ``make picture`` drew doc/layout.png from R20's base.

Stage input hashes
------------------

``make stage-hashes``, first 16 hex digits. Synthesis, scan replacement and the grid keep release 1.2's hashes;
the floorplan's differs because the SDC is among its inputs, and every later stage differs from there.

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Input hash
   * - base
     - 1_synth
     - facbd16215d88d5d
   * - base
     - 2_1_floorplan
     - cec0cf07d107e9a0
   * - base
     - 2_2_scan
     - 08162c83f961b84b
   * - base
     - 2_3_pdn
     - df2d38c3fdbc6e95
   * - base
     - 3_place
     - 6c0af2461eb334da
   * - base
     - 4_1_stitch
     - 08f1a24e75bbe070
   * - base
     - 4_2_cts
     - 33b88650314dd2eb
   * - base
     - 4_3_repair
     - f11c3dfd519bf688
   * - base
     - 5_1_grt
     - 16557b353a95ad5b
   * - base
     - 5_2_route
     - cdae973cb10e79fd
   * - base
     - 5_3_eco
     - cce6635123850b02
   * - base
     - 5_4_eco
     - 917ee45faf9b0266
   * - base
     - 6_final
     - a4d14832b08766a1
   * - base
     - 6_gds
     - 56716f7bc999bb4e
   * - eco
     - 1_synth
     - b53c907dde260808
   * - eco
     - 6_eco
     - 4c93cb62a3d90bcf
   * - eco
     - 6_eco_gds
     - a8882eb6526ee61f
   * - eco
     - 7_1_patch
     - 713d0af3faece2cc
   * - eco
     - 7_2_route
     - 9387e85f2dcfa38c
   * - eco
     - 7_3_repair
     - ace7a9989be93257

Stage times in R20 (main checkout, with other runs beside it): 3_place 797 s, 4_2_cts 247 s, 4_3_repair 185 s,
5_1_grt 1,176 s, 5_2_route 5,996 s, 5_3_eco 4,450 s, 5_4_eco 1,920 s; ECO 1_synth 173 s, 7_1_patch 171 s,
7_2_route 1,866 s, 7_3_repair 111 s. 5_3_eco spent most of its time in four antenna passes, each a detailed
route of the whole design, for one net.

R21: the same commit from an empty build folder
-----------------------------------------------

R21 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit eff9c4b with an empty build folder
and the locked limits beside it, started at 03:40 UTC on this machine, with R20's sign-off, release and
hand-off runs beside it for most of its time.

Its stage input hashes equal R20's up to and including 5_1_grt's. The database that 5_1_grt wrote differs
from R20's in its bytes from about 27 MB on, while the stage's log is the same line for line. The detailed
routing then gave a database with the same cells, masters, places and orientations and the same wire encoding
on every one of the 53,370 nets as R20's (a dump of both 5_2_route.odb files, compared line for line), and the
functional timing ECO read the same figures before its repair (setup +0.225 ns, hold +0.023 ns fast, 3 pins
over the transition limit) and made the same round (17 cells added, 5 resized, 46 nets to reroute). Stage
times so far: 1_synth 178 s, 3_place 993 s, 4_2_cts 268 s, 4_3_repair 207 s, 5_1_grt 1,260 s, 5_2_route
8,658 s.

R21 did not finish. The session that ran it ended during its functional timing ECO, and the machine was then
replaced, so its build folder and logs were lost with it. No sign-off result of R21 exists. The next clean build
from an empty folder is R22 (runs/r22_control_mends.rst), of a later commit.
