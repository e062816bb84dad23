# gic: glass inclusion classifier

`gic` is a full chip in IHP SG13G2 that serves one 1,024-pixel line-scan camera
head looking at a float-glass ribbon in four focal planes. It finds dark inclusion
cores and the distortion halos around them, labels each defect as the lines stream
past, measures it, estimates its depth from the plane in which it is sharpest, and
grades it as a bubble or a stone in one of four size classes. Each closed defect
leaves on a 16-bit record port with a forwarded half-rate clock. Thresholds and
status are reached over an SPI slave. The core runs at 115 MHz and holds twelve
SRAM macros: eight 512x64 line-store memories and four 256x32 two-port memories for
the defect table.

![routed chip, run 019](runs/routed019.png)

The picture is the routed chip of run 019 without the power grid (`flow/picture.tcl`
on its final database, reduced to 800 pixels and 64 colours with ImageMagick's
`convert`): the pad ring, the four table macros along the north edge, the west
line-store column on the core's west edge and the east column beside the record
port's strip, and the northeast keep-out. The densest wiring runs up through the
middle of the core, between the two line-store columns. Run 020's final database
gives the same picture, pixel for pixel.

## Status

The RTL is frozen at commit 0f5c54c (the one-hot label-list select). Later RTL
changes need a reason from a report, a review or a failing test. The one change
since, commit 4b068a3, drops a constant register that signoff's rtl check reported.

The design is not signed off. The flow runs from synthesis to a GDS with seal ring
and fill: clock trees, shift-mode hold repair, global routing with repair and
antenna diodes, detailed routing, a functional ECO on the routed database (`make
eco`), a shift-mode hold ECO (`make shift_eco`), a closing stage that repairs slew,
capacitance, hold and setup once more (`make close`), a final stage that sizes up
weak buffers on setup paths from the closing stage's extracted wires and writes the
final database (`make final`), and streaming (`make gds`). After each ECO routing the
flow reroutes any net whose wire the router left cut (`flow/eco_procs.tcl`). The ECO stages read the previous
stage's extracted wires scaled as sign-off scales them (capacitance times 1.12 slow,
0.88 fast), with placement estimates for the nets that they change, and the
functional ECO gives register clock pins on long tree nets a buffer of their own.

The present result is run 025 (runs/025_pad_breaks.rst): `make signoff RECORD=1` with
the flow of commit 09d5a76, which puts a 1 um I/O filler between the pads whose
contacts would break Cnt.b, spaces the core ring's TopMetal2 lines 6 um apart for
TM2.bR and fixes a diode in front of every macro data input at placement, then the two
GDS checks that c16b383 added (`make check-kit-drc`, `make check-antenna`) and `make
handoff`. Sign-off ends SIGNOFF OPEN with 28 checks passed. Setup is met at every
corner (+0.014 ns at the slow corner, the segmenter's current-line vector) and hold in
every mode and corner (+0.071 ns at worst). The eight own checks that its `make
signoff` ran pass. What stays open is routing's 'tool:' row, which counts the 62 bond-pad ports on
TopMetal2 as nets above Metal5, as its help says ports count too, while the
requirements limit only signal routing to Metal1 to Metal5; `make check-layers` stands
in and passes. The two GDS checks fail, on layout faults that sign-off does not show:
the bond pads' markers under the kit's maximal and main decks, and three gates over the
antenna limit when a diode counts only from the metal that joins it (Known issues,
below). The commits after 09d5a76 change only the GDS checks, documents and run
records, except 76e846d and 30e49b5, which put the placement diodes back on their
pins' nets after repair; run 025 did not build them, and they were run only up to
global routing in a build of their own. The earlier runs are listed in runs/README.rst, each with its record.

## Targets and results

All figures come from run 025, the build with the flow of commit 09d5a76, its sign-off
run (`make signoff RECORD=1`) and the two GDS checks run on its GDS, unless the row says
otherwise. The run records are in
runs/, and the sign-off figures in runs/signoff.csv.

| target | requirement | measured | status |
|---|---|---|---|
| bench, all twelve runs | pass on RTL | pass | met |
| line cycles | at most 1,088 | 1,035 (`bench_line_cycles`, workload run) | met |
| coverage | 90% lines and branches | 99.5% of lines, 98.8% of branches | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30 caught with one more proved equivalent, 19 of 20 control with two more proved equivalent and one set aside by the check's rule; the four survivors (17, 22, 25 and control 109) change no port in a way the specification forbids, each read and listed in the design review | met |
| cells | about 31,000 planned, ceiling 62,000 | about 59,600 logic cells (synthesis at RTL freeze, same netlist) | ceiling met, plan exceeded |
| macro area | at least 1,585,000 um2 | 1,586,000 um2 (twelve macros) | met |
| utilization | 53% of the core less the keep-out | 52.6% after the tree and hold repair (run 016), 54.22% on the final database, on the freeze outline (core 2,509.92 um) | met |
| setup at 115 MHz, slow corner | slack at least 0 | +0.014 ns (segmenter's current-line vector, func and bist); record outputs met | met |
| hold, every mode and corner | slack at least 0 | met in every mode and corner (worst +0.071 ns) | met |
| global routing | no overflow | none | met |
| detailed routing | no violation | none; no open net (sign-off's routing check) | met |
| antennas | no violation | sign-off's antenna check and `check_antennas` pass; counted on the GDS with a diode or driver only from the metal that joins it and the macros' own gates and wires included (`make check-antenna`), three gates exceed 200: 243 on Metal3 inside ls3_lo, 202 and 200 on Metal4 at two label-list gates | not met (Known issues) |
| pad abutments and core ring under the kit's main and maximal decks | clean | no Cnt.b at any pad abutment and no TM2.bR on the ring (`make check-kit-drc`, 24 pieces of the periphery); the bond pads break Pad.fR, Pad.d1R, Pad.kR and Slt.c.TM2 | not met (Known issues) |
| DRC with seal ring and fill | clean | sign-off's main and density decks clean (Metal2 fill coverage met in every 800 um window) | met by sign-off's decks |
| LVS | clean | clean | met |
| equivalence, structure, crossings, rtl | pass | pass | met |
| gate-level simulation | pass | 24 of 24 | met |
| slew, capacitance, fanout | Liberty limits | pass in every mode and corner; the closing and final stages buffer a macro output whose routed load exceeds the pin's 64 fF, and found none on run 025 | met |
| clock-pin slew | at most 150 ps | 94.7 ps at worst | met |
| IR drop at 1.25 times peak | 2% per rail | sign-off's static drop at its own power (155.9 mW): 1.11%; own check at 1.25 times: VDD 16.7 mV, VSS 14.7 mV of 24 mV | met |
| electromigration at 1.25 times peak | 60% of the LEF's DC limit | worst strap 0.977 (a VSS Metal1 rail just above the diode rows in front of ls2_lo, 0.554 on run 024; see the run record), worst via 0.289, worst pad connection 0.507 (`make check-em`) | met |
| clock-trunk current | 60% of the LEF's DC limit | worst 0.128 of the limit, core_clk's trunk on Metal2 (`make check-trunk`) | met |
| BIST on the final netlist | pass on all twelve macros | pass, 12 of 12 macros (`make check-bist`) | met |
| scan shift through eight chains | pass on the final netlist | pass, 8 chains of 1,568 to 1,569 flip-flops (`make check-scan`) | met |
| four-state simulation | no unknown control output after reset | pass (`make check-four-state`) | met |
| signal layers | Metal1 to Metal5 | pass, 93,560 nets (`make check-layers`); sign-off's top_layer item counts the bond-pad ports on TopMetal2 ('tool:' row) | met by the own check |

Timing sign-off is flat, because the chip is one level with no hardened blocks.
Sign-off leaves out the kit's extra DRC rules (`extra_rules = false`), as a release
of this size does, because with them the check took two and a half hours on this
die. The main deck and the density rules run. It reads no cut inside a pad cell and
counts an antenna's driver that only a higher metal joins, so two own checks look at
what it leaves: `make check-kit-drc` runs the kit's main deck, its maximal deck and
the project's deck for TM2.bR on the periphery (die edge to 40 um inside the pad
cells, cut into 24 pieces with the pad cells and the seal ring whole), and `make
check-antenna` runs a copy of the kit's antenna deck on the whole GDS in which a diode
or driver counts only from the metal that joins it. The kit's own TM2.bR, written with
`sep()` against its own wide lines, finds no marker between two such lines in KLayout
0.30.8, so the project's deck writes it with `space()`.

Sign-off's crossings check passes with the path from `cam_d0` to the pixel registers
listed with its reason (signoff/gic.toml): `cam_d0` is also the data input of a scan
chain, whose 40 ns bound makes it count as asynchronous.

## Known issues

These break the kit's rules or the project's limits while the sign-off command passes
them. They are misses of run 025, found by the two GDS checks on its GDS
(runs/025_pad_breaks.rst). Cnt.b at the IOVDD-IOVSS pad abutments and TM2.bR on the
core ring (gic:drc:rule/TM2.bR), which the kit's decks found on the GDS of af9c933, are
gone on run 025.

| name | rule | run 025 | cause |
|---|---|---|---|
| check-antenna: Ant.b_Metal3 at (2182.580, 1261.010) | cumulative antenna ratio at most 200 (the technology LEF), a diode or driver counted only from the metal that joins it | 243 on Metal3, a gate inside ls3_lo beside its pins `A_ADDR[6]` to `A_BIST_ADDR[7]` | by the final database 1,898 of the 3,472 macro data inputs had lost their placement diode, to repair's buffers or to the tie cells that `repair_tie_fanout` gave the diodes on tied pins, and kept only global routing's diode (for these pins 71 to 75 um from the pin edge). Commits 76e846d and 30e49b5 put each diode back on its pin's net at the end of placement and before and after global routing's repair (tried up to global routing: 2,280, 195 and 169 diodes back, and on that stage's database all 3,472 on their pins' nets); not yet built to GDS |
| check-antenna: Ant.b_Metal4 at (1691.610, 1635.700) and (1543.515, 1622.780) | the same | 202 and 200 on Metal4, inputs of `_186206_` (a22oi) and `_135577_` (a221oi) in the label list | nets without a diode, which `check_antennas`, the only check that the flow's antenna repair reads, passes |
| check-kit-drc: ihp-sg13g2 Pad.fR_M2 to Pad.fR_TM2 | Metal exit length from a pad at least 7.0 um (recommended) | 966 markers at the 82 bond pads | the flow's `bondpad_70x70` sits on the I/O cell's pad edge with no exit metal; sign-off notes Pad.fR and does not count it |
| check-kit-drc: sg13g2_maximal Pad.d1R | pad to Activ at least 11.2 um (recommended) | 105 markers; the pad opening lies 8.14 um from the I/O cells' Activ | the same placement of the bond pads |
| check-kit-drc: sg13g2_maximal Pad.kR | no TopVia2 under a pad opening (recommended) | 2,424 markers inside the bond pads | `bondpad_70x70` holds TopVia2 under its opening |
| check-kit-drc: sg13g2_maximal Slt.c.TM2 | TopMetal2 wider than 30 um needs slits | 3, at the bond pads of west, south and east slot 1 | not looked into |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `gic`, core `gic_core` |
| tb/ | self-checking top-level testbench `gic_tb` |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | generated test frames and expected records |
| flow/ | Yosys and OpenROAD scripts by stage, settings, SDC by mode |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| scripts/ | the project's own checks, GDS streaming, stage stamps |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module,
Verilator, Icarus Verilog, Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow's IHP platform files in `$FLOW_HOME/platforms/ihp-sg13g2`. Sign-off
is the installed `signoff` command, which the project needs but does not contain.

## Use

The test command, which `.ci/run` runs on a clean checkout:

```
.ci/run
```

It runs `signoff run signoff/gic.toml --only lock,design,bench,coverage,mutants`,
the flow through the clock trees and the shift-mode hold repair (`make place
shift_hold`), `signoff run signoff/gic.toml --early` on the placed database and
`make check-floorplan` on the database after the hold repair. On a clean checkout of
commit 76e846d with an empty HOME it passed in 1,245 s: sources 480 s, flow 702 s,
early 53 s, floorplan check 10 s. The one flow commit after it, 30e49b5, changes only
global routing, which CI does not reach. CI does not run the two GDS checks, which need
the final GDS.

`make signoff` builds everything from synthesis to `build/gic/final.gds` and then
runs `scripts/signoff_all`, which runs `signoff run signoff/gic.toml` (every mode at
the slow, typical and fast corners) and the project's own checks, and prints one
line for each. `make signoff RECORD=1` renews runs/signoff.csv. The stages are
`make synth floorplan scan pdn place cts shift_hold groute route eco shift_eco close final gds`,
each saving a database under `build/gic`, and each is run again when the content of
its scripts, settings or the SDC it reads changes. The own checks are `make check-floorplan
check-scan check-bist check-four-state check-em check-trunk check-utilization
check-layers check-kit-drc check-antenna`; the last two take about 20 and 30 minutes
(`CHECK_THREADS`, default 4, sets their parallel deck runs and threads). `make faults`
writes two GDS files with planted faults, on which `make check-kit-drc
KIT_DRC_GDS=build/faults/periphery.gds` (Cnt.b, TM2.bR) and `make check-antenna
ANTENNA_GDS=build/faults/antenna.gds` (683 on Metal1) fail. `make spi-paths` reports the SPI input and write-word paths on the final
database at the slow and fast corners. `make handoff`, after `make signoff`, writes the hand-off views to build/gic/handoff:
the GDS, an abstract LEF, timing models at the three corners, the netlist, SPEF at the
three corners, the three modes' SDC and a power report (see the integration notes).
`python3 -m unittest` runs the model's self-tests, and
`python3 model/gen_cases.py --check` confirms the committed cases.
