R14: the ECO revision's first sign-off, a port buffer, and held clock wiring
===========================================================================

R14 ran the ECO revision's sign-off for the first time, on the layout that R13 had left with two router
markers, and then built the ECO again with one fix that the sign-off asked for. It also tried a fourth way of
routing the patch, which did not serve.

Sign-off on the R13 layout
--------------------------

``make eco-gds`` in the R12 clone at commit a698f9b finished the ECO on R13's routed database (6_eco 30 s, GDS
48 s). ``signoff run signoff/yarra_xip_eco.toml -j 6`` then ran every check on it, without ``--record``, in
56 minutes::

    PASS  frozen       6 of 6 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 486 s
    FAIL  electrical   18 of 19 items passed, 602 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[2]
    PASS  slack        42 of 42 items passed, 608 s
    PASS  routing      6 of 6 items passed, 961 s
    PASS  lvs          11 of 11 items passed, 1703 s
    PASS  drc          3 of 3 items passed, 3232 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL yarra_xip_eco (not signed off): 28 passed; failed: electrical, record

The record check failed only because runs/signoff.csv had no row of the ECO revision yet. So the two Metal2
markers that the reroute stage reported are not in the written layout. Sign-off's routing check runs the
router's checker afresh on the final database and found no marker, the kit's DRC deck (its extra rules
included) found nothing, and LVS found no short. The database shows why: near the markers' box (x 1253.0 to
1253.18 um, y 832.9 to 833.43 um) the clock net's nearest Metal2 wire runs at x 1251.26 to 1251.72 um, 1.3 um
away, and only net23110 and the pin of _110307_ lie in the box. ``drt::check_drc`` on the same database, on 6
threads, found no marker in 127 s. The three earlier attempts at the spot were judged on the router's own
report at the end of its run, not on the written layout.

The port buffer
---------------

The patch had hung the new CTRL bit 2 logic (eco_cell_513, pin B) on the net of port apb_pwdata[2], ahead of
the port's buffer. The planner takes, for each input that the new logic needs, the nearest base net that
carries the same function, and the port's own net qualified, since it carries the same function as the
buffer's output. Commit c03c00c leaves nets that a port drives out of the candidates. The buffer's output
net1858 already drives eight loads, the fanout limit, and has no scan data load to move, so the planner now puts
a second buffer on the port beside the first where that happens::

    Fanout: net1858 is full, so eco_buffer_517 is a second buffer on apb_pwdata[2]
    New cells: 323 (6 in the reserve), removed 1, new nets 322

The removed cell is a tie cell, as before.

A fourth attempt: held clock wiring
-----------------------------------

R13 had named the next attempt: hold the wiring of every clock net that keeps its base pins while the patch
routes. A new check (``check-clock-wiring``, commit c03c00c) compares each clock net of the ECO's database
with the base's, shape for shape. On R13's layout it fails::

    FAIL: 243 clock nets differ from the base

so the ECO's routing reroutes about a sixth of the frozen tree's 1,333 nets, most of them near the patch but
some as far as the APB key bytes. Commit ce8080b held each such net as special wiring of the same shapes during
both routing stages and copied its wiring back after, checked shape for shape. The router first stopped on the
held nets' guides (DRT-0218), so commit c03c00c removes them as well. Three runs then tried it:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations by iteration
     - Result
   * - stage, 8 threads, patch before the port fix
     - 6,539, 3,510, 3,525, 151, 94, 80, 80
     - stopped in the 8th iteration to take the port fix
   * - stage, 8 threads
     - 6,570, 3,542, 3,563, 159, 106, 84, 79, 77, 77
     - stopped after 30 minutes, with the later iterations slowing down
   * - probe to the 6th iteration, 6 threads
     - 6,570, 3,542, 3,563, 159, 106, 84
     - crashed in the router's database write (``drt::io::Writer::updateDbAccessPoints``)

The probe's report lists 56 Metal Spacing and 28 Short markers on Metal2, each between a held clock net and a
signal net, spread over the die (x from 747 to 1,785 um). The router takes the held shapes as fixed and cannot
move the clock wiring, but it does not find room for the signal nets beside them. Even with those cleared, the
crash would stop the stage, since it comes after the last iteration. Commit e4aab17 returned the routing
stages to those of a698f9b. The check stays in ``make eco-gate-checks``, where it fails.

The ECO's layout
----------------

A fresh clone of commit e4aab17 (folder r14) took the base's build folder of R12 and the ECO's synthesis and
patch from the R12 clone, whose input hashes it matched, and ``make eco-gds`` ran the routing stages and the
GDS. On 8 threads the first pass took the course of R13 and ended clean, and the antenna repair added two
diodes and routed them clean, so the reroute stage had nothing to do::

    first pass:  5,047, 2,052, 2,066, 55, 10, 10, 2, 2, 2, 2, 0 violations
    Antenna round 0: 2 violating nets
    [INFO GRT-0015] Inserted 2 diodes.
    after repair: 101, 9, 4, 0 violations
    Route: 1374 nets rerouted, 0 router violations left to the reroute stage, 2 diodes added
    7_2_route: done in 2726 s
    7_3_reroute: done in 25 s

Sign-off of the ECO revision
----------------------------

``signoff run signoff/yarra_xip_eco.toml -j 8 --record`` from the main checkout, with the locked limits beside
it, took 50 minutes (18:59 to 19:49 UTC) and wrote the revision's first rows to runs/signoff.csv::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  frozen       6 of 6 items passed, 309 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  lvs          11 of 11 items passed, 994 s
    PASS  drc          3 of 3 items passed, 2392 s
    SIGNOFF PASS yarra_xip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its routing check notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's.
That may be why R13's markers, which named the clock net that carries the double-spacing rule, did not show in
the written layout's check.

``make eco-gate-checks`` ran the scan shift through all nine chains (SCAN SHIFT PASS, 4,757 flops) and the
four-state reset (XSTATE PASS) on the ECO's netlist. ``check-clock-wiring`` failed, as it did on R13's layout::

    Clock nets with the base's wiring: 1080
    Clock nets with new pins, routed again: 7
    FAIL: 246 clock nets differ from the base

``make eco-timing`` on sign-off's extracted parasitics gives the ECO's own paths::

    ECO paths, routed              setup slow    hold slow    hold fast
    rewired registers D                 0.632        0.918        0.343
    new flops D and SCD                 1.701        0.431         0.14
    from new flops                      2.222        0.534        0.192
    whole design                 0.081 (TNS 0.00, 0 ends)        0.216 0.040 (0 ends)

``make handoff-eco`` wrote the ECO revision's views from this layout and read them back (READBACK PASS).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R12)
     - ECO (R14)
   * - setup slack, slow corner
     - +0.109 ns
     - +0.081 ns (decrypt engine, round_key[54] to state[61])
   * - hold slack
     - +0.053 ns
     - +0.055 ns
   * - setup slack into the engine's output register
     - +0.959 ns (ECO reserve)
     - +0.632 ns (with the 128 selects)
   * - power at the workload, typical corner
     - 44.3 mW
     - 44.6 mW (clock 9.65 mW)
   * - cells added, removed, resized, moved
     -
     - 323, 1, 0, 0 (sign-off's frozen figures)
   * - nets rerouted
     -
     - 1,421 (sign-off), 1,374 (routing stage, against the patched database)
   * - router violations
     - 0
     - 0

Release bars
------------

``signoff run --release`` ran on both configurations from the main checkout at commit e651a18, side by side
(ECO on 6 threads, base on 4), on the base layout of R12 and the ECO layout above::

    yarra_xip_eco   PASS  lock 1 of 1, drc 3 of 3 (1892 s), record 20 of 20
                    SIGNOFF PASS yarra_xip_eco: 31 passed; not applicable: rebuilt, levels, faults
    yarra_xip       PASS  lock 2 of 2, drc 3 of 3 (2350 s), record 19 of 19
                    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both release DRC runs note that the kit's extra rules were not run, because the release of a design over
10,000 cells leaves them out. The recorded runs (R12 for the base, R14 for the ECO) ran them and passed.

Not done in R14: ``make signoff`` from a clean checkout that builds both revisions in one run. It was started in
a fresh clone of e4aab17 with an empty build folder at 19:09 UTC, and its record follows in the next run.
