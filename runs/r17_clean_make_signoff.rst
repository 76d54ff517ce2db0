R17: make signoff for both revisions from a fresh clone of the held-route flow
==============================================================================

R16 signed off the ECO revision whose routing holds the frozen clock wiring (commit 2b38e29), but on the base
database of an earlier build folder. R17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
95d8367, with an empty build folder of its own, so that one run builds and signs off both revisions with the
current flow. Commits since 2b38e29 up to 95d8367 changed only documents and runs/. The clone has no locked
limits beside it, so lock is not compared there. The release runs below compared it.

Base revision
-------------

``make gds`` took 2 h 51 min (06:29 to 09:20 UTC) on 6 threads, with 12 for detailed routing. It shared the
machine with the release runs below and a CI run, so its stages took somewhat longer than in R15::

    1_synth: done in 161 s          4_2_cts: done in 226 s       5_3_eco: done in 112 s
    3_place: done in 462 s          4_3_repair: done in 244 s    5_4_eco: done in 2018 s
    4_1_stitch: done in 18 s        5_1_grt: done in 1428 s      6_final: done in 17 s
                                    5_2_route: done in 5262 s    6_gds: done in 48 s

The router's violations fell as in R15 (... 13, 13, 4, 4, 1, 1, 1, 0). The base's sign-off took 53 minutes::

    PASS  slack        42 of 42 items passed, 256 s
    PASS  drc          3 of 3 items passed, 3083 s
    SIGNOFF PASS yarra_xip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal runs/signoff.csv, which ``--record`` left unchanged (setup +0.10882 ns, hold +0.052868 ns,
44.34 mW). ``make own-checks`` passed: SCAN SHIFT PASS on all nine chains, XSTATE PASS, nothing on TopVia2 or
TopMetal2, at most 7 loads on the ECO's leaves, and the clock figures of R12 (skew 0.289 ns over the registers at
the slow corner, SRAMs 0.652 ns early on average, ECO reserve +0.959 ns).

ECO revision
------------

``make eco-gds`` built the ECO on eight more cores while the base was signed off. Its synthesis, patch and
held-route stage repeated R16 exactly::

    1_synth: done in 193 s          6_eco: done in 24 s
    7_1_patch: done in 233 s        6_eco_gds: done in 48 s
    7_2_route: done in 2798 s
    Clock wiring: 33 new cells moved clear of clock Metal2, 0 left under it
    Held: 1326 clock nets, 669 nets to route
    Markers with the clock wiring held: 0
    3,623, 795, 771, 2, 0 violations; antenna rounds with 4, 1, 0 violating nets
    Route: 966 nets rerouted, 0 router violations, 0 antenna violations, 5 diodes added

The ECO's sign-off then ran from about 10:17 to 11:06 UTC, and its recorded figures equal R16's rows in
runs/signoff.csv (setup +0.090322 ns, hold +0.057065 ns, 323 cells added, 0 moved, 966 nets rerouted)::

    PASS  slack        42 of 42 items passed, 242 s
    PASS  frozen       6 of 6 items passed, 423 s
    PASS  drc          3 of 3 items passed, 2949 s
    SIGNOFF PASS yarra_xip_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``make eco-gate-checks`` passed: SCAN SHIFT PASS and XSTATE PASS on the ECO's netlist, and CLOCK WIRING PASS
(1,326 clock nets with the base's wiring, 7 leaves with new pins routed again). ``make signoff`` ended without
an error at 11:08 UTC, 4 h 39 min after it started, and left the clone's files unchanged.

Trunk spacing
-------------

R16 counted 259 rerouted segments closer to a clock trunk than the trunks' double-spacing rule (0.42 um). The
new ``trunk-spacing`` figure (commit 02ac11f) counts every such segment of every net without a rule, on R17's
two databases:

.. list-table::
   :header-rows: 1

   * - Layer
     - Base (6_final.odb)
     - ECO (6_eco.odb)
   * - Metal2
     - 158
     - 195
   * - Metal3
     - 0
     - 182
   * - Metal4
     - 0
     - 30
   * - Metal5
     - 0
     - 9
   * - total
     - 158
     - 416

So the base, routed with the rule, also has such segments, all on Metal2 and many of them long vertical wires
(13 um and more) beside short trunk stubs. The ECO adds 258, most of them on Metal3 to Metal5, where the held
wiring carries no rule. Sign-off's routing check notes that it holds nets with a rule to the LEF's spacing, so
none of these is a violation, and both revisions are timed with their extracted coupling.

Release bars
------------

``signoff run --release`` ran on both configurations from the main checkout, with the locked limits beside it,
on the base layout of R12 and the ECO layout of R16, which R17 rebuilt with equal figures. The ECO's run took
39 minutes on 4 threads (06:36 to 07:15 UTC, from commit 95d8367 with 02ac11f's measurement script not yet
committed), the base's 49 minutes on 3 threads (07:37 to 08:26 UTC, commit 02ac11f)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2196 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yarra_xip_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

``make handoff-base`` and ``make handoff-eco`` then ran in the clone on R17's build and wrote every view of both
revisions (GDS, netlists with and without supply pins, LEF, SPEF and Liberty at three corners, the SDC of each
mode). Both read-backs gave READBACK PASS. ``make picture`` drew doc/layout.png again from R17's base layout,
and the file equals the committed one byte for byte.

Not run or not checked
----------------------

The release DRC left out the kit's extra rules, which the recorded runs ran and passed, and neither ran the
density rules. The trunk-spacing figure counts segments only, not vias or patches.
