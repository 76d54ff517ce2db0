Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derate and
0.21 ns setup uncertainty, in mode ``func``, with estimated parasitics and ideal clocks until the clock tree is
built. Hold, overflow and DRC count are given once the flow reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Placed cells
     - Utilization
   * - R1 first synthesis and placement (r01_first_placement.rst)
     - 9b0dbfd
     - placement, repair_design only
     - -2.194
     - -112.885
     - not run
     - not routed
     - not routed
     - 49,336
     - 56.71%
   * - R2 setup repair at placement (r02_placement_repair.rst)
     - 013ca98
     - placement with repair_timing
     - -0.049
     - -0.051
     - not run
     - not routed
     - not routed
     - 48,835
     - 56.44%
   * - R3 three retimed paths (r03_retimed_paths.rst)
     - 8179ce4
     - placement with repair_timing
     - +0.009
     - 0.000
     - not run
     - not routed
     - not routed
     - 48,110
     - 56.33%
   * - R4 first full pass and sign-off (r04_first_full_pass.rst)
     - e59d71b
     - GDS, whole sign-off run
     - -0.801 (sign-off, extracted)
     - -62.25
     - +0.016
     - 0
     - 0
     - 54,480
     - 60.14%
   * - R5 placement and repair at the causes (r05_placement_at_causes.rst)
     - 819714f
     - GDS, whole sign-off run
     - -0.949 (sign-off, extracted)
     - -22.66
     - -0.001
     - 0
     - 0
     - 50,430
     - 59.8%
   * - R6 planned clock tree (r06_planned_clock_tree.rst)
     - 6f7b74d
     - global route after repair
     - -0.027
     - -0.050
     - +0.050
     - 0
     - not routed
     - not counted
     - not counted
   * - R7 clean build, planned tree, routed (r07_clean_run_planned_tree.rst)
     - 3d6b4b3
     - detailed routing, extracted as sign-off
     - -0.627
     - -15.74
     - -0.042
     - 0
     - 0
     - 49,976 at global route
     - not counted
   * - R8 estimates at sign-off's scale, round key mixed on its own, timing ECO (r08_estimates_and_round_key_mix.rst)
     - 01f93e7
     - GDS, whole sign-off run (SIGNOFF FAIL, not on timing)
     - +0.154 (sign-off, extracted)
     - 0
     - +0.021
     - 0
     - 0
     - 51,908 at global route
     - 58.9% (cells 786,758 um2 with the macros)
   * - R10 clean build of the renamed clock tree (r10_clean_build_shift_removal.rst)
     - 8bd906f
     - GDS, sign-off stopped in DRC (slack failed removal in shift mode)
     - +0.107 (extracted as sign-off, routed)
     - 0
     - -0.022 (removal, shift, fast)
     - 0
     - 0
     - 51,918
     - 59.5%
   * - R11 shift-mode timing ECO (r11_signoff_pass.rst)
     - 438e509
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.109 (sign-off, extracted)
     - 0
     - +0.053
     - 0
     - 0
     - 51,955
     - 59.5% (cells 789,438 um2, macros 801,698 um2)
   * - R12 base from a fresh clone, ECO routing (r12_clean_clone_eco_route.rst)
     - 2d51182 (base), 1477792 (ECO)
     - base: GDS and whole sign-off run (SIGNOFF PASS); ECO: detailed routing left violations
     - +0.109 (sign-off, extracted)
     - 0
     - +0.053
     - 0
     - base 0; ECO not clean
     - 51,955
     - 59.5% (cells 789,438 um2, macros 801,698 um2)
   * - R13 base release bars, ECO reroute stage (r13_release_eco_route.rst)
     - 2d51182 (base), ad86473 and 260446a (ECO)
     - base: release run (SIGNOFF PASS) and views; ECO: detailed routing left 2 violations
     - +0.109 (sign-off, extracted)
     - 0
     - +0.053
     - 0
     - base 0; ECO 2
     - 51,955
     - 59.5% (cells 789,438 um2, macros 801,698 um2)
   * - R14 ECO sign-off, port buffer, held clock wiring (r14_eco_signoff.rst)
     - 2d51182 (base), e4aab17 (ECO)
     - ECO: GDS and whole sign-off run (SIGNOFF PASS), views read back; held clock wiring stalled the router
     - +0.081 (ECO, sign-off, extracted)
     - 0
     - +0.055
     - 0
     - 0
     - 52,279 (ECO)
     - 59.7% (ECO)
   * - R15 make signoff for both revisions from a fresh clone (r15_clean_make_signoff.rst)
     - e4aab17
     - both: GDS and whole sign-off run (SIGNOFF PASS); own checks pass but the ECO's clock wiring
     - +0.109 (base), +0.081 (ECO)
     - 0
     - +0.053 (base), +0.055 (ECO)
     - 0
     - 0
     - 51,955 (base), 52,279 (ECO)
     - 59.5% (base), 59.7% (ECO)
   * - R16 ECO routed with the clock wiring held (r16_held_clock_wiring.rst)
     - 2b38e29
     - ECO: GDS and whole sign-off run (SIGNOFF PASS); own checks pass, clock wiring included
     - +0.090 (ECO, sign-off, extracted)
     - 0
     - +0.057
     - 0
     - 0
     - 52,282 (ECO)
     - 59.7% (ECO)
   * - R17 make signoff for both revisions from a fresh clone, release bars (r17_clean_make_signoff.rst)
     - 95d8367
     - both: GDS and whole sign-off run (SIGNOFF PASS); own checks pass, clock wiring included; release bars pass
     - +0.109 (base), +0.090 (ECO)
     - 0
     - +0.053 (base), +0.057 (ECO)
     - 0
     - 0
     - 51,955 (base), 52,282 (ECO)
     - 59.5% (base), 59.7% (ECO)
   * - R18 ECO routing that keeps the trunks' spacing above Metal2, make signoff on R17's base (r18_trunk_spacing_held.rst)
     - 3a1c667
     - both: whole sign-off run (SIGNOFF PASS), ECO rebuilt from its routing; own checks pass; release bars pass
     - +0.109 (base), +0.068 (ECO)
     - 0
     - +0.053 (base), +0.057 (ECO)
     - 0
     - 0
     - 51,955 (base), 52,282 (ECO)
     - 59.5% (base), 59.7% (ECO)
   * - R19 release 1.2 built clean on a second machine (r19_second_machine_build.rst)
     - 51b6d40
     - both: whole sign-off run; base SIGNOFF PASS, ECO SIGNOFF FAIL on setup
     - +0.105 (base), -0.042 (ECO)
     - -0.082 (ECO)
     - +0.054 (base)
     - 0
     - 0
     - not given
     - not given
   * - R20 release 1.3: transition limit of 1.0 ns and the ECO's repair after routing (r20_release_1_3.rst)
     - eff9c4b
     - both: whole sign-off run (SIGNOFF PASS), release bars, own checks, views read back
     - +0.227 (base), +0.227 (ECO)
     - 0
     - +0.060 (base), +0.060 (ECO)
     - 0
     - 0
     - 52,999 (base), 53,326 (ECO)
     - 60.2% (base), 60.3% (ECO)
   * - R22 three control mends, first build, stopped (r22_control_mends.rst)
     - c4b1f6f
     - base: flow to GDS, shift-mode timing ECO left 11 reset paths; ECO revision: patch planner stopped
     - +0.136 (base, functional timing ECO's reading)
     - -83.78 (base, shift mode)
     - not given
     - 0
     - 0
     - not given
     - not given
   * - R23 three control mends, both revisions (r22_control_mends.rst)
     - 1c6ac2c, ECO repair stage of 7e54726
     - both: whole sign-off run (SIGNOFF PASS), base release bars, own checks, views read back
     - +0.173 (base), +0.165 (ECO, repair stage's reading)
     - 0
     - +0.053 (base)
     - 0
     - 0
     - 52,662 (base)
     - 60.0% (base)
   * - R24 release 1.4: the four control mends, both revisions from an empty build folder (r24_release_1_4.rst)
     - 6ca30bf
     - both: whole sign-off run (SIGNOFF PASS), release bars, own checks, views
     - +0.308 (base), +0.312 (ECO)
     - 0
     - +0.024 (base), +0.024 (ECO)
     - 0
     - 0
     - 53,335 (base), 53,661 (ECO)
     - 60.3% (base), 60.5% (ECO)
