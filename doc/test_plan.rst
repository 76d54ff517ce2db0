Yarra-XIP test plan
===================

The top-level testbench (``tb/yarra_xip_tb.sv``) drives Yarra-XIP through its AXI, flash and APB ports and
checks every response against the interface document (doc/interface.rst). It was written from that document
alone, without the RTL. Each run is chosen by ``+test=NAME`` (and ``+seed=N``), takes the core clock period
from ``+period_ns``, and ends with a summary and one final line, ``BENCH PASS`` or ``BENCH FAIL``. Every
mismatch prints the time, the burst, the beat, what was expected and what came.

How the bench works
-------------------

Reference cipher
~~~~~~~~~~~~~~~~

``tb/xts_ref_pkg.sv`` holds AES-128 (FIPS 197) and XTS-AES-128 (IEEE 1619) in SystemVerilog functions, with the
byte order of the interface document. At time 0 of every run it is checked against FIPS 197, Appendix C.1 (both
directions) and IEEE 1619, Annex B, Vectors 1 to 3, whose data units are 32 bytes like our lines. A broken
reference fails the run before reset is released.

Flash contents and the flash controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flash image is stored. Word w of line L in content epoch e has the plaintext SplitMix64(e, L, w), and a test
moves to a new epoch when it wants the flash contents to change. When the block requests a line, the flash
model encrypts its plaintext with the keys of the current enable and answers in order with four beats. The
expected R data is therefore the plaintext itself, so a wrong key, tweak, round or byte lane shows up as a data
mismatch.

The model switches to new keys when an ENABLE write is taken and the flash has then been idle for 8 cycles.
Fills that started under the old keys are answered with the old keys, as the interface document requires.

.. list-table:: Flash timing modes
   :header-rows: 1

   * - Mode
     - Beats
   * - Fixed offsets
     - Beat i is taken a set number of cycles after the request (for example 8, 9, 10, 11: back to back, the
       last beat of block 1 at 11 cycles)
   * - Random
     - First beat 1 to 60 cycles after the request, gaps of 0 to 8 cycles, request ready at a random rate
   * - 200 MB/s
     - One beat every 40 ns (5.6 cycles on average), restarting at the request when the flash was idle

Errors are injected per line: an error flag on any set of beats and a wrong ``flash_rsp_last`` on any beat,
either once (the next fill is clean) or on every fill. The model also checks the request port:

* ``flash_req_valid`` and ``flash_req_line`` hold until the request is taken,
* every request is for a line that an accepted burst has still to return,
* no request comes while the core is known to be disabled,
* no request comes for a line that is certainly cached: one requested without error while enabled, with no
  other line of its set requested since and no enable change or invalidate since,
* ``flash_rsp_ready`` is low during a core reset and its two synchronizer cycles and high after them.

AXI master and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~

Bursts go out from a queue with random gaps and random IDs: INCR of 1 to 256 beats with unaligned starts,
crossings of 4 KB and the wrap at 16 MB, WRAP of 2 to 16 beats, FIXED, every size, and unsupported requests
(ARBURST 3, WRAP of other lengths, ARSIZE of 4 or more). RREADY is held high, toggled at a random rate or held
low for long stalls. Each beat is checked for RID, RLAST, RRESP and RDATA as in the table below. The bench
also checks that the R outputs hold while RVALID is high and RREADY low, that no beat comes without an
outstanding burst, that ARREADY is high whenever fewer than four bursts are outstanding (one cycle of slack),
and that R keeps moving while bursts are outstanding.

.. list-table:: Expected beat
   :header-rows: 1

   * - Case
     - Expected
   * - Unsupported request
     - SLVERR, zero data
   * - Flash error on either beat of the beat's AES block in the line's latest fill
     - SLVERR, zero data
   * - Core enabled (STATUS.ENABLED seen, no change since the burst was accepted)
     - OKAY, plaintext of the line
   * - Core disabled (STATUS.ENABLED seen clear, or after an APB reset)
     - SLVERR, zero data
   * - Burst that straddles an enable change or reset
     - Either of the two above for each line, OKAY still with exact data

After new flash contents, a beat may carry the plaintext of any epoch from the oldest that the cache can still
hold. An invalidate or enable that is seen complete raises that oldest epoch for bursts accepted afterwards.

APB master and register image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Transfers are queued and served back to back, driven 1 ns after the ``clk_apb`` edge. For every write the bench
predicts PSLVERR from the refusal rules of the interface document, where the state of STATUS makes it certain,
and accepts either outcome where it does not. CTRL reads must match the image of the taken writes, key words and
undefined offsets must read zero, and PRDATA must be zero outside the access phase of a CTRL or STATUS read.
STATUS reads are also checked in time:

* ENABLED may not be seen earlier than 256 core cycles after the ENABLE write or after a core reset (the tag
  walk),
* ENABLED may not clear while a fill that started before the disable is still in flight,
* INVALIDATING may not clear before the fills that were in flight at the INVALIDATE write have ended and 256
  core cycles more have passed (when the core is enabled), and may not be set with no request pending.

PREADY must be high in every access phase (no wait states) and low during an APB reset and its two
synchronizer cycles.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at ``+period_ns`` (7.142 ns), ``clk_apb`` at 20 ns with a phase between 0.1 and 19.8 ns
taken from the run name and seed. Resets are asserted at arbitrary times and held for 4 cycles of their own
clock unless a test says otherwise. The AXI master and the flash model are reset with the core, as the
integration requires. During a core reset ARREADY, RVALID, ``flash_req_valid`` and ``flash_rsp_ready`` must
be low, also 0.1 ns after assertion, and PREADY likewise for the APB reset.

The enable sequence is also checked by its length. After a core reset with ENABLE set, a burst sent 12 cycles
after the release waits for the reset synchronizer (2 cycles), the ENABLE synchronizer, which is held in reset
with the core (2), the key copy (1), the derivation of the last round key (10 rounds of the key expansion, one
per cycle), the walk (256) and its own lookup (1). Its flash request must therefore come at least 272 core
cycles after the release. The present design takes 279, and the run prints the figure on a ``NOTE enable
length`` line. The burst is sent late because one sent at once can meet the core before it has seen ENABLE and
be answered with SLVERR.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Run
     - What it does
     - Covers
   * - ``+test=workload``
     - 160 consecutive uncached lines as INCR bursts of 16 beats, flash beats back to back (first beat 12
       cycles after the request), RREADY high. Lines 16 to 144 give the average interval between line
       completions on R. Each line must be requested exactly once. Serves as the power workload.
     - sequential miss rate
   * - ``+test=latency``
     - Hit latency on 8 hits of 4 burst shapes. Miss latency on 6 burst shapes (INCR, WRAP 4 at 0x18,
       narrow INCR, FIXED) under 8 flash timings, with the critical block's last beat from 11 to 42 cycles
       after the request, and below 11 cycles, where the bound is 14 plus the shortfall. Isolated sequential
       misses (line N, a pause, line N+1) with the flash at 200 MB/s.
     - R3, R7, S4
   * - ``+test=random +seed=1``
     - 36,000 cycles of random bursts over 48 lines in 12 sets, flash timing, RREADY rate and queue depth
       changed every 1,200 cycles, persistent flash errors on a tenth of the lines, new contents and
       INVALIDATE every 9,600 cycles
     - R4, evictions, LRU under load
   * - ``+test=random +seed=2``
     - As above on 12 lines in 2 sets, with more joins of bursts on one line and more narrow bursts
     - R1, R2, R4 under contention
   * - ``+test=random +seed=3``
     - As above on 120 lines and the top and bottom of the window, with a quarter of the bursts up to 256 beats
       (4 KB crossings, the wrap at 16 MB)
     - long bursts
   * - ``+test=review``
     - Directed sequences R1 (misses C and D in a full set around hits on B), R2 (hits pinned behind a stalled
       R with misses to their set, also in random orders), R4 (narrow INCR of 16 one-byte beats, WRAP at 0x18,
       joined bursts on misses, one flash request each), S1, LRU in an idle set, S6, R3 as data, R8 (an error on
       each beat position, a wrong last on each position, errors in both blocks; the block with the error
       returns SLVERR, the other OKAY, and the next read asks the flash again), R5 (key change with fills in
       flight, INVALIDATE with misses outstanding and S5, APB reset in mid-traffic) and S3
     - R1, R2, R3, R4, R5, R8, S1, S3, S5, S6
   * - ``+test=errors``
     - Random traffic with persistent flash errors on a third of its lines and many joins, then unsupported
       requests between ordinary ones
     - R8, unsupported requests
   * - ``+test=resets``
     - In random traffic: core reset alone and APB reset alone, twice at the minimum length and once longer,
       and both together in four orders of assertion and release, twice each. An AR in the first cycle after each core reset and an
       APB read in the first cycle after each APB reset. Then S2 at three points of the enable sequence, an
       enable with the keys left at their reset value (zero), the length of the enable sequence after a core
       reset, and S7.
     - R5, S2, S7, resets
   * - ``+test=sweep``
     - The start of an APB reset, a core reset, or both, stepped one core cycle at a time over the ENABLE
       write and its crossing (36 cycles) and over the report of ENABLED (30 cycles before to 4 after), and
       coarsely in between, with new keys at every point. After each point the block must enable with the
       expected keys and return correct data.
     - resets between clocks, S2
   * - ``+test=apb``
     - Reset values, all 64 offsets read, writes to undefined offsets and to STATUS, keys assembled by byte
       strobes over wrong values, the reserved bit, INVALIDATE while disabled, CTRL writes with PSTRB[0] low,
       every refusal case (ENABLE change during enabling and during disabling, key writes while enabled or
       while disabling, a second INVALIDATE), then enable, disable, key change and INVALIDATE in traffic
     - APB registers, S5

The review findings are listed in doc/design_review.rst. S1 to S7 are:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Sequence
   * - S1
     - Lines X and Y in one set, Y cached in the least recently used way, single-beat reads of X then Y back to
       back (0 to 2 idle cycles, with and without RREADY stalls). Y must return Y's data.
   * - S2
     - APB reset while the core is enabling, then new keys and ENABLE within about 360 ns. Data must be
       decrypted with the new keys, never OKAY with the old.
   * - S3
     - ENABLE cleared during a 256-beat INCR burst on misses after 20 beats. The burst completes, each line is
       OKAY exactly when it was requested from the flash, OKAY lines come first, the first SLVERR line is at most
       6 lines after the one on R at the write, and STATUS.ENABLED falls.
   * - S4
     - Line N, a pause, then line N+1 with the flash continuing at 200 MB/s: miss latency within 14 cycles.
   * - S5
     - A second INVALIDATE while the first is pending is refused with PSLVERR, and STATUS.INVALIDATING stays set
       until the walk is done.
   * - S6
     - Lines P and O in one set, both cached, P hit after O. With RREADY low for 150 cycles, an 8-beat narrow
       burst on a cached line of another set fills the R buffer, then come a hit on O, a hit on P and a miss in
       their set, so three hits are held. Four or five single-beat hits on O beforehand place the held hits in
       either parity of pin slot. P must return its own data and still be cached afterwards (read again
       without a flash request). Eight rounds, P in either way.
   * - S7
     - APB reset 0 to 3 APB cycles after STATUS.INVALIDATING was seen clear, then new keys, ENABLE, four cached
       lines, new flash contents and INVALIDATE. Every read afterwards must be OKAY with the new contents and
       must ask the flash again. This is the sequence where the APB request and the core's done flag disagree
       after the reset.

Figures
-------

Latencies are counted in ``clk_core`` cycles between handshake edges, with RREADY high and nothing else in
progress, as the interface document defines them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured from, to
     - Limit
     - Result
   * - ``miss_line_cycles``
     - workload
     - average interval between line completions on R, lines 16 to 144
     - 22
     - 22.0
   * - ``hit_latency_cycles``
     - latency
     - AR handshake to first R handshake, worst of 8
     - 5
     - 4
   * - ``miss_latency_cycles``
     - latency
     - handshake of the critical block's last flash beat to the first R handshake, worst case with that beat
       at least 11 cycles after the request
     - 14
     - 13

The bench fails the run when a figure is over its limit.

Running
-------

``make bench`` builds the bench with Verilator under ``build/tb/`` and runs every entry of the ``bench`` key of
``design.json``. ``make bench-NAME`` runs the entries of ``+test=NAME``. Logs go to ``build/tb/logs/``. The bench
build uses ``tb/models/sg13g2_slgcp_1.v``, a behavioral model of the clock-gate cell, and the kit's functional
SRAM models. All ten runs take about 2.5 s together on one thread.

What is not checked
-------------------

Where the interface document leaves an order free, the bench accepts every allowed outcome. It does not check
whether a second burst on a line hits, joins or waits, which lines of a straddling burst fall on either side of
an enable change (except the bound in S3), or the way chosen under contention. LRU replacement is checked only
in an idle set and, in S6, in a set with held hits. Narrow WRAP bursts whose window is smaller than a word
(2 or 4 bytes) step only within one word, and every beat returns that whole word, so the byte order of their
beats is not visible at the ports and is not checked. The rule that ENABLED falls only after the cached lines
looked up before the fall have been returned is not checked. The expected SLVERR on an errored block follows the
line's latest fill, so one-shot errors are used only in directed sequences. FIXED bursts longer than 16 beats
and scan are not exercised.
