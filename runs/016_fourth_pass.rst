Fourth pass to GDS
==================

Run 016 takes the flow from the floorplan to a signed-off GDS with the changes
that run 015's sign-off called for. It reused run 015's synthesis (same
netlist, same stamp) and ran at 8 threads. Stages from the floorplan to the
shift-mode ECO ran on the flow of commit 65e09b5, the final stage and the GDS
on that of commit 0516e91, which changes only the final stage, its setting
``FINAL_SETUP_REPAIR`` and the fill script; a checkout of 0516e91 therefore
rebuilds the same results with ``make``. A first start on commit 687431c
stopped in placement (see below).

Causes found on run 015's databases
-----------------------------------

Each change below comes from reading run 015's databases and reports.

- **Label fetch.** The worst path runs through the label list's OR tree,
  whose single-strength gates drive nets of 400 um and more. One such net
  (``_133107_/Y`` to ``_133108_/D``, 435 um apart) read 0.203 pF at global
  routing and 0.328 pF extracted, routed mostly on Metal5. A least-squares fit
  of run 015's extracted wire capacitance to its routed length by layer
  (``scripts/fit_layer_rc.py``, 38,191 nets) gave 0.182 fF/um on Metal5,
  where the platform's estimate is 0.086; Metal2 to Metal4 fitted at or below
  the platform's values. The flow now raises Metal5 to the fitted value
  (``LAYER_CAPACITANCE``), so that placement and global routing see those
  loads.
- **ECO estimate.** The ECO's setup repair read -0.75 ns and its routed
  result was -2.08 ns. In a session that reads a SPEF, a net that loses a
  buffer has no parasitics and reads as ideal; the ECO's repair now keeps
  buffers (``-skip_buffer_removal``).
- **Slew and capacitance.** 164 slew and 46 capacitance misses at the slow
  corner: repair now aims 50% under the slew limit and 20% under the
  capacitance limit (``SLEW_MARGIN``, ``CAP_MARGIN``).
- **Record outputs.** The flow set a false path to ``rec_data`` and
  ``rec_valid``, so their core side was never repaired, and an ``inv_1``
  drove 0.2 pF in front of ``rec_data[5]``'s pad driver (-0.47 ns at
  sign-off). The flow now bounds setup to those ports with
  ``set_max_delay -ignore_clock_latency`` (13.3 ns, of which OpenSTA takes the
  7.0 ns output delay off, leaving 1.5 ns for the core side after the pad
  driver and pad) and keeps only their hold out. An internal pin as the
  bound's endpoint is refused by OpenSTA (STA-1551).
- **Open trunk nets.** run 015's ECO database had complete trunk wires; the
  shift-mode ECO's detailed routing, which had not taken them off, cut
  net32882, net32884 and net35789, each at a wire segment reduced to a single
  point (the Min_Area markers), with no violation reported. After each ECO's
  detailed route the flow now writes the block as DEF, finds nets with such a
  point segment, and routes them again (``WIRE_MEND_ROUNDS``). The check finds
  exactly those three nets on run 015's shift-mode ECO database and none on
  its ECO database; rerouting them there (one round, 0 violations) left none.
- **Metal1 rail current.** The rails were joined to the core ring as well as
  to the TopMetal1 straps, so beside the west supply pads each rail ran in
  parallel with the mesh from the ring to the first strap and carried the
  difference in drop (0.27 mA, the own check's 1.039). The rails now end at
  the core edge; on the new grid every rail piece of both nets has vias.
- **Shift-mode hold.** The shift-mode ECO ended at +0.004 ns and sign-off read
  -0.057 ns on the same link; its margin is now 0.15 ns.
- **Fill.** Strips of 1 x 4.6 um along each layer's routing direction go in
  ahead of the 1 um squares, on eight grids 0.2 um apart across the strips on
  Metal2 and Metal3 and on four grids on Metal4 and Metal5. Streamed from run
  015's final DEF with four-grid strips on every layer, the kit's density
  deck found one window under MFil.h (Metal2, 24.59%) where run 015's
  sign-off had found four on Metal2 and two on Metal3. With eight grids on
  Metal2 and Metal3, a windowed measure of the streamed GDS (800 um windows
  at a 400 um step, written for this test and not the deck) gave 25.22% on
  Metal2 and 26.48% on Metal3 at worst; the same measure gave 24.59% on the
  four-grid GDS, as the deck did.

The first start stopped in placement: ``repair_design`` on the new margins
stopped with RSZ-3006 at a net that feeds a dont_touch scan-out buffer. Those
buffers are now free while ``repair_design`` runs (it removes no buffer).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 015
     - run 016
   * - placement, buffers from repair_design
     - 10,206 in 1,613 nets
     - 11,416 in 1,936 nets
   * - placement, setup WNS (ns)
     - -0.44
     - 0.00
   * - tree, setup / hold (ns)
     - -0.50 / +0.03
     - -0.05 / +0.03
   * - global routing overflow
     - 0
     - 0
   * - global routing, setup after repair (ns)
     - 0.000
     - -0.046 (rec_data[1]'s bound)
   * - detailed routing
     - 0 violations, 7 iterations
     - 0 violations, 6 iterations, 18 minutes
   * - ECO, extracted at its start, setup / hold (ns)
     - -2.569 / +0.025
     - -1.163 / -0.109
   * - label fetch at the ECO's start (ns)
     - -1.16 to -2.57 on all eight registers
     - +0.43 to +1.34, and -0.03 on fetch_label_q[4], the only one skewed
   * - ECO, extracted after it, setup / hold (ns)
     - -2.075 / n/a
     - -0.041 / +0.050, no capacitance miss
   * - shift-mode ECO hold (ns)
     - -0.213 to +0.004
     - -0.280 to -0.061 (RSZ-0064)
   * - nets rerouted by the broken-wire check
     - none (no check)
     - shift-mode ECO: 5 (net33762, net33763, net33764, net36248,
       u_core.cam_clk_int); final stage: 3 (net33762, net36248,
       u_core.cam_clk_int); each gone after one round
   * - final stage report, func, fast corner, setup / hold (ns)
     - n/a
     - +0.953 / -0.094 (fetch_label_q[4]/D)
   * - final stage report, shift, fast corner, hold (ns)
     - n/a
     - -0.098 (record_count_q[13]/SCD)

The ECO database's remaining slew misses, read from its extraction, were the
``test_mode`` pad's output (2.56 ns against 1.2), the reset logic behind it
(3.9 ns) and the clock multiplexers' select pins (2.5 ns). ``repair_design``
leaves them alone because ``test_mode`` is under case analysis, so the final
stage repairs slew and capacitance once more with ``test_mode`` free.

At global routing hold repair stopped at -0.56 ns (RSZ-0064) on label-list
scan links whose capture clock read 1 ns late at the fast corner: a level-8
clock net of the core tree runs from a buffer south of the east line-store
macro ``ls3_hi`` to loads north of it. The ECO, on extracted wires, met hold.

In shift mode the worst link (``spi_slave.rd_addr_q[4]`` to
``regs.irq_enable_q[3]``) launches on the SPI tree and captures on the core
tree, 0.6 ns later at the fast corner, and already has seven hold buffers of
about 40 ps each. The hold repair stopped with RSZ-0064. The kit's delay cells
are in the flow's don't-use list, so the repair builds such delays from buf_2
chains; allowing the delay cells in the shift-mode repair was not tried.

Sign-off
--------

``make signoff RECORD=1`` on run 016 (commit 0516e91) took 39 minutes for the
sign-off command at 8 threads and ended SIGNOFF FAIL with 21 checks passed.
runs/signoff.csv holds its figures.

.. code-block:: text

   FAIL  parasitics / electrical / drc / lvs
         fail pending/*: nothing fails under the pending row ...: remove the row
   OPEN  slack    setup/func/slow_1p08V_125C: -0.3785 ns, contact_label_q[0]
                  to u_label_list.entry_q[296]/D; 231 of 27432 endpoints miss,
                  by 29.59 ns in all (bist the same)
                  hold/shift/slow: -0.0415 ns, cam_fifo head_q[17] to
                  g_row[50].word_q[17]/SCD; typ -0.0192; fast -0.0585 ns,
                  spi_slave.rd_addr_q[4] to regs.irq_enable_q[3]/SCD, 5 endpoints
   OPEN  clocks   slew/typ: 387.51 ps (at most 150),
                  line_store.g_plane[0].column_bytes_q[6]/CLK; 9 of 12547 pins
   OPEN  routing  top_layer: 62 nets above Metal5 (the bond-pad ports; 'tool:' row)

Parasitics, electrical, DRC (main and density decks) and LVS failed only
because their pending rows were still listed; those rows are removed. Routing
has no open net and no violation left besides the tool row. Functional and BIST
hold, the record outputs and crossings pass. Sign-off's power is 154.9 mW and
its static IR drop 1.06% on VDD and 0.96% on VSS.

The flow read -0.041 ns of setup on the ECO's extracted database; sign-off
reads -0.379 ns. Sign-off notes that the kit's extraction rules are nominal,
and takes the capacitance times 1.12 at the slow corner and 0.88 at the fast
one, where the flow's extraction takes them as they are. The worst path is
the label-list write: ``contact_label_q[0]`` drives the write data of 256
entries through a fanout tree whose last three levels are ``buf_2`` cells at
0.58 to 0.67 ns each. Setup repair by sizing only (``repair_timing -setup
-skip_buffering -skip_buffer_removal``), run in a scratch session on the final
database with sign-off's slow and fast SPEF files, read the same -0.379 ns and
crashed with signal 11 in its first pass over the 231 endpoints, after about
25 minutes.

The own checks all passed: floorplan (52.6% after the tree and hold repair),
scan shift (8 chains of 1,568 to 1,569 flip-flops), BIST on 12 of 12 macros,
four-state, utilization on the final database (53.77%), signal layers (91,794
nets up to Metal5), clock-trunk current (worst 0.127 of the limit, net33762 on
Metal2) and electromigration with IR: worst strap 0.555 (a Metal1 rail,
0.147 of 0.264 mA), worst via 0.290, worst pad connection 0.504, IR drop at
1.25 times the power 15.8 mV on VDD and 14.4 mV on VSS of 24 mV. The Metal1
rail that failed at 1.039 on run 015 is gone with the rails' joins to the ring.

CI (``.ci/run``) passed on a clean checkout of commit 0516e91 with an empty
HOME in 1,254 s (sources 422, flow 767, early 54, floorplan check 10).

Not done
--------

The flow's extraction still takes the rules' capacitance as it is, so its
last repairs see the slow corner 12% light; scaling it as sign-off does
(``adjust_rc``) and repairing setup again was not run. The shift-mode hold
repair still builds delay from ``buf_2`` cells; the kit's delay cells there
were not tried. The clock tree still runs branches across the line-store
macros, which gives the 9 clock pins over 150 ps.

Run 017
-------

Commit 360dbc3 made the two changes named above: the ECO stages read slow and
fast SPEF files scaled by 1.12 and 0.88, and the shift-mode ECO puts a
``dlygate4sd1_1`` in front of each SCD pin left under its hold margin. Run 017
ran them from run 016's routed database (8 threads). The ECO began at -2.041
ns on the scaled slow view and its repair ended at +0.001 ns. The shift-mode
ECO's repair stopped at RSZ-0064 again, and the delay cells went in front of
50, 11 and 3 scan inputs in three rounds (64 cells); it ended at +0.128 ns. The
broken-wire check rerouted 5 trunk nets after the shift-mode ECO's routing.

``signoff run signoff/gic.toml`` on run 017's GDS had not finished when this
record was written. Its timing check read setup -0.255 ns at the slow corner in
func and bist (map_q[1023] to label_list.entry_q[1853]/D, 24 endpoints, -2.47
ns in all) and hold met in every mode and corner; parasitics, electrical,
crossings and grid passed, and clocks stayed open. Its log, read afterwards,
ends after gate-level simulation (24 of 24): the end of the session stopped it
before routing, DRC and LVS, and the own checks were not run on run 017. Run 018
(018_eco_estimates.rst) follows from its reports.
