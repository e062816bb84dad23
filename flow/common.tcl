# Views, corners and constraints shared by the OpenROAD stages

proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint whose object is missing only warns in OpenSTA, so the read is
# captured and any such warning stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set missing [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
  if {$missing} {
    error "$sdc names $missing objects that the design does not have"
  }
}

# From the clock tree on, clocks are propagated.
proc read_stage {stage {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_libraries
  read_db $::env(BUILD)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  calibrate_layer_rc
  read_constraints $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  ignore_record_outputs
  free_scan_enable
  set_thread_count $::env(THREADS)
}

# Layer capacitance
# The platform's Metal5 capacitance (0.086 fF/um) is half of what extraction
# gives on this chip's routed wires: a least-squares fit of run 015's
# extracted wire capacitance to its routed length by layer gave 0.182 fF/um
# on Metal5, and values at or below the platform's on Metal2 to Metal4
# (scripts/fit_layer_rc.py). The long label-fetch nets run
# mostly on Metal5, and repair at global routing left them at 0.2 pF behind
# single-strength gates, 0.33 pF once extracted. Only layers whose fitted
# value lies above the platform's are raised (LAYER_CAPACITANCE, pF/um).
proc calibrate_layer_rc {} {
  foreach {layer capacitance} $::env(LAYER_CAPACITANCE) {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
}

# Record outputs in the flow
# With both corners in one session, the forwarded clock rec_clk takes its
# latency from the fast corner while its data takes the slow one, and before
# the tree its pad delay is missing, so repair would chase a setup miss of
# about 4 ns that is not there, and hold misses of the same kind. The flow's
# sessions leave these outputs' hold out, and bound their setup from the
# register's clock pin with the clock latencies left out; the stage reports
# and sign-off time them against rec_clk with one corner loaded. A false
# path for setup as well (up to run 015) left the core side to chance: an
# inv_1 drove 0.2 pF between a data register and its pad driver, and
# sign-off read -0.47 ns on rec_data[5]. OpenSTA subtracts the output delay
# from the bound, so RECORD_MAX_DELAY_NS is the 7.0 ns of output delay,
# 4.8 ns for the buf_8 pad driver and the pad into 10 pF at the slow corner
# (run 015), and 1.5 ns from the register to the driver, where run 015 took
# 2.1 to 2.5 ns. This bound is the flow's only, and not part of the
# sign-off constraints.
proc ignore_record_outputs {} {
  set_false_path -hold -to [get_ports {rec_data[*] rec_valid}]
  set_max_delay $::env(RECORD_MAX_DELAY_NS) -ignore_clock_latency -to [get_ports {rec_data[*] rec_valid}]
}

# Scan enable in the flow
# Under case analysis scan_en is a constant that repair leaves unbuffered
# (12,364 loads on one net) and the shift paths get no hold repair. The
# flow's sessions leave it free, and sign-off holds it by mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc write_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
}

# Rebuffer chains
# Repair can string long chains of rebuffer cells along a side path and then
# fail on it (one chain of 60 buffers made a 29 ns path), so after each round
# every rebuffer that drives only another rebuffer is removed again.
# remove_buffers gets the names, because with no argument it strips every
# buffer.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# Electrical repair
# Repair aims under the Liberty limits by SLEW_MARGIN and CAP_MARGIN percent:
# at the limits themselves (2.5 ns and 300 fF at the slow corner), sign-off
# found 164 slew and 46 capacitance misses on run 015, where routed wires came
# out longer than their estimates.
# The scan-out buffers are dont_touch, so that no repair removes them, and a
# net with one among its loads stopped repair_design with RSZ-3006 (run 016's
# first placement, on the margins). repair_design removes no buffer, so they
# are free while it runs.
proc repair_electrical {} {
  set scan_outputs [get_cells -quiet u_scan_out_*.u_buf]
  if {[llength $scan_outputs]} {
    unset_dont_touch $scan_outputs
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  if {[llength $scan_outputs]} {
    set_dont_touch $scan_outputs
  }
}
