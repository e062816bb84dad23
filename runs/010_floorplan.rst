Floorplan for routability
=========================

Runs 010, 011 and 012 rework the floorplan after the overflow of runs 007 and
008. Each is ``make groute`` on a clean checkout of commit ec48df1, which sets
the core to the outline of RTL freeze (2,509.92 um), takes the line-store rows
and columns from settings and synthesizes the RTL of commit 4b068a3 for the
first time. They ran side by side on 4 threads each and differ only in two
settings.

Cause
-----

In run 008 the placed cells of each unit were summed over the bands that the
macro rows cut (placed database, cells named by unit; the flat names of
synthesis are counted as a unit of their own):

.. code-block:: text

   unit          south  ch01  gap  ch23  central  tables  (um2, rows of ls macros left out)
   segmenter         0     0  11k   92k     202k    104k
   camera FIFO     47k   86k    0     0        0       0
   line store        0   48k  19k   22k        0       0

The band between the upper line-store row and the table macros (409 um high)
was too small for the segmenter, which spilled 92,000 um2 into the upper plane
channel. Its nets to the band above then had to pass the ls2 and ls3 rows,
whose macros leave no vertical track on Metal2 to Metal4, through the three
gaps of 264 to 351 um beside the columns, which also held cells.

Changes
-------

- Core of 2,509.92 um, the outline at RTL freeze.
- The lower band 100 um above the core's edge (150 before), the two bands 80 um
  apart (120), which is two halos, so no cells lie between the macros' backs.
- Plane channels of 200 um (run 010, 011) or 250 um (012).
- Columns: 0.3 and 0.3 of the free width west of and between the columns, as
  before (run 011), or the west column on the core's west edge with 0.7 between
  the columns (010, 012), so that the region between the columns joins the band
  above and the logic area is one piece.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - plane channel
     - setup after placement (ns)
     - global routing
   * - 010
     - west edge, 0.7
     - 200 um
     - -0.86
     - stopped before it
   * - 011
     - 0.3, 0.3
     - 200 um
     - -0.07
     - 4,001 overflow after 15 rounds (8 min 26 s)
   * - 012
     - west edge, 0.7
     - 250 um
     - -0.11
     - no overflow after 6 rounds (2 min 22 s)

Setup is the slow corner in ``func`` with placement-estimated wires, as the
placement stage's last repair pass reported it. Run 010's repair ended at
-0.86 ns on the segmenter's closure registers, and it was stopped during the
tree. Run 011's overflow (3,998 in its congestion report, 2,333 of it in cells
of no capacity) lies in the lower band between x 600 and 1,500 um of the die,
where the camera FIFO (166,000 um2) filled the 264 um gap between the columns:

.. code-block:: text

   overflow per 300 um tile of the die, run 011 (rows y, columns x, um)
          600   900  1200  1500
    900     0   453   152     0
    600   274  1438   906     0
    300    10   580   185     0

Run 012
-------

The cells of run 012's placed database, summed by unit over its regions (west
and east plane columns with their channels, the middle region between them, the
gap east of the east column, the band above the line store and the table
rows):

.. code-block:: text

   unit          west   middle   east  east gap  central  tables  (um2)
   segmenter      15k    114k     11k        0     236k     91k
   camera FIFO     1k    132k     34k        0        0       0
   line store     41k     12k     43k       1k       2k       0
   depth           4k      1k      4k       2k      22k       0
   record port      0       0      0       1k      24k      6k

The segmenter lies in the band above the line store, the table rows and the
middle region, with no macro row between its parts. The tree and the hold
repair of both modes followed:

- After placement: worst setup -0.11 ns (placement-estimated, slow corner).
- After the tree and its repair: setup -0.133 ns (contact_label_q[3] to
  seen_cur_q[234], a decode whose fanout buffers and 0.43 ns of clock skew
  between launch and capture make the path), hold +0.001 ns; 844 hold buffers.
- Shift-mode hold repair: 229 endpoints, 1,816 hold buffers, hold +0.050 ns.
- Utilization of the core less the keep-out: 49.4% on the placed database,
  52.4% after the tree and hold repair (1.585 mm2 of cells and 1.586 mm2 of
  macros over 6.047 mm2), which is where the floorplan check now measures it.
- Global routing: no overflow; 21.1% of the routing resources used, against
  28.8% in run 008; 8.76 m of wire.
- Antenna repair after global routing: 348 violations, then 238 after 133
  jumpers, none after four rounds with 536 diodes and 140 jumpers in all.

Run 012 to GDS and sign-off
---------------------------

Run 012 went on with ``make route`` (commit fd6b655), then ``make final`` with
the ECO of commit 0175520 and ``make signoff`` (``signoff run`` and the own
checks) on that checkout.

- Detailed routing on 8 threads: 27,382 violations after the first
  iteration, then 4,897, 3,736, 56, 1, 1 and none after the seventh, in
  27 minutes 50 seconds. The antenna check on its wires then found 56 nets
  (59 gate pins) over the rule, which the ECO mended with 74, 19 and 2 diodes
  in three rounds; its database had no routing violation and no antenna
  violation.
- Timing on the routed wires (OpenRCX with the flow's rules, which are the
  ones sign-off uses, and the same capacitance on the nets compared): setup
  -4.9 ns before the ECO. The worst nets were two-pin nets of 300 to 650 um
  driven by single-drive gates, whose capacitance was up to 2.6 times the
  placer's estimate, while the median net matched it (0.176 fF per um of
  half-perimeter extracted against 0.173 estimated). They ran from cells in
  the 60 um strip below the lower line-store row to loads in the plane
  channels, around the macros. After the ECO, core_clk met setup by 2.23 ns
  at the slow corner in the flow's report.
- The useful skew of the ECO delayed six label-fetch clocks, which then
  missed hold by up to 0.19 ns at the slow corner.

``signoff run`` (79 minutes on 4 threads) passed design, size, bench,
coverage, mutants, sdc, constrained and exceptions. Structure, equivalence,
rtl, crossings, placement, macros, antenna, power, corners and gate-level
simulation failed only because their pending rows no longer had anything
to cover. The misses were:

- slack: setup -3.64 ns in func and bist from cam_d0 to each chain head's SCD
  pin, which the kit's Liberty checks whatever SCE holds; the cam_if pixel
  registers behind the same pads at -1.8 ns (the scan input's hold buffers
  sat on the shared pad net); rec_data outputs -0.84 ns (an inv_1 driving
  320 fF to the east pads); shift-mode hold -0.13 ns at the scan inputs.
- routing and lvs: cam_clk_core and u_core.cam_clk_int open, both trunks
  routed globally without their rule and in detail with it, with no
  violation reported; four Metal2 shorts where the trunk rule's wide wire met
  the pad cell at its pin; all 62 ports counted above Metal5, because the
  bond pads' pins are on TopMetal2.
- electrical: 497 slew and 77 capacitance misses at the slow corner, and a
  fanout of 16 on the first buffer of the SPI tree.
- clocks: clock-pin slew up to 331 ps at typical on camera-FIFO registers
  whose leaf net spans 400 um of the strip below the line store.
- grid and ir: the twelve useful-skew cells had no supply connection
  (global_connect skips dont_touch cells), so ir stopped and the own EM
  check had no current files.
- drc: Metal2 under its global 35% (M2.j), and 8 to 24 windows per metal
  under the 25% coverage of MFil.h: the fill's 4 um squares find little room
  between routed wires.
- Own checks: floorplan, scan shift, BIST, four-state simulation and
  utilization passed on the final netlist and database; the EM check failed
  for want of the IR files, and the trunk check did not start (a quoting
  error in its make rule).
