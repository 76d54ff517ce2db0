R15: make signoff for both revisions from a fresh clone
=======================================================

R15 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e4aab17, with its build folder an
empty folder of its own, so that one run builds and signs off both revisions. Later commits up to the one that
adds this record changed only documents, runs/ and signoff/pending. The clone has no locked limits beside it,
so lock is not compared here. The release runs of R14 compared it.

Base revision
-------------

``make gds`` took 2 h 36 min (19:09 to 21:45 UTC) on 6 threads, most of it detailed routing::

    1_synth: done in 162 s          4_2_cts: done in 221 s       5_3_eco: done in 96 s
    3_place: done in 411 s          4_3_repair: done in 184 s    5_4_eco: done in 1865 s
    4_1_stitch: done in 18 s        5_1_grt: done in 1116 s      6_final: done in 19 s
                                    5_2_route: done in 5228 s    6_gds: done in 54 s

The router ended clean (28,091, 13,933, 12,658, 654, 95, 35, 23, 21, 13, 13, 13, 4, 4, 1, 1, 1, 0 violations,
then 1,060, 90, 60, 0 after its antenna repair). The base's sign-off took 50 minutes::

    PASS  slack        42 of 42 items passed, 255 s
    PASS  drc          3 of 3 items passed, 2952 s
    SIGNOFF PASS yarra_xip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its recorded figures equal runs/signoff.csv, which the run left unchanged. ``make own-checks`` passed: SCAN
SHIFT PASS, XSTATE PASS, nothing on TopVia2 or TopMetal2, at most 7 loads on the ECO's leaves, and the clock
figures of R12 (skew 0.289 ns over the registers, SRAMs 0.652 ns early on average).

ECO revision
------------

While the base was signed off, ``make eco-gds`` built the ECO on eight more cores. Its synthesis, patch and
routing repeated R14 exactly::

    1_synth: done in 214 s          7_3_reroute: done in 29 s
    7_1_patch: done in 219 s        6_eco: done in 25 s
    7_2_route: done in 2964 s       6_eco_gds: done in 49 s
    first pass: 5,047, 2,052, 2,066, 55, 10, 10, 2, 2, 2, 2, 0 violations
    Route: 1374 nets rerouted, 0 router violations left to the reroute stage, 2 diodes added

The ECO's sign-off then took 51 minutes, and its recorded figures equal R14's rows in runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 3324 s
    SIGNOFF PASS yarra_xip_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``make eco-gate-checks`` passed the scan shift and the four-state reset on the ECO's netlist and failed
``check-clock-wiring`` as in R14 (246 clock nets with other wiring than the base's), so ``make signoff``
ended with an error (make: *** [Makefile:39: signoff] Error 1) for that check alone. The run took 4 h 33 min
(19:09 to 23:42 UTC).

So both revisions pass sign-off from one clean checkout, and the one open item is the ECO's own clock-wiring
check, listed in signoff/pending.
