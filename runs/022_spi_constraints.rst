Run 022: SPI inputs from the falling edge, write words at 8.0 ns
================================================================

The functional constraints gave ``spi_mosi`` and ``spi_cs_n`` their 16 ns and 0 ns
without ``-clock_fall``, so the timer counted them from the rising edge of
``spi_sclk``. Setup and recovery were checked with 24 ns at the pins instead of the
4 ns that the interface leaves, and the hold and removal checks asked for a path from
the pad slower than the ``spi_sclk`` insertion delay, which the hold repair built out
of buffers. The SPI write address and data were bounded to 40 ns on the claim that
they stay still around their request, but they load on the edge that flips the write
toggle, and the register bank takes them two core cycles after the toggle's first
synchronizer stage. Commit 2668b8c times both pins from the falling edge, bounds
``wr_addr_q`` and ``wr_data_q`` to 8.0 ns like the toggle and keeps 40 ns for
``rd_data_q`` with its own reason.

Since func.sdc feeds every stage from the floorplan on, run 022 is ``make signoff
RECORD=1 THREADS=8`` on a clean checkout of 2668b8c, from synthesis. For the
comparison, run 021's commit fabb2d1 was built again to its final database at the
same thread count (``make final``), and its final reports read the figures of run
021 (setup +0.063 ns, hold +0.086 ns). ``scripts/spi_paths.tcl`` (``make
spi-paths``) reported the same paths on both, each with its own commit's func.sdc.

Paths
-----

Worst slack in ns on the final database, on wires extracted and scaled as sign-off
scales them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 15 15 18

   * - Check
     - Corner
     - Run 021, old SDC
     - Run 022, new SDC
     - Budget
   * - ``spi_mosi`` setup
     - slow
     - +20.924
     - +2.936
     - 24 ns, now 4 ns
   * - ``spi_mosi`` setup
     - fast
     - +22.659
     - +3.408
     -
   * - ``spi_mosi`` hold
     - slow
     - +1.410
     - +19.577
     -
   * - ``spi_mosi`` hold
     - fast
     - +0.480
     - +19.799
     -
   * - ``spi_cs_n`` recovery
     - slow
     - +20.724
     - +1.563
     - 24 ns, now 4 ns
   * - ``spi_cs_n`` recovery
     - fast
     - +22.604
     - +2.887
     -
   * - ``spi_cs_n`` removal
     - slow
     - +1.167
     - +20.428
     -
   * - ``spi_cs_n`` removal
     - fast
     - +0.391
     - +20.134
     -
   * - write words to the register bank
     - slow
     - +36.035 (40 ns bound)
     - +4.300 (8.0 ns bound)
     -
   * - write words to the register bank
     - fast
     - +38.465
     - +6.535
     -

Before, the worst ``spi_mosi`` setup path counted from the rising edge and passed 13
hold buffers on its way from the pad::

     0.000    0.000   clock spi_sclk (rise edge)
    16.000   16.000 v input external delay
     0.895   17.142 v u_pad_spi_mosi.u_pad/p2c (sg13g2_IOPadIn)
     0.204   17.363 v hold33810/X (sg13g2_buf_2)
   ...
     0.128   19.867 v hold33809/X (sg13g2_buf_2)
            19.867   data arrival time
            20.924   slack (MET)

After, it starts at the falling edge and has no hold buffer::

    20.000   20.000   clock spi_sclk (fall edge)
    16.000   36.000 v input external delay
     0.960   37.207 v u_pad_spi_mosi.u_pad/p2c (sg13g2_IOPadIn)
     0.260   37.509 v wire20258/X (sg13g2_buf_16)
     0.126   37.849 v _161703_/Y (sg13g2_o21ai_1)
            37.850   data arrival time
    40.000   40.000   clock spi_sclk (rise edge)
            40.791   data required time
             2.936   slack (MET)

The ``spi_cs_n`` recovery path crosses five fanout buffers into the frame reset and
keeps +1.56 ns of the 4 ns. The worst write word, ``wr_addr_q[6]`` into
``size_t2_q[14]``, arrives in 2.98 ns against the 8.0 ns bound. The hold repair after
the clock trees found 223 endpoints and inserted 520 buffers, against 233 and 541 on
run 021. The 8.0 ns bound also covers the scan-data pins that the write words drive
in their chains, which the functional mode does not use. They meet it with over 7 ns.

Sign-off
--------

The build to GDS took about 3 hours with the rebuild of fabb2d1 running beside it,
and sign-off with the own checks about another hour.

.. code-block:: text

   sign-off of 2668b8c:
     slack         pass   setup +0.052 ns, hold +0.080 ns (func and bist, slow corner)
     electrical    fail   capacitance/{func,shift,bist}/slow_1p08V_125C: 2 pins over;
                          u_core.u_line_store.ls3_hi.u_macro/A_DOUT[11] 69.6 fF (at most 64),
                          u_core.u_line_store.ls3_lo.u_macro/A_DOUT[4] 65.35 fF (at most 64)
     routing       open   top_layer: 62 nets above Metal5 (the bond-pad ports)

With the electrical row added to signoff/pending, ``signoff run --only electrical`` on
the same database ended open (180 s, 25 of 28 items passed). Every other check passed, among them timing in all three modes at the slow, typical and
fast corners, crossings, the SDC and exceptions checks with the new bounds (22
exceptions, 8,756 endpoints), power 155.22 mW and IR drop 1.06%. The worst setup
path is now the segmenter's ``seen_cur_q`` vector, at +0.052 ns.

The two capacitance misses are line-store outputs whose registers were placed 256 um
and 250 um from the macro pins. ``ls3_hi.dout[11]`` had 65.9 fF of wire in the
flow's own extraction from the route stage on, and the closing stage's
``repair_design``, which judges a net by its Steiner estimate, left it.
``ls3_lo.dout[4]`` had 42.4 fF after routing and 61.6 fF after the closing stage
rerouted it. Run 021 had 38.1 fF and 47.5 fF on the same nets. Commits 292e84d and
58180eb give each macro output over its limit on the routed wires a buffer in the
closing and final stages (``buffer_macro_outputs`` in flow/eco_procs.tcl). Run 023
takes run 022's database from the closing stage on with them.
