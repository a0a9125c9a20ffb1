# ----------------------------------------------------------------------------
# routed_repair.tcl
# Placement and wires around a repair on the routed chip
# ----------------------------------------------------------------------------

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Unchanged cells are locked while the repair's cells are legalized, so that only new and
# resized cells move and the routes of every other net stay. Unlocked, run 28's shift repair
# moved 2,676 cells to place 10 buffers. Where the locked rows leave no room, the placement is
# legalized again with every cell free.
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    if {[dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "legalize_changed: legalizing with [llength $locked] cells locked failed ($message), legalizing with all cells free"
    detailed_placement
  }
  check_placement -verbose
}

# Every net on a new, resized or moved cell loses its wires, so that the router takes it anew
proc destroy_changed_wires {snapshot} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $changed
}

# A hold buffer goes in beside the driver, and one ahead of an SRAM input then drives the
# whole route to the macro. Run 29's final repair put an sg13g2_buf_1 230 um from u_split_a's
# A_REN, which arrived with 0.791 ns of slew against the macro's 0.595 ns. Each new buffer that
# drives an SRAM input moves to 30 um from the pin, on the side of its own driver.
proc place_sram_hold_buffers {snapshot} {
  set block [ord::get_db_block]
  set near  [ord::microns_to_dbu 30]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach pin [$macro getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set buffer ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [dict exists $snapshot [$buffer getName]] || ![string match hold* [$buffer getName]]} {
        continue
      }
      set source [driver_location [$buffer findITerm A]]
      if {$source eq ""} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      lassign $source source_x source_y
      set span [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]
      if {$span <= $near} {
        continue
      }
      set x [expr {$pin_x + ($source_x - $pin_x) * $near / $span}]
      set y [expr {$pin_y + ($source_y - $pin_y) * $near / $span}]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved
    }
  }
  return $moved
}

proc driver_location {input} {
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return ""
}
