# Stage timing

source $::env(PROJECT_DIR)/flow/lib/session.tcl
load_session

set mode $::env(SESSION_MODE)
set corner $::env(SESSION_CORNER)
set stem $::env(REPORTS_DIR)/$::env(TIMING_STEM)_${mode}_${corner}
set summary [open $stem.txt w]

proc note {channel line} {
  puts $line
  puts $channel $line
}

# Check setup at the slow corner and hold at the fast one
if {$corner eq "fast"} {
  set check hold
  set side min
} else {
  set check setup
  set side max
}
note $summary [format "%-6s %-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $mode $corner $check \
  [worst_slack -$side] [total_negative_slack -$side]]

# Report the worst path of each path group
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  note $summary [format "%-6s %-5s %-5s %-8s slack %7.3f ns  %s -> %s" $mode $corner $check \
    [expr {$clock eq "" ? "none" : [get_name $clock]}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the partition boundary, in both directions
set partitions [get_cells -filter "ref_name == fold_part" *]
foreach {label direction option} {into input -to out output -from} {
  set path [lindex [find_timing_paths -path_delay $side $option \
    [get_pins -of_objects $partitions -filter "direction == $direction"]] 0]
  if {$path ne ""} {
    note $summary [format "%-6s %-5s %-5s %-8s slack %7.3f ns  %s -> %s" $mode $corner $check $label \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Report the FIFO SRAM's read path, from B_CLK through B_DOUT to the read register
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == B_CLK"]
  set outputs [get_pins -of_objects $cell -filter "lib_pin_name =~ B_DOUT*"]
  set path [lindex [find_timing_paths -path_delay $side -from $clock_pin -through $outputs] 0]
  if {$path eq ""} {
    note $summary [format "%-6s %-5s FIFO read %s: no path" $mode $corner [get_full_name $cell]]
  } else {
    note $summary [format "%-6s %-5s %-5s FIFO read slack %7.3f ns  to %s" $mode $corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
# Report the Gray-coded pointers against their bounds
if {$side eq "max"} {
  foreach {label pattern} {"read pointer" *u_read_pointer_sync*sync_stage1* "write pointer" *u_write_pointer_sync*sync_stage1*} {
    set flops [get_cells -hierarchical -filter "full_name =~ $pattern"]
    set path [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects $flops -filter "lib_pin_name == D"]] 0]
    if {$path eq ""} {
      note $summary [format "%-6s %-5s %s: no path" $mode $corner $label]
    } else {
      note $summary [format "%-6s %-5s %-5s %s slack %7.3f ns  %s -> %s" $mode $corner $check \
        $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $summary

# Keep the worst paths for reading
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $stem.paths
report_tns -digits 3 >> $stem.paths
