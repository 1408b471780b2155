# Flat timing across both levels

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "flat_timing: FAIL missing or empty $path"
    exit 1
  }
  return $path
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set report [need FLAT_REPORT]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set part_netlist [need_file [need FLAT_PART_NETLIST]]
set top_spef [need_file [need FLAT_TOP_SPEF]]
set part_spef [need_file [need FLAT_PART_SPEF]]
set sdc [need_file [need FLAT_SDC]]
set top_design hawfinch
set part_design fold_part
set partitions {u_fold0 u_fold1 u_fold2 u_fold3}
foreach {name variable} {FLAT_TOP_DESIGN top_design FLAT_PART_DESIGN part_design FLAT_PARTITIONS partitions} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# Read the cells, then the partition as a module of its own, not as its view
foreach lib [need FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design $top_design
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne $part_design} {
    puts "flat_timing: FAIL $name is not an instance of the partition's netlist"
    exit 1
  }
  if {[llength [get_cells -quiet $name/*]] == 0} {
    puts "flat_timing: FAIL $name was linked to a Liberty view, not to the netlist"
    exit 1
  }
}

# Annotate both levels. The top goes first: each partition's port nets are then added to the
# top net's network at the partition pin, while a later read of the top would replace them.
read_spef $top_spef
foreach name $partitions {
  read_spef -path $name $part_spef
}

# Time with propagated clocks, as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc

# Count the leaf inputs and top outputs on a net, through the partition's boundary
proc load_count {net} {
  if {[llength $net] != 1 || $net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {([$pin is_leaf] && $direction eq "input") || ([$pin is_top_level_port] && $direction eq "output")} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Every driver with loads must carry parasitics. Outputs that drive nothing, such as the clock
# tree's dummy loads, have no wire to annotate.
set annotation_file [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set section ""
set unannotated 0
set partial 0
set floating 0
set counted {0 0}
set driver ""
set missing {}
set input [open $annotation_file]
while {[gets $input line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    lset counted 0 $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    lset counted 1 $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver ""
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
      set net [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      puts "flat_timing: FAIL cannot find the driver $name of report_parasitic_annotation"
      exit 1
    }
    set loads [load_count $net]
    if {$loads == 0} {
      incr floating
    } elseif {$section eq "unannotated"} {
      incr unannotated
      if {$unannotated <= 10} { puts "flat_timing: no parasitics on $name" }
    } elseif {$section eq "partial"} {
      incr partial
      set driver $name
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {$section eq "partial" && $driver ne ""} {
      dict lappend missing $driver $load
    }
  } elseif {[string trim $line] ne ""} {
    puts "flat_timing: FAIL cannot read the line '$line' of report_parasitic_annotation"
    exit 1
  }
}
close $input
if {$section ne "partial"} {
  puts "flat_timing: FAIL report_parasitic_annotation gave no partial count"
  exit 1
}
set shown 0
dict for {name loads} $missing {
  if {[incr shown] <= 10} {
    puts "flat_timing: partial parasitics on $name, none to [join $loads {, }]"
  }
}

# Judge setup at slow and hold at fast
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$kind eq "min" ? "hold" : "setup"}]
set worst [sta::worst_slack_cmd $kind]
set total [sta::total_negative_slack_cmd $kind]
set failing [sta::endpoint_violation_count $kind]
set worst_ns [format %.3f [expr {$worst * 1e9}]]
set total_ns [format %.3f [expr {$total * 1e9}]]

# Paths that cross a partition boundary
set crossing {}
foreach name $partitions {
  set paths [find_timing_paths -through [get_pins $name/*] -path_delay $kind -group_path_count 1]
  foreach path $paths {
    lappend crossing [list $name [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Write the report
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner, $check"
puts $out "netlists: $top_netlist, $part_netlist in $partitions"
puts $out "parasitics: $top_spef, $part_spef"
puts $out "drivers with loads and no parasitics: $unannotated, with partial parasitics: $partial"
puts $out "drivers without loads, left out: $floating (of [lindex $counted 0] unannotated and [lindex $counted 1] partially annotated drivers reported)"
puts $out "worst slack: $worst_ns ns"
puts $out "total negative slack: $total_ns ns"
puts $out "failing endpoints: $failing"
foreach row $crossing {
  lassign $row name slack from to
  puts $out "worst path through $name: $slack ns from $from to $to"
}
dict for {name loads} $missing {
  puts $out "partial parasitics on $name, none to [join $loads {, }]"
}
puts $out ""
close $out
report_checks -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

puts "flat_timing: $mode $corner $check worst $worst_ns ns, TNS $total_ns ns, $failing failing endpoints"
if {$unannotated > 0} {
  puts "flat_timing: FAIL $unannotated drivers with loads have no parasitics"
  exit 1
}
if {$partial > 0} {
  puts "flat_timing: FAIL $partial drivers with loads have partial parasitics"
  exit 1
}
if {$worst < 0} {
  puts "flat_timing: FAIL $mode $corner $check slack $worst_ns ns"
  exit 1
}
puts "flat_timing: PASS $mode $corner $check"
exit 0
