R18: ECO routing that keeps the trunks' spacing above Metal2
============================================================

R17 counted 416 wire segments of the ECO revision closer to a clock trunk than the trunks' double-spacing rule
(0.42 um), against 158 in the base. The base's segments all lie on Metal2, beside cell pins. The ECO added 258,
most of them on Metal3 to Metal5, because its routing session holds every clock net as special wiring, and the
router reads special wiring without its non-default rule. Sign-off times both revisions with their extracted
coupling, so this was listed as a weakness, not a miss.

Cause and fix
-------------

The held session now draws each trunk segment above Metal2 wider than the trunk, by the margin at which the
layer's own spacing to the wider shape reaches the rule's spacing to the drawn wire (commit 3a1c667). A shape
wider than 0.39 um takes 0.24 um of spacing on a long run, so a 0.2 um trunk is held 0.56 um wide. Metal2 is
held as drawn, because the base's own wiring beside cell pins already comes closer than the rule there, and a
wider trunk would mark that wiring as fixed violations. Only the signal wiring of the session is copied back,
so the trunks keep the base's drawn wiring.

The router's check before routing found 5 markers, all between a wider trunk and two regular nets of the base
that lie up to 0.1 um inside the rule on Metal3 and Metal4. The script now stops only on a marker between held
or fixed shapes and leaves the others to the router, which moved those two nets (the trunk-spacing figure below
finds no segment closer than the rule above Metal2)::

    Held: 1326 clock nets, 669 nets to route, 1951 trunk segments held wider for their rule
    Markers with the clock wiring held: 0 on held or fixed shapes only, 5 with a regular net
    First pass: 0 router violations
    Antenna round 0: 4 violating nets
    Antenna round 1: 1 violating nets
    Antenna round 2: 0 violating nets
    Held route: 0 router violations

A first version stopped on those 5 markers, and a second tried to hold the marked trunks again with their
segments near a marker as drawn. Its second check showed the same markers, which suggests that the router keeps
the design it read at its first check. We did not look into this further, and that version was dropped before
any routing. A trial of the final script on a copy of R17's build gave the figures of the run below (40 rerouted
segments inside the rule, 992 nets rerouted, 0 router violations) and 197 segments in the trunk-spacing figure.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3a1c667, started at 16:17 UTC with a copy of
R17's build folder. Every base stage kept its database, because the content of its inputs had not changed, and
the run rebuilt the ECO's route, final and GDS stages and ran both sign-offs and all own checks. It ended without
a make error at 18:08 UTC. A first start at 16:04 UTC was stopped after its ECO route stage failed on a comment
line that had lost its ``#``.

::

    7_2_route: done in 2611 s
    Rerouted segments closer to a clock trunk than its rule's spacing: 40
    Route: 992 nets rerouted, 0 router violations, 0 antenna violations, 5 diodes added

    SIGNOFF PASS yarra_xip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yarra_xip_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base's own checks passed as in R17 (SCAN SHIFT PASS, XSTATE PASS, nothing on TopMetal2, leaves, clock
figures). ``make eco-gate-checks`` passed on the ECO: SCAN SHIFT PASS, XSTATE PASS and CLOCK WIRING PASS.
``make check-layout-selftest`` passed in the clone, with the new density case.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - R17
     - R18
   * - Segments closer to a trunk than its rule (``make trunk-spacing``)
     - 416 (Metal2 195, Metal3 182, Metal4 30, Metal5 9)
     - 197 (Metal2 only)
   * - Nets rerouted
     - 966
     - 992
   * - Cells added, moved
     - 323, 0
     - 323, 0
   * - Setup, worst (ns)
     - +0.090
     - +0.068
   * - Hold, worst (ns)
     - +0.057
     - +0.057
   * - Wire length (um)
     - 3,706,990
     - 3,707,110
   * - Power at the workload (mW)
     - 44.63
     - 44.62
   * - ECO paths, setup slow: rewired registers, new flops, from new flops (ns)
     - +0.686, +1.796, +2.535
     - +0.798, +1.757, +2.507

The worst setup path is the decrypt engine's round loop, as before (``decrypt_engine.round_key[54]`` to
``state[61]``). Its data arrive 0.020 ns later, because one XNOR's net gained 0.9 fF and the launch clock's
trunk buffers up to 0.7 fF from the rerouted wiring beside them. The base revision's figures equal R17's.

Release bars and views
----------------------

``signoff run --release`` ran on both configurations from the main checkout (commit d54b107, with R18's figures
recorded), with the locked limits beside it and R18's build folder.

The ECO's run took 33 minutes on 4 threads (18:12 to 18:45 UTC), the base's 38 minutes on 3 threads (18:12 to
18:50 UTC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1445 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yarra_xip_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yarra_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff-eco`` then wrote every view of the ECO revision from R18's build and read them back (READBACK
PASS). The base's views are those that R17 wrote from the same layout. A CI run (``.ci/run`` in a fresh clone of
d54b107 with an empty HOME, 4 threads) passed in 27 minutes, with the new mutant proof and its self-test.

Not run or not checked
----------------------

The release DRC left out the kit's extra rules, which the recorded runs ran and passed, and the density rules,
which ``make density`` ran on the base GDS (README). The base revision was not rebuilt from an empty folder in
this run. Its stages were kept by the content of their
inputs from R17, which did build them from an empty folder. The trunk-spacing figure counts segments only, not
vias or patches. Metal2 keeps 197 segments closer than the rule in the ECO and 158 in the base.
