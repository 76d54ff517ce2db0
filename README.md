# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the placed design of run R2: decrypt engine red, fill buffers blue, tweak encryptor green,
AXI read unit orange, cache control purple, APB grey, logic shared between units yellow, SRAM macros light grey.

**Status: not signed off.** The flow ends at placement. Clock tree, routing, GDS and the whole sign-off run are
not built yet, so every check after placement is open.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner with OCV | 140 MHz (7.142 ns) | WNS -0.049 ns at placement, ideal clocks | R2, 013ca98 |
| APB clock | 50 MHz | met at placement | R2, 013ca98 |
| Hit latency, AR to first R beat | 5 cycles | 4 | bench `latency`, see below |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | bench `latency`, see below |
| Sustained sequential misses | 22 cycles per line | 22.0 | bench `workload`, see below |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um, 51.5% at floorplan, 56.4% placed | R2, 013ca98 |
| Size (estimate) | about 32,000 placed cells | 48,835 placed, 40,134 synthesized without ABC buffers | R1, R2 |
| Static IR drop | 3% per rail | not measured | |
| Hold at the fast corner | met | not measured | |
| Scan shift at 25 MHz | met | WNS +5.308 ns at placement | R2, 013ca98 |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (make model), the Python reference model,
the whole RTL at full size, the self-checking testbench, constraints by mode, and the flow through placement on
the planned floorplan with slow-corner timing within 5% of the period.

Open: clock tree synthesis, routing, GDS, the whole sign-off run, scan stitching, hold, IR drop, coverage, RTL
freeze and the functional ECO. The limits in signoff/ are the specification's and none is relaxed.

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
