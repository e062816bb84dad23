Integration notes
=================

The ``gic`` chip is delivered as a complete die, 3,235.68 um square, with its pad ring,
seal ring and fill. It needs a camera head on its west and south pads, a record
receiver on its east pads, and a 115 MHz clock and an SPI master on its north pads. The pinout, port timing and
register map are in the interface specification.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Net
     - Voltage
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 6 + 6
     - core logic and SRAM macros, through the core ring
   * - IOVDD, IOVSS
     - 3.3 V
     - 4 + 4
     - I/O cell drivers and receivers

Every core supply pad must be bonded, because the IR-drop and electromigration
figures assume that the current is shared over all twelve. The east side carries two
I/O supply pairs because its 18 outputs switch together. The northeast corner of the
core holds no design logic. It is kept free for the process monitor and trim fuses
that every die of the family carries.

Clocks and reset
----------------

``core_clk`` (115 MHz), ``cam_clk`` (100 MHz, from the camera head) and ``spi_sclk``
(up to 25 MHz, only during SPI frames) are independent. The chip forwards ``rec_clk``,
half of ``core_clk``, with the record data. Hold ``rst_n`` low for at least 40 ns with
``core_clk`` and ``cam_clk`` running, and release it while ``spi_cs_n`` is high. After
reset the chip waits for the next rising edge of ``cam_fval``.

The camera head must not send a full line right after a short one. After a line of n
pixels, ``cam_lval`` stays low for at least 1,024 - n + 1 camera cycles, because the
chip completes the short line with background pixels and reads no camera data
meanwhile.

Bring-up
--------

After reset, read ID (0x61C1) over SPI, then write the thresholds and plane delays,
and enable the interrupts wanted. To run the memory BIST, write CTRL = 0x0007 and
poll STATUS until BIST_DONE is set (about 89 us), then read BIST_MAP and write
CTRL = 0x0000. Processing starts at the next frame.

Test access
-----------

``test_mode`` and ``scan_en`` are the test pins. They are tied low on the board. In
test mode, with ``rst_n`` controlling every reset, the eight scan chains enter on
``cam_d0[7:0]`` and leave on ``rec_data[7:0]``, all clocked by ``core_clk`` at up to
25 MHz. ``test_mode`` may change only while ``rst_n`` is low. The memory BIST needs no
test pins.

Hand-off views
--------------

The flow builds the chip from the repository's own checkout, but it ends at global
placement for now, so none of these views exists yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the full die, pad ring, bond pads, seal ring and fill included
   * - LEF
     - abstract of the die with its pads, for package and board tools
   * - Liberty
     - timing model of the ports at the slow, typical and fast corners
   * - Netlist
     - the final Verilog netlist of ``gic``, scan included
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of the three modes, ``func``, ``shift`` and ``bist``

The chip is one level, so its sign-off timing is flat and already includes the pads.
