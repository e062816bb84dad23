# Floorplan and scan targets on the database after the clock trees and both
# modes' hold repair (the shift_hold stage), or on CHECK_DB
# Prints one line per check and stops with an error if any fails.

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/shift_hold.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_side [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set keepout [expr {round(3.78 * ceil($::env(KEEPOUT_FRACTION) * $core_side / 3.78) * $dbu)}]
set keepout_box [list [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]]

# Utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {([$core dx] * double([$core dy]) - $keepout * double($keepout)) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set target $::env(TARGET_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= $::env(UTILIZATION_TOLERANCE)}] \
  [format "%.1f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2), target %s%% within %s" \
    $utilization [expr {$free_area / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $target $::env(UTILIZATION_TOLERANCE)]

# Keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box] && [[$inst getMaster] isCore]} {
    lappend intruders [$inst getName]
  }
  if {[[$inst getMaster] isBlock] && [overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"

set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[overlaps $shape {*}$keepout_box]} {
      incr wires
    }
  }
}
verdict keepout_wires [expr {$wires == 0}] "$wires signal wire shapes in the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 1] &&
      [$box xMax] >= [lindex $keepout_box 2] && [$box yMax] >= [lindex $keepout_box 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 1] &&
      [$box xMax] >= [lindex $keepout_box 2] && [$box yMax] >= [lindex $keepout_box 3]} {
    set hard 1
  }
}
verdict keepout_blockages [expr {$hard && [llength $missing] == 0}] \
  [format "placement blockage %s, routing obstructions missing on {%s}, side %.1f um" [expr {$hard ? "present" : "missing"}] $missing [expr {$keepout / double($dbu)}]]

# Pin sides
set sides {
  west {cam_clk cam_fval cam_lval cam_d0 cam_d1}
  south {cam_d2 cam_d3}
  east {rec_clk rec_valid rec_data}
  north {core_clk rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en spi_miso irq}
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set port [regsub {\[.*} [$bterm getName] ""]
  set expected ""
  dict for {side ports} $sides {
    if {$port in $ports} {
      set expected $side
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west $x south $y east [expr {[$die xMax] - $x}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $side ne $expected} {
    lappend wrong "[$bterm getName] on $side, not $expected"
  }
  incr counted
}
verdict pin_sides [expr {[llength $wrong] == 0 && $counted == 62}] "$counted signal ports, [llength $wrong] on a wrong side [lrange $wrong 0 3]"

# Macro orientation and facing pairs
set expected_orientation {ls0_lo MX ls0_hi R0 ls1_lo MX ls1_hi R0 ls2_lo MX ls2_hi R0 ls3_lo MX ls3_hi R0
                          dt0 MX dt1 R0 dt2 MX dt3 R0}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach leaf [dict keys $expected_orientation] {
    if {[regexp "(^|\[./\])${leaf}(\[./\]|$)" [$inst getName]]} {
      dict set macros $leaf $inst
    }
  }
}
set wrong {}
dict for {leaf orientation} $expected_orientation {
  if {![dict exists $macros $leaf]} {
    lappend wrong "$leaf missing"
    continue
  }
  set inst [dict get $macros $leaf]
  if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend wrong "$leaf [$inst getOrient] [$inst getPlacementStatus]"
  }
}
foreach {lower upper} {ls0_lo ls0_hi ls1_lo ls1_hi ls2_lo ls2_hi ls3_lo ls3_hi dt0 dt1 dt2 dt3} {
  if {![dict exists $macros $lower] || ![dict exists $macros $upper]} continue
  set low [[dict get $macros $lower] getBBox]
  set high [[dict get $macros $upper] getBBox]
  if {[$low xMin] != [$high xMin] || [$low yMax] >= [$high yMin]} {
    lappend wrong "$lower and $upper do not face each other"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] "[dict size $macros] macros, lower MX and upper R0 in facing pairs [lrange $wrong 0 3]"

set crowded {}
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
dict for {leaf macro} $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [overlaps [$inst getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      lappend crowded "[$inst getName] by $leaf"
    }
  }
}
verdict macro_halos [expr {[llength $crowded] == 0}] "[llength $crowded] cells inside a $::env(MACRO_HALO) um halo [lrange $crowded 0 2]"

# Signal routing layers
set tech [ord::get_db_tech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set bottom [[$tech findLayer Metal1] getRoutingLevel]
set top [[$tech findLayer Metal5] getRoutingLevel]
verdict routing_layers [expr {$lowest >= $bottom && $highest == $top && $::env(MAX_LAYER) eq "Metal5"}] \
  "signal levels $lowest to $highest in the database, $::env(MIN_LAYER) to $::env(MAX_LAYER) in the settings"

# Scan chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_d[fl]} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flip-flops, [llength $plain] plain registers or latches"

# Input pins on a net, looking through the buffers that repair inserted
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match u_scan_out_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set lengths {}
set problems {}
set seen [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net "NULL"
  foreach iterm [[[$block findBTerm "cam_d0\[$chain\]"] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set length 0
  set last ""
  while 1 {
    set next [lmap iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      $iterm getInst
    }]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after $length"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $seen [$last getName]]} {
      lappend problems "chain $chain loops"
      break
    }
    dict set seen [$last getName] $chain
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain breaks at [$last getName]"
      break
    }
  }
  set ends 0
  if {$net ne "NULL"} {
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getInst] getName] eq "u_scan_out_$chain.u_buf" && [[$iterm getMTerm] getName] eq "A"} {
        set ends 1
      }
    }
  }
  if {!$ends} {
    lappend problems "chain $chain does not reach u_scan_out_$chain"
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set sorted [lsort -integer $lengths]
set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
set covered [dict size $seen]
verdict scan_chains [expr {[llength $problems] == 0 && $spread <= 2 && $covered == [llength $scan_flops]}] \
  "[llength $lengths] chains of [join $lengths { }], $covered of [llength $scan_flops] flip-flops [lrange $problems 0 3]"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
