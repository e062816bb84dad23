ECO estimates and clock-pin buffers
===================================

Run 018 runs the flow of commit d2ee181 from run 016's routed database (run
016's stages up to routing, copied with their stamps; the route stage and
everything before it unchanged): the functional ECO, the shift-mode ECO, the
final stage, the GDS and ``make signoff RECORD=1``, at 8 threads.

Causes found on run 017's databases
-----------------------------------

- **Setup.** Sign-off read -0.255 ns on the label-list write. The path passes
  ``fanout39291``, a ``sg13g2_buf_2`` that the final stage's fanout repair had
  added, at 1.05 ns of slew on 0.33 pF. The ECO stages read the SPEF of the
  stage before and nothing else, so a net that repair adds or changes has no
  parasitics in the session and reads as an ideal wire (EST-0027). A probe on
  run 017's shift-mode ECO database ran the final stage's repairs twice: with
  the SPEF alone the new buffer read 0.11 ns of slew; with placement estimates
  read before the SPEF it read 0.73 ns, and every annotated net's slack was
  the same either way (-0.142 ns worst, -0.884 ns total).
- **Clock-pin slew.** Sign-off read 0.29 to 0.40 ns at typical on 9 register
  clock pins. A probe on run 017's final database with sign-off's typical SPEF
  named them: four line-store registers hang on the level-8 nets clknet_8_0 and
  clknet_8_2, whose buffers stand about 600 um north of them beyond the
  line-store macros ls0_hi and ls2_lo, and ``label_list.entry_q[1692]`` hangs on
  clknet_8_157 in the same way; the other four are camera-FIFO and focus
  registers at 0.16 to 0.17 ns.
- **Final reports.** ``flow/report.tcl`` extracted the final database but did
  not read the result, so its timing used ideal wires: +0.322 ns on run 016,
  where sign-off read -0.379 ns.

Changes (commits 3be1257 and d2ee181)
-------------------------------------

- The ECO stages estimate every net from placement and then read the SPEF
  views, so that nets changed in the session get an estimate. They read them
  again after removing the fillers and starting incremental routing, which
  otherwise leave estimates that repair refuses (EST-0104; the first start of
  this run stopped there).
- The ECO's and the final stage's setup repair aim at +0.1 ns
  (``ECO_SETUP_MARGIN``).
- The functional ECO gives each register clock pin over 0.14 ns of slew at the
  slow corner a ``sg13g2_buf_8`` at the centre of its group (pins of one net
  within 150 um). On run 018 it found 14 pins and placed 11 buffers.
- ``flow/report.tcl`` writes the extracted values, scaled by 1.12 (slow) or
  0.88 (fast), and reads them back.

Figures
-------

- ECO: began at -2.041 ns (scaled slow view); electrical repair resized 103
  cells and added 114 buffers; 2 clock pins took useful skew; hold repair
  ended at +0.050 ns and setup repair at +0.100 ns (20 resized, 5 buffers);
  75 antenna diodes, then 21 and 1 more in two routing rounds.
- Shift-mode ECO: began at -0.259 ns of hold; the repair stopped at -0.071 ns
  (RSZ-0064) and 62 delay cells went in front of 49, 10 and 3 scan inputs; it
  ended at +0.137 ns. The broken-wire check rerouted 5 trunk nets.
- Final stage: began at -0.337 ns of setup on the shift-mode ECO's views (202
  endpoints); 18 cells were sized up and its view read +0.100 ns. The
  broken-wire check rerouted 2 nets (net33762, net36272) once, then found
  none; 4 antenna diodes.
- Final reports, now on scaled extraction: setup -0.173 ns (slow, func and
  bist), +1.082 ns (fast); hold +0.084 ns (slow) and +0.108 ns (fast) in func
  and bist, +0.239 and +0.108 ns in shift.

Sign-off
--------

``make signoff RECORD=1`` on commit d2ee181 ended SIGNOFF FAIL with 24 checks
passed; runs/signoff.csv holds its figures.

- **slack** open: setup -0.173 ns at the slow corner in func and bist,
  ``map_q[1023]`` to ``label_list.entry_q[1853]/D``, 15 endpoints, -1.34 ns in
  all. The flow's final report gives the same figure. Hold is met in every
  mode and corner (+0.084 ns at worst), the shift mode included.
- **clocks** failed only because its pending row was still listed: every
  item passed, with 98 ps of clock-pin slew at worst. The row is removed.
- **gatesim** failed seed 1 of each of the twelve runs on the final netlist
  at 73.9 ns, with "rec_valid fell after 1 words of a record"; seeds 2 and 3,
  the all-ones start and the synthesis netlist passed. 73.9 ns lies in the
  power-on reset's settle: the bench's record receiver counted a word that
  the random start put on the port before reset had acted, and only the
  rst_n pulses, not the power-on reset, allowed for that. Commit 0bf94aa
  makes the power-on reset allow it too. ``signoff run signoff/gic.toml
  --only gatesim,bench`` on run 018's final netlist with that bench then
  passed gatesim 24 of 24 and bench 17 of 17. The full sign-off has not been
  run again with it.
- **routing** open on its 'tool:' row only (the 62 bond-pad ports on
  TopMetal2), tried again with signoff 1.6d on run 017's database.
- Passed: design, size, structure, bench, placement, antenna, equiv,
  crossings, grid, coverage, macros, parasitics, electrical, corners,
  constrained, sdc, exceptions, power (155.1 mW), ir (1.06%), rtl, mutants,
  drc (main and density decks), lvs, goals.

The own checks all passed: floorplan, scan shift (8 chains of 1,568 to 1,569
flip-flops), BIST (12 of 12 macros), four-state, electromigration at 1.25
times (worst strap 0.556, a Metal1 rail; via 0.290; pad connection 0.505; IR
15.83 mV on VDD and 14.45 mV on VSS of 24 mV), clock-trunk current (0.129 of
the limit), utilization (53.84%) and signal layers (91,976 nets up to Metal5).

What the setup miss shows
-------------------------

The worst path's fanout tree still ends in two ``buf_2`` cells:
``fanout36163`` (0.17 pF, 0.53 ns) and ``fanout39395`` (0.32 pF, 1.0 ns), the
second added by the final stage's fanout repair, as ``fanout39291`` was on run
017. The final stage's sizing repair read +0.100 ns with placement estimates
for the nets it changed, and the routed result read -0.173 ns, so the
estimates of these long nets fall about 0.27 ns short. The shift-mode ECO, which
times shift paths only, moved the functional view from +0.100 to -0.337 ns
through its rerouting and delay cells. Not tried yet: a closing round after
the final stage that sizes from the final database's own extraction, and
keeping ``buf_2`` out of the ECO stages' fanout repair.

Run 018's layout picture, which runs/routed019.png replaces, showed the same
floorplan and wiring as run 016's: the densest wiring runs up the middle of the core between the two
line-store columns, and the 11 clock-pin buffers are too small to see.
