Yarra-XIP design review
=======================

The plan was checked against the requirements by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each row below is a case that broke the plan as first written, its
severity, the change made, and the test or run that covers it. Bench runs are described in doc/test_plan.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Set 0x2A holds A (way 0) and B (way 1). Miss C takes way 0, a hit on B makes way 0 LRU again, and miss D
       also takes way 0. C installs, then D's block 0 overwrites way 0 under C's tag, and a read of C returns D's
       plaintext with OKAY.
     - serious
     - The victim is the LRU way among the ways that no live entry holds and no pinned line uses, else the miss
       waits. LRU is updated at allocation.
     - bench ``review`` (R1) and ``random +seed=2``; protocol models, property ``install_way_not_pinned``
   * - R2
     - A hit to X is looked up ahead of R, then a miss in the same set invalidates X's way and installs over it
       before R reads X's beats, also with RREADY held low.
     - serious
     - A looked-up hit pins its set and way until R has read it, and no install writes a pinned way.
     - bench ``review`` (R2) and ``random +seed=2``; protocol models
   * - R3
     - WRAP 4 at offset 0x18 on a miss with back-to-back beats: block 1 is critical but waits behind block 0 and
       reaches R 21 cycles after its last beat.
     - serious
     - The entry records its critical block and the engine decrypts it first.
     - bench ``latency`` and ``review`` (R3)
   * - R4
     - Narrow INCR (16 one-byte beats), WRAP at 0x18, or a second burst joining an entry need beats after the
       engine's output register has moved on to the other block.
     - serious
     - The plaintext is written back into the entry, which keeps it until the line is installed and every joined
       burst has its beats.
     - bench ``review`` (R4) and ``random``; protocol models
   * - R5
     - ENABLE cleared, keys changed and ENABLE set while a fill is outstanding: the tweak used the old KEY2, the
       engine the new K10, and the line is installed as valid.
     - serious
     - A fall of ENABLE stops allocation, and disabled is reported only when every entry is idle. A rise copies
       the keys, derives K10 and walks all sets before ENABLED. INVALIDATE waits for the entries to retire.
     - bench ``review`` (R5) and ``resets``; protocol models
   * - R6
     - The functional ECO must hang new flops on existing clock-gate leaves, but leaves packed to the fanout
       limit of 8 have no room.
     - serious
     - The clock tree leaves at most 7 sinks on every leaf net (the tree builder's cluster size), so the leaves
       under the CTRL gate, the core key-copy gate and each fill-buffer entry's gate all have a free place.
     - ``make check-leaves`` on the database after the tree
   * - R7
     - A flash answering in 5 cycles gives a miss latency of 28 cycles, because the tweak is not ready.
     - moderate
     - The tweak encryptor starts at the request, and the interface document states the flash timing for the
       bound. With 16 S-box columns the tweak is ready after 12 cycles.
     - bench ``latency`` (run below the stated flash timing)
   * - R8
     - A flash error on beat 3 arrives after block 0 was already returned with OKAY.
     - moderate
     - The response is decided per block, and a line with any error is not installed.
     - bench ``review`` (R8) and ``errors``
   * - R9
     - Tag macros placed on the stacks' top edges overlap their Metal4 supply pins with the data macros'.
     - moderate
     - Every macro keeps at least 10 um from any other, and the tags sit 15 um above the stacks.
     - floorplan check in CI; DRC and LVS at the first full pass
   * - R10
     - The cell estimate left out tie cells for flops without reset, the clock tree and repeaters.
     - moderate
     - Every flop takes a reset. The first synthesis and placement replace the estimate before the sizing
       parameter is set.
     - cell counts in runs/
   * - R11
     - The 1.6:1 ratio applied to the core gave a die of 1.584:1.
     - moderate
     - The die is the 1.6:1 rectangle and the core sits inside it.
     - floorplan check in CI
   * - R12
     - Full scan lets a tester shift the keys and round keys out after a functional key load.
     - moderate
     - No fix at block level under full scan. The integration notes require a reset of the block on every entry
       into test mode.
     - integration notes; listed as a known weakness
   * - S1
     - Lines X and Y share a set, Y is cached in the LRU way and X is absent. Single-beat reads of X then Y: Y's
       tags are read before X's miss invalidates way 0, so Y hits a way that X's fill then overwrites.
     - serious
     - Only one lookup is between its tag read and its decision, and no other tag write happens in that window.
     - bench ``review`` (S1); protocol model ``pipeline`` with the overlap allowed gives the counterexample
   * - S2
     - An APB reset during enabling clears ENABLE and the keys, software loads new keys and sets ENABLE while the
       first walk still runs, and the core reports ENABLED with the old keys.
     - serious
     - A fall of ENABLE during key copy, K10 derivation or the walk cancels the sequence, and the next rise starts
       it again from the key copy.
     - bench ``resets`` and ``sweep`` (S2); protocol model ``messages``
   * - S3
     - ENABLE falls during a 256-beat burst, and the lines of the burst that are not yet looked up have no
       defined outcome, so R could stop until ENABLE is set again.
     - serious
     - After the fall, every line not yet looked up returns SLVERR, and disabled is reported once the entries
       are free and the lines looked up before the fall are returned.
     - bench ``review`` (S3)
   * - S4
     - An isolated sequential miss with a flash continuing a read at 200 MB/s: at 8 S-box columns the tweak is
       ready at cycle 22 and the plaintext reaches R about 22 cycles after the last beat.
     - serious
     - ``SBOX_COLUMNS`` is 16, so the tweak takes 12 cycles. The stated flash timing becomes 11 cycles.
     - bench ``latency`` (S4)
   * - S5
     - A second INVALIDATE before the first is done returns the request toggle to the done value, and STATUS
       reports completion before any set is walked.
     - moderate
     - INVALIDATE is refused with PSLVERR while one is pending, and the core restarts its wait and walk whenever
       the request toggle changes.
     - bench ``review`` and ``apb`` (S5)
