R3: three retimed paths
=======================

After R2 three groups had almost no margin, and each had a cause in the RTL that a cycle-exact change removes.

* LRU (cache_ctrl): the decision (tag compare, line match, pin compares, victim choice) and the write into one
  of 256 LRU flops through a set decode took about 25 levels in one cycle. The LRU is now written a cycle after
  the decision, and a lookup of the same set reads the pending update. Decisions are at least two cycles apart,
  and with the forwarding the array always reads as before.
* R skid (axi_read): the entry read select came out of the slot muxes through ``head``, and its fan-out tree to
  the 16 x 64 entry mux cost about 2 ns. It now comes from its own flops, loaded with the same next-state logic.
* Engine input select (fill_buffer): the 2-bit block select fanned out through 10 buffers (3.3 ns) to the
  128-bit data and tweak muxes. It is now four one-hot copies, each serving a 32-bit slice. Synthesis merges
  equal flops, so the copies carry a keep attribute.

The core smoke bench and the top-level bench gave the same results and figures before and after, and every
changed module ran beside its earlier version on 200,000 to 500,000 random cycles with every output compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - WNS func (ns)
     - -0.049
     - +0.009
   * - TNS func (ns)
     - -0.051
     - 0.000
   * - Failing endpoints
     - 2
     - 0
   * - LRU flops (ns)
     - +0.168
     - +3.382
   * - Engine output register (ns)
     - +0.033
     - +0.640
   * - R skid (ns)
     - +0.045
     - +0.032
   * - WNS shift (ns)
     - +5.308
     - +5.125
   * - Synthesized cells (with ABC buffers)
     - 83,771
     - 82,755

The skid group did not gain: repair built a chain of 10 small buffers after the new select flops (2.94 ns), and
the return wire from the pin channel is unchanged. Replicated read selects near the fill buffer would need a
port change. The engine's two failing endpoints of R2 are in a loop that none of the changes touch, so their
recovery is placement variation, and the engine remains spread out (see R2).

Not run: clock tree, routing, hold, the fast corner.
