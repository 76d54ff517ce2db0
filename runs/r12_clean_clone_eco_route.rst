R12: base from a fresh clone, and the ECO's routing
===================================================

R12 is a fresh clone of commit 2d51182 in a folder of its own with an empty build folder. ``make gds`` built the
base revision from synthesis to the GDS, and ``signoff run signoff/yarra_xip.toml -j 8 --record`` with ``make
own-checks`` judged it: the first half of ``make signoff``. The base's design and scripts are those of R11
(438e509); later commits changed only the own clock-figures check, the ECO's scripts and documents. The clone
was then moved on to commit 1477792, which changes only eco/ and the README, for the ECO revision (below).

Base build
----------

``make gds`` from the empty folder took 2 h 28 min (04:40 to 07:08 UTC), most of it detailed routing::

    1_synth: done in 192 s          4_2_cts: done in 211 s       5_3_eco: done in 79 s
    3_place: done in 502 s          4_3_repair: done in 185 s    5_4_eco: done in 1756 s
    4_1_stitch: done in 24 s        5_1_grt: done in 1152 s      6_final: done in 16 s
                                    5_2_route: done in 4682 s    6_gds: done in 47 s

Every stage's input hash up to global routing equals R11's. The databases after global routing are not
byte-equal to R11's, but the routed result gives the same figures to the last digit. The shift-mode timing ECO
repeated R11's repair::

    before: setup WNS 5.281 ns TNS 0.00 ns (0 failing), hold WNS 0.039 ns slow -0.035 ns fast (2 failing)
    Round 1: 37 cells added, 0 resized (moved up to 0.0 um), 0 moved, 0 removed, 69 nets to reroute
    round1: setup WNS 5.281 ns TNS 0.00 ns (0 failing), hold WNS 0.212 ns slow 0.039 ns fast (0 failing)

Base sign-off
-------------

``signoff run signoff/yarra_xip.toml -j 8 --record``, 47 minutes, 45 of them DRC::

    PASS  slack        42 of 42 items passed, 238 s
    PASS  drc          3 of 3 items passed, 2698 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS yarra_xip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures it wrote to runs/signoff.csv equal R11's, so the file did not change: setup +0.10882 ns, hold
+0.052868 ns, power 44.34 mW, 51,955 placed cells, 84,937 synthesized cells with ABC's buffers. The clone has no
locked limits beside it, so lock is compared by the release run. ``make own-checks`` passed: SCAN SHIFT PASS,
XSTATE PASS, nothing on TopVia2 or TopMetal2, at most 7 loads on the ECO's leaves, and the clock figures of
R11 (skew 0.289 ns, SRAM read +1.447 ns and write +0.367 ns, ECO reserve +0.959 ns over 128 flops).

So the base revision passes sign-off from a clean checkout with an empty build folder.

ECO routing
-----------

R11 left the ECO's detailed routing with two violations. Three changes to its routing stage were tried:

1. Probe, outside the flow, on R11's routed probe database (ten iterations, 12 threads): the wires of both
   nets of the last violation, the signal net _031944_ and the clock gate's local root net
   clknet_0_decrypt_engine.output_gate.cell_tree_3_net, destroyed and routed again from new global routes with
   the clock net's non-default rule (CTS_NDR_56) kept. Two violations stayed after eleven iterations; stopped.
2. Probe, same database, with the rule taken off the clock net as well: clean in the fourth iteration, 8
   threads. Commit 7ae592b put that into the stage (route.tcl): a first pass to the 12th iteration, then up to
   two rounds that take the rule off the nets named by a remaining violation and route them again. On the R11
   base on 4 threads the first pass ended with two violations between the clock net and net23110, and the
   first round with the rule taken off kept both after 20 iterations, so this alone does not serve; the run
   was stopped in its second round.
3. The spot, read from the probe's DEF: the clock net runs upright on Metal2 at x = 1254.48 um, half-way
   between two tracks, and the signal net reaches the pin of _145091_ by a Via1_YY at x = 1254.755 um. The
   Metal2 gap between them is 0.075 um, which breaks the plain 0.21 um spacing rule too, so the non-default
   rule is not the whole cause: the router keeps putting the clock wire there and finds no other access to
   the pin. Commit 1477792 keeps the first round and adds two that also destroy the wires of every signal net
   on a pin of a cell within 5 um, then 15 um, of a violation, and routes the stage on 8 threads.

The ECO on the R12 base
-----------------------

``make eco-gds`` at commit 1477792 on the R12 base, started while the base was being signed off, as ``make
signoff`` does. The patched RTL's synthesis and the patch stage repeated R11's figures to the last digit
(7_1_patch, 202 s)::

    Placement: 322 new cells, 37 in the reserve, moved 8.9 um on average and 52.2 um at most by legalization
    ECO paths, placed              setup slow    hold slow    hold fast
    rewired registers D                 0.742        0.987        0.377
    Global route: 660 changed nets, 339 of them lost their wires
    ECO CHECK PASS

Detailed routing on 8 threads followed the same course as on 4 threads in R11 to its 12th iteration (4,860,
2,006, 2,033, 52, 38, 38, 4, 4, 3, 3, 3, 2, 2 violations). None of the three rounds cleared the spot::

    Rip-up round 0: 2 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110; 2 nets destroyed (cells within 0 um)
    Rip-up round 0: clknet_0_decrypt_engine.output_gate.cell_tree_3_net loses non-default rule CTS_NDR_56
        117, 31, 48, 15, 6, 4, 4, 4, 4 violations
    Rip-up round 1: 4 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110 _031944_; 36 nets destroyed (cells within 5 um)
        256, 66, 66, 15, 13, 13, 4, 4, 4, 4 violations
    Rip-up round 2: 4 violations on nets clknet_0_decrypt_engine.output_gate.cell_tree_3_net net23110 _031944_; 134 nets destroyed (cells within 15 um)
        708, 220, 179, 60, 22, 21, 21, 5, 4, 4, 4 violations
    Antenna round 0: 3 violating nets
    Antenna round 1: 0 violating nets
    Route: 1510 nets rerouted, 4 router violations, 0 antenna violations, 3 diodes added, 1 non-default rules taken off
    Error: route.tcl, 170 route: 4 router violations and 0 antenna violations remain

The stage took 1 h 57 min (07:37 to 09:34 UTC), wrote its database with the violations for study and stopped
on them, so the ECO revision has no routed database from R12 either, and its sign-off, gate-level checks,
hand-off views and release run were not run. The same three nets are named every time: the clock net, whose wire keeps crossing the spot, and the two
signal nets on the pins of _145091_ and _110307_ beside it.

A fourth probe, outside the flow on R11's probe database and 6 threads, kept the clock net's rule and gave the
rerouted clock net guides on Metal3 to Metal5 only (set_routing_layers -clock Metal3-Metal5 before the
incremental global route). It took the same course as the first probe (1,153 and 1,082 violations in its
first two iterations, 2 from the 6th) and still had 2 at its 8th, so the layer setting did not change the
clock net's routing there. It was still running when this record was written.

A fifth probe, outside the flow on 8 threads, started from the stage's own saved database (7_2_route.odb of
R12, the clock net already without its rule) and destroyed only the clock net's wire, keeping the wires of the
signal nets and their access vias in place. The router counted 1,101, 1,069 and 2 violations in its first
iterations and 0 in its 4th. So the spot clears when the clock net is routed around the signal nets' fixed
access, rather than both at once. Its antennas and timing were not checked, and the stage does not yet do
this.

What is left to try, at the cause: the pin of _145091_ (B, 0.29 x 0.43 um of Metal1) lies between two Metal2
tracks, and its access via blocks both of them locally, so the clock net must leave Metal2 there. The fourth
probe shows that the global router's clock layer setting does not move it, and the fifth that rerouting the
clock net alone, with the signal nets held, clears it. That is the next change to the stage: in its rip-up
round, destroy only the clock nets named by a violation. Other ways are to hold the base
nets as fixed wiring while only the changed nets are routed, as the closing notes of the sign-off tool describe
for metal-only ECOs, or to give the clock net's wire at the spot a routing blockage on Metal2 before its
reroute.
