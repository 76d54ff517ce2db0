R22 and R23: layouts of both revisions after three control mends
=================================================================

Three control faults of release 1.3 broke rules of the interface document at the ports:

* reads taken at the 4th to 6th ``clk_core`` edge after a core reset with ENABLE set came back SLVERR with no
  flash request, because ``cache_ctrl`` went from StateStart to StateDisabled and decided the waiting lookups
  there as disabled;
* STATUS.ENABLED fell while beats of lines looked up before the disable were still in the R path, because the
  drain ended on the pins and fill-buffer entries, which ``axi_read`` releases when a segment's last beat is
  read, up to four beats ahead of R;
* a reset of one side after an odd number of finished invalidates set STATUS.INVALIDATING with no request and
  refused the next INVALIDATE, because the request toggle was cleared only by the APB reset and the done toggle
  only by the core reset.

The mends (commits 44c3711 and 1c6ac2c) are in the RTL of three units. A lookup decided while the core has seen
ENABLE set and is not yet enabled is a STALL and is retried after the enable. DRAINING also waits until R has
taken every beat of a HIT or ENTRY segment, which ``axi_read`` flags through its read stages, skid and output
register (``enabled_beats_pending``). The two invalidate toggles and their synchronizers are reset by either
reset through a reset synchronizer in each domain, as in the protocol models, and an APB reset still makes the
core start a wait or walk in progress again. The bench has a test for each, seen failing on the RTL before the
mends (doc/test_plan.rst, Reset and disable rules).

Release 1.3's routed base was on a machine that has since been replaced, and an ECO on it would have needed
that base rebuilt first, at the cost of a new run. Both revisions were therefore built again from an empty build
folder.

R22: first build, stopped
-------------------------

R22 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c4b1f6f with an empty build folder.
The base flow ran to GDS (synthesis 124 s, placement 543 s, clock tree 139 s, repair 140 s, global route 849 s,
detailed route 2,608 s, the two timing ECOs 964 s and 915 s). The functional timing ECO found one engine
endpoint at -0.159 ns and 10 pins over the transition limit, and its one round ended at +0.136 ns.

Two faults stopped it. The shift-mode timing ECO found 11 endpoints it could not mend::

    before: setup WNS -8.375 ns TNS -83.78 ns (11 failing), hold WNS 0.108 ns slow 0.019 ns fast (0 failing)
    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: apb_regs.invalidate_request$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_apb)
                            7.000    7.000   max_delay
                                    -8.054   slack (VIOLATED)

In scan mode the reset synchronizers pass their input straight to the flops, and the combined reset of the
invalidate handshake took ``rst_core_n`` into ``clk_apb`` flops and ``rst_apb_n`` into ``clk_core`` flops. The
SDC times reset ports in shift mode as inputs of their own clock, so these paths fell under the 7.0 ns bound of
the crossings. In scan mode each side now takes only its own reset (commit 1c6ac2c), and functional behaviour
is unchanged.

The ECO revision's patch planner then stopped::

    ValueError: net decrypt_engine.in_tag\[1\] has no free load, no scan data load to move and no port

Three new cells of the ECO want ``in_tag[1]``, whose net was at the fanout limit with no scan data load left to
hand to a buffer. The planner now gives such a net a buffer that takes over its load nearest the new pin, and
the repair stage after the ECO's routing times that path. Run on R22's database it planned 323 new cells, with
one scan data load and two logic loads of ``in_tag[1]`` moved behind buffers. The base sign-off of R22 was
stopped after its first checks passed.

R23: both revisions signed off
------------------------------

R23 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1c6ac2c with an empty build folder,
with the locked limits beside it. Stage times: synthesis 124 s, placement 543 s, clock tree 139 s, repair
108 s, global route 632 s, detailed route 1,842 s, functional timing ECO 667 s, shift-mode timing ECO 629 s.

The functional timing ECO found no setup or hold miss and 10 pins over the transition limit, and mended them
in one round::

    before: setup WNS 0.173 ns TNS 0.00 ns (0 failing), hold WNS 0.241 ns slow 0.044 ns fast (0 failing), 10 pins over slew, 0 over capacitance
    Round 1: 34 cells added, 5 resized (moved up to 3.8 um), 0 moved, 0 removed, 79 nets to reroute, 0 nets join two parts of a stack
    round1: setup WNS 0.173 ns TNS 0.00 ns (0 failing), hold WNS 0.243 ns slow 0.046 ns fast (0 failing), 0 pins over slew, 0 over capacitance

The shift-mode ECO mended two hold misses of 0.038 ns at the fast corner with 8 cells, and the reset paths of
R22 are gone from it. The base revision gave ``SIGNOFF PASS yarra_xip: 29 passed``, and the own checks passed
(scan shift through all nine chains, four-state reset, nothing on TopMetal2, the ECO's clock leaves, clock
figures). Its views were written and read back (``make handoff-base``, READBACK PASS).

The ECO's patch needed the planner's new rule at once: ``in_tag[1]`` was again at the fanout limit, and one scan
data load and two logic loads moved behind buffers. The first sign-off of the ECO revision then failed one
check::

    FAIL  electrical   17 of 19 items passed, 152 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _142382_/B 1.041 ns (at most 1), _142380_/Y 1.041 ns (at most 1)

The net from ``_142380_`` to ``_142382_`` is a base net that the ECO did not reroute and whose transition the base
revision holds under 1.0 ns, so the ECO's repair stage counted it as outside its scope and passed the routed
database through. The stage now takes into its scope every base net with a transition or capacitance miss,
since the base has none of its own (commit 7e54726). Run again on R23's routed ECO database, it joined the one
net, added one buffer, rerouted six nets and ended with no pin over the limit::

    Base nets with a slew or capacitance miss joined to the ECO's nets: 1
    Round 1: 1 cells added, 0 resized, 2 nets to reroute; against the base 331 cells added and 0 moved, goal 400
    After: setup WNS 0.165 ns TNS 0.00 ns (0 failing), hold WNS 0.243 ns slow 0.047 ns fast (0 failing), 0 pins over slew, 0 over capacitance, 1 cells added, 0 resized, 6 nets rerouted

The ECO stages before the repair kept their databases by their input hashes, and the ECO revision's sign-off,
its gate-level checks and the stage hashes were run again on the new database from the same clone, moved to
commit 7e54726, whose flow, RTL and bench are those of 1c6ac2c apart from the repair stage.

The second sign-off gave ``SIGNOFF PASS yarra_xip_eco: 30 passed``, and the ECO's gate-level checks passed
(scan shift and four-state reset on its netlist, and the clock wiring check). Both revisions' views were
written and read back (``make handoff``, READBACK PASS). The base's release bars (``signoff run --release``)
gave SIGNOFF PASS with 30 checks passed. The ECO revision's sign-off report was not read further before the
machine was replaced, so this record gives no sign-off figures of it beyond the repair stage's reading above.

R23 does not become a release. Its build was lost with the machine, and a fourth fault was found in its RTL:
with ``clk_apb`` stopped across a core reset, the first INVALIDATE written after the clock restarted was taken
while the APB side of the handshake was still held in reset, and had no effect. Release 1.4 is built with that
mend in run R24 (runs/r24_release_1_4.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Base figure
     - Release 1.3 (R20)
     - R23
   * - Setup, worst (ns)
     - +0.227
     - +0.173
   * - Hold, worst (ns)
     - +0.060
     - +0.053
   * - Cell outputs over 0.8 ns of transition (``make slew-figures``)
     - 1, at 0.80 ns
     - 1, at 0.81 ns
   * - Power at the workload (mW)
     - 44.61 (clock 9.79)
     - 43.82 (clock 9.60)
   * - Placed cells
     - 52,999
     - 52,662
   * - Synthesized logic cells and flops
     - 40,669
     - 40,344
   * - Cell area (um2)
     - 807,159
     - 802,594
   * - Wire length (um)
     - 3,607,498
     - 3,547,496
   * - ECO reserve, setup into the engine's output register (ns)
     - +1.473
     - +1.048
   * - Clock skew over the core registers (ns)
     - 0.358
     - 0.309
   * - SRAM read and write slack (ns)
     - +1.446, +0.264
     - +1.419, +0.611
   * - Static IR drop
     - 0.17%
     - 0.13%
   * - Segments closer to a clock trunk than its rule (``make trunk-spacing``)
     - 58, all Metal2
     - 58, all Metal2

The worst setup path is still the decrypt engine's round loop (``state[59]`` to ``state[30]``, +0.173 ns),
which the mends do not touch. Its slack is 0.054 ns below R20's, a difference of the size that two builds of
one commit showed before their repairs (0.26 ns, R17 and R19). Synthesis of the mended RTL gave 325 fewer logic
cells and flops than release 1.3's; we did not trace where.

Not run or not checked
----------------------

The release bars were not run on R23's ECO revision, and the ECO revision's sign-off figures were not read.
The density rules were run on the base GDS only. R23 was built once, on one machine, so no second build was
compared.
