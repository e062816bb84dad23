# Final stage: weak buffers on the setup paths that still miss are sized up
# on the closing stage's routed wires, then the final database, DEF and
# netlist are written.
# The closing stage repairs with placement estimates for the nets that it
# changes, and those fall short of the routed wires on long nets: on run
# 018 its repair read +0.100 ns and its routed database -0.173 ns at
# sign-off, through two sg13g2_buf_2 fanout buffers driving 0.17 and 0.32
# pF. Here every net keeps its extracted wire: only cells are swapped, for
# the same function in a larger size, so no net changes its pins. A probe
# on run 018's final database with sign-off's slow SPEF swapped the 15
# buf_1 and buf_2 cells on its violating paths for buf_8 and read +0.012
# ns of setup, hold unchanged at +0.084 ns.
source flow/common.tcl
source flow/eco_procs.tcl
set ::env(ECO_NAME) final
read_stage close 1

# Diodes of this stage are numbered on from the earlier stages'.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_diode_(\d+)$} [$inst getName] -> number] && $number > $::eco_diodes} {
    set ::eco_diodes $number
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CTS_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
read_spef -corner slow $::env(BUILD)/close.spef
read_spef -corner fast $::env(BUILD)/close_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Weak buffers on paths under FINAL_SIZE_MARGIN of setup slack, named from
# the paths before any swap.
set weak {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::env(FINAL_SIZE_MARGIN)] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $::env(FINAL_WEAK_BUFFERS) [get_property $cell ref_name]] < 0} continue
    set name [get_full_name $cell]
    if {$name ni $weak} {
      lappend weak $name
    }
  }
}
puts "final: [llength $weak] weak buffers on setup paths under $::env(FINAL_SIZE_MARGIN) ns: $weak"

remove_fillers
set before [instance_masters]
global_route -start_incremental
foreach name $weak {
  replace_cell [get_cells $name] $::env(FINAL_SIZE_BUFFER)
}
# Macro outputs over their limit on the closing stage's wires, with the
# swapped buffers' pins, since the closing stage reroutes nets after its
# own check (eco_procs.tcl).
buffer_macro_outputs
# The swap keeps every net's extracted wire in this session.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
reroute_changed $before
antenna_rounds
filler_placement $::env(FILL_CELLS)
global_connect
write_stage final
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
check_placement -verbose
check_antennas -report_file $::env(BUILD)/final_antenna.rpt
