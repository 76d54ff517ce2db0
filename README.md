# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the placed design of run R3: decrypt engine red, fill buffers blue, tweak encryptor green,
AXI read unit orange, cache control purple, APB grey, logic shared between units yellow, SRAM macros light grey.

**Status: not signed off.** The flow ends at placement. Clock tree, routing, GDS and the whole sign-off run are
not built yet, so every check after placement is open and no `signoff run` without `--only` or `--early` has been
made.

## Targets and results

Figures come from commit 8179ce4 (RTL and flow) with the bench of commit 11578a7. Timing is at placement with
estimated parasitics and ideal clocks, before the clock tree.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 140 MHz (7.142 ns) | WNS +0.009 ns, TNS 0 | run R3 |
| APB clock | 50 MHz | met (no failing endpoint) | run R3 |
| Scan shift | 25 MHz | WNS +5.125 ns | run R3 |
| Hold at the fast corner | met | not measured | |
| Hit latency, AR to first R beat | 5 cycles | 4 | bench `latency` |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | bench `latency` |
| Sustained sequential misses | 22 cycles per line | 22.0 | bench `workload` |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um, 51.6% at the floorplan, 56.3% placed | run R3 |
| Pins | AXI and flash north in port order, the rest west | as specified (floorplan check) | run R3 |
| Size (an estimate) | about 32,000 placed cells | 48,110 placed, 39,600 synthesized without ABC buffers | runs R1, R3 |
| Static IR drop | 3% per rail | not measured | |
| Testbench, coverage, mutants | pass, 90% lines and branches | 10 of 10 runs pass, 99.2% lines, 98.7% branches, mutants 29 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the bench below |

The cell count is well above the estimate, mostly because the decrypt engine and the tweak encryptor are
larger than planned. ``SBOX_COLUMNS`` is 16 rather than 8 because at 8 an isolated sequential miss from a
200 MB/s flash misses the 14-cycle latency (doc/design_review.rst, case S4). Eight columns would save about
1,500 cells.

## What is closed and what is open

Closed: the plan and interface (doc/), the protocol models (`make model`), the Python reference model, the whole
RTL at full size, the self-checking testbench with coverage and mutants, constraints by mode, and the flow
through placement on the planned floorplan with slow-corner setup timing met at placement.

Open: clock tree synthesis (with the macros clocked early and free slots on the ECO's clock-gate leaves),
routing, GDS, the whole sign-off run, scan stitching and its shift simulation, hold, IR drop, the four-state
reset simulation, RTL freeze and the functional ECO. Two mutants survive: one in the splitter's WRAP mask that
is argued, not proved, to change no port (doc/test_plan.rst), and one in the pin lookup of cache control for
which a directed test (S6) was written but does not yet catch it. The decrypt engine's cells are spread over the corridor
and the west pin channel (run R2), which the clock tree and routing will test. The limits in signoff/ are the
specification's, and none is relaxed.

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs rumur (Debian package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the top-level testbench runs |
| `make model` | the Murphi protocol models (outside CI) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into build/yarra_xip/ |
| `make picture` | the layout picture |
| `make signoff` | the whole sign-off from a clean checkout (fails today: the flow ends at placement) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | Python reference model and Murphi protocol models |
| flow/ | constraints (flow/sdc), ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | plan, interface, design review, protocol models, test plan |
| runs/ | the table of runs and a record of each deciding run |
| tests/ | own test inputs (tests/cases) and unit benches (tests/unit) |
