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

# ECO round
# Only new and resized cells may move: the rest are locked around the
# legalisation. Every net whose pins changed loses its wires and is routed
# again incrementally.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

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
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_stage final
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
check_placement -verbose
check_antennas -report_file $::env(BUILD)/final_antenna.rpt
