# Wire parasitics for the top's estimates, fitted to its own extraction
#
# Used when the flow runs with TOP_LAYER_RC = fit (flow/hawfinch/config.mk). The platform's
# table gives Metal5 8.57e-5 pF/um, about half of the other layers. On the routed top of the
# clean build of b736cff, before repair (5_2_route.odb, with the slow corner's SPEF of the first
# extraction), scripts/layer_rc_fit.py fits each signal net's extracted capacitance against its
# routed length on Metal2 to Metal5 over the 8,806 nets of 50 um or more, and gives the values
# below (runs/hawfinch_13_layer_rc.rst). Metal5 carries a third of the top's signal wire, so
# its long nets were estimated at about 0.4 of their capacitance, and their drivers stayed small
# until the repair after detailed routing. Resistances and vias keep the platform's values,
# which were not fitted, and so does the clock's estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -capacitance 1.421E-04
set_layer_rc -layer Metal3 -capacitance 1.871E-04
set_layer_rc -layer Metal4 -capacitance 1.842E-04
set_layer_rc -layer Metal5 -capacitance 2.063E-04
# Placement estimates: the fit weighted by each layer's share of the routed length
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.86E-04
