# Global placement, scan stitching by placement, repair and legalisation
source flow/common.tcl
read_stage pdn

set block [ord::get_db_block]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

# Signal layers
# The router's adjustments keep Metal2 and Metal3 free enough for pin access.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Unit regions
# Each entry of UNIT_REGIONS is a name, an instance pattern and a box in um,
# and keeps that unit's cells inside its box. Other cells may share the box.
# A unit spread over the channels on both sides of a macro row leaves nets
# that must detour around the row (runs 007 and 008).
set micron [$block getDbUnitsPerMicron]
foreach {name pattern x0 y0 x1 y1} $::env(UNIT_REGIONS) {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    $group addInst $inst
    incr members
  }
  puts "region $name: $members cells"
}

source flow/macro_diodes.tcl
place_macro_input_diodes

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$::env(PLACE_ARGS)

# Scan chains
# Eight chains of equal length run from the cam_d0 pads on the west side to
# the gic_scan_out buffers in front of the rec_data muxes on the east side.
# The registers are cut into eight bands by height and each band is walked in
# columns, up one column and down the next. A synchronizer's first stage is
# followed by its own second stage, so that no chain ends on it and its
# output feeds nothing but the next stage.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc pad_of_port {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

set followers [dict create]
foreach inst $registers {
  if {![string match *stage1_q* [$inst getName]]} continue
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] registers"
  }
  dict set followers [$inst getName] [lindex $next 0]
}
set second_stages [lmap inst [dict values $followers] {$inst getName}]

set units {}
foreach inst $registers {
  if {[$inst getName] in $second_stages} continue
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  lappend units [list $x $y $members]
}

set chains $::env(SCAN_CHAINS)
set scan_outputs [get_cells u_scan_out_*.u_buf]
unset_dont_touch $scan_outputs
set total [llength $registers]
set column [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set units [lsort -integer -index 1 $units]
set band {}
set band_index 0
set counted 0
set lengths {}
foreach unit $units {
  lappend band $unit
  incr counted [llength [lindex $unit 2]]
  if {$counted >= round(double($total) * ($band_index + 1) / $chains) || $unit eq [lindex $units end]} {
    set walk {}
    foreach entry $band {
      lassign $entry x y members
      set slice [expr {$x / $column}]
      lappend walk [list $slice [expr {$slice % 2 ? -$y : $y}] $members]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]

    set net [[[pad_of_port "cam_d0\[$band_index\]"] findITerm p2c] getNet]
    set length 0
    foreach entry $walk {
      foreach inst [lindex $entry 2] {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        incr length
      }
    }
    set buffer [$block findInst "u_scan_out_$band_index.u_buf"]
    set tie [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {[llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    [$buffer findITerm A] connect $net
    lappend lengths $length

    set band {}
    incr band_index
  }
}
if {$band_index != $chains} {
  error "stitched $band_index scan chains, not $chains"
}
set_dont_touch $scan_outputs
puts "scan chains: [llength $lengths], lengths [join $lengths { }]"

# Record port registers at the east pads
# The record outputs are timed against the forwarded clock, whose own path is
# one flip-flop and a pad. Each output's register and the cells between it
# and its pad, those that drive nothing else, are moved next to the pad so
# that the data path matches that clock path. Every record pad, rec_clk's
# too, is then driven by its own buf_8, because the pad's delay into the
# 10 pF load follows the slew at its input. The buffers are left free: marked
# dont_touch, their input pins stop repair_design on the fanout of rec_clk's
# divider (RSZ-3006).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pad_side_cells {net depth} {
  set cell [driver_of $net]
  if {$cell eq "" || [[$cell getMaster] isBlock] || [string match u_scan_out_* [$cell getName]]} {
    return {}
  }
  if {[string match sg13g2_sdf* [[$cell getMaster] getName]]} {
    return [list $cell]
  }
  if {$depth == 0 || [llength [$net getITerms]] > 2} {
    return {}
  }
  set cells [list $cell]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[pad_side_cells [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}

set core [$block getCoreArea]
set record_ports [list rec_clk rec_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend record_ports "rec_data\[$bit\]"
}
foreach port $record_ports {
  set pad [pad_of_port $port]
  set box [$pad getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[$core xMax] - 20 * [$block getDbUnitsPerMicron]}]
  foreach cell [pad_side_cells [[$pad findITerm c2p] getNet] 4] {
    $cell setLocation $x $y
  }
  set name "u_pad_drive_[string trimright [regsub -all {[^a-z0-9]+} $port _] _]_"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$pad getName]/c2p"] \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name $name
}

# Repair and legalisation
estimate_parasitics -placement
repair_electrical
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
detailed_placement
check_placement -verbose

# Setup repair
# Repair is bounded in passes: the worst paths at this point need more than
# sizing and buffering, and an unbounded repair had not ended after an hour.

for {set round 0} {$round < $::env(REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
  remove_rebuffer_chains
  detailed_placement
}
rejoin_macro_input_diodes
check_placement -verbose
global_connect

# Macros lie in the core, on the manufacturing grid and apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$macro getName] lies off the manufacturing grid at [$box xMin] [$box yMin]"
  }
  foreach other $macros {
    set another [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] &&
        [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Supplies reach every cell
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage place

# Timing at placement
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
