# UPF read against a netlist

# Load the netlist
set upf_file [file normalize $::env(UPF_FILE)]
set odb_file $::env(UPF_ODB)
set netlist_file [file rootname $odb_file].v
if {[info exists ::env(UPF_NETLIST)]} {
  set netlist_file $::env(UPF_NETLIST)
}
puts "upf_read: reading $upf_file against $odb_file"
read_db $odb_file
set block [ord::get_db_block]
# A bad case may edit the database before the read (tests/cases/upf_hold_cell.tcl)
if {[info exists ::env(UPF_ODB_EDIT)]} {
  source $::env(UPF_ODB_EDIT)
}
set misses 0
set unchecked 0
set counts [dict create]

proc miss {message} {
  incr ::misses
  puts "upf_read: MISS $message"
}

proc count {kind} {
  dict incr ::counts $kind
}

# Take over OpenROAD's own UPF commands. Its read_upf sources the file with create_power_domain
# and set_isolation but none of the supply, state or scope commands, and it accepts an element,
# domain or signal that matches nothing, so every command here resolves its names first.
rename create_power_domain openroad_create_power_domain
rename set_isolation openroad_set_isolation

# Track scopes: instance path, master (empty for the block itself), file and UPF objects
proc push_scope {path master file} {
  lappend ::scopes [dict create path $path master $master file $file \
    ports {} nets {} sets {} domains {} states {} psts {} powers {} primaries {} links {} \
    offs {} isolations {} cells {} absent {}]
}

proc scope {} {
  return [lindex $::scopes end]
}

proc scope_get {key} {
  return [dict get [scope] $key]
}

proc scope_add {key name {value 1}} {
  set top [scope]
  dict set top $key $name $value
  lset ::scopes end $top
}

proc scope_has {key name} {
  return [dict exists [scope] $key $name]
}

proc where {} {
  set path [scope_get path]
  return [expr {$path eq "" ? "[file tail [scope_get file]]" : "[file tail [scope_get file]] at $path"}]
}

# Find a leaf or hierarchical instance. Yosys names carry escaped brackets in the database.
proc find_instance {name} {
  set full [scope_get path]$name
  set inst [$::block findInst $full]
  if {$inst ne "NULL"} {
    return [list leaf $inst]
  }
  foreach candidate [list $full [string map {[ \\[ ] \\]} $full]] {
    set module_inst [$::block findModInst $candidate]
    if {$module_inst ne "NULL"} {
      return [list module $module_inst]
    }
  }
  return {}
}

# Find a leaf cell by its RTL name. Synthesis joins flattened levels with '.' and keeps '/' for
# kept modules, so every mix of the two is tried, with and without escaped brackets.
proc find_cell {name} {
  set parts [split [scope_get path]$name /]
  set names [list [lindex $parts 0]]
  foreach part [lrange $parts 1 end] {
    set joined {}
    foreach head $names {
      lappend joined $head.$part $head/$part
    }
    set names $joined
  }
  foreach candidate $names {
    foreach form [list $candidate [string map {[ \\[ ] \\]} $candidate]] {
      set inst [$::block findInst $form]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
  }
  return ""
}

# Find a net, an instance pin or a hierarchical port for a signal name
proc find_signal {name} {
  set ::signal_hint ""
  set full [scope_get path]$name
  foreach candidate [list $full [string map {/ .} $full] [string map {[ \\[ ] \\]} $full]] {
    if {[$::block findNet $candidate] ne "NULL"} {
      return "net $candidate"
    }
  }
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set owner [find_instance [string range $name 0 [expr {$slash - 1}]]]
  set pin [string range $name [expr {$slash + 1}] end]
  if {[llength $owner] == 0} {
    return ""
  }
  lassign $owner kind object
  if {$kind eq "leaf"} {
    if {[$object findITerm $pin] ne "NULL"} {
      return "pin $name"
    }
  } else {
    set module [[$object getMaster] getName]
    set ports [module_ports $module]
    if {$pin in $ports} {
      return "port $name of $module"
    }
    if {![llength $ports]} {
      set ::signal_hint " ([file tail $::netlist_file] gives no ports of module $module)"
    }
  }
  return ""
}

# Read a module's ports from the Verilog netlist, since the database keeps module instances
# without their ports
proc module_ports {module} {
  if {![info exists ::netlist_text]} {
    set ::netlist_text ""
    if {[file readable $::netlist_file]} {
      set file [open $::netlist_file]
      set ::netlist_text [read $file]
      close $file
    }
  }
  set start [string first "module \\$module " $::netlist_text]
  if {$start < 0} {
    set start [string first "module $module\(" $::netlist_text]
  }
  if {$start < 0} {
    return {}
  }
  set header [string range $::netlist_text $start [string first ";" $::netlist_text $start]]
  regexp {\((.*)\)} $header -> ports
  return [lmap port [split $ports ,] {string trim $port}]
}

# Find the supply pins that a supply port must match: a macro's own, or the block's once its grid
# exists. A netlist before the grid has none, and then the port is checked within the file only.
proc supply_terminals {} {
  set names {}
  set master [scope_get master]
  if {$master ne ""} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set names [$mterm getName] "supply pin of [$master getName]"
      }
    }
    return $names
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set names [$bterm getName] "supply pin of the block"
    }
  }
  return $names
}

proc option {options key} {
  return [expr {[dict exists $options $key] ? [dict get $options $key] : {}}]
}

proc parse_options {command arguments options flags} {
  set result [dict create positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set result $word 1
    } elseif {$word in $options} {
      incr index
      dict lappend result $word [lindex $arguments $index]
    } elseif {[string index $word 0] eq "-"} {
      error "$command: option $word is not read by this script"
    } else {
      dict lappend result positional $word
    }
  }
  return $result
}

proc upf_version {version} {
  if {$version ni {2.0 2.1 3.0 3.1}} {
    miss "[where]: upf_version $version"
  }
  count files
}

proc create_supply_port {name args} {
  set options [parse_options create_supply_port $args {-direction -domain} {}]
  set terminals [supply_terminals]
  if {![dict size $terminals]} {
    puts "upf_read: [where]: supply port $name not checked, the database has no supply pins yet"
    incr ::unchecked
  } elseif {![dict exists $terminals $name]} {
    miss "[where]: supply port $name matches no supply pin ([join [lsort [dict keys $terminals]] {, }])"
  } else {
    puts "upf_read: [where]: supply port $name is a [dict get $terminals $name]"
  }
  scope_add ports $name
  count {supply ports}
}

proc create_supply_net {name args} {
  parse_options create_supply_net $args {-domain} {-reuse -resolve}
  scope_add nets $name
  count {supply nets}
}

proc connect_supply_net {net args} {
  set options [parse_options connect_supply_net $args {-ports -pins} {}]
  if {![scope_has nets $net]} {
    miss "[where]: connect_supply_net names supply net $net, which is not created"
  }
  foreach port [concat {*}[option $options -ports]] {
    set slash [string last / $port]
    if {$slash < 0} {
      if {![scope_has ports $port]} {
        miss "[where]: connect_supply_net $net names supply port $port, which is not created"
      }
      set links [scope_get links]
      dict lappend links $net $port
      scope_add links $net [dict get $links $net]
      continue
    }

    # Take a port of a lower scope as the supply pin of its instance
    dict set ::connected [scope_get path]$port 1
    set owner [find_instance [string range $port 0 [expr {$slash - 1}]]]
    set pin [string range $port [expr {$slash + 1}] end]
    if {![llength $owner] || ([lindex $owner 0] eq "leaf" && [[[lindex $owner 1] getMaster] findMTerm $pin] eq "NULL")} {
      miss "[where]: connect_supply_net $net names port $port, which is not in the netlist"
    }
  }
  foreach pin [concat {*}[option $options -pins]] {
    dict set ::connected [scope_get path]$pin 1
    if {[find_signal $pin] eq ""} {
      miss "[where]: connect_supply_net $net names pin $pin, which is not in the netlist$::signal_hint"
    }
  }
}

proc create_power_domain {name args} {
  set options [parse_options create_power_domain $args {-elements} {-include_scope}]
  if {[scope_has domains $name]} {
    miss "[where]: power domain $name is created twice"
  }
  set elements {}
  if {[dict exists $options -elements]} {
    set elements [concat {*}[dict get $options -elements]]
  }
  if {![dict exists $options -include_scope] && ![llength $elements]} {
    miss "[where]: power domain $name has neither -include_scope nor elements"
  }
  foreach element $elements {
    if {[scope_get master] ne ""} {
      miss "[where]: element $element of $name lies inside a hard macro"
    } elseif {![llength [find_instance $element]]} {
      miss "[where]: element $element of power domain $name is not an instance in the netlist"
    }
  }
  scope_add domains $name $elements
  count {power domains}

  # Hand the top scope's domain to OpenROAD, which has no -include_scope and takes the block
  # itself when no element is given
  if {[llength $::scopes] == 1} {
    if {[llength $elements]} {
      openroad_create_power_domain $name -elements $elements
    } else {
      openroad_create_power_domain $name
    }
    dict set ::openroad_domains $name $elements
  }
  puts "upf_read: [where]: power domain $name, [expr {[llength $elements] ? [join $elements {, }] : {the whole scope}}]"
}

proc create_supply_set {name args} {
  set options [parse_options create_supply_set $args {-function} {-update}]
  foreach function [option $options -function] {
    lassign $function role net
    if {$role ni {power ground nwell pwell deepnwell deeppwell}} {
      miss "[where]: supply set $name has an unknown function $role"
    }
    if {![scope_has nets $net]} {
      miss "[where]: supply set $name names supply net $net, which is not created"
    }
    if {$role eq "power"} {
      scope_add powers $name $net
    }
  }
  scope_add sets $name
  count {supply sets}
}

proc associate_supply_set {name args} {
  set options [parse_options associate_supply_set $args {-handle} {}]
  if {![scope_has sets $name]} {
    miss "[where]: associate_supply_set names supply set $name, which is not created"
  }
  foreach handle [option $options -handle] {
    lassign [split $handle .] domain role
    if {![scope_has domains $domain]} {
      miss "[where]: handle $handle names power domain $domain, which is not created"
    }
    if {$role ni {primary default_isolation default_retention}} {
      miss "[where]: handle $handle is not a known handle of a domain"
    }
    if {$role eq "primary"} {
      scope_add primaries $domain $name
    }
  }
}

proc add_port_state {port args} {
  set options [parse_options add_port_state $args {-state} {}]
  if {![scope_has ports $port]} {
    miss "[where]: add_port_state names supply port $port, which is not created"
  }
  foreach state [option $options -state] {
    scope_add states "$port [lindex $state 0]"
    if {[string tolower [lindex $state 1]] eq "off"} {
      scope_add offs $port [lindex $state 0]
    }
  }
}

proc create_pst {name args} {
  set options [parse_options create_pst $args {-supplies} {}]
  set supplies [concat {*}[option $options -supplies]]
  foreach supply $supplies {
    if {![scope_has ports $supply] && ![scope_has nets $supply]} {
      miss "[where]: power state table $name names supply $supply, which is not created"
    }
  }
  scope_add psts $name $supplies
}

proc add_pst_state {name args} {
  set options [parse_options add_pst_state $args {-pst -state} {}]
  set table [option $options -pst]
  if {![scope_has psts $table]} {
    miss "[where]: state $name names power state table $table, which is not created"
    return
  }
  set supplies [dict get [scope_get psts] $table]
  set states [concat {*}[option $options -state]]
  if {[llength $states] != [llength $supplies]} {
    miss "[where]: state $name gives [llength $states] states for [llength $supplies] supplies"
    return
  }
  foreach supply $supplies state $states {
    if {![scope_has states "$supply $state"]} {
      miss "[where]: state $name puts $supply in $state, which add_port_state does not define"
    }
  }
  count {power states}
}

# Walk back from a net through buffers, giving each net on the way
proc nets_back {net} {
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 100} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers pass the isolation signal on unchanged
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Antenna diodes hang on a net without being a load of it
proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc pin_name {iterm} {
  return [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc source_name {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [pin_name $driver]
  }
  foreach bterm [$net getBTerms] {
    return "block pin [$bterm getName]"
  }
  return "no driver"
}

# Give the loads of a net, each as instance and pin, or a block pin. Antenna diodes are no loads.
# A domain's output is not traced past a buffer or delay cell: an always-on cell there would be
# driven from the switched domain, so the named cell must be its first load.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} {
      continue
    }
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list {} [$bterm getName]]
  }
  return $loads
}

# Give the leaf instances of a domain's elements
proc element_cells {domain {report 1}} {
  set elements {}
  foreach element [dict get [scope_get domains] $domain] {
    set found [find_instance $element]
    if {[lindex $found 0] eq "leaf"} {
      dict set elements [[lindex $found 1] getName] 1
    } elseif {[llength $found] && $report} {
      miss "[where]: element $element of $domain is a module instance, whose outputs are not traced"
    }
  }
  return $elements
}

# Check the named cells of a strategy. Each must be a kit AND gate in the parent, enabled by the
# isolation signal and fed by an output of the domain.
proc check_cells {name domain entries signal_net options} {
  set elements [element_cells $domain]
  set clamp [option $options -clamp_value]
  set sense [option $options -isolation_sense]
  if {$clamp ne "0" || $sense ne "low"} {
    miss "[where]: isolation $name clamps to [expr {$clamp eq {} ? {no value} : $clamp}] with\
      [expr {$sense eq {} ? {high} : $sense}] sense, but its AND cells hold 0 while the enable is low"
  }
  if {[option $options -location] ne "parent"} {
    miss "[where]: isolation $name names cells in the parent of $domain, but its location is\
      [expr {[option $options -location] eq {} ? {self} : [option $options -location]}]"
  }

  # Repair can leave the signal's name on any net of its buffer tree, so an input also counts
  # as enabled when it shares the signal's driver
  set signal_source [source_name [lindex [nets_back $signal_net] end]]

  # Named cells
  set inputs [expr {[dict exists [scope_get cells] $domain] ? [dict get [scope_get cells] $domain] : {}}]
  set missing [expr {[dict exists [scope_get absent] $domain] ? [dict get [scope_get absent] $domain] : {}}]
  foreach entry $entries {
    lassign $entry cell pin
    if {[llength $entry] != 2} {
      miss "[where]: isolation $name has an entry {$entry}, which is not an instance and a port"
      continue
    }
    set inst [find_cell $cell]
    if {$inst eq ""} {
      lappend missing $cell
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_and2_* $master]} {
      miss "[where]: isolation $name names $cell, a $master, which is not an AND2 cell of the kit"
      continue
    }
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || ![$output isOutputSignal]} {
      miss "[where]: isolation $name names pin $pin of $cell, which is not an output of $master"
      continue
    }
    set enables {}
    set data {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend data $iterm
        continue
      }
      set nets [nets_back [$iterm getNet]]
      if {[lsearch -exact [lmap net $nets {$net getName}] [$signal_net getName]] >= 0 || \
          ($signal_source ne "no driver" && [source_name [lindex $nets end]] eq $signal_source)} {
        lappend enables $iterm
      } else {
        lappend data $iterm
      }
    }
    if {[llength $enables] != 1 || [llength $data] != 1} {
      miss "[where]: isolation $name names $cell, which has [llength $enables] inputs on\
        [$signal_net getName], not one"
      continue
    }
    set data [lindex $data 0]
    # The data input must sit on the domain output's own net
    set source ""
    set net [$data getNet]
    if {$net ne "NULL"} {
      set source [driver_of $net]
    }
    if {$source eq "" || ![dict exists $elements [[$source getInst] getName]]} {
      miss "[where]: isolation $name names $cell, whose input [[$data getMTerm] getName] comes from\
        [expr {[$data getNet] eq {NULL} ? {no net} : [source_name $net]}], not from an output of $domain"
      continue
    }
    if {[dict exists $inputs "[$inst getName] [[$data getMTerm] getName]"]} {
      miss "[where]: isolation $name names $cell, which is named before"
      continue
    }
    dict set inputs "[$inst getName] [[$data getMTerm] getName]" 1
    count {isolation cells}
  }

  scope_add cells $domain $inputs
  scope_add absent $domain $missing
}

# Check that every output of a domain reaches the parent through the named cells alone
proc check_outputs {domain} {
  set elements [element_cells $domain 0]
  set inputs [dict get [scope_get cells] $domain]
  set missing [dict get [scope_get absent] $domain]
  set idle {}
  foreach element [dict keys $elements] {
    foreach iterm [[$::block findInst $element] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set loads {}
      if {[$iterm getNet] ne "NULL"} {
        set loads [net_loads [$iterm getNet]]
      }
      if {![llength $loads]} {
        lappend idle [pin_name $iterm]
        continue
      }
      set open {}
      foreach load $loads {
        lassign $load inst pin
        if {![dict exists $inputs "$inst $pin"] && ![dict exists $elements $inst]} {
          lappend open [expr {$inst eq "" ? "block pin $pin" : [string map {\\[ [ \\] ]} $inst/$pin]}]
        }
      }
      if {[llength $open]} {
        miss "[where]: output [pin_name $iterm] of $domain reaches [lindex $open 0] without a named\
          isolation cell[expr {[llength $open] > 1 ? " (and [expr {[llength $open] - 1}] more loads)" : ""}]"
      }
    }
  }

  # The floorplan removes a clamp that nothing reads as dead logic, so cells missing from the
  # netlist are accepted up to the number of outputs that drive nothing
  if {[llength $idle]} {
    puts "upf_read: note: [where]: [llength $idle] outputs of $domain drive nothing: [join $idle {, }]"
  }
  if {[llength $missing] && [llength $missing] <= [llength $idle]} {
    puts "upf_read: note: [where]: [llength $missing] named cells of $domain are not in the netlist,\
      taken as the removed clamps of those outputs: [join $missing {, }]"
  } else {
    foreach cell $missing {
      miss "[where]: an isolation strategy of $domain names $cell, which is not in the netlist"
    }
  }
}

proc set_isolation {name args} {
  set options [parse_options set_isolation $args {-domain -applies_to -clamp_value -isolation_signal \
    -isolation_sense -location -isolation_supply_set -instance} {}]
  set domain [option $options -domain]
  if {![scope_has domains $domain]} {
    miss "[where]: isolation $name names power domain $domain, which is not created"
  }
  set signal_net ""
  if {[dict exists $options -isolation_signal]} {
    set signal [dict get $options -isolation_signal]
    set found [find_signal $signal]
    if {$found eq ""} {
      miss "[where]: isolation signal $signal of $name is not a net or pin in the netlist$::signal_hint"
    } else {
      puts "upf_read: [where]: isolation $name on $domain, signal $signal found as $found"
      set kind [lindex [split $found] 0]
      if {$kind eq "net"} {
        set signal_net [$::block findNet [string range $found 4 end]]
      } elseif {$kind eq "pin"} {
        set slash [string last / $signal]
        set iterm [[find_cell [string range $signal 0 [expr {$slash - 1}]]] findITerm \
          [string range $signal [expr {$slash + 1}] end]]
        set signal_net [$iterm getNet]
      }
    }
  }
  set supply [option $options -isolation_supply_set]
  if {$supply ne "" && ![scope_has sets $supply]} {
    miss "[where]: isolation $name names supply set $supply, which is not created"
  }
  scope_add isolations $name [dict create domain $domain supply $supply \
    applies [expr {[dict exists $options -applies_to] ? [dict get $options -applies_to] : "both"}]]

  # Check the named cells
  set entries [concat {*}[option $options -instance]]
  if {![llength $entries]} {
    puts "upf_read: note: [where]: isolation $name asks a UPF tool to insert isolation cells for $domain"
  } elseif {$signal_net eq "" || $signal_net eq "NULL"} {
    miss "[where]: isolation $name names [llength $entries] cells, which are not checked without a net\
      for its isolation signal"
  } elseif {[scope_has domains $domain]} {
    check_cells $name $domain $entries $signal_net $options
    puts "upf_read: note: [where]: isolation $name names [llength $entries]\
      [expr {[llength $entries] == 1 ? {cell} : {cells}}] for $domain, so a UPF tool takes the named cells as its\
      isolation cells and inserts none"
  }
  count {isolation strategies}

  # OpenROAD's set_isolation takes neither the supply set nor the cells
  if {[llength $::scopes] == 1} {
    set openroad_args {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      if {[lindex $args $index] in {-instance -isolation_supply_set}} {
        incr index
      } else {
        lappend openroad_args [lindex $args $index]
      }
    }
    openroad_set_isolation $name {*}$openroad_args
    lappend ::openroad_isolations $name
  }
}

# Give the port state that turns a supply set's power off, or nothing
proc supply_off {set} {
  if {![dict exists [scope_get powers] $set]} {
    return ""
  }
  set net [dict get [scope_get powers] $set]
  set ports [list $net]
  if {[dict exists [scope_get links] $net]} {
    lappend ports {*}[dict get [scope_get links] $net]
  }
  foreach port $ports {
    if {[dict exists [scope_get offs] $port]} {
      return "$port state [dict get [scope_get offs] $port]"
    }
  }
  return ""
}

# Check that the outputs of every domain that can be off are isolated, from an always-on supply
proc check_domains {} {
  dict for {name strategy} [scope_get isolations] {
    set off [supply_off [dict get $strategy supply]]
    if {$off ne ""} {
      miss "[where]: isolation $name is supplied by [dict get $strategy supply], which is off in $off"
    }
  }
  dict for {domain elements} [scope_get domains] {
    if {![llength $elements]} {
      continue
    }
    if {![dict exists [scope_get primaries] $domain]} {
      miss "[where]: power domain $domain has no primary supply set"
      continue
    }
    set off [supply_off [dict get [scope_get primaries] $domain]]
    if {$off eq ""} {
      continue
    }
    set strategies {}
    dict for {name strategy} [scope_get isolations] {
      if {[dict get $strategy domain] eq $domain && [dict get $strategy applies] in {outputs both}} {
        lappend strategies $name
      }
    }
    if {![llength $strategies]} {
      miss "[where]: power domain $domain is off in $off, and no isolation strategy applies to its outputs"
      continue
    }
    puts "upf_read: [where]: power domain $domain is off in $off, outputs isolated by [join $strategies {, }]"
    if {[dict exists [scope_get cells] $domain]} {
      check_outputs $domain
    }
  }
}

proc load_upf {file args} {
  set options [parse_options load_upf $args {-scope} {}]
  set path [file join [file dirname [scope_get file]] $file]
  set scope_name [option $options -scope]
  set instance [find_instance $scope_name]
  if {![llength $instance]} {
    miss "[where]: scope $scope_name of load_upf $file is not an instance in the netlist"
  }
  if {![file readable $path]} {
    miss "[where]: load_upf cannot read $file"
  }
  if {![llength $instance] || ![file readable $path]} {
    return
  }
  lassign $instance kind object
  set master [expr {$kind eq "leaf" ? [$object getMaster] : ""}]
  puts "upf_read: [where]: loading $file into $scope_name"
  push_scope "[scope_get path]$scope_name/" $master $path
  source $path
  check_domains

  # Keep the scope's supply ports, which a net of the parent should connect
  set ports [dict keys [scope_get ports]]
  set ::scopes [lrange $::scopes 0 end-1]
  foreach port $ports {
    lappend ::lower_ports "[scope_get path]$scope_name/$port"
  }
  count {loaded scopes}
}

# Read the file through OpenROAD
set scopes {}
set connected {}
set lower_ports {}
set openroad_domains {}
set openroad_isolations {}
push_scope "" "" $upf_file
if {[catch {read_upf -file $upf_file} message]} {
  miss "the read stopped: $message"
} else {
  check_domains
}

# Note the supply ports of loaded scopes that no net connects
foreach port $lower_ports {
  if {![dict exists $connected $port]} {
    puts "upf_read: note: no supply net connects $port"
  }
}

# Compare what OpenROAD holds with what the file states
dict for {name elements} $openroad_domains {
  set domain [$block findPowerDomain $name]
  if {$domain eq "NULL"} {
    miss "OpenROAD holds no power domain $name"
  } elseif {[lsort [$domain getElements]] ne [lsort $elements]} {
    miss "OpenROAD holds $name with elements [$domain getElements], the file gives $elements"
  }
}
foreach name $openroad_isolations {
  if {[$block findIsolation $name] eq "NULL"} {
    miss "OpenROAD holds no isolation $name"
  }
}
if {[info exists ::env(UPF_WRITE)]} {
  file mkdir [file dirname $::env(UPF_WRITE)]
  write_upf $::env(UPF_WRITE)
  puts "upf_read: OpenROAD's view of the file written to $::env(UPF_WRITE)"
}

# Report
set summary {}
dict for {kind number} $counts {
  lappend summary "$kind $number"
}
puts "upf_read: read [expr {[llength $summary] ? [join $summary {, }] : {nothing}}]"
if {$misses} {
  puts "upf_read: FAIL, $misses [expr {$misses == 1 ? {miss} : {misses}}] against [file tail $odb_file]"
  exit 1
}
puts "upf_read: PASS, every name in [file tail $upf_file] matches [file tail $odb_file][expr {$unchecked ? \
  ", $unchecked supply ports checked within the file only" : ""}]"
exit 0
