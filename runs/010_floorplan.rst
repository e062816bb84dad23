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
