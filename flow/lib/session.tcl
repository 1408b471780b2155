# Analysis session

# Load one corner's Liberty and one mode's constraints on a saved database.
# Keep one corner to a session: with several loaded, views and clock latencies mix the corners.
proc load_session { {sdc ""} } {
  if { $sdc == "" } {
    set sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$::env(SESSION_MODE).sdc
  }
  foreach lib $::env([string toupper $::env(SESSION_CORNER)]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$::env(SESSION_ODB)

  # From the clock tree on, port budgets count from the mean clock arrival at the registers
  if { [string index $::env(SESSION_ODB) 0] >= 4 } {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) != "" } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }

  # Use the extracted parasitics of a routed database, for this corner where flow/lib/extract.tcl
  # has written them, and estimates before routing
  set stem [file rootname $::env(SESSION_ODB)]
  set corner_spef $::env(OBJECTS_DIR)/${stem}_$::env(SESSION_CORNER).spef
  set spef $::env(RESULTS_DIR)/$stem.spef
  if { [file exists $corner_spef] } {
    read_spef $corner_spef
    set parasitics "extracted for this corner"
  } elseif { [file exists $spef] } {
    read_spef $spef
    set parasitics "extracted, nominal"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "Session: $::env(SESSION_ODB), mode $::env(SESSION_MODE), corner $::env(SESSION_CORNER), parasitics $parasitics"
}
