# Top power grid

set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate to the 5 nm manufacturing grid
proc grid {microns} {
  set step [dbu 0.005]
  return [expr {$step * round($microns / [microns $step])}]
}

proc strap {net layer x0 y0 x1 y1} {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [grid $x0] [grid $y0] [grid $x1] [grid $y1] STRIPE
}

proc overlaps {x0 x1 segments clearance} {
  foreach {left right} $segments {
    if {$x1 + $clearance > $left && $x0 - $clearance < $right} {
      return 1
    }
  }
  return 0
}

# Connect supplies: VDD for the top's cells and the FIFO SRAM, VDD_ACQ for the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD_ACQ -inst_pattern {u_fold.*} -pin_pattern {^VDD_ACQ$} -power
global_connect

# Read the floorplan back
set die_w [microns [[$block getDieArea] xMax]]
set die_h [microns [[$block getDieArea] yMax]]
set part_w [microns [[[ord::get_db] findMaster fold_part] getWidth]]
set part_h [microns [[[ord::get_db] findMaster fold_part] getHeight]]
set spine_y0 $part_h
set spine_y1 [expr {$part_h + $::env(SPINE_HEIGHT)}]
set channel_x0 $part_w
set channel_x1 [expr {$part_w + $::env(CHANNEL_WIDTH)}]
set band_x0 [expr {2 * $part_w + $::env(CHANNEL_WIDTH)}]
set keepout $::env(KEEPOUT_SIZE)

# Strap sizes in um. The TopMetal2 straps over a partition sit on its own
# TopMetal1 straps of the same net and alone carry the north row's current.
set part_strap 8
set crosser 8
set overlap 12
set bus 30
set trunk 30
set vdd_strap 7
set vdd_segment 110
set spine_strap 15
set spine_pairs 4
# TopMetal2 lines of which one is wider than 5 um and that run side by side
# for more than 50 um need 5 um between them (the kit's rule TM2.bR), so every
# clearance between TopMetal2 straps is 5 um
set gap 5
set wide_spacing 5

# Collect each partition's supply straps in die coordinates
set part_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fold_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $tm1} {
        lappend part_straps [list [$net getName] [$inst getName] \
          [microns [$rect xMin]] [microns [$rect xMax]] [microns [$rect yMin]] [microns [$rect yMax]]]
      }
    }
  }
}
puts "PDN: [llength $part_straps] partition supply straps on TopMetal1"

# Cross the spine on TopMetal1 under every partition strap. TopMetal2 runs
# east to west in the spine, so the north-south current changes layer here.
set crossers {}
foreach entry $part_straps {
  lassign $entry net inst x0 x1
  set centre [expr {($x0 + $x1) / 2.0}]
  if {"$net $centre" ni $crossers} {
    lappend crossers "$net $centre"
    strap $net TopMetal1 [expr {$centre - $crosser / 2.0}] $spine_y0 [expr {$centre + $crosser / 2.0}] $spine_y1
  }
}

# Run TopMetal1 trunks down both channels. They narrow to the channel's
# edges across the spine, so that a pair of cell straps fits between them
# where the partition pins meet and the cells are densest.
set channel_mid [expr {($channel_x0 + $channel_x1) / 2.0}]
set channel_trunks [list \
  VDD_ACQ [expr {$channel_x0 + 2}] [expr {$channel_mid - 1}] \
  VSS [expr {$channel_mid + 1}] [expr {$channel_x1 - 2}]]
foreach {net left right} $channel_trunks {
  strap $net TopMetal1 $left 0 $right $spine_y0
  strap $net TopMetal1 $left $spine_y1 $right $die_h
}
strap VDD_ACQ TopMetal1 [expr {$channel_x0 + 2}] $spine_y0 [expr {$channel_x0 + 8}] $spine_y1
strap VSS TopMetal1 [expr {$channel_x1 - 8}] $spine_y0 [expr {$channel_x1 - 2}] $spine_y1

# Run TopMetal1 trunks down the east band, above the keep-out
set band_acq_x0 [expr {$band_x0 + 2}]
set band_vss_x0 [expr {$band_acq_x0 + $trunk + $gap}]
set band_vdd_x0 [expr {$die_w - 2 - $trunk}]
set band_bottom [expr {$keepout + $gap}]
foreach {net left} [list VDD_ACQ $band_acq_x0 VSS $band_vss_x0 VDD $band_vdd_x0] {
  strap $net TopMetal1 $left $band_bottom [expr {$left + $trunk}] $die_h
}

# Keep the cell grid off the partitions and the channels for now
set fences {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fold_part"} {
    set box [$inst getBBox]
    lappend fences [odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend fences [odb::dbObstruction_create $block $tm1 [dbu $channel_x0] 0 [dbu $channel_x1] [dbu $spine_y0]]
lappend fences [odb::dbObstruction_create $block $tm1 [dbu $channel_x0] [dbu $spine_y1] [dbu $channel_x1] [dbu $die_h]]

# Find where the cell straps clear the crossers of both columns. The
# columns are mirror images, so their straps fall at different phases.
set first [lindex $part_straps 0 1]
set edges [lsort -real [lmap entry $part_straps {
  if {[lindex $entry 0] ne "VDD_ACQ" || [lindex $entry 1] ne $first} continue
  lindex $entry 2
}]]
set cell_pitch [expr {round(([lindex $edges 1] - [lindex $edges 0]) * 1000) / 1000.0}]
set cell_strap 4
set clearance [expr {$crosser / 2.0 + 1.64 + $cell_strap / 2.0}]
set candidates {}
for {set step 0} {$step * 0.2 < $cell_pitch} {incr step} {
  set x [expr {$step * 0.2}]
  set margin $cell_pitch
  foreach entry $crossers {
    set distance [expr {fmod(abs($x - [lindex $entry 1]), $cell_pitch)}]
    set margin [expr {min($margin, $distance, $cell_pitch - $distance)}]
  }
  if {$margin >= $clearance} {
    lappend candidates [list $x $margin]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set vdd_offset [lindex $candidates 0 0]
set vss_offset ""
foreach candidate $candidates {
  set distance [expr {fmod(abs([lindex $candidate 0] - $vdd_offset), $cell_pitch)}]
  if {min($distance, $cell_pitch - $distance) >= $cell_strap + 1.64} {
    set vss_offset [lindex $candidate 0]
    break
  }
}
if {$vss_offset eq ""} {
  error "No room for the cell straps between the crossers"
}
puts "PDN: cell straps every $cell_pitch um, VDD at $vdd_offset and VSS at $vss_offset um"

# Build rails and TopMetal1 straps for the top's cells, and Metal5 over the FIFO SRAM
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $cell_strap -pitch $cell_pitch -offset $vdd_offset -nets VDD -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width $cell_strap -pitch $cell_pitch -offset $vss_offset -nets VSS -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width $cell_strap -pitch $cell_pitch -number_of_straps 1 \
  -offset [expr {$channel_mid - 2.82}] -nets VDD -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width $cell_strap -pitch $cell_pitch -number_of_straps 1 \
  -offset [expr {$channel_mid + 2.82}] -nets VSS -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

define_pdn_grid -macro -name fifo_ram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid fifo_ram -layer Metal5 -width 2.2 -pitch 20 -offset 5
add_pdn_connect -grid fifo_ram -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_ram -layers {Metal5 TopMetal1}

# The rails cross the TopMetal1 crossers too; pdngen finds no via there and
# needs none, since the cell straps feed the rails
suppress_message PDN 110
pdngen -dont_add_pins
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# Leave nothing for the flow's own pdngen call after this script
pdngen -reset

# Place four VDD feeds over the north row and use the band trunk as the fifth
set vdd_segments {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fold_part" && [microns [[$inst getBBox] yMin]] > $spine_y1 - 1} {
    set part_x0 [microns [[$inst getBBox] xMin]]
    foreach share {0.33 0.67} {
      set centre [expr {$part_x0 + $share * $part_w}]
      lappend vdd_segments [expr {$centre - $vdd_segment / 2.0}] [expr {$centre + $vdd_segment / 2.0}]
    }
  }
}
set vdd_segments [lsort -real $vdd_segments]
lappend vdd_segments $band_vdd_x0 [expr {$band_vdd_x0 + $trunk}]

# Lay TopMetal2 straps over every partition strap, reaching into the spine
# and stopping short of any edge bus of another net.
set edge_stop [expr {$die_h - $bus - $gap}]
foreach entry $part_straps {
  lassign $entry net inst x0 x1 y0 y1
  set centre [expr {($x0 + $x1) / 2.0}]
  if {$y1 <= $spine_y0 + 1} {
    set bottom [expr {$net eq "VDD_ACQ" ? 0 : $bus + $gap}]
    set top [expr {$spine_y0 + $overlap}]
  } else {
    set bottom [expr {$spine_y1 - $overlap}]
    set clear [expr {![overlaps [expr {$centre - $part_strap / 2.0}] [expr {$centre + $part_strap / 2.0}] \
      $vdd_segments $gap]}]
    set top [expr {$net eq "VSS" && $clear ? $die_h : $edge_stop}]
  }
  strap $net TopMetal2 [expr {$centre - $part_strap / 2.0}] $bottom [expr {$centre + $part_strap / 2.0}] $top
}

# Stack TopMetal2 on the channel trunks. The TopMetal1 trunks stand 2 um
# apart; on TopMetal2 each gives way by 1.5 um at the centre, for 5 um.
set channel_tm2 [list \
  VDD_ACQ [expr {$channel_x0 + 2}] [expr {$channel_mid - $wide_spacing / 2.0}] \
  VSS [expr {$channel_mid + $wide_spacing / 2.0}] [expr {$channel_x1 - 2}]]
foreach {net left right} $channel_tm2 {
  set south_bottom [expr {$net eq "VDD_ACQ" ? 0 : $bus + $gap}]
  set north_top [expr {$net eq "VSS" ? $die_h : $edge_stop}]
  strap $net TopMetal2 $left $south_bottom $right [expr {$spine_y0 + $overlap}]
  strap $net TopMetal2 $left [expr {$spine_y1 - $overlap}] $right $north_top
}

# Stack TopMetal2 on the band trunks outside the spine
foreach {net left top} [list VDD_ACQ $band_acq_x0 $edge_stop VSS $band_vss_x0 $die_h VDD $band_vdd_x0 $die_h] {
  strap $net TopMetal2 $left $band_bottom [expr {$left + $trunk}] [expr {$spine_y0 + $overlap}]
  strap $net TopMetal2 $left [expr {$spine_y1 - $overlap}] [expr {$left + $trunk}] $top
}

# Join the band's VDD_ACQ trunk to the south bus through the strip beside the
# keep-out. The strip stops below the band's VSS trunk, and the VDD_ACQ trunk
# reaches down into it.
set strip_x1 [expr {$die_w - $keepout - 2}]
strap VDD_ACQ TopMetal2 $band_acq_x0 0 [expr {$band_acq_x0 + $trunk}] $band_bottom

# Fill the rest of the strip with straps of at most 30 um, since wider TopMetal2 needs slits
set strip_x0 [expr {$band_acq_x0 + $trunk + $gap}]
set strip_count [expr {int(ceil(($strip_x1 - $strip_x0 + $gap) / ($trunk + $gap)))}]
if {$strip_count > 0} {
  set strip_width [expr {($strip_x1 - $strip_x0 - ($strip_count - 1) * $gap) / $strip_count}]
  for {set index 0} {$index < $strip_count} {incr index} {
    set left [expr {$strip_x0 + $index * ($strip_width + $gap)}]
    strap VDD_ACQ TopMetal2 $left 0 [expr {$left + $strip_width}] [expr {$band_bottom - $gap}]
  }
  puts "PDN: [format %d $strip_count] VDD_ACQ straps of [format %.2f $strip_width] um beside the keep-out"
}

# Run VDD and VSS east to west along the spine on TopMetal2, VDD on top
set zone_top [expr {$spine_y1 - $overlap - $gap}]
set zone_bottom [expr {$spine_y0 + $overlap + $gap}]
set pitch [expr {($zone_top - $zone_bottom - $spine_strap) / (2.0 * $spine_pairs - 1)}]
for {set index 0} {$index < 2 * $spine_pairs} {incr index} {
  set top [expr {$zone_top - $index * $pitch}]
  strap [expr {$index % 2 ? "VSS" : "VDD"}] TopMetal2 0 [expr {$top - $spine_strap}] $die_w $top
}

# Bring VDD down from each north feed through the gaps between partition
# straps to the top spine strap, 5 um clear of the partition straps beside it
set centres {}
foreach entry $part_straps {
  if {[lindex $entry 4] >= $spine_y1} {
    lappend centres [expr {([lindex $entry 2] + [lindex $entry 3]) / 2.0}]
  }
}
set centres [lsort -real -unique $centres]
set vdd_straps 0
foreach {left right} [lrange $vdd_segments 0 end-2] {
  strap VDD TopMetal2 $left [expr {$die_h - $bus}] $right $die_h
  foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
    set centre [expr {($west + $east) / 2.0}]
    set room [expr {$east - $west - $part_strap - 2 * $wide_spacing}]
    if {$room >= $vdd_strap && $centre - $vdd_strap / 2.0 > $left && $centre + $vdd_strap / 2.0 < $right} {
      strap VDD TopMetal2 [expr {$centre - $vdd_strap / 2.0}] [expr {$zone_top - $spine_strap}] \
        [expr {$centre + $vdd_strap / 2.0}] $die_h
      incr vdd_straps
    }
  }
}
puts "PDN: $vdd_straps VDD straps over the north row"

# Lay the VDD_ACQ bus along the south edge, and the VSS bus along the north
# edge between the VDD feeds
strap VDD_ACQ TopMetal2 0 0 $strip_x1 $bus
set vss_segments [list 0]
foreach {left right} [lrange $vdd_segments 0 end-2] {
  lappend vss_segments [expr {$left - $gap}] [expr {$right + $gap}]
}
lappend vss_segments [expr {$band_vss_x0 + $trunk}]
foreach {left right} $vss_segments {
  strap VSS TopMetal2 $left [expr {$die_h - $bus}] $right $die_h
}

# Via TopMetal1 to TopMetal2 wherever straps of one net overlap
proc top_via {rows columns} {
  set block [ord::get_db_block]
  set name "TopVia2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize [dbu 0.9]
  $params setYCutSize [dbu 0.9]
  $params setXCutSpacing [dbu 1.06]
  $params setYCutSpacing [dbu 1.06]
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter [dbu 0.5]
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Cut positions along one side of an overlap, as the first cut's lower edge and the count.
# Each cut keeps 0.5 um of both metals round it, and the array is centred on the 5 nm grid.
proc cut_span {low high} {
  set step [dbu 0.005]
  set pitch [dbu 1.96]
  set cut [dbu 0.9]
  set low [expr {$low + [dbu 0.5]}]
  set high [expr {$high - [dbu 0.5]}]
  for {set count [expr {($high - $low + $pitch - $cut) / $pitch}]} {$count > 0} {incr count -1} {
    set extent [expr {$count * $pitch - ($pitch - $cut)}]
    set start [expr {$low + ($high - $low - $extent) / 2}]
    set start [expr {$step * (($start + $step - 1) / $step)}]
    if {$start + $extent > $high} {
      set start [expr {$step * (($low + $step - 1) / $step)}]
    }
    if {$start + $extent <= $high} {
      return [list $start $count]
    }
  }
  return {0 0}
}

# Via TopMetal1 to TopMetal2 over every overlap of one net. Where two overlaps meet, as where
# a crossing strap lies over two straps of the other layer, the larger keeps its cuts and the
# smaller loses those closer than the cut spacing, so that arrays never lie over each other.
proc connect_top_layers {net_name part_straps} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pitch [dbu 1.96]
  set lower {}
  set upper {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        TopMetal1 { lappend lower $rect }
        TopMetal2 { lappend upper $rect }
      }
    }
  }
  foreach entry $part_straps {
    lassign $entry name inst x0 x1 y0 y1
    if {$name eq $net_name} {
      lappend lower [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
  }

  # Find the overlaps, largest first
  set overlaps {}
  foreach top $upper {
    lassign $top tx0 ty0 tx1 ty1
    foreach bottom $lower {
      lassign $bottom bx0 by0 bx1 by1
      set x0 [expr {max($tx0, $bx0)}]
      set x1 [expr {min($tx1, $bx1)}]
      set y0 [expr {max($ty0, $by0)}]
      set y1 [expr {min($ty1, $by1)}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend overlaps [list [expr {double($x1 - $x0) * ($y1 - $y0)}] $x0 $y0 $x1 $y1]
      }
    }
  }
  set overlaps [lsort -real -decreasing -index 0 $overlaps]

  # Lay each overlap's cuts, dropping those too close to a cut already laid
  set bucket_size [dbu 4]
  set laid [dict create]
  set wire [odb::dbSWire_create $net ROUTED]
  set arrays 0
  set cuts 0
  set dropped 0
  foreach overlap $overlaps {
    lassign $overlap area x0 y0 x1 y1
    lassign [cut_span $x0 $x1] cut_x0 columns
    lassign [cut_span $y0 $y1] cut_y0 rows
    set kept {}
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$cut_y0 + $row * $pitch}]
      set run {}
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$cut_x0 + $column * $pitch}]
        set clear 1
        set bx [expr {$x / $bucket_size}]
        set by [expr {$y / $bucket_size}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            if {![dict exists $laid [expr {$bx + $dx}],[expr {$by + $dy}]]} {
              continue
            }
            foreach other [dict get $laid [expr {$bx + $dx}],[expr {$by + $dy}]] {
              if {abs([lindex $other 0] - $x) < $pitch && abs([lindex $other 1] - $y) < $pitch} {
                set clear 0
              }
            }
          }
        }
        if {$clear} {
          lappend run $column
        } else {
          incr dropped
        }
      }
      lappend kept $run
    }

    # Record the kept cuts, then lay them as arrays of up to 20 by 20 cuts, split at gaps
    set row 0
    foreach run $kept {
      set y [expr {$cut_y0 + $row * $pitch}]
      foreach column $run {
        set x [expr {$cut_x0 + $column * $pitch}]
        dict lappend laid [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] [list $x $y]
      }
      incr row
    }
    set spans {}
    for {set row 0} {$row < $rows} {incr row} {
      set run [lindex $kept $row]
      set pieces {}
      foreach column $run {
        if {[llength $pieces] && $column == [lindex $pieces end 1] + 1 &&
            [lindex $pieces end 1] - [lindex $pieces end 0] < 19} {
          lset pieces end 1 $column
        } else {
          lappend pieces [list $column $column]
        }
      }
      lappend spans $pieces
    }
    set open [dict create]
    set blocks {}
    for {set row 0} {$row <= $rows} {incr row} {
      set next [dict create]
      set pieces {}
      if {$row < $rows} {
        set pieces [lindex $spans $row]
      }
      foreach piece $pieces {
        if {[dict exists $open $piece] && $row - [dict get $open $piece] < 20} {
          dict set next $piece [dict get $open $piece]
          dict unset open $piece
        } else {
          dict set next $piece $row
        }
      }
      dict for {piece first} $open {
        lappend blocks [list {*}$piece $first [expr {$row - 1}]]
      }
      set open $next
    }
    foreach block_cuts $blocks {
      lassign $block_cuts c0 c1 r0 r1
      set columns_of [expr {$c1 - $c0 + 1}]
      set rows_of [expr {$r1 - $r0 + 1}]
      set x [expr {$cut_x0 + $c0 * $pitch + ($columns_of * $pitch - [dbu 1.06]) / 2}]
      set y [expr {$cut_y0 + $r0 * $pitch + ($rows_of * $pitch - [dbu 1.06]) / 2}]
      odb::dbSBox_create $wire [top_via $rows_of $columns_of] $x $y STRIPE
      incr arrays
      incr cuts [expr {$columns_of * $rows_of}]
    }
  }
  puts "PDN: [llength $overlaps] overlaps on $net_name, $arrays TopVia2 arrays of $cuts cuts, $dropped cuts left out beside others"
}

foreach net {VDD VSS VDD_ACQ} {
  connect_top_layers $net $part_straps
}

# Add five taps per net on TopMetal2 at the die edge
proc add_taps {net_name kind centres y0 y1 width} {
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach centre $centres {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
      [grid [expr {$centre - $width / 2.0}]] [grid $y0] [grid [expr {$centre + $width / 2.0}]] [grid $y1]
    $pin setPlacementStatus FIRM
  }
  puts "PDN: $net_name taps at [join [lmap centre $centres {format %.1f $centre}] {, }] um"
}

set acq_taps {}
for {set index 0} {$index < 5} {incr index} {
  lappend acq_taps [expr {($index + 0.5) * $strip_x1 / 5.0}]
}
add_taps VDD_ACQ POWER $acq_taps 0 $bus $bus
add_taps VSS GROUND [lmap {left right} $vss_segments {expr {($left + $right) / 2.0}}] [expr {$die_h - $bus}] $die_h $bus
add_taps VDD POWER [lmap {left right} $vdd_segments {expr {($left + $right) / 2.0}}] [expr {$die_h - $bus}] $die_h $bus
