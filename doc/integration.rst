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
pixels, ``cam_lval`` stays low, and ``cam_fval`` rises at most once, for at least
1,024 - n + 1 camera cycles, because the chip completes the short line with background
pixels and reads no camera data meanwhile.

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

``make handoff``, run after ``make signoff``, writes the views to ``build/gic/handoff``.
The timing models and parasitics come from the final database with one corner loaded
per session, and the power report is made from the sign-off run's power figures on the
same database.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``gic.gds``
     - the full die, pad ring, bond pads, seal ring and fill included
   * - ``gic.lef``
     - abstract of the die with its pad pins, every layer in use blocked
   * - ``gic_slow.lib``, ``gic_typical.lib``, ``gic_fast.lib``
     - timing model of the ports in the functional mode at 1.08 V and 125 C, 1.2 V and
       25 C, and 1.32 V and -40 C
   * - ``gic.v``
     - the final Verilog netlist of ``gic``, scan included
   * - ``gic_slow.spef``, ``gic_typical.spef``, ``gic_fast.spef``
     - parasitics of the final layout, the kit's nominal capacitance at the typical
       corner, and times 1.12 and 0.88 at the slow and fast corners, as sign-off takes it
   * - ``gic_func.sdc``, ``gic_shift.sdc``, ``gic_bist.sdc``
     - the constraints of the three modes
   * - ``power.rpt``
     - power at the sign-off workload, by kind and by group of cells

The timing models also carry setup and hold arcs from ``cam_d0[7:0]`` to ``core_clk``.
They belong to the scan inputs of the chains' first flip-flops, which take no data in
the functional mode, and can be ignored.

In the models ``rec_clk`` is an output with rising and falling arcs from the rising
edge of ``core_clk``, as its divider flip-flop gives it, and ``rec_data`` and
``rec_valid`` have arcs from the same edge, so the board sees the record port's skew
as the difference between them. At 10 pF and the slow corner, for example, ``rec_clk``
falls 8.32 ns after a ``core_clk`` edge and ``rec_data[7]``, the latest bit, rises
8.68 ns after the same edge, and the receiver samples it on the next rising edge of
``rec_clk``, one ``core_clk`` period later (run 020's database). The constraints'
generated clock on the ``rec_clk`` port is removed before the model is written,
because OpenSTA's model writer gives such a pin arcs from itself, which readers drop
(OpenSTA's warning 1212). The record port is timed against ``rec_clk`` at the pins in
the chip's own sign-off, as the interface specification states.

The chip is one level, so its sign-off timing is flat and already includes the pads.
