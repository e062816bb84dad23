# Timing of one mode on the placed or the final database
# The final database is timed with one corner loaded, so that the forwarded
# clock and its data take their delays from the same corner.
source flow/common.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
set corner $::env(CORNER)
read_libraries [expr {$stage eq "place" ? {slow fast} : $corner}]
read_db $::env(BUILD)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(MODE_SDC)
set_thread_count $::env(THREADS)
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # Extraction alone leaves the timing on ideal wires: on run 016 this report
  # read +0.322 ns of setup at the slow corner, and sign-off -0.379 ns. The
  # extracted values are written, scaled as sign-off scales the kit's nominal
  # rules (capacitance times 1.12 at the slow corner, 0.88 at the fast one),
  # and read back.
  set factor [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(BUILD)/report_[file rootname [file tail $::env(MODE_SDC)]]_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  report_clock_skew
}

# Unconstrained endpoints, loops and generated clocks without a source path
# stop the flow. A forwarded clock's own port counts as an endpoint in
# OpenSTA, so clock sources are left out.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set problems 0
foreach problem [sta::check_timing_cmd 0 0 0 0 1 1 1] {
  set objects [lmap name [lrange $problem 1 end] {
    if {$name in $sources} continue
    set name
  }]
  if {[llength $objects] || [llength $problem] == 1} {
    puts "[lindex $problem 0] [lrange $objects 0 20]"
    incr problems
  }
}
if {$problems} {
  error "$::env(MODE_SDC): $problems kinds of unconstrained endpoints, loops or unclocked generated clocks"
}

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner $corner -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -corner [expr {$stage eq "place" ? "fast" : $corner}] -format end -group_path_count 5
