# Diodes at the macros, global routing and antenna repair
source flow/common.tcl
read_stage shift_hold 1

set block [ord::get_db_block]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Diodes at the macros
# An SRAM's own wire behind a pin takes up to 41% of the cumulative limit
# (ANTENNAMAXAREACAR up to 82.4 against 200 in the abstracts), so every net
# into a macro input carries a diode. The data inputs have theirs from
# placement (macro_diodes.tcl); each clock input gets one here, after the
# tree, and so does every gate that a macro output drives. A diode starts on its pin, so
# that legalisation puts it on the pin's side of the macro: placed below a
# mirrored macro, whose pins face up, every input net crossed the macro
# (run 008).
source flow/macro_diodes.tcl
rejoin_macro_input_diodes
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
proc add_diode {net x y} {
  upvar diode_master master diodes count block block
  set inst [odb::dbInst_create $block $master "macro_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set fixed 0
      foreach other [$net getITerms] {
        if {[string match macro_pin_diode_* [[$other getInst] getName]]} {
          set fixed 1
        }
      }
      if {$fixed} continue
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "macro diodes: $diodes"
detailed_placement
global_connect

# Trunk rule
# Global routing drops a net's rule and starts its rounds again whenever
# overflow is left near a net with a rule (run 007 and 008 began a second
# set of rounds for cam_clk's trunk). The trunks are therefore routed
# globally without it, and get it back before detailed routing, which keeps
# double width and spacing on them.
# Each trunk keeps its rule's name in a property, for the routing stage.
set trunks 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    odb::dbStringProperty_create $net trunk_rule [$rule getName]
    $net setNonDefaultRule NULL
    incr trunks
  }
}
puts "trunk nets routed globally without their rule: $trunks"

# Global routing
# Overflow is read from the router's final congestion table, and the stage
# stops when it exceeds ROUTE_MAX_OVERFLOW, or when the table is missing.
# The congestion report file is written only when overflow is left.
utl::teeStringBegin
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(BUILD)/congestion.rpt -verbose
set text [utl::teeStringEnd]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
if {[llength $totals] == 0} {
  error "global routing printed no congestion table"
}
set overflow [lindex $totals end]
puts "global route overflow: $overflow"
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route left $overflow of overflow, above ROUTE_MAX_OVERFLOW = $::env(ROUTE_MAX_OVERFLOW)"
}

# Repair at global routing
# Optional, because repair_design alone ran for over 15 minutes here on
# run 008, whose detours over the macros left slews to mend on many nets.
# The ECO stage repairs from extracted parasitics in any case.
if {$::env(ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
  remove_rebuffer_chains
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  detailed_placement
  # Repair parts diodes from macro pins again (163 on a trial of this stage).
  rejoin_macro_input_diodes
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD)/congestion_repair.rpt
  global_connect
}

# Antennas
# Each round reroutes the repaired nets through the congested channels, which
# took over 30 minutes on run 008, so ANTENNA_ROUNDS = 0 leaves the repair out.
if {$::env(ANTENNA_ROUNDS) > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin 30
}
check_placement -verbose
write_stage groute
