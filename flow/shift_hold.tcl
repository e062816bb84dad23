# Hold repair in shift mode
# In test mode the camera and SPI registers take core_clk through their clock
# multiplexers, a shorter path than the core tree, and the chains cross those
# domains, so shift has hold paths that the functional mode never times.
source flow/common.tcl
set ::env(FLOW_SDC) flow/sdc/shift.sdc
read_stage cts 1

# Shift holds scan_en high, so only the chain links are timed here. Left
# free, as the other stages leave it, the functional paths between the
# clock domains would take hold buffers that this mode never needs.
set_case_analysis 1 [get_ports scan_en]

set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

# Scan inputs
# Each chain starts at a cam_d0 pad, whose net also feeds a camera register.
# The scan input needs several ns of hold delay in this mode, and placed on
# the shared net it delayed the camera's functional path by 6.6 ns (run 012,
# -3.2 ns of setup at cam_if.pixel_q[3]). The chain head's SCD pin therefore
# gets a buffer of its own first, and the hold buffers go behind it.
set block [ord::get_db_block]
set isolated 0
foreach bterm [$block getBTerms] {
  if {![string match {cam_d0\[*\]} [$bterm getName]]} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "[$bterm getName] reaches no pad"
  }
  # Follow buffers from the pad to the net that holds the chain head.
  set nets [list [[$pad findITerm p2c] getNet]]
  set found 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set scan_pins {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_pins [sta::find_pin "[$inst getName]/SCD"]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
        incr others
      } else {
        incr others
      }
    }
    if {[llength $scan_pins]} {
      set found 1
      if {$others} {
        set on_net [expr {[llength $scan_pins] > 1 ? [list -net [sta::find_net [$net getName]]] : {}}]
        insert_buffer -buffer_cell sg13g2_buf_2 {*}$on_net -load_pins $scan_pins -buffer_name scan_in_$isolated
        incr isolated
      }
    }
  }
  if {!$found} {
    error "no chain head found behind [$bterm getName]"
  }
}
puts "scan inputs given a buffer of their own: $isolated"
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_stage shift_hold
