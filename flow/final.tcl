# ECO on the routed database, then the final database, DEF and netlist
source flow/common.tcl
read_stage route 1

set block [ord::get_db_block]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
read_spef -corner slow $::env(BUILD)/route.spef
read_spef -corner fast $::env(BUILD)/route.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Cells before an edit, by name and master
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalise the new and resized cells, with every other cell locked, take the
# wires off each net whose pins changed, and route those nets again, first
# globally (ending the incremental session that the caller began) and then
# in detail.
proc reroute_changed {before} {
  set block [ord::get_db_block]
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
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted"
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(BUILD)/final_drc.rpt \
    -droute_end_iter $::env(ROUTE_DR_ITERATIONS) \
    -verbose 1
  set_thread_count $::env(THREADS)
}

# Antenna diodes from the routed wires
# Global routing's antenna repair sees its own guides, and the detailed
# router's wires differ: 56 nets broke the rule on run 012's routed database.
# Each gate pin that the check reports gets a diode beside its cell, on the
# pin's net. A report line that cannot be placed stops the stage.
proc add_antenna_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set pins [dict create]
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name $net]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "$report: a violation outside a pin: $line"
      }
      dict set pins [lrange $pin 0 1] [lindex $pin 2]
    }
  }
  close $file
  set count 0
  dict for {key net_name} $pins {
    lassign $key inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "$report names $inst_name and $net_name, which the database does not have"
    }
    set diode [odb::dbInst_create $block $master "eco_diode_[incr ::eco_diodes]"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  return $count
}
set ::eco_diodes 0

# ECO round
# Timing repair where the routed slack is negative, the record clock's trunk
# rule, and diodes where the routed wires break the antenna rule, all in one
# incremental routing pass.
remove_fillers
set before [instance_masters]
global_route -start_incremental
if {$setup_slack < 0 || $hold_slack < 0} {
  # Useful skew
  # The label-list read ends in a 256-way OR tree spread over the segmenter,
  # whose weak gates drive long wires that repair cannot buffer (-0.69 ns
  # after 100 passes on the first floorplan). Its capture registers start
  # paths with over 4 ns to spare, so where one of them still misses setup
  # on the routed wires, its clock pin is fed through two delay cells, about
  # 0.9 ns later at the slow corner and 0.4 ns at the fast one. Registers
  # that meet setup keep their clock.
  set skewed 0
  foreach inst [$block getInsts] {
    if {![string match $::env(SKEW_REGISTERS) [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set slack [get_property [sta::find_pin "[$inst getName]/D"] slack_max]
    puts "useful skew: [$inst getName] setup slack $slack"
    if {$slack >= 0} continue
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$inst getLocation] x y
    foreach cell $::env(SKEW_CELLS) {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "skew_${skewed}_$cell"]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block "skew_${skewed}_${cell}_net"]
      $net setSigType CLOCK
      [$delay findITerm X] connect $net
      set_dont_touch [get_cells [$delay getName]]
    }
    $clock_pin connect $net
    incr skewed
  }
  puts "useful skew: $skewed clock pins delayed"
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  }
  if {$setup_slack < 0} {
    repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
  }
}

# Forwarded clock trunk
# rec_clk runs from its divider flip-flop at the east pads through the pad
# driver to its pad. Those nets take the trunk rule as well, and lose their
# wires here to be routed again under it.
set net [[$block findBTerm rec_clk] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
    set net [[[$iterm getInst] findITerm c2p] getNet]
  }
}
set forwarded {}
while {$net ne "NULL"} {
  lappend forwarded $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential]} break
  set inputs [lmap iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  if {[llength $inputs] != 1} break
  set net [lindex $inputs 0]
}
foreach net $forwarded {
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "clock trunk: [$net getName]"
}

check_antennas -report_file $::env(BUILD)/final_antenna_routed.rpt
puts "antenna diodes, round 1: [add_antenna_diodes $::env(BUILD)/final_antenna_routed.rpt]"
reroute_changed $before

# Rerouted nets can break the rule again: further rounds of diodes.
for {set round 2} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas -report_file $::env(BUILD)/final_antenna_routed.rpt] == 0} break
  set before [instance_masters]
  global_route -start_incremental
  puts "antenna diodes, round $round: [add_antenna_diodes $::env(BUILD)/final_antenna_routed.rpt]"
  reroute_changed $before
}
filler_placement $::env(FILL_CELLS)
global_connect
write_stage final
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
check_placement -verbose
check_antennas -report_file $::env(BUILD)/final_antenna.rpt
