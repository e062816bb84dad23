# Fill cells and detailed routing
source flow/common.tcl
read_stage groute 1

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)

# Trunk rule again, for detailed routing
set trunks 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net trunk_rule]
  if {$property ne "NULL"} {
    assign_ndr -ndr [$property getValue] -net [$net getName]
    incr trunks
  }
}
puts "trunk nets given their rule again: $trunks"
# Fill cells
# Plain fill only, because the kit's decap cells break Metal1 spacing
# against the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Detailed routing
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $::env(BUILD)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_DR_ITERATIONS) \
  -save_guide_updates \
  -verbose 1
write_stage route
check_antennas -report_file $::env(BUILD)/route_antenna.rpt
