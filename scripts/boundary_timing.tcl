# Boundary slack of one partition instance

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "boundary_timing: FAIL missing or empty $path"
    exit 1
  }
  return $path
}

set kind [need BOUNDARY_KIND]
set corner [need BOUNDARY_CORNER]
set instance [need BOUNDARY_INSTANCE]
set output [need BOUNDARY_OUTPUT]
set sdc [need_file [need BOUNDARY_SDC]]
set top_netlist [need_file [need BOUNDARY_TOP_NETLIST]]
set top_spef [need_file [need BOUNDARY_TOP_SPEF]]
set top_design hawfinch
set part_design fold_part
set partitions {u_fold0 u_fold1 u_fold2 u_fold3}
foreach {name variable} {BOUNDARY_TOP_DESIGN top_design BOUNDARY_PART_DESIGN part_design \
    BOUNDARY_PARTITIONS partitions} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
if {$kind ni {view flat}} {
  puts "boundary_timing: FAIL BOUNDARY_KIND is $kind, not view or flat"
  exit 1
}
if {$instance ni $partitions} {
  puts "boundary_timing: FAIL $instance is not one of $partitions"
  exit 1
}

# Read the cells, and the partition as its Liberty view or as its netlist
foreach lib [need BOUNDARY_LIBS] {
  read_liberty [need_file $lib]
}
if {$kind eq "view"} {
  read_liberty [need_file [need BOUNDARY_VIEW_LIB]]
} else {
  read_verilog [need_file [need BOUNDARY_PART_NETLIST]]
}
read_verilog $top_netlist
link_design $top_design
set cell [get_cells -quiet $instance]
if {[llength $cell] != 1 || [get_property $cell ref_name] ne $part_design} {
  puts "boundary_timing: FAIL $instance is not an instance of $part_design"
  exit 1
}
set inner [llength [get_cells -quiet $instance/*]]
if {($kind eq "view") != ($inner == 0)} {
  puts "boundary_timing: FAIL $instance has $inner cells inside in the $kind run"
  exit 1
}

# Annotate the top first, then each partition's own nets at its pins
read_spef $top_spef
if {$kind eq "flat"} {
  set part_spef [need_file [need BOUNDARY_PART_SPEF]]
  foreach name $partitions {
    read_spef -path $name $part_spef
  }
}

# Time with propagated clocks, as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]

# Find the worst slack over a set of pins, in ns, or none where no constrained path passes
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Collect the leaf loads of the net on a partition pin, inside or outside the instance
proc boundary_loads {pin instance side} {
  set loads {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    return $loads
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set direction [get_property $other direction]
    set inside [string match "$instance/*" [get_full_name $other]]
    if {([$other is_leaf] && $direction eq "input") || ([$other is_top_level_port] && $direction eq "output")} {
      if {$inside == ($side eq "inside")} {
        lappend loads $other
      }
    }
  }
  $pins finish
  return $loads
}

# Take each port's worst slack through the partition pin. In the view an input pin is the
# endpoint of its check, and in the flat netlist its paths end at the loads inside.
set rows {}
foreach pin [get_pins $instance/*] {
  set port [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction eq "input" && $kind eq "view"} {
    set ends [list $pin]
  } elseif {$direction eq "input"} {
    set ends [boundary_loads $pin $instance inside]
  } else {
    set ends [boundary_loads $pin $instance outside]
  }
  set clocked 0
  foreach end $ends {
    if {[llength [get_property $end clocks]] > 0} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend rows [list $port clock none]
    continue
  }
  set slack [worst_slack $ends $property]
  lappend rows [list $port $direction $slack]
  if {$slack ne "none" && (![info exists worst($direction)] || $slack < [lindex $worst($direction) 0])} {
    set worst($direction) [list $slack $pin]
  }
}

# Count what the parasitics leave out
set annotation [file rootname $output]_annotation.txt
report_parasitic_annotation > $annotation
set counts [regexp -all -inline {Found (\d+)} [read [set input [open $annotation]]]]
close $input

# Write the table
set out [open $output w]
puts $out "# boundary_timing $kind $corner $check $instance"
puts $out "# sdc $sdc"
puts $out "# top $top_netlist $top_spef"
puts $out "# annotation: [lindex $counts 1] unannotated and [lindex $counts 3] partially annotated drivers"
foreach row [lsort -index 0 -dictionary $rows] {
  puts $out [join $row "\t"]
}
close $out

# Write the worst path through an input and through an output, to explain the difference
set paths [file rootname $output]_paths.txt
set delay [expr {$check eq "hold" ? "min" : "max"}]
close [open $paths w]
foreach direction {input output} {
  if {[info exists worst($direction)]} {
    report_checks -through [lindex $worst($direction) 1] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap} -digits 3 >> $paths
  }
}

set timed [llength [lsearch -all -not -index 2 $rows none]]
puts "boundary_timing: $kind $corner $check $instance, [llength $rows] pins, $timed with constrained paths, written to $output"
exit 0
