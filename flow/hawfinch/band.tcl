# Configuration staging in the band

# Put the configuration staging registers and the copy index beside their word multiplexers in
# the band. They join here, after scan replacement, since in top run 09 the registers that the
# floorplan script had put in the band were outside it by global placement.
set block [ord::get_db_block]
set band [$block findGroup east_band]
set joined 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *cfg_stage_word* $name] && ![string match *cfg_copy_index* $name]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[$inst getGroup] eq "NULL"} {
    $band addInst $inst
  }
  if {[$inst getGroup] ne $band} {
    error "Band: [$inst getName] belongs to another group"
  }
  incr joined
}
if {$joined == 0} {
  error "Band: no configuration staging or copy index registers found"
}
puts "Band: $joined configuration staging and copy index registers in the band"
