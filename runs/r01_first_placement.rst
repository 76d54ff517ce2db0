R1: first synthesis and placement
=================================

The whole RTL at full size (``SBOX_COLUMNS`` = 16) went through ORFS synthesis and the project's own floorplan,
scan replacement, power grid and placement stages, with ``repair_design`` but no setup repair.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 83,771, of which 43,637 are ABC buffers that the floorplan stage removes
   * - Synthesized cells without ABC buffers
     - 40,134 (4,720 flops, 47 clock gates)
   * - Cell and macro area after synthesis
     - 1.847 mm2 (macros 0.802 mm2)
   * - Die and core
     - 2116.80 x 1323.00 um, core 2068.80 x 1292.76 um, corridor 499.84 um
   * - Utilization
     - 51.53% at the floorplan, 56.71% placed
   * - Placed cells
     - 49,336

The unit counts at synthesis (ORFS area script) were 14,462 for the decrypt engine and 8,680 for the tweak
encryptor at 16 columns, against the plan's 9,500 and 5,500.

Sizing parameter
----------------

The same synthesis at ``SBOX_COLUMNS`` = 8 gave 49,068 cells, of which 10,438 are ABC buffers, so 38,630 without
them. Sixteen columns therefore add about 1,500 cells (4%). Both settings are far above the planned 32,000
placed cells, and 8 columns would come nearer. We keep 16, because at 8 the tweak is ready 22 cycles after the
request and an isolated sequential miss from a 200 MB/s flash then reaches R about 22 cycles after its last
beat, against the limit of 14 (review case S4). Four columns would break the line rate of 22 cycles.

Timing
------

WNS was -2.194 ns and TNS -112.885 ns over 433 endpoints: LRU flops in cache_ctrl 193, tweak state 78, engine
state 62, R skid in axi_read 25. The worst path was the engine round loop, with a 1.85 ns wire in it:

::

    decrypt_engine.state[58] -> decrypt_engine.state[4]
         2    0.162    2.428    1.851    4.581 ^ _094066_/Y (sg13g2_o21ai_1)
         1    0.044    1.028    1.454    6.036 ^ _094068_/Y (sg13g2_xnor2_1)
                                        -2.194   slack (VIOLATED)

The scan enable tree to all 4,720 SCE pins was also timed at the functional period, because the flow left
``scan_en`` free so that repair would see the shift paths. That made 4,933 endpoints fail through SCE pins once
setup repair was tried (R2).

Not run: clock tree, routing, hold, the fast corner.
