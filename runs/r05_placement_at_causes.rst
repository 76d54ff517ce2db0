R5: placement and repair at the causes of R4's misses
=====================================================

R4 missed setup at the slow corner by 0.801 ns on 346 endpoints, and 68 SRAM read-data pins were over their
capacitance limit. Reading its layout and reports gave four causes, each fixed in the flow of commit 819714f:

* The capture flops sat up to about 300 um along the channels from their SRAM pins. The pin bands were full of
  2,592 antenna diodes and 1,616 tie cells, one tie cell for each tied SRAM pin. The placement stage now fixes
  each capture flop in the band in front of the pin that drives it, in two rows with the pins taken in turn, and
  the floorplan check fails a flop over 50 um from its pin.
* A diode stood beside every SRAM input, tied BIST and mask inputs included. The kit's SRAM abstracts give every
  input an antenna gate area (0.20085 um2 on Metal2), so check_antennas and repair_antennas see those pins
  without help. The blanket diodes are gone, and the router's antenna repair added 128 diodes where the check
  asked for them. One tie cell now serves up to eight neighbouring tied pins of one value.
* Repair after global routing only sized cells, so long corridor wires that the channel buffers split kept weak
  drivers (an a21oi_2 drove 192 fF in R4's worst path). Setup repair at global routing may now buffer, and the
  channel buffers follow it.
* repair_design built fanout trees of sg13g2_buf_1 that took 0.4 to 1.2 ns a stage, and repair after the tree
  aimed at +0.02 ns on placement estimates that proved 0.7 ns optimistic. sg13g2_buf_1 is no longer used and
  repair after the tree aims 0.3 ns past the target.

The layout was built by the stage scripts of commit 819714f, run one by one in a separate build folder, with the
clock-tree script of R4 (the committed one at the time). Detailed routing ran on 8 threads and took 3.3 hours on
a machine shared with other jobs (the make target pins 12 threads, so a make build will not reproduce this
routing exactly). It reached no violations in its 12th round, and three rounds of antenna repair left none. The
whole ``signoff run --record`` on this layout took about an hour.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup at global route after repair, slow (ns, WNS / TNS)
     - -0.499 / -42.69
     - -0.033 / -0.086
   * - Setup, sign-off, func, slow (ns, WNS / TNS)
     - -0.801 / -62.25
     - -0.949 / -22.66
   * - Failing setup endpoints
     - 346
     - 115
   * - Hold, worst
     - +0.016
     - -0.001 (removal, shift, fast: one capture flop's reset)
   * - SRAM pins over their capacitance limit
     - 68
     - 0
   * - Pins over the slew limit, slow
     - 3 SRAM A_DIN
     - 3 on one data net (2.63 ns), 1 SRAM A_ADDR (0.633 ns)
   * - Clock checks
     - pass
     - fail: port skew and clock slew at capture flops
   * - Farthest capture flop from its SRAM pin
     - about 300 um
     - 34.6 um
   * - Placed cells (antenna diodes, tie cells)
     - 54,480 (3,176, 1,815)
     - 50,364 (128, 339)
   * - Capture flops' worst setup slack, slow (ns)
     - +0.519
     - +1.750
   * - ECO reserve, worst setup slack into the engine's output register (ns)
     - not measured
     - +0.670

Setup endpoints by class, sign-off parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - R4 failing, worst (ns)
     - R5 failing, worst (ns)
   * - R skid and output registers
     - 94, -0.686
     - 30, -0.949
   * - Decrypt engine state, round key, K10 and their gate
     - 108, -0.581
     - 73, -0.650
   * - Tweak encryptor
     - 56, -0.278
     - 0 (worst +0.068)
   * - Splitter and AR queue
     - 48, -0.266
     - 2, -0.038
   * - SRAM address, enable and write
     - 21, -0.801
     - 9, -0.287
   * - Other
     - 19
     - 1 (a fill-buffer data register)

The worst path now runs from ``axi_read.entry_read_entry`` through the fill buffer's plaintext select to the R
skid register. Its 7.48 ns of data path has 16 stages that drive 980 fF in all. One of them is a nand3_1 that
drives 195 fF with a 2.63 ns transition into a channel buffer: the channel buffers of global routing came after
the last repair that could size that driver with routed wires, and detailed routing made that wire longer than
its global route. The same net is the slew miss.

The engine's round loop is not shorter. Its worst path has 24 stages that drive 765 fF (R4: 18 stages, 559 fF),
7.14 ns against R4's 7.12 ns. The engine still spreads down the corridor in clumps (doc/layout.png), so its loop
spans some 300 um. Finding 3 of the closure list is therefore open.

The capture flops now hang on clock leaves that channel buffers split at the channel mouths after the tree was
built. At the slow corner their clock arrives 3.1 to 4.2 ns after the edge, against a register mean of 2.42 ns,
which fails the sign-off's port-skew check on three of them and its 150 ps clock-slew limit at the typical
corner on seven. It also gives the read path its 1.75 ns of slack and costs one reset-removal check 1 ps in
shift mode at the fast corner. The planned clock tree of run R6 gives each channel's capture flops a tap of their
own.

.. list-table::
   :header-rows: 1

   * - Clock figures, ``make clock-figures`` with the sign-off's SPEF
     - Slow
     - Fast
   * - clk_core insertion, min / mean / max (ns)
     - 2.132 / 2.418 / 4.245
     - 0.941 / 1.064 / 1.858
   * - clk_core skew over the registers (ns)
     - 2.113
     - 0.917
   * - SRAMs against the registers' mean (ns)
     - -0.651 (-0.805 to -0.611)
     - -0.326
   * - clk_apb insertion mean, skew (ns)
     - 1.024, 0.135
     - 0.445, 0.064

The project's own checks pass on this layout: scan shift through all nine chains, the four-state reset
simulation, nothing on TopMetal2, and the clock-leaf check (R6).

Not run: the stricter antenna deck for the SRAM pins and DRC density. The layout was not built by ``make`` from a
clean checkout.
