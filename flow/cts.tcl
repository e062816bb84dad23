# Clock trees, trunk rules, and repair with the tree in place
source flow/common.tcl
read_stage place

set block [ord::get_db_block]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# kept to 8 sinks. The tree is built without the builder's own rule, and the
# trunks get theirs below.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Trunk rule
# Every net from a clock pad through the clock multiplexers and single-load
# buffers to the first buffer that branches is routed at double width and
# double spacing.
set widths {}
set spacings {}
foreach layer [split $::env(CTS_TRUNK_LAYERS)] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  lappend widths $layer [expr {2 * [$tech_layer getWidth] / $micron}]
  lappend spacings $layer [expr {2 * [$tech_layer getSpacing] / $micron}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

proc trunk_nets {net} {
  set nets [list $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return $nets
  }
  set load [lindex $loads 0]
  set master [$load getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return $nets
  }
  foreach iterm [$load getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[trunk_nets [$iterm getNet]]
    }
  }
  return $nets
}

set trunks {}
foreach port $::env(CLOCK_PORTS) {
  set pad_net [[$block findBTerm $port] getNet]
  foreach iterm [$pad_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad"} continue
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    lappend trunks {*}[trunk_nets [[$pad findITerm p2c] getNet]]
  }
}
foreach net [lsort -unique $trunks] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "clock trunk: [$net getName], [llength [$net getITerms]] pins"
}

# Legalise the tree
estimate_parasitics -placement
detailed_placement

# Repair with the tree
# The SDC is read again with the tree built, as the later stages read it.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_electrical
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

write_stage cts

# Timing with the tree
estimate_parasitics -placement
report_clock_skew
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end
