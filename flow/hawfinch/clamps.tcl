# Partition clamps

# Place every output clamp and input hold of a partition in the spine rows
# in front of its pin, and fix it there before global placement. The
# macro placer refuses fixed cells, so this runs after the rows are cut.
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h [[$row getSite] getHeight]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set taken {}
set placed 0

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "fold_part"} {
    continue
  }
  set facing_north [expr {[$part getOrient] in {R0 MY}}]
  foreach iterm [$part getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [[$iterm getNet] getITerms] {
      set clamp [$other getInst]
      if {![string match *u_and [$clamp getName]] || [$clamp getPlacementStatus] eq "FIRM"} {
        continue
      }
      set sites [expr {[[$clamp getMaster] getWidth] / $site_w}]
      set column [expr {$pin_x / $site_w}]

      # Start at the first row clear of the partition and step away from it
      if {$facing_north} {
        set index [expr {int(ceil(double($pin_y + $margin) / $row_h))}]
        set step 1
      } else {
        set index [expr {int(($pin_y - $margin) / $row_h) - 1}]
        set step -1
      }
      while 1 {
        set free 1
        for {set site 0} {$site < $sites} {incr site} {
          if {[dict exists $taken $index,[expr {$column + $site}]]} {
            set free 0
          }
        }
        if {$free} {
          break
        }
        incr index $step
      }
      for {set site 0} {$site < $sites} {incr site} {
        dict set taken $index,[expr {$column + $site}] 1
      }

      $clamp setOrient [expr {$index % 2 ? "MX" : "R0"}]
      $clamp setLocation [expr {$column * $site_w}] [expr {$index * $row_h}]
      $clamp setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "Clamps: $placed clamps and holds placed at their partition pins"

# Keep every repair step off the nets from the partitions' outputs. Such a net floats while
# VDD_ACQ is off, and the UPF names its clamp as the isolation cell, so the clamp's data input
# (and antenna diodes, which draw no current) must be its only loads: a buffer or delay cell there
# would be an always-on cell driven from the switched domain. The flag is kept in the database,
# so the tree's repair, global routing's repair and the repair rounds after routing all leave
# these nets alone and mend hold behind the clamp.
set kept 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "fold_part"} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match *u_and [[$load getInst] getName]]} {
        error "Clamps: partition output [$part getName]/[[$iterm getMTerm] getName] drives\
          [[$load getInst] getName], which is not a clamp"
      }
    }
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Clamps: $kept partition output nets kept from repair"
