# Yarra-XIP

Yarra-XIP is an execute-in-place cache that decrypts XTS-AES-128 (FIPS 197, IEEE 1619). It sits between a
microcontroller's bus matrix and its octal flash controller and serves AXI4 reads of a 16 MB encrypted window
from a 16 KB, 2-way cache of plaintext lines held in ten IHP SRAM macros. A miss fetches the 32-byte line,
decrypts its two AES blocks one inverse round per cycle and returns the requested beats while it installs the
line. Keys, enable and invalidate sit in an APB4 register block on its own clock. The block is implemented flat
on IHP SG13G2 at 140 MHz.

![Placed layout, cells coloured by unit](doc/layout.png)

The picture shows the routed design of run R4: decrypt engine red, fill buffers blue, tweak encryptor green,
AXI read unit orange, cache control purple, APB grey, logic shared between units yellow, SRAM macros light grey.

**Status: not signed off.** The first whole sign-off run of the routed design (run R4) ends SIGNOFF FAIL:
27 checks pass and two fail, slack and electrical. Both misses now stand in signoff/pending with their
figures, and a run of those two checks with the list reports them as open. The RTL is frozen.

## Targets and results

Figures come from the whole sign-off run of run R4 (`signoff run signoff/yarra_xip.toml`) on the layout built
from commit e59d71b, unless the source column says otherwise. Timing is sign-off's: extracted parasitics,
5% OCV, slow, typical and fast corners, each mode alone.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | missed: WNS -0.801 ns, 346 of 10,191 endpoints, TNS -62.25 ns | sign-off `slack` |
| APB clock | 50 MHz | met | sign-off `slack` |
| Scan shift | 25 MHz | met | sign-off `slack` |
| Hold, every corner and mode | met | met | sign-off `slack` |
| Crossings and asynchronous resets | 7.0 ns | met | sign-off `slack`, `crossings` |
| Hit latency, AR to first R beat | 5 cycles | 4 | bench `latency` |
| Miss latency, last ciphertext beat to R | 14 cycles | 13 | bench `latency` |
| Sustained sequential misses | 22 cycles per line | 22.0 | bench `workload` |
| Outline | 1.6:1, long edge north, 52% | 2116.80 x 1323.00 um, 51.6% at the floorplan | floorplan of the frozen RTL |
| Size (an estimate) | about 32,000 placed cells | 54,480 placed (3,176 of them antenna diodes), 39,573 synthesized logic cells | sign-off `placement` |
| Static IR drop, fed at assumed chip straps | 3% per rail | 0.18% (2.2 mV), fed at assumed 100 um TopMetal2 straps (doc/integration.rst) | sign-off `ir` |
| Power at the workload | none | 46.9 mW at 140 MHz (clock 15.6 mW) | sign-off `power` |
| Testbench, coverage, mutants | pass, 90% lines and branches | 10 of 10 runs, 99.2% lines, 98.7% branches, mutants 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |

The cell count is well above the estimate, mostly because the decrypt engine and the tweak encryptor are
larger than planned. ``SBOX_COLUMNS`` is 16 rather than 8 because at 8 an isolated sequential miss from a
200 MB/s flash misses the 14-cycle latency (doc/design_review.rst, case S4). Eight columns would save about
1,500 cells.

## What is closed and what is open

Closed in the run of R4: function (bench, coverage, mutants, gate-level simulation of the synthesized and final
netlists), logic (size, structure, equivalence with the synthesized netlist and the RTL, crossings), layout
(placement, macros, grid, routing with no violation, antennas, IR drop, power), the constraints (sdc,
constrained, exceptions, clocks, corners, parasitics) and hold at every corner. DRC with the kit's deck
(density not checked) and LVS are clean.

Open, each in signoff/pending:

- Setup at the slow corner in `func`: 346 endpoints miss by up to 0.80 ns, in the engine and tweak round
  registers (85 and 42), the R skid and output registers (94), the splitter (47) and the SRAM addresses (16, the
  worst). Timing repair after the last pass of channel buffers was allowed only to size cells, so long wires
  that needed buffers kept none. Closing them is the next run's work, by placement fixes and an ECO on the
  routed database.
- Electrical: 68 SRAM read-data pins over their 64 fF limit at the slow corner and three write-data pins over
  the slew limit. The placer put the capture flops up to about 300 um along the channel from their pins, where
  the plan wants 50 um, so each read-data pin drives that wire. Placing the capture flops beside their pins
  before global placement is the fix.

The project's own checks all pass on the final netlist and layout (doc/test_plan.rst): the scan shift through all
nine chains, the four-state reset simulation, nothing on TopMetal2, and at most 7 sinks on every clock leaf under
the ECO's gates (review finding R6). The constraints set no slew limit on clock paths, so no clock slew script
is needed beyond the sign-off's Liberty limits, which the clock pins meet. `make signoff` has not yet been run
from a clean checkout in one go: the layout of R4 was built by the same make stages in a kept build folder, and
CI's fresh clone rebuilds the flow through placement. The clock figures are in run R4's record (runs/r04_first_full_pass.rst).
With extracted parasitics the SRAMs are clocked 0.62 ns ahead of the registers' mean at the slow corner, 0.12 ns
more than planned, because the offset was set on placement estimates. The one surviving mutant is argued, not
proved, to change no port. The limits in signoff/ are the specification's, and
none is relaxed.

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
| `make ci` | the test command of every landing: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the top-level testbench runs |
| `make model` | the Murphi protocol models (outside CI) |
| `make gds` | every flow stage from synthesis to the GDS, into build/yarra_xip/ (about two hours, most of it detailed routing) |
| `make signoff` | `make gds`, the whole `signoff run`, then the own checks |
| `make own-checks` | scan shift, four-state reset, TopMetal2, clock leaves and clock figures on the built layout |
| `make picture` | the layout picture |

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
| signoff/ | sign-off configuration, the locked limits, the IR feed points and the pending list |
| doc/ | plan, interface, integration notes, design review, protocol models, test plan |
| runs/ | the table of runs, a record of each deciding run and the sign-off figures (signoff.csv) |
| tests/ | own test inputs (tests/cases) and unit benches (tests/unit) |
