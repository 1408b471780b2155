# Partition boundary diodes

# The partition's abstract carries no antenna areas, so the router's antenna check can't see
# the gates behind its inputs or judge nets that it drives. Put a diode beside every partition
# input, and beside every gate that a partition output drives, before global routing.
source $::env(BLOCK_DIR)/kept_nets.tcl
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::diodes_added 0

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "boundary_diode_$::diodes_added"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  ::with_kept_nets_open {[$inst findITerm A] connect $net}
  incr ::diodes_added
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "fold_part"} {
    continue
  }

  # Step from the partition's pin edge into the spine
  set facing_north [expr {[$part getOrient] in {R0 MY}}]
  set step [expr {$facing_north ? $row_height : -2 * $row_height}]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x [expr {$y + $step}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $part} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "Antenna: $::diodes_added diodes at the partition boundary"

# Connect and legalize them
global_connect
detailed_placement
check_placement -verbose
