Full rebuild from a clean checkout
==================================

Runs 018 and 019 reused earlier stages: run 018 started from run 016's routed
database, and run 019 took run 018's final database as its closing stage. Run
020 builds everything again on a fresh machine. A clean clone of commit
528b716 ran ``make signoff RECORD=1 THREADS=8`` with an empty build folder,
from synthesis through every stage, the GDS, the sign-off command and the own
checks. It answers whether the committed scripts alone give the run-019
result.

They do. Every stage repeated run 019's figures, so the final database has
the same cells and the same timing. runs/signoff.csv came out unchanged.
``flow/picture.tcl`` on this run's final database, reduced as before, gives
runs/routed019.png pixel for pixel (ImageMagick's ``compare`` counts no
differing pixel).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures read in the log
   * - synthesis, floorplan, scan, grid
     - 1.5
     - 125,703 cells from synthesis, eight chains of 1,568 to 1,569 flip-flops
   * - placement
     - 9
     -
   * - clock trees, shift-mode hold
     - 2.5
     -
   * - global routing
     - 21
     - no overflow
   * - detailed routing
     - 20.5
     - no violation
   * - ECO (with the routed extraction)
     - 29.5
     - start at -2.041 ns setup and -0.085 ns hold, as in run 019
   * - shift-mode ECO (with extraction)
     - 33.5
     -
   * - closing stage (with extraction)
     - 28.5
     -
   * - final stage (with extraction)
     - 26.5
     - 21 weak buffers swapped, -0.173 to +0.062 ns setup, hold +0.084 ns
   * - final reports and GDS
     - 33
     -
   * - sign-off command
     - 41
     - SIGNOFF OPEN
   * - own checks
     - 15
     - all pass

The whole run took 4 hours 22 minutes at 8 threads, on cores of its own.

Sign-off
--------

The command ended SIGNOFF OPEN with 28 checks passed and routing open on its
'tool:' row only. The record check is not applicable in a ``RECORD=1`` run,
which writes the figures instead of comparing them, so 28 here and 29 in the
repeated run-019 sign-off are the same result.

::

  OPEN  routing      5 of 6 items passed, 739 s
  PASS  gatesim      24 of 24 items passed, 748 s
  PASS  power        5 of 5 items passed, 748 s
  PASS  ir           2 of 2 items passed, 1015 s
  SIGNOFF OPEN gic (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - setup, func, slow (ns)
     - +0.063
     - +0.063 (0.062746)
   * - hold, worst (ns)
     - +0.086
     - +0.086 (0.086458)
   * - clock-pin slew (ps)
     - 98
     - 98
   * - power (mW)
     - 155.09
     - 155.09
   * - static IR drop
     - 1.06%
     - 1.06%
   * - placed cells
     - 97,181
     - 97,181
   * - wire length (m)
     - 7.045
     - 7.045

The own checks passed with run 019's figures: floorplan, scan shift (8 chains
of 1,568 to 1,569 flip-flops), BIST (12 of 12 macros), four-state,
electromigration at 1.25 times (worst strap 0.556, a Metal1 rail of VDD; via
0.290; pad connection 0.505; IR 15.83 mV on VDD and 14.45 mV on VSS of
24 mV), clock-trunk current (0.129, core_clk's trunk on Metal2), utilization
(53.84%) and signal layers (91,976 nets up to Metal5).

Hand-off views
--------------

``make handoff`` was added after this run and ran on its build in one
minute: the LEF abstract, timing models and SPEF at the three corners, the
three modes' SDC, the netlist, the GDS and the power report (155.09 mW,
internal 120.06, switching 35.01, leakage 0.03). The first version copied
``bist.sdc`` with its ``source flow/sdc/func.sdc`` line, which does not resolve
outside the repository, so the copies now carry the functional constraints
inline and the target fails if a ``source`` line is left. OpenSTA's model
writer gives the forwarded clock ``rec_clk`` arcs from itself, which a reader
drops with a warning, so the models lack its delay from ``core_clk``. The
integration notes said so. A later change to ``flow/handoff.tcl`` removes the
generated clock before the model is written, and on this run's final database the
three models then read without a warning and give ``rec_clk`` arcs from
``core_clk`` (at 10 pF and the slow corner, 8.68 ns rising and 8.32 ns falling).

Not checked
-----------

The run compared figures, not files: the final database and GDS were not
compared byte for byte with run 019's, whose build is gone.
