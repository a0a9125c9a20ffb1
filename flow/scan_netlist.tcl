# ----------------------------------------------------------------------------
# scan_netlist.tcl
# Final netlist for the scan shift simulation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] backend.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/$design.odb"}]
set output   [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks/scan"}]
read_db $database
set block [ord::get_db_block]

# Cells without logic stay out of the netlist, so that the bench needs no model for them
set physical_patterns {
  sg13g2_fill_*  sg13g2_decap_*  sg13g2_antennanp  sg13g2_Filler*  sg13g2_Corner
  sg13g2_IOPadVdd  sg13g2_IOPadVss  sg13g2_IOPadIOVdd  sg13g2_IOPadIOVss  bondpad_*
}
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}

file mkdir $output
write_verilog -remove_cells $physical_cells $output/$design.v

# ----------------------------------------------------------------------------
# Chains traced through the database
# ----------------------------------------------------------------------------

# Each step follows a chain net through buffers, hold buffers included, to the
# next scan data pin or lockup latch
proc next_element {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 60 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
          return [list flop $inst]
        }
        if {$master eq $::lockup_latch && $pin eq "D"} {
          return [list latch $inst]
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set frontier $further
  }
  return {}
}

set scan_in_cell {u_pads_d1.g_data\[%d\].u_data.g_30ma.u_cell}
set chain_file   [open $output/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops   0
  set latches 0
  set pad [$block findInst [format $scan_in_cell $chain]]
  if {$pad ne "NULL"} {
    set net [[$pad findITerm p2c] getNet]
    while {$net ne "NULL" && $flops + $latches < 100000} {
      set next [next_element $net]
      if {$next eq ""} {
        break
      }
      lassign $next kind inst
      if {$kind eq "flop"} {
        incr flops
      } else {
        incr latches
      }
      set net [[$inst findITerm Q] getNet]
    }
  }
  puts $chain_file [format "%d %6d %3d" $chain $flops $latches]
}
close $chain_file

# ----------------------------------------------------------------------------
# Scan cells of the database
# ----------------------------------------------------------------------------

set scan_flops 0
set lockups    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {$master eq $lockup_latch} {
    incr lockups
  }
}
set out [open $output/scan_cells.txt w]
puts $out "scan_flops $scan_flops"
puts $out "lockups    $lockups"
close $out
puts "scan_netlist: $scan_flops scan flops and $lockups lockup latches in $database"
puts [exec cat $output/chains.txt]
