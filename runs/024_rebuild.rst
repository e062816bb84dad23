Run 024: full rebuild with the macro-output buffers
=================================================

Run 023 reached its final database from run 022's databases, with the closing stage
at commit 292e84d and the final stage at 58180eb. Run 024 builds the chip from
synthesis on an empty build folder, to show that the committed flow gives that
result. It ran ``make signoff RECORD=1 THREADS=8`` in a checkout whose flow, RTL,
constraints and settings are those of 58180eb (the later commits up to ff6f4ba change
only documents, run records and the pending list), and then ``make handoff``.

Stages
------

The whole ``make signoff`` took 5 hours 27 minutes at 8 threads: synthesis to the
final database 3 hours 23 minutes, streaming with seal ring and fill 43 minutes, the
stage reports 8 minutes, sign-off 56 minutes and the own checks 18. CI on b1ec98f ran
beside the first 23 minutes.

Every stage repeated run 022 up to the shift-mode ECO and run 023 from the closing
stage on: global routing ended without overflow (8,846,215 um of global wire), the
routed stages without violation, and the macro-output step buffered the same two
pins at the same places.

.. code-block:: text

   close: macro output: u_core.u_line_store.ls3_hi.u_macro/A_DOUT[11] over its limit,
          macro_out_buf39344 at 1989.498 1542.7595 drives 2 pins
   final: macro output: u_core.u_line_store.ls3_lo.u_macro/A_DOUT[4] over its limit,
          macro_out_buf39376 at 1907.328 1323.1895 drives 2 pins
   final: worst slack max 0.082, worst slack min 0.078

Sign-off
--------

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 982 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  lvs          23 of 23 items passed, 3350 s
   SIGNOFF OPEN gic (not signed off): 28 passed; open: routing; not applicable:
     frozen, rebuilt, levels, faults, record

   sign-off of ff6f4ba:
     signoff          OPEN   3365 s
     check-floorplan  PASS     18 s
     check-scan       PASS    234 s
     check-bist       PASS    326 s
     check-four-state PASS    333 s
     check-em         PASS     84 s
     check-trunk      PASS     73 s
     check-utilization PASS      5 s
     check-layers     PASS     10 s

The own checks gave run 023's figures: utilization 53.84% with 97,151 cells, worst
strap 0.554 of the limit, worst via 0.290, worst pad connection 0.505, IR VDD 15.89 mV
and VSS 14.45 mV of 24.0 mV, worst clock trunk 0.128, 91,926 routed nets none above
Metal5, BIST 12 of 12 macros on the final netlist, eight chains of 1,568 to 1,569
flip-flops.

``RECORD=1`` wrote runs/signoff.csv again with the same content as run 023: setup
+0.083346 ns, hold +0.080021 ns, 155.224 mW, cell area 1.66979 mm2, 125,703 cells
after synthesis. The routing row's top_layer item counts the 62 bond-pad ports on
TopMetal2 as nets above Metal5, as in every run since the pad ring; no signal wire
lies above Metal5 (7,052,689 um of routed signal wire, none on TopMetal1 or TopMetal2).

The mutant check passed with fewer catches than in runs 022 and 023: 26 of 30 over
the whole design (bar 85%) and 18 of 20 in control logic with one more proved
equivalent (bar 70%). The survivors are 1, 17, 22 and 25 of the whole design and 106
and 109 of the control logic. Mutant 1 was caught in runs 022 and 023 and survives
here; mutant 106 (``wen_q`` of the BIST engine never reset) is new among the
survivors. Why the same draw on the same RTL and bench is caught in one run and not
in another was not looked into. The design review gives each survivor's reason.

``make spi-paths`` on the final database gave run 022's SPI figures at the slow
corner: ``spi_mosi`` setup +2.936 ns and ``spi_cs_n`` recovery +1.563 ns from the
falling edge of ``spi_sclk``, and the write words +4.300 ns under their 8.0 ns bound.

Hand-off
--------

``make handoff`` on this build wrote the GDS, the abstract LEF, the timing models and
SPEF at the slow, typical and fast corners (one corner per OpenROAD session, about
4 minutes for the three), the netlist, the three modes' SDC and the power report
(155.22 mW at the typical corner on the workload run).
