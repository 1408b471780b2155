# Top floorplan

set block [ord::get_db_block]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Top-level instances of a unit, read from the synthesized netlist, where
# the module name may carry the instance path after a dollar sign
proc unit_instances {module} {
  set pattern "^\\s+\\\\?${module}(\\$\\S*)?\\s+(\\S+)\\s+\\("
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set names {}
  set in_top 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
      set in_top [expr {$name eq $::env(DESIGN_NAME)}]
    } elseif {$in_top && [regexp $pattern $line -> suffix instance]} {
      lappend names [string trimleft $instance \\]
    }
  }
  close $netlist
  return $names
}

# Derive the regions from the partition outline
set fold_master [[ord::get_db] findMaster fold_part]
set part_w [microns [$fold_master getWidth]]
set part_h [microns [$fold_master getHeight]]
set die_w [microns [[$block getDieArea] xMax]]
set die_h [microns [[$block getDieArea] yMax]]
set spine_y0 $part_h
set spine_y1 [expr {$part_h + $::env(SPINE_HEIGHT)}]
set column_x1 [expr {$part_w + $::env(CHANNEL_WIDTH)}]
set band_x0 [expr {2 * $part_w + $::env(CHANNEL_WIDTH)}]
set band_w [expr {$die_w - $band_x0}]
puts "Floorplan: die $die_w x $die_h um, partition $part_w x $part_h um"
puts "Floorplan: spine $::env(SPINE_HEIGHT) um, channel $::env(CHANNEL_WIDTH) um, band [format %.2f $band_w] um"
if {$band_w < $::env(KEEPOUT_SIZE)} {
  error "The east band ([format %.2f $band_w] um) is narrower than the supply clamp keep-out"
}

# Place the partitions with every pin cluster facing the die centre
foreach {name orient x y} [list \
    u_fold2 R0 0 0 \
    u_fold3 MY $column_x1 0 \
    u_fold0 MX 0 $spine_y1 \
    u_fold1 R180 $column_x1 $spine_y1] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Place the FIFO SRAM at the east end of the spine, pins facing south. It
# blocks Metal1 to Metal4, so it stands 80 um clear of the band: the register
# bank's nets then spread over the spine's height before they pass it, where
# global routing overflowed with a 10 um gap.
set ram_gap 80
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set ram_w [microns [[$inst getMaster] getWidth]]
    set ram_h [microns [[$inst getMaster] getHeight]]
    $inst setOrient R0
    $inst setLocation [dbu [expr {$band_x0 - $ram_w - $ram_gap}]] [dbu [expr {$spine_y1 - $ram_h - 5}]]
    $inst setPlacementStatus FIRM
    puts "Floorplan: [$inst getName] at the east end of the spine"
  }
}

# Keep out the VDD_ACQ supply clamp in the south-east corner
set keepout_x0 [expr {$die_w - $::env(KEEPOUT_SIZE)}]
odb::dbBlockage_create $block [dbu $keepout_x0] 0 [dbu $die_w] [dbu $::env(KEEPOUT_SIZE)]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $keepout_x0] 0 [dbu $die_w] [dbu $::env(KEEPOUT_SIZE)]
  }
}

# Cut the rows under the macros, and drop those left in the channels, in
# the band south of the spine and along the north edge, where the AHB pins
# leave no room for rail vias. A cell in the band south of the spine reaches
# the spine only round the corner of u_fold3, and global routing overflowed
# there, so that part of the band keeps its supply trunks alone.
# The halo keeps cell NWell 1.8 um from the SRAM's, which reaches its east and west edges and
# 0.225 um below it. Cell NWell reaches 0.24 um past a cell's side and 0.39 um past its top.
set site_um [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set halo_x [expr {ceil((1.8 + 0.24) / $site_um) * $site_um}]
set halo_y [expr {1.8 + 0.39 + 0.225}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
puts "Floorplan: macro halo $halo_x um east and west, $halo_y um north and south"
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel [expr {[$box xMin] >= [dbu $part_w] && [$box xMax] <= [dbu $column_x1]}]
  set below_spine [expr {[$box xMin] >= [dbu $band_x0] && [$box yMin] < [dbu $spine_y0]}]
  set under_pins [expr {[$box yMax] > [dbu [expr {$die_h - 4}]]}]
  if {$in_channel || $below_spine || $under_pins} {
    odb::dbRow_destroy $row
  }
}

# Put the units with few links to the centre into the east band, north of
# the spine's lower edge. The band is an exclusive region, so the rest fills
# the spine. It leaves a strip along the north and east edges for the port
# buffers of the AHB and event pins.
# The fence edges sit on the site and row grid, or the placement checker fails.
set strip 20
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set band_region [odb::dbRegion_create $block east_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region \
  [expr {int(ceil([dbu $band_x0] / double($site_w))) * $site_w}] \
  [expr {int(ceil([dbu $spine_y0] / double($row_h))) * $row_h}] \
  [expr {int([dbu [expr {$die_w - $strip}]] / $site_w) * $site_w}] \
  [expr {int([dbu [expr {$die_h - $strip}]] / $row_h) * $row_h}]
set band [odb::dbGroup_create $band_region east_band]
set band_cells 0
foreach module {ahb_regs mbist_ctl} {
  foreach unit [unit_instances $module] {
    foreach inst [$block getInsts] {
      if {[string match "$unit/*" [$inst getName]]} {
        $band addInst $inst
        incr band_cells
      }
    }
  }
}

# Add the FIFO's write side: its clk_ro registers and their input logic
set fifo [lindex [unit_instances ev_fifo] 0]
set write_registers [all_registers -clock [get_clocks clk_ro] -cells]
set write_cells {}
if {[llength $write_registers]} {
  set write_cells [get_fanin -to [get_pins -of_objects $write_registers -filter "direction == input"] -flat -only_cells]
}
foreach cell [concat $write_registers $write_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [string match "$fifo/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $band addInst $inst
    incr band_cells
  }
}

# Add the word multiplexers of the configuration copy. The staging registers that they feed and
# the copy index that selects the word join the band before global placement (band.tcl).
set stage_registers {}
foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
  if {[string match *cfg_stage_word* [get_full_name $cell]]} {
    lappend stage_registers $cell
  }
}
if {[llength $stage_registers] == 0} {
  error "No configuration staging registers found"
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set stage_cells [get_fanin -to [get_pins -of_objects $stage_registers -filter "lib_pin_name == D"] -flat -only_cells]
set mux_count 0
foreach cell $stage_cells {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [$inst isBlock] ||
      [dict exists $registers [get_full_name $cell]]} {
    continue
  }
  $band addInst $inst
  incr band_cells
  incr mux_count
}
puts "Floorplan: $mux_count multiplexer cells of the configuration copy join the band"
puts "Floorplan: $band_cells cells fenced into the east band"

# Place pins on their edges
proc place_edge_pins {names edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set pitch [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]]; set size {0.2 1.0} }
      south { set location [list $along 0]; set size {0.2 1.0} }
      east { set location [list [microns [$die xMax]] $along]; set size {1.0 0.2} }
      west { set location [list 0 $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      lappend matches [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# AHB-Lite over the band on the north edge
set ahb [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]
place_edge_pins $ahb north [expr {$band_x0 + 5}] [expr {$die_w - 5}] {Metal2 Metal4}

# Readout events on the east edge, level with the FIFO
set events [port_names {clk_ro ro_rst_n ev_valid ev_data*}]
place_edge_pins $events east [expr {$spine_y0 + 10}] [expr {$spine_y1 - 10}] {Metal3 Metal5}

# Steering, status and test at the west end of the spine
set west [port_names {steer_valid steer_x* steer_y* stat_* test_mode scan_en scan_in* scan_out*}]
place_edge_pins $west west [expr {$spine_y0 + 5}] [expr {$spine_y1 - 5}] {Metal3 Metal5}

# Power control in the south channel, clk_core at its centre
set power [port_names {pwr_acq_req core_rst_n clk_core pwr_acq_good}]
place_edge_pins $power south [expr {$part_w + 3}] [expr {$column_x1 - 3}] {Metal2 Metal4}
