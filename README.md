# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the routed base layout of run R24 (commit 6ca30bf's flow): decrypt engine red, fill buffers
blue, tweak encryptor green, AXI read unit orange, cache control purple, APB grey, logic shared between units
yellow, SRAM macros light grey.

**Status: release 1.4 (run R24).** Both revisions pass sign-off and its release bars, with +0.308 ns of setup
slack in the base and +0.312 ns in the ECO revision at the slow corner (runs/r24_release_1_4.rst). Release 1.4
mends four control faults at the ports that release 1.3 had: reads refused just after a core reset with ENABLE
set, STATUS.ENABLED falling while R still held beats of lines looked up before a disable, a false
STATUS.INVALIDATING after a reset of one side, and an INVALIDATE lost when it was the first write after a core
reset with `clk_apb` stopped. Both revisions were built in one run from an empty build folder.

## Targets and results

Both revisions' figures come from run R24 (commit 6ca30bf's flow and RTL, `make gds` and then `make signoff` in a
fresh clone with an empty build folder). Timing is sign-off's: extracted parasitics, 5% OCV, slow, typical and
fast corners, each mode alone. runs/signoff.csv holds R24's recorded figures.

| Target | Limit | Base (R24) | ECO (R24) | Source |
|---|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | met: worst setup slack +0.308 ns (tweak encryptor round loop) | met: +0.312 ns | sign-off `slack` |
| APB clock | 50 MHz | met | met | sign-off `slack` |
| Scan shift | 25 MHz | met: worst setup slack +5.276 ns | met: +5.276 ns | sign-off `slack` |
| Hold, every corner and mode | met | met: worst +0.024 ns, shift mode at the fast corner | met: +0.024 ns, shift mode at the fast corner | sign-off `slack` |
| Transition | 1.0 ns on every pin (doc/plan.rst, Transition limit) | met: 0 pins over, at every corner | met: 0 pins over | sign-off `electrical` |
| Crossings and asynchronous resets | 7.0 ns | met | met | sign-off `slack`, `crossings` |
| Hit latency, AR to first R beat | 5 cycles | 4 | 4 | bench `latency` |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | 13 | bench `latency` |
| Sustained sequential misses | 22 cycles per line | 22.0 | 22.0 | bench `workload` |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um (1.600), 52.2% at the floorplan, 60.3% placed | the same outline, 60.5% placed | sign-off `goals`, own count |
| Size (an estimate) | about 32,000 placed cells | 53,335 placed, 40,934 synthesized logic cells and flops (doc/plan.rst, Planned size) | 53,661 placed | sign-off `size`, `placement` |
| Static IR drop, fed at assumed chip straps | 3% per rail | 0.14% (1.7 mV) at assumed 100 um TopMetal2 straps (doc/integration.rst) | 0.14% (1.7 mV) | sign-off `ir` |
| Power at the workload | none | 43.80 mW at 140 MHz, typical corner, of which the clock 9.39 mW | 44.09 mW, of which the clock 9.40 mW | sign-off `power` |
| Testbench, coverage, mutants | pass, 90% lines and branches | 14 of 14 bench items, lines 99.2%, branches 98.7%, mutants 29 of 30 and 20 of 20 | 16 of 16 bench items, lines 99.2%, branches 98.7%, mutants 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| ECO size | at most 400 cells added or moved | | 321 added, 0 moved (1 tie cell removed, 0 resized, 1,004 nets rerouted); its repair stage found nothing to mend | sign-off `frozen`, `goals` |
| ECO slack into the engine's output register | none (the plan keeps 0.4 ns for the ECO) | +1.619 ns | +1.082 ns with the 128 selects | own `clock-figures`, `eco-timing` on sign-off's parasitics |

`SBOX_COLUMNS` is 16 rather than 8 because at 8 an isolated sequential miss from a 200 MB/s flash misses the
14-cycle latency (doc/design_review.rst, case S4). The planned size is corrected in doc/plan.rst.

## What is closed and what is open

Closed in run R24 for the base revision: every sign-off check (function, logic, timing with the 1.0 ns
transition limit, layout, DRC with the kit's deck, LVS, IR drop and power), the release bars, and the project's
own checks (scan shift through all nine chains, four-state reset, nothing on TopMetal2, free slots on the clock
leaves of the ECO, clock figures). The ECO reserve, the setup slack into the engine's output register, is
+1.619 ns against the plan's 0.4 ns.

Closed in run R24 for the ECO revision: every sign-off check and the release bars, with the base's ports, pins,
pin order, outline and clock tree frozen, its scan shift and four-state reset on the ECO's netlist, and the
project's check that every clock net keeps the base's wiring. Its patch adds 321 cells and moves none, its
routing ends without a router violation, and its repair stage after routing (7_3_repair) found no miss. Both
revisions' hand-off views were written and read back.

Open, or met only in part:

- The clock trunks carry a double-spacing rule (0.42 um), which the router does not keep on Metal2 beside cell
  pins. 159 wire segments of other nets lie closer to a trunk than that in the base and 190 in the ECO (R24,
  `make trunk-spacing`; 58 and 114 in release 1.3), all on Metal2. Each keeps at least the layer's spacing, and
  sign-off times both revisions with their extracted coupling.
- The clock skew over the core registers is 0.321 ns at the slow corner (R24; 0.358 ns in release 1.3), above
  the 0.2 ns that the plan aims at. It is not a limit of the specification, and sign-off's clock checks pass.
- The SRAMs are clocked 0.620 ns ahead of the registers, and balanced read and write slack would need 0.111 ns
  (read +1.451 ns, write +0.434 ns). Both sides pass, and the tree is frozen for the ECO, so it stays.
- The block has no metal fill, and sign-off's DRC leaves out the density rules. The kit's density rules, run on
  the base GDS of R24 (`make density`), find every layer below its minimum (Metal1 27.0%, Metal2 to Metal5 13.9%
  to 22.9%, TopMetal1 5.6%) and none above its maximum, so the chip's fill must cover the block
  (doc/integration.rst, Keep-outs). They were not run on the ECO's GDS.
- The one surviving mutant changes two word selects inside the block, only while no logic reads them.
  `make mutant-proof` proves this part by part, and the step from the parts to the block's ports is argued
  (doc/test_plan.rst, The surviving mutant).
- Release 1.4 was built once, on one machine. Two builds of one commit were not bit-equal before (R17 and R19,
  on two machines, part at stage 4_3_repair), and the repairs on the routed database take each build to its own
  margin (doc/plan.rst, Setup margin).
- The hand-off LEF's antenna metal areas are read back against the routed database only, with the same
  decoder of its wiring, not against the GDS (doc/integration.rst).
- A CTRL write that sets INVALIDATE and whose access phase has already begun when a core reset is asserted
  completes without effect. No stale line can follow, because the enable after the reset writes every tag
  invalid (doc/interface.rst, Clocks and resets), and the bench does not drive this case.

The limits in signoff/ are the specification's, and none is relaxed.

## Release

| Release | Commit | Run | Base | ECO | Open items |
|---|---|---|---|---|---|
| 1.4 | 6ca30bf | R24 (`make signoff`, fresh clone, empty build folder; release bars, views) | SIGNOFF PASS, release bars PASS, setup +0.308 ns | SIGNOFF PASS, release bars PASS, setup +0.312 ns | none that sign-off or the own checks fail |
| 1.3 | eff9c4b | R20 (layouts, release bars, views); R21 (`make signoff`, fresh clone of eff9c4b, empty build folder) | SIGNOFF PASS, release bars PASS, setup +0.227 ns; R21: lost with its machine | SIGNOFF PASS, release bars PASS, setup +0.227 ns; R21: lost with its machine | four control faults at the ports, mended in release 1.4 |
| 1.2 | 3a1c667 | R18 (`make signoff`, fresh clone, R17's base stages kept); R19 (fresh clone of 51b6d40, empty build folder, second machine) | SIGNOFF PASS, release bars PASS; R19: SIGNOFF PASS | SIGNOFF PASS, release bars PASS; R19: SIGNOFF FAIL, setup -0.042 ns | R19: the ECO revision fails setup on a second machine |
| 1.1 | 95d8367 | R17 (`make signoff`, fresh clone, empty build folder) | SIGNOFF PASS, release bars PASS | SIGNOFF PASS, release bars PASS | none that sign-off or the own checks fail |
| 1.0 | e4aab17 | R15 | SIGNOFF PASS, release bars PASS (R14) | SIGNOFF PASS, release bars PASS (R14) | the ECO's clock-wiring check |

Release 1.4's base figures before and after, with sign-off's parasitics at the slow corner (release 1.3's base
is R20's layout):

| Base figure | Release 1.3 (R20) | Release 1.4 (R24) |
|---|---|---|
| Setup, worst | +0.227 ns | +0.308 ns |
| Hold, worst | +0.060 ns | +0.024 ns |
| Power at the workload | 44.61 mW | 43.80 mW |
| Placed cells | 52,999 | 53,335 |
| Synthesized logic cells and flops | 40,669 | 40,934 |
| ECO reserve | +1.473 ns | +1.619 ns |

Release 1.4's layouts are commit 6ca30bf's, built in run R24 by `make gds` and `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder: every base stage, `signoff run --record` on
the base, the own checks, the ECO revision on the base's routed database, its sign-off and its gate-level checks.
`signoff run --release` then ran on both configurations with the locked limits compared, and `make handoff` wrote
the views of both, which read back (READBACK PASS). Later commits change only documents, runs/, the layout
picture and the installation of pytest in CI.

Release 1.3 (commit eff9c4b, runs R20 and R21) set the 1.0 ns transition limit and the ECO's repair after
routing, and had the four control faults that release 1.4 mends. Release 1.2 (commit 3a1c667, runs R18 and R19)
held the clock trunks' spacing above Metal2 in the ECO's routing, and its ECO revision failed setup on a second
machine (R19). Release 1.1 (commit 95d8367) was the first built and signed off from an empty build folder in one
run (R17). Release 1.0 (commit e4aab17, run R15) failed the ECO revision's own clock-wiring check, because its
routing gave 246 clock nets other wiring than the base's. The items under "Open, or met only in part" above
stand for every release.

## RTL freeze

The RTL is frozen at commit 8179ce4. Its synthesis sets the outline at 1.6:1 and 52% utilization: a die of
2116.80 x 1323.00 um and a core of 2068.80 x 1292.76 um (doc/plan.rst). From here an RTL change needs a reason
from a report, a review finding or a failing test. Two changes have been made since. The first: the decrypt
engine mixes the round key on its own and adds it as one more leaf of each InvMixColumns XOR tree (commit
1de93ba), because the round loop was the worst setup class in run R7. The new engine was proved equivalent to
the old one with Yosys (runs/r08_estimates_and_round_key_mix.rst). The second mends four control faults at the
ports, each shown by a bench test that fails without it (commits 44c3711, 1c6ac2c and 5c6f042,
runs/r22_control_mends.rst and runs/r24_release_1_4.rst): lookups decided while the core has seen ENABLE set
wait for the enable, a disable ends only when R has taken every beat of the lines looked up before it, either
reset clears both invalidate toggles, and a write that sets INVALIDATE waits while a core reset holds the APB
side of the handshake. The decrypt engine's round loop is not touched by it.

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing, in two parts side by side: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the ECO revision's `lock,design,bench` and the proof of the surviving mutant with its self-test (`make ci-function`), and beside them the flow through placement with its checks and `signoff run --early` on the placed database (`make ci-layout`, its output in build/ci/layout.log) |
| `make bench` | the top-level testbench runs |
| `make model` | the Murphi protocol models (outside CI) |
| `make gds` | every flow stage from synthesis to the GDS, into build/yarra_xip/: synthesis, floorplan, placement, scan stitching, clock trees, repair, global and detailed routing, the timing ECO on the routed database in functional and then in shift mode, fill (two to three hours on an empty build folder, most of it detailed routing) |
| `make signoff` | `make gds`, the whole `signoff run` and the own checks while the ECO revision is built on eight more cores, then the ECO revision's sign-off and its gate-level checks, and last `make stage-hashes` |
| `make stage-hashes` | every stage's input hash for both revisions, into build/stage_hashes.tsv, to find the first stage at which two builds part |
| `make mutant-proof` | the formal proof that the surviving mutant changes no port that is read (`make mutant-proof-selftest` shows it failing on two mutants that do) |
| `make own-checks` | scan shift, four-state reset, TopMetal2, clock leaves and clock figures on the built layout |
| `make picture` | the layout picture |
| `make trunk-spacing` | the count of wire segments closer to a clock trunk than its spacing rule (`SPACING_DB` names the database) |
| `make density` | each layer's density by the kit's density rules (`DENSITY_GDS` names the GDS) |
| `make slew-figures` | the count of cell outputs over 0.8, 1.0 and 1.5 ns of transition at the slow corner, on a sign-off run's netlist and extracted parasitics (`SLEW_RUN` names the run's folder) |
| `make handoff` | the hand-off views of both revisions into build/handoff/, read back once |
| `make eco-bench` | the ECO revision's testbench on the patched sources (`make eco-src` writes them) |
| `make eco-gds` | the ECO revision: its synthesis, the patch of the routed base database, routing with the clock wiring held, the timing repair of the nets the ECO changed or rerouted and of base nets it pushed over the transition or capacitance limit (stage 7_3_repair, figures in build/eco/yarra_xip/reports/7_3_repair_figures.tsv) and GDS |
| `make eco-gate-checks` | scan shift and four-state reset on the ECO's netlist, and its clock wiring against the base's |

A stage runs again only when the content of its inputs changes, so a build folder kept from an earlier checkout
is reused where it still fits.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | Python reference model and Murphi protocol models |
| flow/ | constraints (flow/sdc), ORFS synthesis settings and the project's own OpenROAD stages |
| checks/ | the project's own gate-level and layout checks, and the formal proof of the surviving mutant |
| eco/ | the functional ECO: patches of the RTL, testbench, model and interface, and the scripts that patch the routed base database |
| signoff/ | sign-off configuration, the locked limits, the IR feed points and the pending list |
| doc/ | plan, interface, integration notes, design review, protocol models, test plan |
| runs/ | the table of runs, a record of each deciding run and the sign-off figures (signoff.csv) |
| tests/ | own test inputs (tests/cases) and unit benches (tests/unit) |
