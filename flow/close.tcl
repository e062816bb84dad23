# Closing stage: the functional mode checked again on the shift-mode ECO's
# database, with slew and capacitance repaired, hold and setup repaired where
# they miss. The final stage (final.tcl) then sizes from this stage's own
# extraction and writes the final database, DEF and netlist.
# The functional ECO repaired hold before its wires were routed, and the
# delay cells of the useful skew had no parasitics then: on run 013 the
# label-fetch registers missed hold by 0.17 ns at the slow corner after
# routing. The shift-mode ECO that follows it times the shift paths only.
source flow/common.tcl
source flow/eco_procs.tcl
set ::env(ECO_NAME) close
read_stage shift_eco 1

# Diodes of this stage are numbered on from the earlier ECOs'.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_diode_(\d+)$} [$inst getName] -> number] && $number > $::eco_diodes} {
    set ::eco_diodes $number
  }
}

set block [ord::get_db_block]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
read_routed_parasitics shift_eco

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {!$::env(FINAL_SETUP_REPAIR)} {
  set setup_slack 0
}
if {$::env(FLOW_SDC) ne "flow/sdc/func.sdc"} {
  error "the closing stage holds test_mode at 0 as flow/sdc/func.sdc does, and reads $::env(FLOW_SDC)"
}
# The stage always repairs slew and capacitance once more. test_mode is
# free while it does: under case analysis its net counts as a constant that
# repair leaves alone, and on run 016's ECO database the test_mode pad's
# output had 2.56 ns of slew (1.2 allowed), the reset logic behind it 3.9 ns
# and the clock multiplexers' select pins 2.5 ns, none of them repaired.
remove_fillers
set before [instance_masters]
global_route -start_incremental
# Removing the fillers and starting the incremental routing leave nets
# whose estimates repair refuses (EST-0104), so the views are read again.
read_routed_parasitics shift_eco

# Macro outputs over their limit on the routed wires (eco_procs.tcl). The
# check runs before repair, which puts estimates on the nets that it
# touches.
buffer_macro_outputs

unset_case_analysis [get_ports test_mode]
repair_electrical
set_case_analysis 0 [get_ports test_mode]
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
# Setup is repaired by sizing, cloning and load splitting only. On run
# 014 buffer removal crashed here (signal 11 in its slew estimate), and
# rebuffering stopped with RSZ-0074, building a buffer tree from global
# routes. A repair that stops all the same keeps what it changed, and the
# stage goes on to route it.
if {$setup_slack < 0} {
  if {[catch {repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering \
                -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(REPAIR_PASSES)} message]} {
    puts "setup repair stopped: $message"
  }
}

# Rerouting
# The shift-mode ECO's database holds global routes only for the nets
# rerouted since global routing, and a resized cell's nets get no new one
# in the incremental session, so after it ends every net is routed
# globally again (on run 014 detailed routing otherwise left nets open,
# DRT-0206). Only the nets whose wires were taken off are then routed in
# detail.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
puts "close: [llength $changed] cells changed, [dict size $nets] nets rerouted"
global_route -allow_congestion
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(BUILD)/close_drc.rpt -droute_end_iter $::env(ROUTE_DR_ITERATIONS) -verbose 1
set_thread_count $::env(THREADS)
mend_broken_wires
antenna_rounds
filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_stage close
