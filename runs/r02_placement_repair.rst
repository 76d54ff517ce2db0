R2: setup repair at placement
=============================

Two changes went into the placement stage.

* ``repair_timing -setup`` after the first detailed placement, with parasitics estimated from the placement,
  then detailed placement again, as the final flow will run it.
* ``scan_en`` is held at 0 while placing. With it free, timing-driven placement and repair worked on the scan
  enable tree to 4,720 SCE pins instead of the real paths, and a first repair run stalled at -1.176 ns on SCE
  pins. Sign-off holds ``scan_en`` at 0 in ``func``, and ``shift`` has 40 ns. Hold repair after the clock tree
  will need it free again.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - WNS (ns)
     - -2.194
     - -0.049
   * - TNS (ns)
     - -112.885
     - -0.051
   * - Failing endpoints
     - 433
     - 2 (engine state)
   * - Engine state to output register (ns)
     -
     - +1.851
   * - shift WNS (ns)
     - +4.342
     - +5.308
   * - Utilization placed
     - 56.71%
     - 56.44%
   * - Placed cells
     - 49,336
     - 48,835

Repair inserted 211 buffers, upsized 175 cells and swapped 121 pins. The run repeats exactly at 6 threads.

The remaining worst path is the engine round loop. The S-box of byte 3 sits in the west stack's upper pin
channel, 805 um from the column mix in the corridor:

::

         1    0.147    1.897    1.461    3.978 ^ _103669_/Y (sg13g2_xnor2_1)
         2    0.077    0.137    0.664    4.641 ^ place18706/X (sg13g2_buf_8)
                                          -0.049   slack (VIOLATED)

Other groups have little margin: tweak state +0.001 ns (the composite-field S-box is about 20 levels), engine
output through the fill buffer's block select +0.033 ns, R skid +0.045 ns, LRU +0.168 ns.

Tried and rejected:

* A mixed round-key addition in the engine (the key joins in the last XOR) cost 1,121 cells and gave -0.164 ns.
* An INCLUSIVE region for the engine over the corridor mouth is ignored by this global placer, and detailed
  placement then fails to pull the cells in (DPL-0004, DPL-0033).
* Squeezing the engine's cells into that box and placing incrementally spread them again: -1.925 ns.
* ``ABC_AREA`` = 0 gave 18% fewer logic cells but a tweak loop 0.82 ns slower before wires.

Not run: clock tree, routing, hold, the fast corner.
