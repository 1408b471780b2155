# Partition boundary diodes, and gate areas at the blocks' input pins

# The partition's abstract carries no antenna areas, so the router's antenna check can't see
# the gates behind its inputs or judge nets that it drives. Put a diode beside every partition
# input, and beside every gate that a partition output drives, before global routing. Give the
# input pins of the partition and the FIFO SRAM a gate area as well (below).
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

# Gate areas of the black boxes' inputs, for the router's antenna check and repair
#
# The stricter antenna deck judges each gate at each metal layer by the metal that joins it on
# that layer and the ones below, and credits a diode, or a driver's diffusion, only where those
# layers join it too. OpenROAD's check does the same, but only at pins that have a gate area.
# The partition's abstract has none, and the SRAM's LEF gives it for Metal3 alone, so neither
# check nor repair judged these nets at Metal4 and above. In run 17, two partition scan inputs
# reached their pins by 163 um of Metal4 whose diode and driver joined only through Metal5
# (ratio 337.7 at the deck), and an SRAM address pin by 187 um of Metal4 with the same gap
# (262.6). Each input pin of both blocks therefore gets a gate area for every layer, so that
# every check and repair from global routing on (the flow's and the repair rounds') judges them.
#
# The deck also counts the block's own wiring from pin to gate, which OpenROAD's check leaves
# out. The gate area given is scaled so that the top's own metal may take only what is left of
# a ratio of 180 once the block's wiring is counted: area = gate * (180 - inner ratio) / 200,
# at least a twentieth of the gate. For the SRAM the LEF gives the gate and inner metal areas
# of each pin. The partition's abstract gives neither. In its final database (run 17 build), 67
# of its 79 inputs reach their gates by at most 51 um of wire, a ratio of about 100 behind a
# gate of 0.1 um2 such as scan_in[1]'s; 10 drive nothing, and scan_in[3] and test_mode run 488
# and 650 um inside, where the partition's own diodes guard them. Each partition input gets
# 0.03 um2, which holds the top's metal without a diode or driver at the pin to 6 um2.
set ::antenna_budget 180.0
set ::partition_input_gate_area 0.03

# Read each input pin's smallest gate area and its summed inner metal area from a LEF
proc lef_input_antennas {lef macro} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set pins [dict create]
  set in_macro 0
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set in_macro [expr {[lindex $words 1] eq $macro}] }
      PIN {
        if {$in_macro} {
          set pin [lindex $words 1]
          set input 0
          set gates {}
          set inner 0.0
        }
      }
      DIRECTION { if {$pin ne ""} { set input [expr {[lindex $words 1] eq "INPUT"}] } }
      ANTENNAGATEAREA { if {$pin ne ""} { lappend gates [lindex $words 1] } }
      ANTENNAPARTIALMETALAREA { if {$pin ne ""} { set inner [expr {$inner + [lindex $words 1]}] } }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$input && [llength $gates] > 0} {
            dict set pins $pin [list [tcl::mathfunc::min {*}$gates] $inner]
          }
          set pin ""
        } elseif {$in_macro && [lindex $words 1] eq $macro} {
          set in_macro 0
        }
      }
    }
  }
  return $pins
}

set scaled 0
foreach master [[ord::get_db_block] getInsts] {
  set master [$master getMaster]
  if {![$master isBlock] || [info exists seen([$master getName])]} {
    continue
  }
  set seen([$master getName]) 1
  set name [$master getName]
  set lef_pins [dict create]
  if {$name ne "fold_part"} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      if {[file rootname [file tail $lef]] eq $name} {
        set lef_pins [lef_input_antennas $lef $name]
      }
    }
    if {[dict size $lef_pins] == 0} {
      error "Antenna: no antenna areas found for the inputs of $name"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {$name eq "fold_part"} {
      set area $::partition_input_gate_area
    } elseif {[dict exists $lef_pins [$mterm getName]]} {
      lassign [dict get $lef_pins [$mterm getName]] gate inner
      set area [expr {max($gate * ($::antenna_budget - $inner / $gate) / 200.0, $gate / 20.0)}]
    } else {
      error "Antenna: the LEF of $name gives no gate area for input [$mterm getName]"
    }
    # A new default model replaces the LEF's, whose gate area held for Metal3 alone
    [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    incr scaled
  }
}
puts "Antenna: gate areas for every layer on $scaled block input pins"

# Connect and legalize them
global_connect
detailed_placement
check_placement -verbose
