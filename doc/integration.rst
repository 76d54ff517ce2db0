Yarra-XIP integration notes
===========================

Yarra-XIP is a hard block for the microcontroller's top level. It sits beside the octal flash controller on the
north side of its outline and takes its AXI read port from the bus matrix across a channel. This note lists
what the chip must provide. The ports and registers are specified in doc/interface.rst.

Clocks and resets
-----------------

``clk_core`` (140 MHz) and ``clk_apb`` (50 MHz) are independent. Both enter on the west edge, each expected
from a driver as strong as sg13g2_buf_8. The block synchronizes every crossing between them itself.

``rst_core_n`` and ``rst_apb_n`` are asynchronous, active low, and must each be held for at least 4 cycles of
their own clock. The flash controller and the bus matrix port must be reset together with ``rst_core_n``,
because a core reset abandons flash requests and AXI bursts in flight.

Software sequence
-----------------

#. Write KEY1 (data key) and KEY2 (tweak key), four words each, while CTRL.ENABLE is 0.
#. Set CTRL.ENABLE and wait until STATUS.ENABLED reads 1 (about 280 core cycles).
#. Execute from the window. To change keys, clear ENABLE, wait for STATUS.ENABLED to read 0, and start again.
#. After the flash contents change, write CTRL.INVALIDATE and wait until STATUS.INVALIDATING reads 0.

Writes that arrive while a previous change is still in progress are refused with PSLVERR and must be repeated.

Flash controller
----------------

The controller must answer line requests in order with four 64-bit beats, lowest address first, and raise
``flash_rsp_last`` on the fourth. The miss latency of 14 cycles holds when the last beat of the burst's critical
block comes at least 11 core cycles after the request is taken. The sustained rate of one line every 22 cycles
needs the controller to continue sequential reads without new command, address and dummy cycles.

Test mode
---------

The block is full scan with nine chains (``scan_in[8:0]``, ``scan_out[8:0]``). A tester can shift out the keys
and round keys that software loaded before test mode, so the chip must reset the block (both resets) on every
entry into test mode. ``scan_en`` and ``scan_mode`` must be held low in functional use.

Physical
--------

The block draws nothing on TopMetal2. Its supplies are TopMetal1 stripes running north to south, which the
chip's TopMetal2 straps must cross. No strap pitch is assumed yet, because the block's IR drop has not been
analysed.
