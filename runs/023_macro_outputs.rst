Run 023: macro outputs buffered on their routed wires
=====================================================

Run 022 failed sign-off's electrical check on two line-store outputs at the slow
corner, ``ls3_hi`` A_DOUT[11] at 69.6 fF and ``ls3_lo`` A_DOUT[4] at 65.35 fF, against
the SRAM pins' 64 fF. Each drives one register and an antenna diode, and the
registers sit about 250 um from the pins. ``repair_design`` judges a net by its
Steiner estimate and left both. The flow's own extraction matched sign-off's on
these nets (65.9 fF of wire on ``ls3_hi.dout[11]``, which sign-off read as 58.8 fF
before its 1.12 scaling). ``ls3_lo.dout[4]`` had 42.4 fF after routing and 61.6 fF
after the closing stage rerouted it.

``buffer_macro_outputs`` (flow/eco_procs.tcl) reads the capacitance violators on the
routed wires and gives each macro output among them a ``sg13g2_buf_4`` a quarter of
the way from the pin to its loads. The closing stage runs it before its repair, and
the final stage again after its buffer swaps, on the closing stage's wires.

Run 023 took run 022's databases up to the shift-mode ECO and ran the closing stage
at commit 292e84d, where the step was still inline in close.tcl, and the final stage,
GDS and ``make signoff RECORD=1`` at 58180eb, which moves it into the proc unchanged.
A clean rebuild at 58180eb has not been run.

.. code-block:: text

   close: macro output: u_core.u_line_store.ls3_hi.u_macro/A_DOUT[11] over its limit,
          macro_out_buf39344 at 1989.498 1542.7595 drives 2 pins
   final: macro output: u_core.u_line_store.ls3_lo.u_macro/A_DOUT[4] over its limit,
          macro_out_buf39376 at 1907.328 1323.1895 drives 2 pins

Sign-off
--------

The closing and final stages, streaming and the reports took about 1 hour 30
minutes at 8 threads, and sign-off with the own checks 1 hour.

.. code-block:: text

   sign-off of 58180eb:
     signoff          OPEN   2644 s
     check-floorplan  PASS     12 s
     check-scan       PASS    170 s
     check-bist       PASS    288 s
     check-four-state PASS    282 s
     check-em         PASS     61 s
     check-trunk      PASS     60 s
     check-utilization PASS      3 s
     check-layers     PASS      7 s
   SIGNOFF OPEN gic (not signed off): 28 passed; open: routing

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 022
     - Run 023
   * - electrical, capacitance at the slow corner
     - 2 pins over (69.6 and 65.35 fF of 64)
     - pass, 28 of 28 items
   * - setup, slow corner
     - +0.052 ns
     - +0.083 ns
   * - hold, worst mode and corner
     - +0.080 ns
     - +0.080 ns
   * - ``spi_mosi`` setup and ``spi_cs_n`` recovery, slow corner
     - +2.936 and +1.563 ns
     - +2.936 and +1.563 ns
   * - power
     - 155.22 mW
     - 155.22 mW
   * - placed cells
     - 97,147
     - 97,151

The setup gain shows in the final stage, which read +0.082 ns after its sixteen
buffer swaps against +0.049 ns on run 022. Its cause was not looked into. The mutant survivors are
those of run 022. The routing row stays open on its 'tool:' row (62 bond-pad ports),
and ``make check-layers`` passed on 91,926 routed nets.
