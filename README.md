# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the routed design of run R5: decrypt engine red, fill buffers blue, tweak encryptor green,
AXI read unit orange, cache control purple, APB grey, logic shared between units yellow, SRAM macros light grey.

**Status: not signed off.** The whole sign-off run of run R5 ends SIGNOFF FAIL: 26 checks pass and three fail,
slack, electrical and clocks. Each miss stands in signoff/pending with its figure, and a run of those three
checks with the list reports them as open. The RTL is frozen. The ECO revision is built and routed on the base
layout of run R4 and is not signed off either.

## Targets and results

Figures come from the whole sign-off run of run R5 (`signoff run signoff/yarra_xip.toml --record`) on the
layout built by the flow of commit 819714f, unless the source column says otherwise. Timing is sign-off's:
extracted parasitics, 5% OCV, slow, typical and fast corners, each mode alone.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | missed: WNS -0.949 ns, 115 of 10,191 endpoints, TNS -22.66 ns | sign-off `slack` |
| APB clock | 50 MHz | met | sign-off `slack` |
| Scan shift | 25 MHz | met | sign-off `slack` |
| Hold, every corner and mode | met | missed by 0.001 ns on one reset removal (shift, fast); every other check met | sign-off `slack` |
| Crossings and asynchronous resets | 7.0 ns | met | sign-off `slack`, `crossings` |
| Hit latency, AR to first R beat | 5 cycles | 4 | bench `latency` |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | bench `latency` |
| Sustained sequential misses | 22 cycles per line | 22.0 | bench `workload` |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um (1.600), 51.6% at the floorplan | sign-off `goals` |
| Size (an estimate) | about 32,000 placed cells | 50,430 placed, 39,573 synthesized logic cells and flops (doc/plan.rst, Planned size) | own count of run R5 |
| Static IR drop, fed at assumed chip straps | 3% per rail | 0.14% (1.7 mV), fed at assumed 100 um TopMetal2 straps (doc/integration.rst) | sign-off `ir` |
| Power at the workload | none | 49.0 mW at 140 MHz | sign-off `power` |
| Testbench, coverage, mutants | pass, 90% lines and branches | 10 of 10 runs, 99.2% lines, 98.7% branches, mutants 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| ECO size | at most 400 cells added or moved | 322 added, 0 moved, on the base of run R4 | ECO sign-off `frozen`, `goals` |

`SBOX_COLUMNS` is 16 rather than 8 because at 8 an isolated sequential miss from a 200 MB/s flash misses the
14-cycle latency (doc/design_review.rst, case S4). The planned size is corrected in doc/plan.rst.

## What is closed and what is open

Closed in run R5: function (bench, coverage, mutants, gate-level simulation), logic (size, structure,
equivalence with the synthesized netlist and the RTL, crossings), layout (placement, macros, grid, routing with
no violation, antennas, IR drop, power), DRC with the kit's deck (density not checked), LVS, and the
constraints (sdc, constrained, exceptions, corners, parasitics). The SRAM read-data pins are now within their
capacitance limit (68 over in R4), because the capture flops are fixed beside their pins.

Open, each in signoff/pending (run records R5 and R6 give the detail):

- Setup at the slow corner in `func`: 115 endpoints miss by up to 0.95 ns. The worst run from the fill buffer's
  plaintext select to the R skid and output registers (30), then the decrypt engine's round loop (73), whose
  logic still spreads down the corridor, and a few SRAM address and write paths (9).
- Clocks: the capture flops' clock leaves were split by channel buffers at the channel mouths, so they are
  clocked up to 1.8 ns after the registers' mean (port skew) and 7 of their clock pins exceed 150 ps of slew at
  the typical corner. The same late clock costs one reset-removal check 0.001 ns in shift at the fast corner.
  The planned clock tree of run R6 (commit 6f7b74d), with one tap inside each channel, gives 0.19 ns of register
  skew and routes globally with no overflow, but it has not been detail-routed or signed off.
- Electrical: one data net at 2.63 ns of slew (a weak driver ahead of a channel buffer) and one SRAM address pin
  at 0.633 ns against 0.595 ns.
- `make signoff` has not been run from a clean checkout in one go. The R5 layout was built by the flow's stage
  scripts run one by one in a separate build folder, with detailed routing on 8 threads, where make pins 12.
- The ECO revision was routed only on the R4 base. There its setup at the slow corner misses by 0.894 ns, and
  detailed routing of the patch rerouted about 540 unchanged nets.

The project's own checks pass on the R5 layout: the scan shift through all nine chains, the four-state reset
simulation, nothing on TopMetal2, and at most 7 sinks on every clock leaf under the ECO's gates (review finding
R6). The one surviving mutant is argued, not proved, to change no port. In a mutant draw with seed 8 the
`resets` run fails with no mutant switched on ("PREADY not low right after the APB reset was asserted"), on the
base RTL as well; this is not yet explained and is listed in doc/test_plan.rst. The limits in signoff/ are the
specification's, and none is relaxed.

## RTL freeze

The RTL is frozen at commit 8179ce4. Its synthesis sets the outline at 1.6:1 and 52% utilization: a die of
2116.80 x 1323.00 um and a core of 2068.80 x 1292.76 um (doc/plan.rst). From here an RTL change needs a reason
from a report, a review finding or a failing test.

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
| `make gds` | every flow stage from synthesis to the GDS, into build/yarra_xip/ (about two hours, most of it detailed routing) |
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
