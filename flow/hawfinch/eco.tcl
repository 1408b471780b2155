# Top repair after routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BLOCK_DIR)/kept_nets.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::macro_pin_buffers 0
# Name new cells by repair round, so that a second round adds no name that the first one used
set round [lindex [split $::env(RUN_LOG_NAME_STEM) _] end]

# Record the pins of every signal net, to find the wires that the repair invalidates
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Time the routed wires at each corner, as signoff does
proc read_routed_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_route_$corner.spef
  }
}
read_routed_parasitics
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "Repair: before, setup WNS %.3f ns, hold WNS %.3f ns" $setup_wns $hold_wns]

# Find the nets that the routed parasitics put over a slew or capacitance limit
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 3
set over {}
foreach line [split [utl::redirectStringEnd] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
      dict set over [get_full_name $net] $net
    }
  }
}
puts "Repair: [dict size $over] nets over a slew or capacitance limit"

if {[dict size $over] == 0 && $setup_wns >= 0 && $hold_wns >= 0} {
  puts "Repair: nothing to repair, 5_route.odb kept"
  exit
}

# Repair those nets alone, on their global routes. The band's multiplexer cells drive long nets
# into the spine, which the global-route estimate put well under their extracted load, so the
# limits get wide margins here.
remove_fillers
global_route -start_incremental
# The partition output nets stay untouched throughout (flow/hawfinch/clamps.tcl).
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept [$net getName]
    dict unset over [$net getName]
  }
}
puts "Repair: [llength $kept] nets kept from repair"
if {[dict size $over] > 0} {
  set_dont_touch [get_nets *]
  unset_dont_touch [dict values $over]
  estimate_parasitics -global_routing
  repair_design -slew_margin 60 -cap_margin 60 -match_cell_footprint -verbose
  unset_dont_touch [get_nets *]
  foreach name $kept {
    [$block findNet $name] setDoNotTouch 1
  }
  read_routed_parasitics
}

# Drive each macro input still over its slew limit from a buffer beside the pin. Such pins
# (the FIFO SRAM's A_DIN in run 06) hang on hold delay cells, which repair_design keeps on their
# footprint.
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 3
set macro_pins {}
foreach line [split [utl::redirectStringEnd] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne "" && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict set macro_pins $pin_name 1
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach pin_name [dict keys $macro_pins] {
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
    set y [expr {[$outline yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$outline yMax] + $row_height}]
  }
  set name "macro_pin_buffer_${round}_[incr ::macro_pin_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts "Repair: buffered macro pin $pin_name"
}

# Repair setup and hold on the routed parasitics, with room for the nets that route again. The
# first two rounds keep each resized cell on its footprint, so that no neighbour moves. A third
# round repairs only what the second one's routing left, and may change footprints. In top run
# 17 the second round's routing left one path 0.095 ns short, through cells of drive 1 on long
# wires (an o21ai_1 on 78 fF took 1.18 ns), which sizing alone did not mend.
if {$round < 3} {
  repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
} else {
  repair_timing -setup_margin 0.1 -hold_margin 0.1 -repair_tns 100 -verbose

  # Where a path still lies within the margin, put a buffer beside each cell of drive 1 on it
  # whose output slews over 0.5 ns, so that the cell drives only the buffer and the buffer the
  # wire. Detailed placement below makes room for the buffers.
  # Read every path's pins first: a later timing query frees the path objects.
  set weak {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      dict set weak [get_full_name $pin] 1
    }
  }
  set weak_buffers 0
  foreach name [dict keys $weak] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set master [[$iterm getInst] getMaster]
    if {![string match *_1 [$master getName]] || [$master isBlock] || [$net isDoNotTouch]
        || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= 0.5} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    incr weak_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name weak_drive_${round}_$weak_buffers -net_name weak_drive_net_${round}_$weak_buffers
    puts [format "Repair: sg13g2_buf_4 weak_drive_%s_%d after %s (%s, slew %.3f ns)" $round $weak_buffers \
      $name [$master getName] $slew]
  }
  puts [format "Repair: %d buffers after weak drivers, setup WNS now %.3f ns" $weak_buffers [worst_slack -max]]
}

# Mend each hold miss that repair_timing leaves (RSZ-0064; in run 10 the first flop of scan chain
# 0 behind scan_in[0], 5 to 7 ps short at the fast corner in every mode) with a delay cell or a
# buffer in front of its endpoint, where the endpoint's setup slack has room for it
set mended 0
# Read every path's endpoint and slack first: a later timing query frees the path objects
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
  lappend misses [list [get_property $path endpoint] [get_property $path slack]]
}
foreach miss $misses {
  lassign $miss pin hold_slack
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    puts "Repair: hold at port $name left, $hold_slack ns"
    continue
  }
  # A delay cell takes about 0.65 ns at the slow corner, a buffer about 0.15
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack >= 1.0} {
    set cell sg13g2_dlygate4sd3_1
  } elseif {$setup_slack >= 0.3 && $hold_slack > -0.03} {
    set cell sg13g2_buf_1
  } else {
    puts "Repair: hold at $name left, setup slack $setup_slack ns"
    continue
  }
  if {[[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
    puts "Repair: hold at $name left, its net is kept from repair"
    continue
  }
  set xy [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
  incr mended
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin -location $xy \
    -buffer_name hold_mend_${round}_$mended -net_name hold_mend_net_${round}_$mended
  puts "Repair: $cell hold_mend_${round}_$mended in front of $name, hold slack was $hold_slack ns"
}
puts [format "Repair: %d hold endpoints mended, hold WNS now %.3f ns" $mended [worst_slack -min]]
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route those nets again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] == [net_pins $net]} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The detailed placement above moved cells beside the repaired ones after incremental global
# routing had routed the changed nets, so a net's route could miss a moved pin. In run 12 a pin
# stood one gcell row below its net's route, and the second round's repair_timing stopped there
# (RSZ-0074: a route to one pin of five). Route every cut net again from the placement as it
# stands. Global routing skips every net that has wires, so this routes exactly the cut nets,
# and detailed routing and the next round get routes that reach every pin.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill, connect the new cells to their supplies, and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Repair: wrote 5_route.odb"
