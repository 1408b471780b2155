# Partition output nets kept from repair

# flow/hawfinch/clamps.tcl marks the net from each partition output don't-touch, so that no repair
# step puts a cell between a partition pin and its clamp. Antenna diodes, which draw no current,
# are the one other cell allowed there, but the database refuses any connection to a don't-touch
# net. The router's antenna repair therefore lifts the mark for its own run and sets it again.

# Give the nets that the partitions' outputs drive and that carry the mark
proc ::kept_partition_nets {} {
  set nets {}
  foreach part [[ord::get_db_block] getInsts] {
    if {[[$part getMaster] getName] ne "fold_part"} {
      continue
    }
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Run a script with the mark lifted, and set it again whatever the script does
proc ::with_kept_nets_open {script} {
  set nets [::kept_partition_nets]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set code [catch {uplevel 1 $script} result options]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return -options $options $result
}

if {[info commands ::repair_antennas_on_all_nets] eq ""} {
  rename ::repair_antennas ::repair_antennas_on_all_nets
  proc ::repair_antennas {args} {
    return [::with_kept_nets_open [list ::repair_antennas_on_all_nets {*}$args]]
  }
}
puts "Kept nets: [llength [::kept_partition_nets]] partition output nets kept from repair"
