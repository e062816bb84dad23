Run 025: pad breaks, ring spacing and diodes in front of the macro inputs
=========================================================================

A run of the kit's DRC decks on areas cut out of the GDS of af9c933, and of a copy of
the kit's antenna deck that counts a diode or driver only from the metal that joins
it, found three faults that sign-off does not show: Cnt.b at the three IOVDD-IOVSS
pad abutments, TM2.bR on the core ring (two 8 um TopMetal2 lines 4 um apart), and
an antenna ratio of 245 on Metal3 against 200 on the net into ls3_lo's
``A_BIST_ADDR[7]``. Run 025 builds the chip with the flow of commit 09d5a76:

- the floorplan puts a 1 um I/O filler between two pads whose contacts would abut
  under Cnt.b (west slots 22 and 23, south 19 and 20, east 21 and 22), and the pads
  after it on the side lie 1 um further on;
- the core ring's spacing is 6 um;
- placement fixes a diode in front of each of the 3,472 macro data inputs, in the
  three rows nearest to the pin edge, before global placement; the clock inputs and
  the gates that macro outputs drive keep their diodes from global routing;
- an ECO diode for a macro pin starts on the pin, and each macro-output buffer gets a
  diode on the macro's net.

The run was ``make signoff RECORD=1 THREADS=8`` in the project's build folder, which
was empty at the start of the session. Synthesis, the floorplan, scan insertion and
the grid had been built there at the same content by ``make synth`` and ``make
floorplan`` before the run started at 17:07; every stage from placement on ran in
it. The checks ``make check-kit-drc`` and ``make check-antenna`` were added at
c16b383, after the run started, so the run's own-check list did not hold them; they
were run by hand on its GDS, at 8199a41, beside the sign-off command. ``make
handoff`` followed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - stage
     - minutes
     - figures read in the log
   * - placement
     - 6
     - 3,472 macro input diodes fixed in line with their pins; eight chains of 1,568
       to 1,569 flip-flops
   * - clock trees, shift-mode hold
     - 3
     -
   * - global routing
     - 11.5
     - 2,698 further macro diodes; no overflow, 8,930,404 um of global wire (8,846,215
       on run 024)
   * - detailed routing
     - 17.5
     - no violation
   * - ECO (with the routed extraction)
     - 22
     - start at -2.236 ns setup and -0.129 ns hold
   * - shift-mode ECO (with extraction)
     - 27
     -
   * - closing stage (with extraction)
     - 28
     - start at -0.592 ns; no macro output over its limit
   * - final stage (with extraction)
     - 13
     - -0.176 to +0.014 ns setup, hold +0.071 ns; no macro output over its limit;
       ``check_antennas`` 0 violations
   * - streaming with seal ring and fill
     - 27
     -
   * - stage reports
     - 6
     -
   * - sign-off command
     - 40
     - SIGNOFF OPEN
   * - own checks
     - 14
     - all eight pass

From the start of placement to the end of the own checks the run took 3 hours 38
minutes.

Sign-off
--------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 868 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  lvs          25 of 25 items passed, 2395 s
   SIGNOFF OPEN gic (not signed off): 28 passed; open: routing; not applicable:
     frozen, rebuilt, levels, faults, record

   sign-off of 8199a41:
     signoff          OPEN   2405 s
     check-floorplan  PASS     10 s
     check-scan       PASS    147 s
     check-bist       PASS    259 s
     check-four-state PASS    250 s
     check-em         PASS     66 s
     check-trunk      PASS     82 s
     check-utilization PASS      5 s
     check-layers     PASS      7 s

``RECORD=1`` wrote runs/signoff.csv: setup +0.014133 ns (run 024: +0.083346), hold
+0.071365 ns (+0.080021), 155.877 mW (155.224), cell area 1.69305 mm2 (1.66979),
7,127,013 um of routed signal wire (7,052,689). Sign-off's static IR drop is 1.11% and
the worst clock-pin slew 94.7 ps. The routing row's top_layer item counts the bond-pad
ports on TopMetal2, as in every run since the pad ring.

The own checks: utilization 54.22% with 100,758 cells (run 024: 53.84%, 97,151),
worst via 0.289 of the limit, worst pad connection 0.507, 93,560 routed nets none
above Metal5, BIST 12 of 12 macros on the final netlist, eight chains of 1,568 to
1,569 flip-flops. The worst strap is 0.977 of the limit (run 024: 0.554): the VSS
Metal1 rails at y = 1,360.80 um from x = 381 to 768 um, which carry 0.14 to 0.26 mA
of 0.264 mA. That row lies 54 um above the pin edge of ls2_lo, just above its three
rows of diodes, which hold no other cell. Why these rails carry more than before was
not looked into; the check passes.

Layout checks on the GDS
------------------------

``make check-kit-drc CHECK_THREADS=3`` (19.5 minutes): no Cnt.b and no TM2.bR
marker. It fails on the bond-pad markers that the floorplan GDS of af9c933 shows as
well, which this run does not change:

.. code-block:: text

   kit DRC on the periphery of build/gic/final.gds, 360.68 um deep (4.148 mm2,
   24 pieces): FAIL, 3498 markers
     ihp-sg13g2 Pad.fR_M2: 526, Pad.fR_M3 to Pad.fR_TM1: 82 each, Pad.fR_TM2: 112
       (Metal exit length 7.0 um, at every bond pad)
     sg13g2_maximal Pad.d1R: 105 (pad to Activ 11.2 um; the opening lies 8.14 um
       from the I/O cells' Activ)
     sg13g2_maximal Pad.kR: 2424 (TopVia2 under the pad opening, inside
       bondpad_70x70)
     sg13g2_maximal Slt.c.TM2: 3, at the bond pads of west, south and east slot 1

Markers outside the piece that reports them are set aside: the seal ring's
boundary is clipped in each piece (Seal.l) and the cut leaves pieces of fill and wire
(the Fil.a1 and .d rules).

The first run of both checks on this GDS ended with no report from any deck:
klayout takes a relative report path from the input's folder, could not write
there, and still exited with 0. Both checks failed, as a check that cannot run must;
commit 8199a41 gives klayout absolute paths.

``make check-antenna CHECK_THREADS=2`` (28 minutes) fails on three gates:

.. code-block:: text

   antenna ratios on build/gic/final.gds, a diode or driver counted only from the
   metal that joins it: FAIL, 6 gates over Ant.b, 0 other markers, 1696 s
     gate at (2182.580, 1261.010): 243 on Metal3 first, 243 on Metal3 at most
     gate at (1691.610, 1635.700): 202 on Metal4 first, 202 on Metal4 at most
     gate at (1543.515, 1622.780): 200 on Metal4 first, 200 on Metal4 at most
     (each with its second gate 1.5 to 2.3 um away)

The first lies inside ls3_lo, 45 um inside its pin edge and within 2 um across of its
pins ``A_ADDR[6]`` to ``A_BIST_ADDR[7]`` (x = 2,183 to 2,184.5 um). Those four nets carry only global routing's diodes, 71 to 75 um
above the pin edge: on the final database 1,574 of the 3,472 macro data inputs had
their placement diode on their net. The rest had lost it to repair's buffers, or to
the tie cells that ``repair_tie_fanout`` gave the diodes on tied pins (tie cells
named ``macro_pin_diode_*``), and global routing then gave them a diode among the
channel's cells as before. The other two are inputs of ``_186206_`` (a22oi) and
``_135577_`` (a221oi) in the label list, on nets with no diode, which
``check_antennas`` passes.

Hand-off
--------

``make handoff`` (4 minutes) wrote the GDS, the abstract LEF, the timing models and SPEF
at the slow, typical and fast corners, the netlist, the three modes' SDC and the power
report (155.88 mW at the typical corner on the workload run).

After the run
-------------

Commits 76e846d and 30e49b5 make each placement diode record its pin and go back to
that pin's net at the end of placement and before and after global routing's repair,
and remove the tie cells, buffers and inverters left driving nothing (the tree's dummy
loads, whose outputs are unconnected, stay). In a build of their own from this run's
grid, up to global routing: 2,280 diodes back and 1,280 cells removed at the end of
placement, 195 back and 169 back around global routing's repair, no overflow, 800
diodes added at global routing instead of 2,698, and on that stage's database all
3,472 macro data inputs with their placement diode on their net. The build went no
further, so whether this clears the gate at 243 is not known.
