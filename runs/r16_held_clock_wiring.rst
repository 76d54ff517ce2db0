R16: the ECO routed with the frozen clock wiring held
=====================================================

R14 left one item open. The ECO's routing gave 246 of the frozen tree's 1,333 clock nets other wiring than the
base's, and holding them as special wiring in the database itself stalled the router at 77 violations and then
crashed its database write. R16 holds them in a separate session that reads the patched design from DEF, routes
there, and copies only the signal wiring back into the patched database. It found why the held wiring had
stalled the router, and which new cells no router can reach with the clock wiring fixed.

All runs here used the R12 base database in the R14 build folder, on the main checkout, with the router on 7
or 8 threads. Trials A to R16b started from the R14 patch (7_1_patch.odb). R16c is commit 2b38e29.

Holding every net
-----------------

Trials A and C held the wiring of every net that the patch had not changed, clock and signal alike, and routed
only the 669 changed nets. Trial B left free the 4,420 signal nets with wiring within 1 um of a changed net's
pin:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides
     - Violations by iteration
   * - A
     - a fresh global route in the DEF session
     - 8,058, 2,510, 2,346, 832, 684, 645, ... 545 after 30 iterations
   * - B
     - a fresh global route of the 5,081 free nets
     - 38,943 in the first iteration, stopped
   * - C
     - the patch's incremental global route (``write_guides``, ``read_guides``)
     - 2,555, 1,066, 976, 660, 616, 601, stopped

In A and B the global router did not count the held wiring as used (its Metal2 resource was the same as with
nothing held), so its guides ran through full gcells. 490 of A's 536 final markers were shorts between a changed
net and held wiring. With every neighbour fixed, the
changed nets find no room, so the signal nets must stay free to move.

Why held clock wiring stalled the router
----------------------------------------

Holding only the clock nets, ``drt::check_drc`` on the base's own routed layout, which is clean with every net
regular, reported 2,811 Metal Spacing markers. A typical one lies 0.18 um wide between a clock net's Metal2 jog
that ends at x = 43.30 um and a signal wire at x = 43.58 um, where the real gap is 0.28 um. The router reads a
special segment as a path along the box and extends it by half its width at each end, so each held segment
grew by 0.1 um at both ends. That is the likely cause of R14's 77 stuck markers, which were all between a held
clock net and a signal net on Metal2.

.. list-table::
   :header-rows: 1

   * - Held clock segments
     - Markers on the base
   * - as drawn
     - 2,811
   * - shortened by half their width along the longer side
     - 17
   * - as drawn, with the direction given
     - 2,811
   * - given their direction and shortened along it
     - 0

Without the direction the router takes a short segment (shorter than twice its width) across its length once it
is shortened, so 17 markers stayed, and in the first full route (R16a below) it routed over such segments.
eco/held_route.tcl now gives every held segment its direction and shortens it along it, and it stops when the
router's check finds any marker on the held wiring before routing.

R16a: clock nets held, segments shortened without direction
-----------------------------------------------------------

The route stage on 8 threads held 1,326 clock nets (the other 7 are leaves that take new flops and are routed
again). Its first version also held the 16 signal nets that carried the 17 markers and required no marker before
routing, and it stopped there (``held_route: 17 markers on the held wiring before routing``), since the router's
check also counts markers between two held nets. The second version still held them but let the markers stand,
and routed::

    3,755, 782, 817, 62, 42, 40, 40, 40, 40, 40, 40, 40, 42, 23, 23, 23, ... violations
    antenna rounds: two repairs, each with a full routing pass; 69 violations at the end

Copied into the patched database and checked there with every net regular, the wiring showed 125 markers: 102
between rerouted nets and the wiring of the 16 held signal nets, and 23 shorts between clock nets and other
nets, all where the router had read a short held segment across. ``check-clock-wiring`` passed on
this layout (1,326 clock nets with the base's wiring, 7 leaves with new pins), which shows that the copy leaves
the clock wiring alone.

R16b: direction given
---------------------

With the direction given, no marker stood on the held wiring before routing, and the router fell to 23 shorts
on Metal2 in five iterations and kept them::

    3,706, 761, 772, 39, 23, 23, 23, 23 violations (stopped)

The Metal2 shorts of R16a's last router report lie at twelve pins, each of a new cell: ``eco_select_203/S``,
``eco_cell_509/A``, ``eco_select_321/A0``, ``eco_select_431/S``, ``eco_cell_455/A``, ``eco_inverter_349/A``,
``eco_select_239/X``, ``eco_select_103/X``, ``eco_cell_10/C``, ``eco_cell_12/B``, ``eco_select_57/A1`` and
``eco_select_305/A0``. Each sits under a clock net's Metal2 wire, mostly on the leaves of the engine's output
gate, and the router reaches it only by moving that wire, which it may not do now.

R16c: new cells clear of the clock wiring
-----------------------------------------

The patch now moves each new cell that has a pin within 0.1 um of a clock net's Metal2 (leaves that take new
flops aside) to the nearest free sites where none has, in its own row first and then up to four rows away::

    Clock wiring: 33 new cells moved clear of clock Metal2, 0 left under it
    Placement clear of the clock wiring: 323 new cells, 37 in the reserve, moved 9.9 um on average and 126.5 um
    at most by legalization

The ECO's own paths on placement estimates kept their R14 figures (rewired registers +0.742 ns, new flops
+1.553 ns, from new flops +2.589 ns).

``make eco-gds`` then ran the patch (206 s), the route stage (2,790 s), the final stage (23 s) and the GDS (54 s).
The held session's router ended clean in five iterations, and each antenna repair routed clean again::

    Held: 1326 clock nets, 669 nets to route
    Markers with the clock wiring held: 0
    3,623, 795, 771, 2, 0 violations
    First pass: 0 router violations
    Antenna round 0: 4 violating nets      153, 14, 16, 0 violations
    Antenna round 1: 1 violating nets      9, 0 violations
    Antenna round 2: 0 violating nets

The copy into the patched database checked every wire shape for shape, and the router's check on the result,
with every net regular, found nothing::

    Held session: 0 router violations
    Rerouted segments closer to a clock trunk than its rule's spacing: 259
    Route: 966 nets rerouted, 0 router violations, 0 antenna violations, 5 diodes added

The held session cannot see the double-spacing rule of the 241 trunk nets, so 259 segments of rerouted nets lie
closer to a trunk than the rule's 0.42 um, though at least the layer's spacing. The same count was not taken on
R14's layout or on the base's own wiring, so how much this differs from a routing that sees the rule is not
known. The trunks' coupling is in the extracted parasitics that sign-off times.

Sign-off and own checks
-----------------------

``make eco-gate-checks`` passed on the new layout::

    SCAN SHIFT PASS
    XSTATE PASS
    Clock nets with the base's wiring: 1326
    Clock nets with new pins, routed again: 7
    CLOCK WIRING PASS

``signoff run signoff/yarra_xip_eco.toml -j 8 --record`` from the main checkout, with the locked limits beside
it, took 59 minutes (04:34 to 05:37 UTC)::

    PASS  electrical   19 of 19 items passed, 499 s
    PASS  slack        42 of 42 items passed, 504 s
    PASS  frozen       6 of 6 items passed, 507 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  routing      6 of 6 items passed, 999 s
    PASS  lvs          11 of 11 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 3538 s
    SIGNOFF PASS yarra_xip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco-timing`` on that run's parasitics and ``make handoff-eco`` (READBACK PASS) followed. A clone of
commit 2b38e29 passed ``.ci/run`` in 25 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R16
   * - setup slack, slow corner
     - +0.081 ns
     - +0.090 ns (decrypt engine, round_key[54] to state[61])
   * - hold slack, fast corner
     - +0.055 ns
     - +0.057 ns
   * - ECO paths, setup: rewired registers, new flops, from new flops
     - +0.632, +1.701, +2.222 ns
     - +0.686, +1.796, +2.535 ns
   * - cells added, moved, removed, resized
     - 323, 0, 1, 0
     - 323, 0, 1, 0
   * - nets rerouted (sign-off)
     - 1,421
     - 966
   * - antenna diodes added
     - 2
     - 5
   * - placed cells, utilization
     - 52,279, 59.7%
     - 52,282, 59.7%
   * - power at the workload (clock)
     - 44.62 mW (9.65 mW)
     - 44.63 mW (9.65 mW)
   * - clock nets with other wiring than the base's
     - 246
     - 0

The pending row ``eco-clock-wiring`` is removed, so signoff/pending is empty. A ``make signoff`` from a clean
checkout of this commit was not run in this session.
