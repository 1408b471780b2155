# Bad case for the UPF read: a delay cell between a partition output and its clamp, as a hold
# repair on that net would leave it, and an antenna diode on another partition output's net,
# which is allowed. scripts/upf_read.tcl sources this after reading the database (UPF_ODB_EDIT).
set block [ord::get_db_block]

# Find a cell by its hierarchical name, written with / between levels, however the netlist
# escapes and separates the levels
proc find_clamp {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {} . /} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "upf_hold_cell: no cell $name"
}

# The delay cell, on the net of u_fold0's output into clamp bit 27 of partition 0
set clamp [find_clamp {g_part[0]/u_clamp/g_bit[27]/u_and}]
set input [$clamp findITerm A]
set net [$input getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] upf_case_hold]
set delayed [odb::dbNet_create $block upf_case_hold_net]
$input disconnect
$input connect $delayed
[$delay findITerm A] connect $net
[$delay findITerm X] connect $delayed
puts "upf_hold_cell: upf_case_hold between [$net getName] and [$clamp getName]/A"

# The diode, on the net into clamp bit 28 of partition 0
set clamp [find_clamp {g_part[0]/u_clamp/g_bit[28]/u_and}]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] upf_case_diode]
[$diode findITerm A] connect [[$clamp findITerm A] getNet]
puts "upf_hold_cell: upf_case_diode on [[[$clamp findITerm A] getNet] getName]"
