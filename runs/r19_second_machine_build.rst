R19: release 1.2 built clean on a second machine
===============================================

Release 1.2 had been built from an empty build folder and signed off on one machine only (R17, R18). R19 is
``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 51b6d40 (the code of release 1.2) with an
empty build folder and the locked limits beside it, on a second 15-core machine of the same kind. It took
2 h 15 min and ended with ``make: *** [Makefile:40: signoff] Error 1``. This record gives that run's figures as
its logs and reports state them. The run was not repeated on this machine, and its databases are not at hand.

What failed
-----------

The base revision passed (SIGNOFF PASS, 29 checks with the lock compared) and so did its own checks. The ECO
revision failed on slack alone, and every other check of it passed, its scan shift, four-state and
clock-wiring checks too::

    FAIL  slack        41 of 42 items passed, 286 s
            fail setup/func/slow_1p08V_125C: -0.041918 ns (at least 0), axi_read.entry_read_entry[1]$_DFF_PN0_/Q
            to axi_read.axi_rdata[43]$_DFFE_PN0P_/D; 4 of 10205 endpoints miss, by 0.08178 ns in all

One gate takes a quarter of the cycle on that path. A NAND3_1 in the R data select (at 1578.7, 771.1 um)
drives its one load (at 1261.0, 725.8 um) about 360 um away::

         4   66.6665    0.2224    0.4363    4.7872 ^ place19422/X (sg13g2_buf_2)
         1  175.9002    2.3699    1.9752    6.7625 v _144821_/Y (sg13g2_nand3_1)
         1   25.9722    0.6226    0.8686    7.6311 ^ _144827_/Y (sg13g2_nand3_1)

In that build's base the same net had 160 fF, 2.16 ns of slew and 1.75 ns of delay. The ECO's routing raised
the load to 176 fF, and the ECO flow had no repair after its own routing, so the extra 0.22 ns went straight
into sign-off. R17's base, read with R17's extracted parasitics, has the same net at 1.66 ns of slew
(``_144821_/Y``), so the net was slow in both builds.

With the slow corner's extracted parasitics, 271 cell outputs of R19's base have a slew above 1.0 ns, 14 above
1.5 ns, and the worst is this net at 2.16 ns. Of the 271, 105 are Q outputs of X1 scan flops, 77 are A21OI_1,
26 XNOR2_1 and 23 INV_1 outputs. The SDC set no transition limit, so repair worked to Liberty's 2.507 ns.

Where the builds part
---------------------

Each stage keeps the SHA-256 of its inputs, and its previous stage's database is among them. R19's hashes
equal R17's up to the input of 4_3_repair, so synthesis, floorplan, scan replacement, grid, placement, scan
stitching and the clock tree gave identical databases on both machines. The input of 5_1_grt differs, and its
only input that could differ is 4_cts.odb, so 4_3_repair (channel buffers, electrical, setup and hold repair
after the tree, with detailed placement) is the first stage whose output differs. Every later stage differs
from there.

.. list-table::
   :header-rows: 1

   * - Stage
     - R17 input hash
     - R19 input hash
   * - 1_synth
     - facbd16215d88d5d
     - facbd16215d88d5d
   * - 2_1_floorplan
     - 5e61f2837bd4829f
     - 5e61f2837bd4829f
   * - 2_2_scan
     - 08162c83f961b84b
     - 08162c83f961b84b
   * - 2_3_pdn
     - df2d38c3fdbc6e95
     - df2d38c3fdbc6e95
   * - 3_place
     - 17c0a7a5973e69dd
     - 17c0a7a5973e69dd
   * - 4_1_stitch
     - a96789f2e389e75c
     - a96789f2e389e75c
   * - 4_2_cts
     - 2d6d628ea29c258b
     - 2d6d628ea29c258b
   * - 4_3_repair
     - ec01e5a84b2cffef
     - ec01e5a84b2cffef
   * - 5_1_grt
     - fe562d17381652ac
     - 131d59a95e9989fe
   * - 5_2_route
     - a29d4cc1e03e9306
     - c8432e139bf63ea8
   * - 5_3_eco
     - 7ea6c08e623a477b
     - 1dd2b9b6752f7512

The timing ECO stage 5_3_eco then found work in R19 where R17's found none, and mended it in one round::

    before: setup WNS -0.154 ns TNS -0.58 ns (5 failing), hold WNS 0.190 ns slow 0.016 ns fast (0 failing)
    before: failing setup endpoints by class: {engine 1} {tweak 0} {r_output 4} {splitter 0} {sram 0} {other 0}
    Round 1: 34 cells added, 5 resized (moved up to 1.4 um), 0 moved, 0 removed, 72 nets to reroute
    round1: setup WNS 0.105 ns TNS 0.00 ns (0 failing), hold WNS 0.224 ns slow 0.046 ns fast (0 failing)

R17's same stage read +0.107 ns before any change. So the routed layouts of the two builds differed by about
0.26 ns of setup on their worst endpoints, and the repair after routing took both to within 0.004 ns of each
other. The ECO revision has no such repair, and its routed slack differed by 0.110 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (this machine)
     - R19 (second machine)
   * - Base setup, worst (ns)
     - +0.109
     - +0.105
   * - Base hold, worst (ns)
     - +0.053
     - +0.054
   * - Base power (mW)
     - 44.34
     - 44.32
   * - Base cell area (um2)
     - 789,438
     - 789,279
   * - Base clock skew (ns)
     - 0.289
     - 0.296
   * - ECO reserve (ns)
     - +0.959
     - +0.748
   * - ECO setup, worst (ns)
     - +0.068 (R18)
     - -0.042
   * - ECO cells added, moved, nets rerouted
     - 323, 0, 992 (R18)
     - 323, 0, 991

Stage times in R19: 1_synth 99 s, 3_place 227 s, 4_2_cts 125 s, 4_3_repair 130 s, 5_1_grt 669 s, 5_2_route
2,563 s, 5_3_eco 539 s, 5_4_eco 701 s.

What follows
------------

Bit-equal layouts across machines are not the aim. R20 sets a transition limit in the SDC so that no net sits
near the edge of the delay tables, repairs it from placement on, and adds a repair stage after the ECO's
routing, so that both revisions close with a margin that covers the difference seen here. A clean run's record
now gives every stage's input hash (``make stage-hashes``, written at the end of ``make signoff``).
