# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the routed design of run R8 (commit 01f93e7): decrypt engine red, fill buffers blue, tweak encryptor green,
AXI read unit orange, cache control purple, APB grey, logic shared between units yellow, SRAM macros light grey.

**Status: not signed off.** The last whole sign-off run is that of run R8 (`make signoff` in a fresh clone at
commit 01f93e7): SIGNOFF FAIL. Timing is met, since slack passes in every mode and corner and so do the clock
checks, LVS and routing. The failures are a netlist name clash in the planned clock tree, which stopped seven
checks from reading the routed netlist and left 50 clock nets without parasitics, four clock drivers over the
fanout limit, and one antenna violation. Each stands in signoff/pending. Commit 0be9a99 fixes all three, and
run R9 of that commit had reached detailed routing when this README was written. The ECO revision is built and
routed on the base layout of run R4 and is not signed off either.

## Targets and results

Figures come from the whole sign-off run of run R8 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone, at
commit 01f93e7), unless the source column says otherwise. Timing is sign-off's: extracted parasitics, 5% OCV,
slow, typical and fast corners, each mode alone.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | met: worst setup slack +0.154 ns, on parasitics that lack 50 planned clock nets (see Open) | sign-off `slack` (R8) |
| APB clock | 50 MHz | met | sign-off `slack` (R8) |
| Scan shift | 25 MHz | met | sign-off `slack` (R8) |
| Hold, every corner and mode | met | met: worst +0.021 ns, with the same caveat | sign-off `slack` (R8) |
| Crossings and asynchronous resets | 7.0 ns | met in `slack`; `crossings` could not read the R8 netlist (R5: met) | sign-off `slack`, `crossings` |
| Hit latency, AR to first R beat | 5 cycles | 4 | bench `latency` |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | bench `latency` |
| Sustained sequential misses | 22 cycles per line | 22.0 | bench `workload` |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um (1.600), 52.2% at the floorplan | sign-off `goals` (R8) |
| Size (an estimate) | about 32,000 placed cells | 51,908 placed at global routing, 41,017 synthesized logic cells and flops (doc/plan.rst, Planned size) | own count of run R8 |
| Static IR drop, fed at assumed chip straps | 3% per rail | not read in R8 (netlist name clash); R5: 0.14% (1.7 mV) at assumed 100 um TopMetal2 straps (doc/integration.rst) | sign-off `ir` |
| Power at the workload | none | not read in R8; R5: 49.0 mW at 140 MHz | sign-off `power` |
| Testbench, coverage, mutants | pass, 90% lines and branches | every run passes (14 of 14 bench items), coverage passes, mutants 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` (R8) |
| ECO size | at most 400 cells added or moved | 322 added, 0 moved, on the base of run R4 | ECO sign-off `frozen`, `goals` |

`SBOX_COLUMNS` is 16 rather than 8 because at 8 an isolated sequential miss from a 200 MB/s flash misses the
14-cycle latency (doc/design_review.rst, case S4). The planned size is corrected in doc/plan.rst.

## What is closed and what is open

Closed in run R8: function (bench, coverage, mutants), size, layout (placement, macros, grid, routing with no
violation), DRC with the kit's deck (density not checked), LVS, timing (slack in every mode and corner, clocks,
corners) and the constraints (sdc, constrained, exceptions), and the outline goals. The checks that read the
routed netlist (rtl, structure, crossings, equiv, gate-level simulation, power, IR) could not run on R8; all of
them passed on R5.

Open (run records R5 to R8 give the detail), each in signoff/pending:

- Netlist reads and parasitics (R8). The planned clock tree named each buffer's net after the buffer, so
  rtl, structure, crossings, equiv, power, ir and the final gate-level simulation could not read the routed
  netlist, and 50 clock nets had no parasitics. Fixed in 0be9a99, not yet signed off.
- Fanout (R8): four capture-tree roots drive 32 leaf buffers against a limit of 8. Fixed in 0be9a99 by
  splitting them, not yet signed off.
- Antennas (R8): one channel wire at a buf_4 input, ratio 212 against 200, which antenna repair did not mend.
  Channel buffers are buf_8 from 0be9a99, not yet signed off.
- The SRAM clock offset is still the planned 0.5 ns. `make clock-figures` now reports the SRAM read and write
  slack from sign-off's parasitics and the offset that would balance them.
- The ECO revision was routed only on the R4 base. There its setup at the slow corner misses by 0.894 ns, and
  detailed routing of the patch rerouted about 540 unchanged nets. Release 1.0 is not made.

Timing in R8, extracted as sign-off extracts it: setup -0.050 ns on two engine endpoints and hold -0.107 ns on
14 scan data pins after detailed routing, and +0.154 ns and +0.054 ns after the timing ECO stage, which added 76
cells. Sign-off's slack check then passed all 42 items. In R5, setup had missed by 0.949 ns on 115 endpoints.

On the R8 layout the project's TopMetal2 and clock-leaf checks pass (nothing on TopMetal2, at most 7 sinks on
every clock leaf under the ECO's gates, review finding R6), and the scan shift and four-state checks fail
because Icarus can't compile the netlist with the name clash. All four passed on R5. The one surviving mutant is argued, not proved, to change no port. In a mutant draw with seed 8 the
`resets` run fails with no mutant switched on ("PREADY not low right after the APB reset was asserted"). The
cause is a race: the bench asserts the APB reset exactly on an APB clock edge, and in the netlist that the mutant
harness simulates, PREADY falls in the same time step as the bench's check (doc/test_plan.rst, Known miss). The
bench is not yet changed. The limits in signoff/ are the specification's, and none is relaxed.

## RTL freeze

The RTL is frozen at commit 8179ce4. Its synthesis sets the outline at 1.6:1 and 52% utilization: a die of
2116.80 x 1323.00 um and a core of 2068.80 x 1292.76 um (doc/plan.rst). From here an RTL change needs a reason
from a report, a review finding or a failing test. One change has been made since: the decrypt engine mixes the
round key on its own and adds it as one more leaf of each InvMixColumns XOR tree (commit 1de93ba), because the
round loop was the worst setup class in run R7. The new engine was proved equivalent to the old one with Yosys
(runs/r08_estimates_and_round_key_mix.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs rumur (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the ECO revision's `lock,design,bench`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the top-level testbench runs |
| `make model` | the Murphi protocol models (outside CI) |
| `make gds` | every flow stage from synthesis to the GDS, into build/yarra_xip/: synthesis, floorplan, placement, scan stitching, clock trees, repair, global and detailed routing, the timing ECO on the routed database, fill (about three hours, most of it detailed routing) |
| `make signoff` | `make gds`, the whole `signoff run`, the own checks, then the ECO revision and its sign-off |
| `make own-checks` | scan shift, four-state reset, TopMetal2, clock leaves and clock figures on the built layout |
| `make picture` | the layout picture |
| `make handoff` | the hand-off views of both revisions into build/handoff/, read back once |
| `make eco-bench` | the ECO revision's testbench on the patched sources (`make eco-src` writes them) |
| `make eco-gds` | the ECO revision: its synthesis, the patch of the routed base database, routing and GDS |

A stage runs again only when the content of its inputs changes, so a build folder kept from an earlier checkout
is reused where it still fits.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | Python reference model and Murphi protocol models |
| flow/ | constraints (flow/sdc), ORFS synthesis settings and the project's own OpenROAD stages |
| checks/ | the project's own gate-level and layout checks |
| eco/ | the functional ECO: patches of the RTL, testbench, model and interface, and the scripts that patch the routed base database |
| signoff/ | sign-off configuration, the locked limits, the IR feed points and the pending list |
| doc/ | plan, interface, integration notes, design review, protocol models, test plan |
| runs/ | the table of runs, a record of each deciding run and the sign-off figures (signoff.csv) |
| tests/ | own test inputs (tests/cases) and unit benches (tests/unit) |
