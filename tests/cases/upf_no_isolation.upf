# Top power intent without the isolation strategy of PD_ACQ, which upf_read.tcl must reject
upf_version 2.1

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_ACQ -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_ACQ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ACQ -ports VDD_ACQ
connect_supply_net VSS -ports VSS

# always-on top
create_power_domain PD_TOP -include_scope
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary

# switchable partitions
create_power_domain PD_ACQ -elements {u_fold0 u_fold1 u_fold2 u_fold3}
create_supply_set SS_ACQ -function {power VDD_ACQ} -function {ground VSS}
associate_supply_set SS_ACQ -handle PD_ACQ.primary

# partition block views
load_upf ../../upf/fold_part.upf -scope u_fold0
load_upf ../../upf/fold_part.upf -scope u_fold1
load_upf ../../upf/fold_part.upf -scope u_fold2
load_upf ../../upf/fold_part.upf -scope u_fold3

# states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_ACQ -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst hawfinch_pst -supplies {VDD VDD_ACQ VSS}
add_pst_state acq -pst hawfinch_pst -state {ON ON GND}
add_pst_state track -pst hawfinch_pst -state {ON OFF GND}

# partition supply pins
connect_supply_net VDD_ACQ -ports {u_fold0/VDD_ACQ u_fold1/VDD_ACQ u_fold2/VDD_ACQ u_fold3/VDD_ACQ}
connect_supply_net VSS -ports {u_fold0/VSS u_fold1/VSS u_fold2/VSS u_fold3/VSS}
