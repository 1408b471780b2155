# Top scan chains

set block [ord::get_db_block]
set chain_count 4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_first {inst} {
  return [string match {*sync_stage1*} [$inst getName]]
}

# Sort the top's own scan flops by clock domain
set domain_of {}
foreach clock {clk_core clk_ro hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set members {clk_core {} clk_ro {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  if {![dict exists $domain_of [$inst getName]]} {
    error "Scan: [$inst getName] is on no functional clock"
  }
  dict lappend members [dict get $domain_of [$inst getName]] [list $inst {*}[centre $inst]]
}
set total 0
foreach clock {clk_core clk_ro hclk} {
  set count [llength [dict get $members $clock]]
  incr total $count
  puts "Scan: $count scan flops on $clock"
}

# Order flops through columns of 20 um, up one column and down the next
proc serpentine {flops west_to_east} {
  set width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$west_to_east} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    lappend order {*}[expr {$upward ? $column : [lreverse $column]}]
    set upward [expr {!$upward}]
  }
  return $order
}

# Order a chain's share of the die as a loop that starts and ends at its west side, since
# the scan pins are on the west edge: east through the southern half, back through the northern
proc loop_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  return [concat [serpentine [lrange $by_y 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_y $half end] 0]]
}

# Keep synchronizer first stages off the chain ends
proc guard_ends {order} {
  if {[is_sync_first [lindex $order end 0]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_sync_first [lindex $order $index 0]]} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }
  }
  if {[is_sync_first [lindex $order 0 0]]} {
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {![is_sync_first [lindex $order $index 0]]} {
        set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
        break
      }
    }
  }
  return $order
}

# Tell whether a flop's clock passes a clock gate, walking back through buffers and inverters
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] == 0}]
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# End a chain on an ungated clk_core flop, so that the scan-out port register arrives with
# the clock's mean and not behind a clock gate. Take the one nearest the chain's end.
proc ungated_end {order domain_of} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 0]
    if {[dict get $domain_of [$inst getName]] eq "clk_core" && ![is_gated $inst] && ![is_sync_first $inst]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "Scan: no ungated clk_core flop to end the chain on"
}

# Share the flops out in equal chains. Chains 0 to 2 take the western clk_core flops. Chain 3
# takes hclk, then clk_ro, then the eastern clk_core flops behind a lockup latch.
set length [expr {($total + $chain_count - 1) / $chain_count}]
set core_flops [lsort -integer -index 1 [dict get $members clk_core]]
set east_count [expr {$length - [llength [dict get $members hclk]] - [llength [dict get $members clk_ro]]}]
set west_flops [lrange $core_flops 0 end-$east_count]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * [llength $west_flops] / 3}]
  set last [expr {($chain + 1) * [llength $west_flops] / 3 - 1}]
  lappend chains [ungated_end [guard_ends [loop_order [lrange $west_flops $first $last]]] $domain_of]
}
set foreign [concat [serpentine [dict get $members hclk] 0] [serpentine [dict get $members clk_ro] 1]]
set east [loop_order [lrange $core_flops end-[expr {$east_count - 1}] end]]
lappend chains [ungated_end [guard_ends [concat $foreign $east]] $domain_of]

# Add a cell beside a placed one
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Remove a tie that a rewired port leaves without loads
proc drop_unused_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from its scan_in buffer through SCD and Q to its scan_out buffer
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set line [format "%-6s %6s %-28s %10s  %s" chain flops domains "wire um" "first flop, last flop"]
puts $line
puts $report $line
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  # Buffer the input at its pin
  set buffer [add_cell sg13g2_buf_2 "scan_in_buffer_$chain" [$pin_box xMax] [$pin_box yMin]]
  [$buffer findITerm A] connect $in_net
  set previous [new_net "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set previous_xy [list [$pin_box xMax] [$pin_box yMin]]
  set wire 0
  set previous_clock ""
  set domains {}

  foreach flop $order {
    lassign $flop inst x y
    set clock [dict get $domain_of [$inst getName]]

    # Hold the data for half a cycle where the chain passes into clk_core from another clock
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      lappend domains $clock
      if {$clock eq "clk_core"} {
        set upstream [$previous_flop findITerm CLK]
        set latch [add_cell sg13g2_dllrq_1 "scan_lockup_$chain" [lindex $previous_xy 0] [lindex $previous_xy 1]]
        set tie [add_cell sg13g2_tiehi "scan_lockup_tie_$chain" [lindex $previous_xy 0] [lindex $previous_xy 1]]
        set tie_net [new_net "scan_lockup_reset_$chain"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [$upstream getNet]
        [$latch findITerm D] connect $previous
        set previous [new_net "scan_lockup_q_$chain"]
        [$latch findITerm Q] connect $previous
        puts "Scan: chain $chain passes from $previous_clock to $clock through [$latch getName]"
      }
    } elseif {$previous_clock eq ""} {
      lappend domains $clock
    }

    set data [$inst findITerm SCD]
    set old [$data getNet]
    if {$old ne "NULL"} {
      $data disconnect
      drop_unused_tie $old
    }
    $data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$inst getName]_scan_q"]
      $q connect $previous
    }
    incr wire [expr {abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    set previous_xy [list $x $y]
    set previous_clock $clock
    set previous_flop $inst
  }

  # Drive scan_out through a buffer at its pin
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_unused_tie $old
  }
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set buffer [add_cell sg13g2_buf_2 "scan_out_buffer_$chain" [$pin_box xMax] [$pin_box yMin]]
  [$buffer findITerm A] connect $previous
  set out_net [new_net "scan_out_buffered_$chain"]
  [$buffer findITerm X] connect $out_net
  $scan_out connect $out_net
  incr wire [expr {abs([$pin_box xMax] - [lindex $previous_xy 0]) + abs([$pin_box yMin] - [lindex $previous_xy 1])}]

  set line [format "%-6d %6d %-28s %10.0f  %s, %s" $chain [llength $order] [join $domains ">"] \
    [expr {$wire / double($dbu)}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  puts $line
  puts $report $line
}
close $report

# Check that every scan flop and clock gate listens to scan_en, through its port buffers
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm X] getNet]
    }
  }
}
set stray 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ni $enable_nets} {
    incr stray
  }
}
if {$stray > 0} {
  error "Scan: $stray test enables are not on scan_en"
}
puts "Scan: $total flops stitched into $chain_count chains, every test enable on scan_en"

# Connect the new buffers, latch and tie to their supplies
global_connect
