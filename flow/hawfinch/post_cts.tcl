# After the clock tree

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# List the nets of a buffered tree below a net, with the leaves marked
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [$output getNet]
          }
        }
      }
    }
    lappend found [list $net [expr {[llength $children] == 0}]]
    lappend queue {*}$children
  }
  return $found
}

# The mean of the early and late clock arrival at a pin, at the slow corner, in ns
proc arrival_at {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  set corners [lindex [dict values $times] 0]
  if {![dict exists $corners slow]} {
    error "Clock: no clock arrives at $pin_name"
  }
  return [expr {[sta::time_sta_ui [dict get $corners slow]]}]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc net_driver_name {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [get_full_name [lindex [get_ports -of_objects [get_nets [$net getName]]] 0]]
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Read the constraints again with the tree built, so that port budgets count from the mean clock
# arrival at the registers. The flow has dropped SDC_FILE by now, so FLOW_SDC names it. The SDC
# can be read only once here, since OpenSTA can't replace an input delay with a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the FIFO SRAM's clock pins on the nearest leaf with room under the fanout limit of 8,
# so that each is clocked with the flops around it
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach entry [tree_nets [$block findNet $net_name]] {
    lassign $entry leaf is_leaf
    set driver [driver_of $leaf]
    if {!$is_leaf || $driver eq "NULL" || [load_count $leaf] >= 8} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "Clock: no leaf of $net_name has room for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "Clock: %s/%s on %s, %.1f um from its driver" $inst_name $pin [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Read the partition's insertion delay from its slow view, the mean of the shortest and longest
# clock tree path. A view written before the partition's tree has no real path, and then the
# partition's registers are taken as clocked at its pin.
set insertion 0.0
set view [open $::env(FOLD_PART_VIEWS)/fold_part_slow.lib]
set text [read $view]
close $view
if {[regexp {pin\("?clk_core"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]
    && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $clock_pin -> shortest]
    && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $clock_pin -> longest]} {
  if {$shortest > 0 && $longest < 3.0} {
    set insertion [expr {($shortest + $longest) / 2.0}]
  } else {
    puts "Clock: the view's clock tree paths ($shortest to $longest ns) are no tree, so insertion is taken as 0"
  }
}
puts [format "Clock: partition insertion delay %.3f ns at slow" $insertion]

# Put a buffer in front of a group of clock loads, at the place given
proc buffer_loads {net loads x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lappend ::clock_cells $buffer
  return $buffer
}

# Drive each macro clock pin that a clock gate feeds from a buffer beside it. The gate is a size 1
# cell, a partition's clock pin takes 0.15 pF, and the FIFO SRAM's hold time on A_DIN grows with
# the slew at A_CLK.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::clock_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match *slgcp* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set above [expr {$y > ([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$above ? $y + $row_height : $y - 2 * $row_height}]
    set name [string map {/ _} [$inst getName]]_[[$iterm getMTerm] getName]_buffer
    buffer_loads $net [list $iterm] $x $y $name
    puts "Clock: [$inst getName]/[[$iterm getMTerm] getName] driven from $name"
  }
}

# Repair the tree's own nets where a buffer drives more than the Liberty fanout of 8, or reaches
# loads over 300 um away. Far loads get a buffer at their centre, the rest go in groups of 8.
set repaired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * [$block getDbUnitsPerMicron]} {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list $iterm $x $y]
    }
  }
  set groups {}
  if {[llength $far] > 0} {
    set far [lsort -integer -index 1 $far]
    for {set index 0} {$index < [llength $far]} {incr index 8} {
      lappend groups [lrange $far $index [expr {$index + 7}]]
    }
  }
  if {[llength $near] + [llength $groups] > 8} {
    set near [lsort -integer -index 1 $near]
    for {set index 0} {$index < [llength $near]} {incr index 8} {
      lappend groups [lrange $near $index [expr {$index + 7}]]
    }
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    buffer_loads $net [lmap entry $group {lindex $entry 0}] $x $y clock_repair_$repaired
    incr repaired
  }
}
puts "Clock: $repaired buffers added where a tree net was too long or too wide"
estimate_parasitics -placement

# Join each partition's clock gate to the tap whose arrival, with the gate and the partition's own
# insertion, comes nearest the mean arrival at the top's registers. The taps are the nets that the
# tree's buffers drive, so the long port net through the channel takes no extra load. A trial on
# the tree's first buffer gives the delay from a tap to the partition pin, the six taps that it
# ranks best are tried with their wires estimated again, and the best of them is kept.
set register_mean [mean_clock_arrival clk_core slow]
puts [format "Clock: mean clk_core arrival at the top's registers %.3f ns at slow" $register_mean]
set port_net [$block findNet [lindex $::partition_gates 0 2]]
set taps {}
foreach entry [lrange [tree_nets $port_net] 1 end] {
  set net [lindex $entry 0]
  lappend taps [list $net [arrival_at [net_driver_name $net]]]
}
set first_tap [lindex $taps 0 0]
set first_loads {}
foreach iterm [$first_tap getITerms] {
  if {[$iterm isInputSignal]} {
    lappend first_loads $iterm
  }
}

proc partition_error {clock_pin tap part_pin insertion register_mean} {
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $tap
  estimate_parasitics -placement
  return [expr {[arrival_at $part_pin] + $insertion - $register_mean}]
}

set part_pins {}
foreach entry $::partition_gates {
  lassign $entry part_name gate_name net_name
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  set part_pin "$part_name/clk_core"
  lappend part_pins $part_pin
  set offset [expr {[partition_error $clock_pin $first_tap $part_pin $insertion $register_mean] \
    - [lindex $taps 0 1]}]
  set ranked {}
  foreach tap $taps {
    if {[load_count [lindex $tap 0]] < 8 || [lindex $tap 0] eq [$clock_pin getNet]} {
      lappend ranked [list [lindex $tap 0] [expr {abs([lindex $tap 1] + $offset)}]]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 5] {
    set error [partition_error $clock_pin [lindex $candidate 0] $part_pin $insertion $register_mean]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list [lindex $candidate 0] $error]
    }
  }
  partition_error $clock_pin [lindex $best 0] $part_pin $insertion $register_mean
  puts [format "Clock: %s on %s, partition registers %+.3f ns from the top's mean" $gate_name \
    [[lindex $best 0] getName] [lindex $best 1]]
}

# Delay the rest of the tree behind the first tap when the partitions' own insertion leaves them
# late even there. Buffers track the partitions' buffered trees across corners better than delay
# cells would.
proc partition_lateness {part_pins insertion} {
  set total 0.0
  foreach pin $part_pins {
    set total [expr {$total + [arrival_at $pin] + $insertion}]
  }
  return [expr {$total / [llength $part_pins] - [mean_clock_arrival clk_core slow]}]
}
set late [partition_lateness $part_pins $insertion]
puts [format "Clock: partition registers %+.3f ns from the top's mean before the delay" $late]
set stages 0
set loads $first_loads
lassign [[[lindex $first_loads 0] getInst] getLocation] x y
while {$late > 0.06 && $stages < 20} {
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_delay_$stages]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay_${stages}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$stage findITerm A] connect $first_tap
  [$stage findITerm X] connect $net
  set loads [list [$stage findITerm A]]
  lappend ::clock_cells $stage
  incr stages
  estimate_parasitics -placement
  set late [partition_lateness $part_pins $insertion]
}
puts "Clock: $stages buffers delay the register tree behind the first tap"
foreach pin $part_pins {
  set arrival [expr {[arrival_at $pin] + $insertion}]
  puts [format "Clock: %s registers at %.3f ns, %+.3f ns from the top's mean" [file dirname $pin] $arrival \
    [expr {$arrival - [mean_clock_arrival clk_core slow]}]]
}

# Connect the new buffers to their supplies, then keep repair off them
global_connect
foreach inst $::clock_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Clock: after repair, setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
