Second pass to GDS
==================

Run 013 takes the changes that run 012's sign-off called for. It ran in one
checkout, stage by stage as the changes landed:

- ``make groute`` on commit 59eae60 (synthesis reused from run 012, whose
  netlist is the same), on 4 threads;
- ``make route`` on the same commit, on 8 routing threads;
- the ECO stage of commit 2169092, the final stage of commit 8b530b9, on 8
  threads, both with the functional SDC of commit 59eae60, so that make did not
  rebuild the earlier stages. That SDC lacks only the exception for the scan
  inputs' SCD paths (a 40 ns bound while scan_en is low).

Changes against run 012
-----------------------

- No cell rows below the lower line-store row (``BOTTOM_MARGIN`` 40 um, one
  halo).
- Repair from global-routing parasitics (``ROUTE_REPAIR`` 1).
- Each chain head's SCD pin gets its own buffer before the shift-mode hold
  repair, so that the scan inputs' hold buffers stay off the camera's pad nets.
- ECO in two stages: ``flow/eco.tcl`` (repair_design, clock nets over eight
  loads split, timing repair, supplies of new cells joined, every trunk net
  rerouted under its rule, antenna diodes from the routed wires) and
  ``flow/final.tcl`` (hold repair in shift mode, then the final database).

Figures
-------

- Placement: worst setup -0.567 ns after the last repair pass (run 012:
  -0.11 ns), on the segmenter's feature registers.
- Tree: setup -0.498 ns, hold +0.030 ns, 519 hold buffers; shift-mode hold
  repair: 195 endpoints, 1,771 buffers, hold +0.050 ns.
- Global routing: no overflow. Its repair found 81 slew, 159 fanout and 25
  capacitance violations and inserted 441 buffers; estimated setup went from
  -4.887 to -3.126 ns with 9 endpoints left, all on the scan inputs' SCD paths.
  Antenna repair left no violation.
- Detailed routing: 26,727 violations after the first iteration, then 5,036,
  3,923, 66, 3, 1, 1 and none after the eighth, in 31 minutes. Its antenna
  check found 32 nets over the rule.
- ECO: setup -3.087 ns and hold -0.084 ns on the routed wires before it;
  repair_design resized 65 cells and added 84 buffers; the SPI tree's first
  net was split in two; the eight label-fetch registers were all under zero
  and took delayed clocks; 81 hold buffers; setup repair ended at -2.836 ns
  with 13 endpoints, again the scan inputs' SCD paths; 85, 31 and 6 diodes in
  three rounds.
- Final stage: shift-mode hold -0.369 ns on the ECO's database (147
  endpoints). Its first try stopped at its antenna round, because its diode
  names repeated the ECO stage's (fixed in commit 8b530b9); the second, on 8
  threads, repaired hold, rerouted 465 nets, placed one more diode and wrote
  the final database with no antenna violation.
- The flow's final reports (one corner loaded, functional SDC of commit
  59eae60): core_clk setup +2.24 ns and rec_data +0.42 ns at the slow corner;
  cam_if.pixel_q[0] -0.44 ns; the scan inputs' SCD paths -2.59 ns, which the
  later SDC bounds at 40 ns; hold -0.17 ns at the slow corner and -0.11 ns at
  the fast one on label-fetch registers, whose clocks the ECO had delayed for
  useful skew before its setup repair, which then met setup without it. The
  next pass should leave the skew out (``SKEW_REGISTERS`` empty).
- GDS and sign-off were started after the final stage and had not ended when
  the session closed, so no sign-off figure of this pass exists yet.

Fill
----

A test stream of run 012's final DEF with a second fill pass of 1.2 um
squares, checked with the kit's density deck, left Metal2 at 31.65% over the
die (35% needed, M2.j) and 7, 5 and 15 windows under 25% on Metal2, Metal3 and
Metal5 (none on Metal4). The Metal5 windows lie over the line-store columns,
where the fill kept off the macros; the SRAM layouts have no shape on Metal5,
so commit 5da0bf1 fills Metal5 over them. Metal2 and Metal3 still need more:
the pad ring and the macros, where nothing can be filled, take much of the die.
