# Diodes in front of the macros' inputs
# Sourced by the placement stage before global placement. Every SRAM input
# pin lies on the macro's pin edge on Metal2, and the edge faces a channel
# across the 40 um halo, where no row runs. Each input that is not a clock
# gets a diode fixed in one of the three rows nearest to the pin edge,
# in line with its pin as far as the diodes before it leave room, so that
# a short run of low metal can join the two. Placed at global routing among
# the channel's placed cells, each diode went where legalisation found room,
# and on the routed wires of af9c933 the kit's rule, which counts a diode
# only from the metal that joins it, found ls3_lo's A_BIST_ADDR[7] at 245
# on Metal3 against 200. The macros' clock pins take their diodes at global
# routing, after the tree is built.
proc place_macro_input_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set diode_width [$master getWidth]
  set rows [$block getRows]
  # Occupied site ranges per row, as lists of {x0 x1}
  set taken [dict create]
  set count 0
  set displaced 0
  set worst 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    # In the master's frame the pins lie on the bottom edge; mirrored (MX)
    # macros face up.
    set faces_up [expr {[$macro getOrient] eq "MX"}]
    set edge [expr {$faces_up ? [$box yMax] : [$box yMin]}]
    set pins {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    # The three rows nearest to the edge on the pin side, which span the macro
    set near {}
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} continue
      if {$faces_up && [$rbox yMin] >= $edge} {
        lappend near [list [expr {[$rbox yMin] - $edge}] $row]
      } elseif {!$faces_up && [$rbox yMax] <= $edge} {
        lappend near [list [expr {$edge - [$rbox yMax]}] $row]
      }
    }
    set near [lrange [lsort -integer -index 0 $near] 0 2]
    if {[llength $near] < 3} {
      error "macro [$macro getName]: [llength $near] rows span its pin edge, not 3"
    }
    foreach entry $pins {
      lassign $entry px iterm
      set best ""
      foreach candidate $near {
        lassign $candidate distance row
        set rbox [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$rbox xMin]
        set want [expr {$origin + $site * round(($px - $diode_width / 2.0 - $origin) / double($site))}]
        set used [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
        # Nearest free position to the pin, searched outwards by sites
        for {set step 0} {$step < 200} {incr step} {
          set found_x ""
          foreach x [list [expr {$want + $step * $site}] [expr {$want - $step * $site}]] {
            if {$x < $origin || $x + $diode_width > [$rbox xMax]} continue
            set clear 1
            foreach span $used {
              if {$x < [lindex $span 1] && [lindex $span 0] < $x + $diode_width} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set found_x $x
              break
            }
          }
          if {$found_x ne ""} break
        }
        if {$found_x eq ""} continue
        set shift [expr {abs($found_x - $want)}]
        if {$best eq "" || $shift < [lindex $best 0]} {
          set best [list $shift $row $found_x]
        }
        # A free place in line with the pin ends the search
        if {$shift == 0} break
      }
      if {$best eq ""} {
        error "no row in front of [$macro getName] holds a diode for [[$iterm getMTerm] getName]"
      }
      lassign $best shift row x
      dict lappend taken $row [list $x [expr {$x + $diode_width}]]
      set inst [odb::dbInst_create $block $master "macro_pin_diode_$count"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      [$inst findITerm A] connect [$iterm getNet]
      odb::dbStringProperty_create $inst macro_pin "[$macro getName]/[[$iterm getMTerm] getName]"
      incr count
      if {$shift > 0} {
        incr displaced
      }
      set worst [expr {max($worst, $shift)}]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  puts "macro input diodes: $count fixed in front of their pins, $displaced off line, at most [expr {$worst / double($micron)}] um"
}

# Repair after the diodes are placed can part a diode from its pin. On run
# 025's final database 1,574 of the 3,472 macro data inputs had their diode
# on their net; the others had lost it to repair's buffers, or to the tie
# cells that repair_tie_fanout gave the diodes on tied pins, and global
# routing had given them a diode among the channel's cells instead. Each
# diode keeps its pin in the property macro_pin and goes back to that pin's
# net, at the end of placement and again before global routing, and a cell
# left driving nothing is removed.
proc rejoin_macro_input_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match macro_pin_diode_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master ne $::env(ANTENNA_DIODE)} continue
    set property [odb::dbStringProperty_find $inst macro_pin]
    if {$property eq "NULL"} {
      error "diode [$inst getName] has no macro_pin property"
    }
    set pin [$property getValue]
    set slash [string last / $pin]
    set macro [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$macro eq "NULL"} {
      error "diode [$inst getName]: no macro for $pin"
    }
    set iterm [$macro findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set anode [$inst findITerm A]
    if {$net ne "NULL" && [$anode getNet] ne $net} {
      $anode disconnect
      $anode connect $net
      incr moved
    }
  }
  # Tie cells, buffers and inverters that now drive nothing go, until none
  # is left: repair had given some diodes a buffer of their own.
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] &&
          ![string match sg13g2_inv_* $master]} continue
      if {[$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        # An output left unconnected on purpose (the tree's dummy loads) stays.
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          lappend dead [list $inst $net]
        }
      }
    }
    if {![llength $dead]} break
    foreach entry $dead {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "macro input diodes: $moved back on their pins' nets, $removed cells without a load removed"
}
