Yarra-XIP test plan
===================

The top-level testbench (``tb/yarra_xip_tb.sv``) drives Yarra-XIP through its AXI, flash and APB ports and
checks every response against the interface document (doc/interface.rst). It was first written from that
document alone, without the RTL. Each run is chosen by ``+test=NAME`` (and ``+seed=N``), takes the core clock
period from ``+period_ns``, and ends with a summary and one final line, ``BENCH PASS`` or ``BENCH FAIL``. Every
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

Transfers are queued and served back to back, driven 1 ns after the ``clk_apb`` edge. A transfer whose setup
phase starts while ``clk_apb`` is stopped is driven by its test, with the same timing. For every write the bench
predicts PSLVERR from the refusal rules of the interface document, where the state of STATUS makes it certain,
and accepts either outcome where it does not. CTRL reads must match the image of the taken writes, key words and
undefined offsets must read zero, and PRDATA must be zero outside the access phase of a CTRL or STATUS read.
STATUS reads are also checked in time:

* ENABLED may not be seen earlier than 256 core cycles after the ENABLE write or after a core reset (the tag
  walk),
* ENABLED may not clear while a fill that started before the disable is still in flight,
* INVALIDATING may not clear before the fills that were in flight at the INVALIDATE write have ended and 256
  core cycles more have passed (when the core is enabled), and may not be set with no request pending.

PREADY must be low during an APB reset and its two synchronizer cycles, and high in every other access phase
with one exception. A write to CTRL with INVALIDATE set (``apb_pstrb[0]`` and ``apb_pwdata[1]`` high) may wait
while ``rst_core_n`` is low and until its access phase ends at the fourth ``clk_apb`` edge after the release.
PREADY low at that edge or later is an error. An edge in the same time step as the release is not counted.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at ``+period_ns`` (7.142 ns), ``clk_apb`` at 20 ns with a phase between 0.1 and 19.8 ns taken
from the run name and seed. A test can stop ``clk_apb`` low between transfers and start it again at any time, and
the first rising edge then comes 10 ns after the start. Resets are asserted at arbitrary times and held for 4
cycles of their own clock unless a test says otherwise. The AXI master and the flash model are reset with the
core, as the integration requires. During a core reset ARREADY, RVALID, ``flash_req_valid`` and
``flash_rsp_ready`` must be low at every ``clk_core`` edge, and PREADY at every ``clk_apb`` edge of an APB reset.
Outputs are sampled with the values they had before the edge. The first edge after the assertion is checked too,
so an output that only a clock edge would clear fails there.

The enable sequence is also checked by its length. Before a core reset with ENABLE set ends, a burst is queued,
so ARVALID is high from the first edge after the release and the burst is taken at the first cycle that ARREADY
allows. It waits for the reset synchronizer (2 cycles), the ENABLE synchronizer, which is held in reset with the
core (2), the key copy (1), the derivation of the last round key (10 rounds of the key expansion, one per
cycle), the walk (256) and its own lookup (1). Its flash request must therefore come at least 272 core cycles
after the release, and the run prints the figure on a ``NOTE enable length`` line. The burst is taken long
before the walk ends and its lookup waits for the walk, so the bound is the one for any burst taken during the
sequence. The burst must also return OKAY with the line's data.

Reset and disable rules
~~~~~~~~~~~~~~~~~~~~~~~

Three rules of the interface document are held in every run:

* A burst accepted after a core reset that ends with ENABLE set waits for the re-enable and returns OKAY with
  exact data, unless ENABLE changes or the APB side is reset before its lines are looked up.
* Once a STATUS read has returned ENABLED = 0, every beat taken on R after that read is SLVERR until ENABLE is
  written again.
* Either reset clears the INVALIDATE request. A STATUS read whose setup phase starts two ``clk_apb`` cycles or
  more after either reset was asserted must show INVALIDATING clear unless INVALIDATE has been written since,
  and such a write must be taken. An INVALIDATE written during a core reset completes after it, and then runs
  like any other.

The ``resets`` run drives the cases of the first and third rule on purpose, and the ``apb`` run those of the
second.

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
       flight, INVALIDATE with misses outstanding and S5, APB reset in mid-traffic) and S3. S6 is followed by S6 at
       every queue position (below).
     - R1, R2, R3, R4, R5, R8, S1, S3, S5, S6
   * - ``+test=errors``
     - Random traffic with persistent flash errors on a third of its lines and many joins, then unsupported
       requests between ordinary ones
     - R8, unsupported requests
   * - ``+test=resets``
     - In random traffic: core reset alone and APB reset alone, twice at the minimum length and once longer,
       and both together in four orders of assertion and release, twice each. Each reset alone again, asserted
       exactly on a rising edge of its own clock. An AR in the first cycle after each core reset and an
       APB read in the first cycle after each APB reset. Then S2 at three points of the enable sequence, an
       enable with the keys left at their reset value (zero), the length of the enable sequence after a core
       reset, and S7. Then reads after a core reset, resets after an invalidate and INVALIDATE after a core
       reset with ``clk_apb`` stopped (below).
     - R5, S2, S7, resets
   * - ``+test=sweep``
     - The start of an APB reset, a core reset, or both, stepped one core cycle at a time over the ENABLE
       write and its crossing (36 cycles) and over the report of ENABLED (30 cycles before to 4 after), and
       coarsely in between, with new keys at every point. After each point the block must enable with the
       expected keys and return correct data.
     - resets between clocks, S2
   * - ``+test=resets``, reads after a core reset
     - Four core resets of 4 cycles with ENABLE set and nothing outstanding, released between two edges. After
       each, a single-beat INCR on an uncached line is taken at the 4th, 5th, 6th or 7th ``clk_core`` edge
       after the release, with ARVALID high from the first edge for the 4th. The read must wait for the
       re-enable, cause one flash request and return OKAY with the line's data.
     - reads during the enable after a core reset
   * - ``+test=apb``, disable with beats on R
     - A 4-beat INCR on one line is offered on R with RREADY low, and ENABLE is cleared 20 to 40 cycles later,
       for a hit and a miss, twice each. ENABLED must read 1 in 12 STATUS reads while the beat waits, and 0
       within 2 us once the burst is taken. A 128-beat INCR over 32 cached lines with RREADY high in 30% of
       cycles and ENABLE cleared at beat 40, 64, 88 and 112, with STATUS read back to back. New keys and
       ENABLE written as soon as ENABLED reads 0 with a burst still held, after which no beat of that burst
       may return OKAY. ENABLE cleared in random traffic that keeps coming with RREADY at 30%, where ENABLED
       must read 0 within 1 us of the first SLVERR beat.
     - disable, key change
   * - ``+test=resets``, resets after an invalidate
     - Each part starts from both resets together, enables and runs one or three invalidates to the end. A
       core reset of 28 cycles, once with ENABLE set and once with it clear, during which STATUS is read,
       INVALIDATE written and STATUS read again. The first read must show INVALIDATING clear, because the core
       reset clears the request. The write must wait out the reset, be taken at the fourth ``clk_apb`` edge
       after the release (two wait states), and the read behind it must show INVALIDATING set. An APB reset
       of 4 cycles with six short hits outstanding behind RREADY held low, and again with the core idle. The
       first STATUS read after it must show INVALIDATING clear, and the INVALIDATE written next must be taken.
       Every line read afterwards must be requested from flash again and return the new contents.
     - invalidate, resets
   * - ``+test=resets``, INVALIDATE with ``clk_apb`` stopped
     - Five rounds. Keys and ENABLE are written and ENABLED is seen, then ``clk_apb`` is stopped and the core
       is reset for 4 cycles. Eight 4-beat INCR bursts, one at the base of each of eight consecutive lines,
       wait for the re-enable and must each cause one flash request and return OKAY. The flash contents change
       50, 400, 700 or 2,000 cycles later. The setup phase of a CTRL write of 0x3 is then driven with the
       clock stopped (three rounds) or after its first edge (two rounds), and ``clk_apb`` restarts at 50 MHz
       in five phases to ``clk_core``. The write must be taken at the fourth edge, and the next STATUS read
       must show INVALIDATING set. Once it clears, the same eight bursts must each cause a new flash request
       and return OKAY with the new contents.
     - invalidate after a core reset with ``clk_apb`` stopped
   * - ``+test=apb``
     - Reset values, all 64 offsets read, writes to undefined offsets and to STATUS, keys assembled by byte
       strobes over wrong values, the reserved bit, INVALIDATE while disabled, CTRL writes with PSTRB[0] low,
       every refusal case (ENABLE change during enabling and during disabling, key writes while enabled or
       while disabling, a second INVALIDATE), then enable, disable, key change and INVALIDATE in traffic. Then
       disables with beats on R (above).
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
       their set, so three hits are held. P must return its own data and still be cached afterwards (read again
       without a flash request). Eight rounds, P in either way, each after four or five single-beat hits on O.
       These hits were meant to move the held hits between pin slots, but every round ends with them at the
       same slot parity.
   * - S7
     - APB reset 0 to 3 APB cycles after STATUS.INVALIDATING was seen clear, then new keys, ENABLE, four cached
       lines, new flash contents and INVALIDATE. Every read afterwards must be OKAY with the new contents and
       must ask the flash again. This is the sequence where the APB request and the core's done flag disagree
       after the reset.

S6 at every queue position
~~~~~~~~~~~~~~~~~~~~~~~~~~

Which slot of the pin queue a held hit occupies is not visible at the ports, so the review run repeats S6 from a
known start. Each of its 24 rounds begins with a core reset and fills lines X and Y of one set and Q of another.
Zero to three single-beat hits on Q then move the later held hits along the queue of four. With RREADY low for
150 cycles, three held hits on X, Y and Q follow in one of their six orders, and after them a miss to the set of
X and Y. The first held burst has eight narrow beats, so four of them fill the R buffer and the burst stays
queued with the rest. The 24 rounds are the six orders at each of the four starting positions, and the
scoreboard checks every beat as usual.

At the end of a round, the line of X and Y that was hit last is read again and must not cause a flash request.
That line is the most recently used in its set and the last of the two to be released by R, so the interface
document leaves the miss only the other way. The sequence is the task ``review_pinned_positions`` in
``tb/yarra_xip_tb.sv``.

This part catches a mutant in ``cache_ctrl`` that reads the way check of the third queued hit from the wrong slot
(the ``pin_way`` index). The eight S6 rounds above let it through.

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

Coverage and mutants
--------------------

The sign-off ``coverage`` and ``mutants`` checks run every bench run on the RTL. Their results on the present
bench (run R24) are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Line coverage
     - 890 of 897 (99.2%)
     - 90%
   * - Branch coverage
     - 385 of 390 (98.7%)
     - 90%
   * - Mutants, all modules (default seed)
     - 29 of 30 caught
     - 26 of 30
   * - Mutants, control logic (default seed)
     - 20 of 20 caught
     - 14 of 20

These lines and branches are not reached:

* the default arms of the two state machines in ``cache_ctrl`` (the main one and the invalidate one),
* the restart in ``cache_ctrl`` when the invalidate request toggles while the walk is running,
* the default arm of the round constant (``rcon``) case in ``decrypt_engine``,
* the ``scan_mode`` arm of ``reset_sync``. The bench runs in functional mode only. The arm is exercised at gate
  level by the scan shift check below.

The surviving mutant
~~~~~~~~~~~~~~~~~~~~

The one survivor holds ``split_block_mask[2]`` in ``axi_read`` at 1 on the hold path of its ``split_load`` mux.
It changes two output bits of ``axi_read`` but nothing that any logic reads, and ``make mutant-proof`` proves
this for every input sequence after a reset (``checks/formal``).

The bit is still loaded correctly with each burst. The mutant turns it to 1 at the first clock edge without a
load, and it stays 1 until the next burst is loaded. Its only reader is ``segment_mask`` for WRAP bursts, which
feeds nothing but ``step_offset()``. That function steps the offset bits inside the mask and keeps every other
bit from the start offset. For each kind of burst:

* A legal WRAP of 8 bytes or more has a power-of-two window, and its mask (the window size minus one) already
  has bit 2 set.
* A legal WRAP of 2 or 4 bytes has the mask 0b001 or 0b011, which becomes 0b101 or 0b111. Bits [4:3] lie outside
  both masks, so ``step_offset()`` takes them from the start offset at every step. The word index is therefore
  unchanged, and so are every read address and every returned word.
* INCR and FIXED bursts do not use the mask.
* A WRAP of an unsupported length is resolved as ERROR and returns SLVERR beats with zero data. Its mask does
  change, so the word that the head segment points at (``head_word``) can differ, and with it the word selects
  ``beat_read_word`` and ``entry_read_word``. For example, a WRAP of 253 beats of 4 bytes that waits one cycle
  for a free slot gets the mask 0b10111 instead of 0b10011, and while its beats are sent ``head_word`` reads 3
  where the original reads 1. No beat of an ERROR segment reads the cache or a fill buffer entry, so neither
  select is used.

The proof has three parts, and the first two run with SymbiYosys by k-induction:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What is proved
   * - ``axi_read`` miter
     - The original and the mutant, on the same free inputs, give equal values on every output in every cycle,
       except ``beat_read_word`` while ``beat_read_valid`` is low and ``entry_read_word``. The fill buffer's
       read is modelled as a table both copies share, so a copy that selects another word reads a free value.
       The induction holds with lemmas on the state of both copies, each proved with the rest.
   * - ``cache_ctrl`` miter
     - Two copies of ``cache_ctrl``, one of them given a free ``beat_read_word`` in every cycle without
       ``beat_read_valid``, keep equal state and ports.
   * - Structural check
     - In the top level, ``beat_read_word`` is read only by ``cache_ctrl``, the entry word select only by
       ``fill_buffer``, where it reaches only ``entry_read_data`` through logic, and ``entry_read_data`` only by
       ``axi_read``.
   * - Self-test
     - ``make mutant-proof-selftest`` gives counterexamples for ``split_block_mask[3]`` and ``[5]`` held the same
       way, and for a ``cache_ctrl`` that reads a free beat word in every cycle.

No input rule is assumed. The step from the three parts to the top-level ports is argued, not a single proof of
the whole top, and the proof reads the RTL, not the netlist. The mutant is made by ``checks/formal/mutate.py``
as a text edit that gives the same mux input a constant 1, so it is equivalent to the sign-off tool's mutant but
not taken from it. The ``cache_ctrl`` part uses the testbench's model of the clock gate cell.

Gate-level and layout checks
----------------------------

Three checks of our own cover what the bench and the sign-off tool do not. Each was run once on a bad input and
failed, and each target has a self-test that repeats this (table below). Results for a netlist or layout are
recorded with its run in ``runs/`` and summarized in the README.

Scan shift
~~~~~~~~~~

``make scan-shift`` (``checks/scan/scan_shift.py``) first traces the nine chains in the netlist, from each
``scan_in`` bit through SCD pins, buffers, inverters and scan flops to ``scan_out``. It fails on a scan flop in
no chain, a chain that breaks, forks or loops, a chain with mixed clocks, and a chain on the wrong clock
(chains 0 to 7 on ``clk_core``, chain 8 on ``clk_apb``). Icarus then shifts a random stream through all nine
chains at a 40 ns period with ``scan_en`` and ``scan_mode`` high and both resets inactive. Every ``scan_out``
bit is compared with the bit sent into its chain exactly the chain's length earlier.

The netlist runs on the kit's cell models, with 10 ps added on every flop output in a copy under ``build/``.
Without it the models switch Q in the same time step as the clock, so a flop behind a deeper branch of the
clock tree takes its neighbour's new value and the chain loses bits.

On its first run on the stitched netlist, the check found a flop in no chain. Setup repair at placement had
sized it up to ``sdfrbpq_2``, and the stitch script had left it out. The stitch script in the flow was fixed.

Four-state reset
~~~~~~~~~~~~~~~~

``make xstate`` (``checks/xstate``) simulates the netlist in Icarus with four-state values, starting from X.
Both resets are held for their minimum length of four cycles of their own clock, in two orders. In the first,
both are asserted at power-up and the core leaves reset first. In the second, the APB reset comes first and
the core runs from X for 100 ns before its own reset, which ends later. The clocks run at 7.142 ns
(``clk_core``) and 20 ns (``clk_apb``), and every other input is idle. From eight APB cycles after the later
release, these control outputs are sampled at 400 falling ``clk_core`` edges and must never be X or Z:
``axi_arready``, ``axi_rvalid``, ``axi_rlast``, ``axi_rresp``, ``flash_req_valid``, ``flash_rsp_ready``,
``apb_pready`` and ``apb_pslverr``. The data outputs (``axi_rid``, ``axi_rdata``, ``flash_req_line``,
``apb_prdata`` and ``scan_out``) carry meaning only with their valid or in a read access, so they are printed
but not judged.

Layout checks
~~~~~~~~~~~~~

``make check-layout`` runs the scripts in ``checks/layout``, which are described with their inputs in
``checks/layout/README.rst``. They cover four points:

* The final GDS has no shape, label or pin on TopMetal2 or TopVia2, which belong to the chip.
* Every leaf net under the CTRL gate, the tweak encryptor's key-copy gate and each fill-buffer entry's gate has
  at most 7 sinks, and no clock leaf has more than 8 (design review, R6).
* The clock insertion delay, the skew and the SRAMs' offset from the registers' mean arrival are reported for
  each corner. The check fails when a corner can't be read or the database has no clock tree.
* IR feed points are written where the block's TopMetal1 stripes cross the chip's TopMetal2 straps. We assume a
  VDD and VSS pair of straps every 100 um until the chip fixes the real pitch.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Bad input
     - Seen to fail with
   * - ``scan-shift-selftest``
     - the SCD pin of one flop in chain 3 moved to its predecessor's scan data
     - chain 3 forks (trace)
   * -
     - one flop of chain 3 moved to ``clk_apb``
     - chain 3 mixes clocks (trace)
   * -
     - the RESET_B pin of one flop in chain 3 tied to 0
     - 266 mismatches on chain 3 (shift)
   * - ``xstate-selftest``
     - the RESET_B pin of the flop behind ``apb_pready`` tied to X
     - ``apb_pready`` X in both orders
   * - ``check-layout-selftest``
     - the kit's 256x16 SRAM GDS with a box, and again with a label, added on TopMetal2
     - shapes on the chip's layers
   * -
     - the placed database, which has no clock tree
     - leaves over 8 loads, and no clock tree for the figures
   * -
     - the clock tree database with one leaf under an entry gate loaded to 8
     - leaf over 7
   * -
     - a missing GDS, a missing SPEF, and the floorplan database, which has no supply nets
     - file does not exist, cannot read file, no net VDD

Running
-------

``make bench`` builds the bench with Verilator under ``build/tb/`` and runs every entry of the ``bench`` key of
``design.json``. ``make bench-NAME`` runs the entries of ``+test=NAME``. Logs go to ``build/tb/logs/``. The bench
build uses ``tb/models/sg13g2_slgcp_1.v``, a behavioral model of the clock-gate cell, and the kit's functional
SRAM models. All ten runs take a few seconds together on one thread.

Coverage and mutants come from ``signoff run signoff/yarra_xip.toml --only coverage,mutants``. The gate-level
checks read ``build/yarra_xip/6_final.v`` (set ``GATE_NETLIST`` for another netlist) and log to
``build/checks/scan/`` and ``build/checks/xstate/``. The layout checks log to ``build/checks/layout/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make scan-shift``
     - chain trace and shift simulation of the netlist
   * - ``make xstate``
     - four-state reset simulation of the netlist, both orders
   * - ``make check-layout``
     - TopMetal2, clock leaves, clock figures and feed points
   * - ``make scan-shift-selftest``, ``make xstate-selftest``, ``make check-layout-selftest``
     - each check on its bad inputs, which must fail

What is not checked
-------------------

Where the interface document leaves an order free, the bench accepts every allowed outcome. It does not check
whether a second burst on a line hits, joins or waits, which lines of a straddling burst fall on either side of
an enable change (except the bound in S3), or the way chosen under contention. LRU replacement is checked only
in an idle set and, in S6, in a set with held hits. Narrow WRAP bursts whose window is smaller than a word
(2 or 4 bytes) step only within one word, and every beat returns that whole word, so the byte order of their
beats is not visible at the ports and is not checked. The rule that ENABLED falls only after the cached lines
looked up before the fall have been returned is checked in every run by the beats that follow a read of
ENABLED = 0. Which lines were looked up before the fall is not visible at the ports, so a late fall is caught
only in the ``apb`` run, by its bounds of 2 us after the held bursts are taken and 1 us after the
first SLVERR beat in traffic. The expected SLVERR on an errored block follows the
line's latest fill, so one-shot errors are used only in directed sequences. FIXED bursts longer than 16 beats
are not exercised.

The bench does not exercise scan. Shift is checked at gate level, but capture is not checked by any test. The
surviving mutant is proved above to change no port that is read, with one step argued. The four-state check
keeps every input idle, so the SRAMs are never read, and the kit's SRAM model ignores X on MEN and WEN. An X
on a macro's enable would therefore not be seen.

ECO revision
------------

The ECO revision's bench is the base bench with eco/tb.patch applied (``make eco-bench``). Its register image
keeps CTRL bit 2, and its flash model stores lines 0 to 127 as plaintext while the bit is in force, so a line
that takes the wrong path shows up as a data mismatch. The ten base runs pass on it with the bit clear (the
``apb`` run now expects bit 2 to read back). Two runs are added:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``plaintext``
     - lines on both sides of the 4 KB boundary with the bit set and clear, bursts across the boundary and
       across the 16 MB wrap, hits after plaintext fills, narrow, WRAP and joined bursts and flash errors on
       plaintext lines, bit writes with lines cached and fills in flight (only an ENABLE rise takes the bit, and
       it empties the cache), each reset alone and both in four orders, and random traffic mixing both kinds
   * - ``plaintext_rate``
     - every hit and miss shape and the sequential rate on a plaintext line against the same case on a
       decrypted line, which must take exactly as many cycles; prints the three figures

Resets on a clock edge
----------------------

A mutant draw with seed 8 used to fail the ``resets`` run before any mutant was switched on, with "PREADY not
low right after the APB reset was asserted". The bench dropped ``rst_apb_n`` exactly on a rising edge of
``clk_apb`` and judged PREADY 0.1 ns later. In the netlist that the mutant harness builds with Yosys, the reset
reaches ``apb_pready`` through the asynchronous clear of the reset synchronizer, and Verilator propagated that
clear only at its next event, which was the bench's check itself. The check ran first and saw the old value.
This was a race in the bench, not a fault of the design.

The bench now judges the reset outputs at the first rising edge of their own clock after the assertion, with
the values from before that edge. A reset that falls on a rising edge is judged at the next one, a period later,
because the edge in the same time step can still show the old values. The falling edge between the two lets
the simulator settle the reset. The core reset is checked the same way (ARREADY, RVALID, ``flash_req_valid``
and ``flash_rsp_ready`` at ``clk_core``), and the later edges of both resets are checked as before.

The ``resets`` run keeps the stimulus that found the race on purpose. It asserts a core reset exactly on a
rising edge of ``clk_core`` and an APB reset exactly on a rising edge of ``clk_apb``, once by a delay of whole
periods from an earlier edge (which wakes the bench at the same time as the clock) and once right behind the
edge. With this bench, ``signoff run signoff/yarra_xip.toml --only bench,mutants --seed 8`` passes.
