R7: make signoff from a fresh clone, planned clock tree and timing ECO stage
============================================================================

R7 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3d6b4b3 with an empty build folder. It
is the first clean build of the planned clock tree of R6 through detailed routing, and the first run of the
timing ECO stage on the routed database (``flow/scripts/route_eco.tcl``, stage 5_3_eco between detailed routing
and fill). Each round of that stage repairs on parasitics extracted as sign-off extracts them (the platform's
rules, the technology LEF's cut resistances, capacitance scaled by 1.12 slow and 0.88 fast, in a separate
OpenROAD session), then reroutes the changed nets incrementally with antenna repair.

The build reproduced R6 exactly up to global routing (-0.027 / -0.050 ns after repair, the same databases),
which shows that the stages repeat at their pinned thread counts. Stage times: synthesis 172 s, placement
414 s, clock tree 242 s, repair 176 s, global routing 950 s, detailed routing 6,528 s. From 16:05 UTC the run
shared the machine with R8 at the lowest priority, so its later stage times say little.

Routed layout, extracted as sign-off extracts it (route ECO stage, before its first round):

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (sign-off)
     - R7 routed
   * - Setup, func, slow (ns, WNS / TNS, failing)
     - -0.949 / -22.66 / 115
     - -0.627 / -15.74 / 92
   * - Failing setup endpoints by class
     - R 30, engine 73, SRAM 9, splitter 2, other 1
     - engine 57, R 14, splitter 12, SRAM 1, other 8
   * - Hold, fast (ns, failing)
     - -0.001 (one reset removal in shift)
     - -0.042 (4)
   * - Pins over the capacitance limit
     - 0
     - 1

The planned tree took about 0.3 ns off the worst path and half the R class, but the round loop stays the worst
class (decrypt_engine.state[8] to state[33], -0.627 ns), which is what R8 addresses.

Detailed routing ended with no router violation, and with one antenna violation (channel_net_302 into a
channel buffer's input) that three rounds of repair left. The timing ECO stage of this commit counted that
violation against each of its rounds and would have thrown them all away (fixed in 01f93e7, see R8). The run
was stopped in its first ECO round, once R8 had reached the same stage; fill, GDS and sign-off of R7 were not
run.
