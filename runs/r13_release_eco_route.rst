R13: release bars on the base, and the ECO's routing from a clock round
======================================================================

R13 continues in the R12 clone's build folder, which holds the base built from a fresh clone of commit 2d51182
with an empty build folder. The clone was moved on to commit ad86473, which changes only the ECO's routing
stage (eco/route.tcl), and ``make eco-gds`` ran again from there. Its input hashes up to the patch stage were
unchanged, so it kept 7_1_patch.odb and ran 7_2_route only.

Base release
------------

``signoff run signoff/yarra_xip.toml -j 6 --release`` from the main checkout, with the locked limits beside it
and the build folder of R12, took 25 minutes (10:51 to 11:16 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1510 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the record in runs/signoff.csv. ``make handoff-base`` then wrote the base's views from the
R12 layout and read them back (READBACK PASS, 9 sessions, no warnings).

ECO routing with a clock round
------------------------------

Commit ad86473 repaired antennas ahead of the rip-up rounds and made the first round destroy only the clock
net named by the violations, with its double-spacing rule taken off, as the fifth probe of R12 had done. On 8
threads the first pass took R12's course to the same two violations (4,860, 2,006, 2,033, 52, 38, 38, 4, 4, 3, 3,
3, 2, 2), the antenna repair added three diodes and left four, and none of the rounds cleared them::

    Rip-up round 0: 4 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110 _031944_; 1 nets destroyed (clock nets of the violations)
        100, 21, 23, 17, 17, 7, 6, 4, 4, 4, 4 violations
    Rip-up round 1: 4 violations on nets ... ; 36 nets destroyed (cells within 5 um)
        268, 63, 76, 22, 15, 15, 4, 4, 4, 4 violations
    Rip-up round 2: 4 violations on nets ... ; 1 nets destroyed (clock nets of the violations)
        108, 18, 41, 10, 4, 4, 4, 4 violations
    Route: 1396 nets rerouted, 4 router violations, 0 antenna violations, 3 diodes added, 1 non-default rules taken off

So the fifth probe's result came from the state it started in, not from the way it rerouted. The stage took
about 2 h 30 min.

The cause
---------

The clock net's wires and guides were read from the base's final database and from the failed one. In the
base the net reaches the spot's column on Metal5 and Metal3 and drops to Metal2 only north of y = 837.9 um.
Its global route, though, is a single Metal2 guide one gcell wide and nine tall (x 1252.8 to 1260.0 um, y 813.6
to 878.4 um), joined at both ends by Metal3 guides. Once the ECO's routing has ripped the net up, the detailed
router follows that guide and runs the net upright on Metal2 at x = 1253.76 um, through the pin access of
_110307_ and _145091_, whatever its rule. No cell near the spot changed: within 20 um of it the base and the
ECO hold the same cells.

Two probes then ran side by side on the failed database, outside the flow:

.. list-table::
   :header-rows: 1

   * - Probe
     - Threads
     - Violations by iteration
     - Result
   * - base wires of the three nets put back, with the clock net's rule
     - 6
     - 1,141, 1,141, 1,141, 61, 15, 12, 12
     - stopped at 12
   * - clock net's Metal2 guide over the spot moved to Metal4, rule kept, net routed again
     - 8
     - 1,170, 1,066, 1,088, 3, 1, 1, 0
     - clean
   * - the same, rule off
     - 6
     - 1,092, 1,062, 1,063, 2, 1, 1, 0
     - clean

Commit 260446a makes this the flow. The first routing stage (7_2_route) ends after its antenna repair and
saves its database. A new stage, 7_3_reroute, loads it and, for each clock net that a violation names, moves
its guides that run along their layer across a violation to the next layer of the same direction, destroys
the net's wire and routes again with the rule kept. Its fallback round routes again every net on a cell within
5 um, and antenna repair follows. No non-default rule is taken off any more.

The reroute stage in the flow
-----------------------------

``make eco-gds`` at commit 260446a kept 7_1_patch.odb and ran the two routing stages. 7_2_route took 68
minutes: the first pass on R12's course to two violations, antenna repair with three diodes, and four
violations at the end. 7_3_reroute moved the clock net's guide as the probe had, but the spot did not clear::

    Rip-up round 0 (clock): 4 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110 _031944_
    Rip-up round 0: guide of clknet_0_decrypt_engine.output_gate.cell_tree_3_net on Metal2 (1252800 813600 1260000 878400) moves to Metal4
        1,184, 1,073, 1,075, 14, 2, 2, 2, 2 violations
    Rip-up round 1 (5): 2 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110
        295, 106, 76, 26, 19, 10, 10, 2, 2, 2, 2 violations
    Route: 1440 nets rerouted, 2 router violations, 0 antenna violations, 3 diodes added, 1 clock guides moved up

    violation type: Metal Spacing
        srcs: net:clknet_0_decrypt_engine.output_gate.cell_tree_3_net net:net23110
        bbox = (1253.1600, 832.8950) - (1253.1800, 833.4250) on Layer Metal2
    violation type: Short
        srcs: net:clknet_0_decrypt_engine.output_gate.cell_tree_3_net net:net23110
        bbox = (1252.9950, 833.1350) - (1253.1600, 833.4250) on Layer Metal2

The routed clock net shows why. It comes down the moved guide on Metal4 only to y = 829.5 um and then
leaves it, stepping west on Metal3 and running north on Metal2 at x = 1251.36 um and beside it, outside any of
its guides. On the probe's database the net also stayed on Metal2 (x = 1254.24 um) and merely happened to
clear the pins. So the detailed router takes the guide as a preference, not a bound, and moving it does not
keep a net off a layer. The probe's clean result rested on its starting state, as the fifth probe of R12 had.

Three different attempts have now missed this spot: rip-up of the violations' nets and their neighbourhood
with the clock net's rule off (R11, R12), a round that reroutes only the clock net (R13, first run) and the
clock net's guide moved a layer up (R13, second run). The best figure is two Metal2 violations. What limits it
is that every attempt lets the router rip up the base's clock wiring near the patch, and the rerouted net has
no clean way past the two cells' pin access. The base's own wiring of that net was clean, so the next attempt
is to hold the wiring of the frozen clock nets, which the sign-off tool's closing notes describe for
metal-only ECOs (held nets made special in a DEF session, changed nets routed, their wiring spliced back).

Commit a698f9b keeps each round's router report and lets the reroute stage go on from its database when
router violations remain, because the ECO's other checks and views may go on from the best routed database.
Sign-off's routing and DRC checks then judge the violations. An antenna violation still stops the stage.
``make eco-gds`` was started again at that commit; it reruns 7_3_reroute (about 40 minutes, the same course
on 8 threads), and the ECO's sign-off, gate-level checks, views and release run wait for the next session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - ECO routing
     - R12
     - R13, clock round (ad86473)
     - R13, guide moved (260446a)
   * - nets rerouted
     - 1,510
     - 1,396
     - 1,440
   * - router violations left
     - 4
     - 4
     - 2
   * - antenna diodes added
     - 3
     - 3
     - 3
   * - time of the routing stages
     - 1 h 57 min
     - about 2 h 30 min
     - 68 + 42 min

Not run in R13: the ECO revision's sign-off, its gate-level checks, its views and its release run.
