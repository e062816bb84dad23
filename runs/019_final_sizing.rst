Final sizing on extracted wires
===============================

Run 019 takes run 018's result one stage further. The former final stage is
now the closing stage (``flow/close.tcl``), and a new final stage
(``flow/final.tcl``) reads the closing stage's extraction, scaled as sign-off
scales it. It swaps each ``sg13g2_buf_1`` or ``sg13g2_buf_2`` on a setup path
under 0.05 ns for ``sg13g2_buf_8``, reroutes the changed nets and writes the
final database. The run used run 018's stages up to the closing stage: run
018's final database, written by the script that is now ``close.tcl`` with
other output names, stands as ``close.odb``. The closing stage's extraction,
the new final stage, the GDS and ``make signoff RECORD=1`` ran on commit
2653255 at 8 threads. A first start on commit 4990e34 stopped at the final
stage's first antenna diode, whose name the closing stage had already used;
commit 2653255 numbers them on.

Cause
-----

Run 018's closing repair read +0.100 ns with placement estimates for the
nets that it changed. Its routed database read -0.173 ns at sign-off, through
two ``buf_2`` fanout buffers on 0.17 and 0.32 pF. The new stage keeps every
net's extracted wire and only swaps cells, so no net changes its pins. A probe
on run 018's final database with sign-off's slow SPEF swapped the 15 such
cells on its violating paths and read +0.012 ns of setup, hold unchanged.

Figures
-------

- Final stage: -0.173 ns of setup (1.342 ns in all) and +0.084 ns of hold on
  the closing stage's scaled extraction, the same figures as run 018's
  sign-off. 21 weak buffers lay on paths under 0.05 ns (19 fanout buffers,
  2 hold buffers). With them swapped the session read +0.062 ns of setup and
  +0.084 ns of hold. 21 cells moved (12.9 um at most), 33 nets were rerouted,
  and the broken-wire check rerouted net36272 and cam_clk_int once.
- The antenna check then found one net, which took one diode and one more
  routing round; after it no net was broken and no antenna rule was broken.
- Final reports on the scaled extraction of the final database: setup
  +0.063 ns at the slow corner in func (no endpoint misses) and +1.082 ns at
  the fast one; hold +0.086 ns (slow) and +0.109 ns (fast) in func, +0.242 ns
  (slow) and +0.109 ns (fast) in shift; bist as func.

Sign-off
--------

``make signoff RECORD=1`` on commit 2653255 ended SIGNOFF FAIL with 26 checks
passed, slack failed and routing open; runs/signoff.csv holds its figures.

- **slack** failed only because its pending row was still listed: all 60
  timing items passed. Setup is +0.063 ns at the slow corner in func and
  bist (the label-list write), +0.981 ns at typical and +1.082 ns at fast;
  shift-mode setup has 19.8 ns or more. Hold is +0.086 ns (slow), +0.243 ns
  (typical) and +0.109 ns (fast) in func and bist, and +0.242, +0.190 and
  +0.109 ns in shift. The row is removed.
- **routing** is open on its 'tool:' row only (the 62 bond-pad ports on
  TopMetal2).
- Passed: design, size, structure, bench, placement, antenna, equiv,
  crossings, grid, coverage, parasitics, electrical, corners, macros,
  exceptions, clocks (98 ps of clock-pin slew at worst), sdc, constrained,
  gatesim (24 of 24, with the bench of commit 0bf94aa), power (155.1 mW), ir
  (1.06%), rtl, mutants, drc (main and density decks), lvs, goals.

The layout picture (runs/routed019.png) shows the floorplan and wiring of run
016 unchanged: the final stage moved 21 cells by 12.9 um at most.

With the slack row removed from the checkout, ``signoff run signoff/gic.toml
--only slack`` on run 019 passed 60 of 60 items. The full ``signoff run
signoff/gic.toml -j 4`` then ran again on run 019's build with commit
aadcb55's sign-off files (the flow and bench are those of commit 2653255) and
ended SIGNOFF OPEN in 49 minutes: 29 checks passed, the locked limits
compared equal (lock 2 of 2), and routing is open on its 'tool:' row only.
Every figure equalled the recorded run's (setup +0.063 ns, hold +0.086 ns,
155.09 mW).

::

  OPEN  routing      5 of 6 items passed, 1587 s
          fail top_layer: 62 nets above Metal5: cam_clk on TopMetal2 at 105.000 360.000 um, ...
  SIGNOFF OPEN gic (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The own checks all passed on run 019: floorplan, scan shift (8 chains of
1,568 to 1,569 flip-flops), BIST (12 of 12 macros), four-state,
electromigration at 1.25 times (worst strap 0.556, a Metal1 rail; via 0.290;
pad connection 0.505; IR 15.8 mV on VDD and 14.5 mV on VSS of 24 mV),
clock-trunk current (0.129 of the limit, net33762 on Metal2), utilization
(53.84%, 97,181 cells) and signal layers (91,976 nets up to Metal5).
