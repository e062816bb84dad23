# TopMetal2 space beside a wide line: TM2.bR of the kit's rule table, 5.0 um
# of space where at least one of two lines is wider than 5.0 um and their
# parallel run is longer than 50.0 um. The kit's deck writes this rule with
# sep() between TopMetal2 and its own wide lines, which finds no marker
# between two such lines in KLayout 0.30.8: on the core ring with its two
# 8 um loops 4 um apart it found none, where space() finds the pair. This
# deck writes the rule with space() and keeps the pairs that touch a wide
# line. Run by scripts/layout/kit_drc.py beside the kit's decks.
source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
threads(($threads || 1).to_i)
topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
pairs = lines.space(5.0.um, projection_limits(50.001.um, nil))
pairs.polygons(0.001.um).interacting(wide).output("TM2.bR",
  "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
