Cache protocol models
=====================

The lookup, pinning, fill-buffer, install, invalidate and enable rules of the
cache were model-checked with two Murphi models before the ``cache_ctrl`` and
``fill_buffer`` RTL was written. The models are run by ``make model`` (outside
CI) with rumur. Every run prints its state count, time and verdict, and the
target fails when a property fails, a model does not build or a run times out.

Both models work at the smallest size at which requests collide: two ways,
two sets, up to three lines in a set, one or two fill entries and one or two
segments queued for R. Data is abstract. A data word is represented by the
line number it belongs to and the key epoch it was decrypted under, and a
block that was decrypted with a tweak from one key set and a round key from
another is marked as mixed.

Message model
-------------

``model/murphi/messages.m`` describes the protocol as atomic actions of its
units that exchange messages:

* the AR splitter offers the next segment (a line and its first block),
* the lookup decides HIT, JOIN (including the allocation, which makes the
  segment the entry's first reader), STALL or SLVERR,
* the flash controller answers the oldest request with four beats in order,
  each with an optional error flag,
* the engine decrypts a block once both its beats are in, critical block
  first, writes the plaintext into the entry and, without an error, into the
  data macros,
* the install writes the tag valid, and an entry retires once it is installed
  (or both blocks are through the engine with an error) and has no readers,
* R returns the head segment one block at a time and releases its pin or its
  reader count after the last block,
* software writes keys, ENABLE and INVALIDATE on the APB side under the rules
  of the APB slave, and each side samples the other's ENABLE, STATUS, request
  and done levels at arbitrary times,
* a core reset and an APB reset can happen at any time.

A message that a state does not expect stops the run with a named assertion.
Examples are a flash beat with no outstanding request or for a free entry
(``beat_has_request``, ``beat_for_live_entry``), a beat out of order
(``beats_in_order``), a lookup that reads tags that were never walked
(``lookup_reads_walked_tags``) and an ENABLING sequence that starts while an
entry or pin is still live (``enabling_starts_idle``).

Pipeline model
--------------

``model/murphi/pipeline.m`` has one rule, the clock edge, with the inputs of a
cycle as parameters: the splitter's next segment, a flash block and its error
flag, RREADY, the engine finishing and an INVALIDATE request. Every register
takes its next value from the state before the edge. The tables are those of
the plan: tags with valid bits, LRU, pin counters per set and way, fill
entries with line, way, critical block, reader count, block states, error
flags and install flag, the flash request order, the R queue and the
invalidate walk.

The lookup follows the protocol exactly. The tag read of a segment is issued
at edge T, the tags are captured at T+1 and the decision takes effect at T+2.
The tag port serves one request per edge in this order:

#. the decision's own write (the victim's tag written invalid),
#. an install,
#. a step of the invalidate walk,
#. the next tag read.

An install or walk write is allowed only at an edge where no lookup sits
between its tag read and its decision, which is every edge except T+1. The
next tag read may be issued at the decision edge when the decision makes no
tag write (HIT, JOIN or STALL), and it then reads the tags after the
decision. A STALL, or a full R queue, drops the lookup and the segment is read
again.

The constant ``ALLOW_OVERLAP`` removes the rule: installs and walk steps may
then write at T+1, and the next segment's tags may be read at T+1, before the
current segment has decided.

Properties
----------

The same names are used in both models where a property appears in both.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Property
     - Meaning
     - Finding
   * - ``install_way_not_held``
     - No two live entries hold the same set and way, and an install writes a
       way that no other live entry holds.
     - R1
   * - ``install_way_not_pinned``
     - No entry that has not installed yet holds a pinned way, and an install
       never writes a pinned way.
     - R2
   * - ``okay_data_matches_line``
     - A block that R returns with OKAY carries its segment's line under the
       key epoch in force at the segment's decision. In the pipeline model it
       is checked at every data write into a pinned way and at every read
       from an entry.
     - R1, R2
   * - ``hit_data_matches_tag``, ``hit_way_holds_line``
     - While a HIT segment waits for R, its way keeps the segment's line.
     - R2
   * - ``entry_kept_for_readers``
     - Every queued JOIN segment points to a live entry holding its line.
     - R4
   * - ``readers_match_r_queue``, ``pins_match_r_queue``
     - Reader counts and pin counters equal the JOIN and HIT segments queued
       for R.
     - R2, R4
   * - ``old_keys_never_cached``
     - In ENABLED and DRAINING every valid line and every live entry was
       decrypted under the current keys.
     - R5
   * - ``enabled_keys_match``
     - In ENABLED with ENABLE high, the core's keys are the keys software
       wrote before setting ENABLE.
     - R5
   * - ``enabling_starts_idle``
     - ENABLING starts only with every entry free and no pin held.
     - R5
   * - ``invalidate_leaves_no_old_line``
     - Once the APB side sees an INVALIDATE done and the core is ENABLED, a
       walk has run after the request and after every entry that was live at
       the request retired. In the pipeline model, every tag is invalid and
       every entry free when the walk ends.
     - R5
   * - ``no_equal_valid_tags``, ``valid_tag_in_own_set``
     - No set holds the same line valid in both ways.
     -
   * - ``enabled_tags_walked``
     - ENABLED is never reached with tags left over from a core reset.
     -
   * - ``r_order_matches_ar``
     - R completes segments in AR order (pipeline model).
     -
   * - ``accepted_segments_complete``
     - From every reachable state, a state with no segment waiting for the
       lookup or for R can be reached (a liveness property, so rumur proves
       that some path drains everything).
     -

Rumur checks liveness by iterating over the whole state graph, which takes
several times as long as the search itself. The progress property is
therefore checked on configurations of its own, and the large configurations
set ``CHECK_PROGRESS`` to false.

Configurations and results
--------------------------

The models were too large at their full size (the message model had passed 15
million states after seven minutes without finishing). Each configuration
below is therefore cut to one concern, and the cuts are listed with it. All
runs use two threads. The times are wall-clock times of one ``make model``
run.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 8 10

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``messages_cache``
     - Three lines in set 0, two entries, two R slots, four beats with
       errors. ENABLE stays high, one key set, no INVALIDATE and no resets,
       every segment starts in block 0.
     - 1,351,996
     - 39 s
     - pass
   * - ``messages_control``
     - One line in each set, one entry, one R slot, two key sets, enable and
       disable, INVALIDATE, both resets. No flash errors, two beats per step.
     - 2,046,618
     - 47 s
     - pass
   * - ``messages_progress``
     - One line in each set, one entry, two R slots, flash errors, enable and
       disable, INVALIDATE, one key set, no resets. Liveness checked.
     - 1,110,876
     - 54 s
     - pass
   * - ``messages_untimed_resets``
     - As ``messages_control``, but each reset may end before the other side
       has sampled it.
     - 2,114,559
     - 42 s
     - pass
   * - ``pipeline``
     - Three lines in set 0 and one in set 1, two entries, two R slots,
       INVALIDATE walks. No flash errors, one-cycle engine, whole segment per
       R cycle, a flash block per cycle.
     - 2,675,792
     - 219 s
     - pass
   * - ``pipeline_progress``
     - As ``pipeline`` with set 0 only. Liveness checked.
     - 231,376
     - 60 s
     - pass

The cuts leave the following unchecked by any run. Flash errors are not
combined with enable, disable or resets, and not with the cycle timing of the
pipeline. Two entries are never combined with key changes or resets. The
message model never has INVALIDATE and three lines in one set together, and
the pipeline model covers that case without keys. Single-block segments and
block 1 as the first block are only exercised in the fault runs. The engine
in the pipeline model always takes one cycle per block, so the R stage never
waits for a slow engine while the lookup continues. Liveness is checked on
the smallest configurations only.

Fault runs
----------

Each property was seen to fail on a model with one rule removed. ``make
model`` repeats these runs and fails if a fault run does not fail on its named
property.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Run
     - Rule removed
     - Fails on
   * - ``pipeline_overlap``
     - no second tag read and no tag write between a lookup's read and its
       decision
     - ``install_way_not_pinned``
   * - ``pipeline_victim_ignores_entries``, ``messages_victim_ignores_entries``
     - the victim may be a way held by a live entry
     - ``install_way_not_held``
   * - ``pipeline_victim_ignores_pins``, ``messages_victim_ignores_pins``
     - the victim may be a pinned way
     - ``install_way_not_pinned``
   * - ``messages_free_with_readers``
     - an entry retires with readers left
     - ``entry_kept_for_readers``
   * - ``messages_free_on_first_error``
     - an entry retires as soon as one block has an error
     - ``beat_for_live_entry``
   * - ``messages_disable_without_drain``
     - DRAINING ends without waiting for entries and pins
     - ``enabling_starts_idle``
   * - ``messages_two_invalidates_pending``
     - software may toggle INVALIDATE again before done returns
     - ``invalidate_leaves_no_old_line``
   * - ``messages_toggles_as_written``
     - the invalidate toggles are cleared only by their own side's reset
     - ``invalidate_leaves_no_old_line``

Counterexamples
---------------

Lookup overlap
~~~~~~~~~~~~~~

Without the rule of one lookup between tag read and decision, the pipeline
model finds the hit on a just-taken victim within 12 cycles. The trace
depends on the thread timing, and the one below is from a single-thread run.
Lines A, B and C share one set, A and B come back from the flash in that
order and R is stalled at first:

#. Read A and read B. Both miss, A takes way 0 and B way 1.
#. Read B again. It joins B's entry.
#. A's fill completes, A is installed in way 0, R takes A.
#. Read C and, right behind it, read A. A's tags are read before C decides
   and show A valid in way 0.
#. C decides. Way 0 is the LRU way and no entry holds it, so C takes it and
   writes its tag invalid.
#. A decides on the tags it read earlier: HIT in way 0, which pins way 0
   while C's entry holds it. C's fill then writes C's plaintext into way 0
   and A's read returns C's data with OKAY.

With the rule in place, A's tag read comes after C's decision, A misses and
the data check holds. The testbench should replay this case with back-to-back
bursts to one set and RREADY held low, and check every beat's data.

Invalidate toggles across a one-sided reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol crosses INVALIDATE as a request toggle and a done toggle and says
nothing of their phase after a reset of one side. The message model finds
this case (``messages_toggles_as_written``):

#. INVALIDATE is written and completes, so request and done are both 1.
#. The APB side alone is reset. Its request register and its copy of done
   restart at 0, while the core's done stays at 1.
#. Software sets ENABLE. The core enables before it has acted on the
   leftover difference between request (0) and done (1).
#. Lines are cached. Software writes INVALIDATE, which is accepted because
   the APB side sees request 0 and done 0, and sets request to 1.
#. The APB side samples done, which is the core's old 1, and reports the
   INVALIDATE done. The core sees request 1 equal to done 1 and never walks,
   so the cached lines survive.

Requiring the core to settle request and done before ENABLED was tried first.
The model then found the mirror case with a core reset alone, in which the
core's done restarts at 0 while the APB side keeps request 1. The change that
holds, and which the models now contain, is that each reset clears both
toggles on both sides: the APB request register and its synchronized done,
and the core's synchronized request and done flop, with any walk abandoned.
The flops are reset asynchronously by either reset, each released in its own
clock domain. ``messages_untimed_resets`` shows that the fix holds even when a
reset ends before the other side has sampled it. For the testbench, the case
is an APB reset right after an INVALIDATE completed, then ENABLE, a few cached
lines, a change of the flash model's contents, INVALIDATE and a check that
every read returns the new contents.

ENABLE written twice within one synchronizer delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no timing between the sides, ``enabled_keys_match`` failed in this
sequence: after an APB reset the STATUS copy reads 0 although the core is
DRAINING, so software may set ENABLE at once. STATUS then reads 1 during
DRAINING and software clears ENABLE again, writes new keys and sets ENABLE,
all before the core has sampled the low level. The core enables with the old
keys. The sequence needs the core's synchronizer to miss a low level that
lasts for three APB writes (at least 120 ns), which a 21 ns synchronizer
cannot, so the models assume that the core sees every ENABLE level that
software writes.

Decisions the models forced
---------------------------

The protocol text leaves the points below open. Each decision is built into
the models and must be carried into the specification and the RTL.

#. The invalidate toggles across a one-sided reset. The RTL clears them as
   the models do. The APB request register and its done synchronizer, and
   the core's request synchronizer and done flop, are reset asynchronously
   by either reset and released through a reset synchronizer in their own
   clock domain (in scan mode each side takes only its own reset). The
   models release both sides at the end of a reset in one step. In the RTL
   only ``clk_apb`` edges release the APB side after a core reset, so a
   write that sets INVALIDATE waits with PREADY low until they have, and
   every INVALIDATE write that completes after the reset toggles the
   request, as in the models. Where the models abandon a running walk, the RTL starts
   its wait and walk again after an APB reset, which only adds a walk
   before the disable that the reset causes. The bench run ``review``
   replays the counterexample (APB reset right after an INVALIDATE, then
   ENABLE, cached lines, new flash contents, INVALIDATE, and a check of
   every read), and the ``resets`` run checks STATUS.INVALIDATING and the
   INVALIDATE write during and after a reset of each side alone.
#. ENABLE is a level. DISABLED with ENABLE high starts ENABLING (key copy
   first). ENABLING with ENABLE low returns to DISABLED at once. ENABLED with
   ENABLE low enters DRAINING. DRAINING ignores ENABLE and ends in DISABLED
   when every entry is free and no pin is held, so a rise during DRAINING
   starts ENABLING only after that. In the models a pin or reader is
   released when R has returned the segment. The RTL releases it when the
   last beat is read, up to four beats ahead of R, so its DRAINING also
   waits until R has taken every beat of a HIT or ENTRY segment.
#. STATUS.ENABLED reads 1 in ENABLED and DRAINING and 0 in DISABLED and
   ENABLING. A new ENABLE or key write is taken only while STATUS.ENABLED
   equals CTRL.ENABLE. After an APB reset the STATUS copy reads 0 although
   the core may still be DRAINING, so ENABLE can be set during DRAINING,
   which decision 2 makes safe.
#. A new INVALIDATE is refused (PSLVERR) while the request differs from the
   synchronized done. Two requests in flight cancel as toggles and the second
   one completes without a walk (``messages_two_invalidates_pending``).
#. An INVALIDATE seen in DISABLED or ENABLING is done at once, because the
   ENABLING walk runs before any lookup. Entering DISABLED abandons a running
   walk and completes the request. In ENABLED and DRAINING rule 5 applies.
#. An entry whose line has an error retires only after all four beats are in
   and both blocks are through the engine, and when it has no readers.
   Retiring at the first error lets the line's remaining beats land in a
   free or reused entry (``messages_free_on_first_error``). A block with an
   error still takes its engine slot, and only its data write is dropped.
#. A miss joins a live entry that carries an error. The joined segment gets
   SLVERR for the failed block, and the line is fetched again only after the
   entry retires.
#. A join and the last beat of another reader in the same cycle net out in
   the reader count, and the free condition uses the count after that cycle.
   An entry joined in the cycle it would retire therefore stays live. A pin
   and an unpin of one way in the same cycle net out in the same way.
#. The tag port priority and the edges at which install and walk writes are
   allowed are those given for the pipeline model above.
#. A lookup that finds the R queue full is treated as a STALL and read
   again. It may decide in a cycle in which R removes the head segment.
#. The engine order across entries is free. The message model lets the
   engine take any ready block (critical block first within an entry), and
   the pipeline model takes the lowest-numbered entry.
#. A 4-cycle core reset (28.6 ns) is shorter than the APB side's two-flop
   synchronizer (40 ns), so the APB side could miss the reset pulse if it
   sampled it. The invalidate toggles take either reset asynchronously
   (decision 1), which needs no sampling. STATUS.ENABLED is not reset from
   the core reset. The APB side sees its effect instead, because
   STATUS.ENABLED stays 0 from the reset until the core has enabled again,
   which takes at least 270 core cycles.
