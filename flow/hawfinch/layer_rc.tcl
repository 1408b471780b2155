# Wire parasitics for the top's estimates, fitted to its own extraction at each corner
#
# Used when the flow runs with TOP_LAYER_RC = fit (flow/hawfinch/config.mk). The platform's
# table gives every corner the same values, and Metal5 8.57e-5 pF/um, about half of the other
# layers. `make hawfinch-layer-rc-fit` fits each signal net's extracted capacitance against its
# routed length on Metal2 to Metal5, over the nets of 50 um or more, once for each corner's SPEF.
# The values below come from that fit on the final database of the release 1.1 build (8,800
# nets; runs/hawfinch_14_corner_rc.rst). Metal5 carries a third of the top's signal wire, so
# with the platform's table its long nets were estimated at about 0.4 of their capacitance at
# the slow corner, and their drivers stayed small until the repair after detailed routing. At
# the fast corner the extraction gives every layer about 0.79 of the slow corner's value, so a
# single table at the slow values would estimate fast-corner wires too heavy and hold too well.
# Resistances and vias keep the platform's values, which were not fitted, and so does the
# clock's estimate.
source $::env(PLATFORM_DIR)/setRC.tcl

# Capacitance per um of Metal2 to Metal5, then the length-weighted mean for placement estimates
set hawfinch_layer_caps {
  slow {1.436E-04 1.878E-04 1.844E-04 2.026E-04 1.854E-04}
  typ  {1.282E-04 1.677E-04 1.647E-04 1.809E-04 1.655E-04}
  fast {1.128E-04 1.476E-04 1.449E-04 1.592E-04 1.457E-04}
}

# The flow's sessions name their corners slow and fast; an analysis session loads one corner,
# which OpenSTA names default, and SESSION_CORNER says which it is
foreach name [sta::scenes] {
  if { [dict exists $hawfinch_layer_caps $name] } {
    set fit $name
  } elseif { [info exists ::env(SESSION_CORNER)] && [dict exists $hawfinch_layer_caps $::env(SESSION_CORNER)] } {
    set fit $::env(SESSION_CORNER)
  } else {
    error "layer_rc.tcl: no fitted values for corner $name"
  }
  set values [dict get $hawfinch_layer_caps $fit]
  foreach layer {Metal2 Metal3 Metal4 Metal5} cap [lrange $values 0 3] {
    set_layer_rc -layer $layer -capacitance $cap -corner $name
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [lindex $values 4] -corner $name
  puts "layer_rc.tcl: corner $name takes the $fit fit"
}
