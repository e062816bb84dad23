# Shift-mode ECO: hold repair in shift mode on the functional ECO's routed
# database. The final stage then checks the functional mode again.
# The functional ECO times one mode. In shift mode the camera and SPI
# registers take core_clk through their clock multiplexers, so chain links
# that leave those domains have hold paths that the functional mode never
# times; on run 012 they missed hold by up to 0.21 ns after routing.
source flow/common.tcl
source flow/eco_procs.tcl
set ::env(ECO_NAME) shift_eco
set ::env(FLOW_SDC) flow/sdc/shift.sdc
read_stage eco 1
set_case_analysis 1 [get_ports scan_en]

# Diodes of this stage are numbered on from the ECO stage's, whose names
# they would otherwise repeat (dbInst_create then returns NULL; run 013).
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
read_routed_parasitics eco

# Nets driven by the pads stay as they are: the scan inputs' pad nets also
# feed the camera registers, whose functional setup a hold buffer there
# would cost (cam_if.pixel_q[0], behind cam_d0[0], read -0.44 ns after
# run 013's shift-mode repair). Each chain head's SCD has its own buffer
# behind the pad net (shift_hold.tcl), where hold repair can add delay.
set pad_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} continue
  set iterm [$inst findITerm p2c]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend pad_nets [[$iterm getNet] getName]
  }
}
set_dont_touch [get_nets $pad_nets]
puts "pad nets kept: [llength $pad_nets]"

# Scan links under the margin after repair
# Links that launch on one clock tree and capture on another in shift mode
# need more delay than repair builds from buf_2 cells: on run 016 the SPI
# register rd_addr_q[4] reached irq_enable_q[3]'s SCD through seven such
# buffers of 40 ps, 0.6 ns before its capture clock at the fast corner, and
# the repair stopped there (RSZ-0064). Each SCD pin still under the margin
# gets a delay cell in front of it, in up to SHIFT_DELAY_ROUNDS rounds. SCD
# paths are flip-flop to flip-flop, with several ns of setup slack in every
# mode.
proc delay_scan_links {} {
  set count 0
  for {set round 1} {$round <= $::env(SHIFT_DELAY_ROUNDS)} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(SHIFT_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend pins $pin
      }
    }
    puts "scan links under the margin, round $round: [llength $pins]"
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      if {[catch {insert_buffer -buffer_cell $::env(SHIFT_DELAY_CELL) -load_pins $pin \
                    -buffer_name scan_delay_$count} message]} {
        puts "scan link [get_full_name $pin] not delayed: $message"
        continue
      }
      incr count
    }
  }
  puts "scan links delayed: $count delay cells"
}

report_worst_slack -min -digits 3
if {[sta::worst_slack_cmd min] < 0} {
  remove_fillers
  set before [instance_masters]
  global_route -start_incremental
  # Removing the fillers and starting the incremental routing leave nets
  # whose estimates repair refuses (EST-0104), so the views are read again.
  read_routed_parasitics eco
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -allow_setup_violations
  delay_scan_links
  reroute_changed $before
  antenna_rounds
  filler_placement $::env(FILL_CELLS)
  global_connect
}
unset_dont_touch [get_nets $pad_nets]
report_worst_slack -min -digits 3
write_stage shift_eco
