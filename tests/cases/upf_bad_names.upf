# Top power intent with one domain, supply, element and signal name that match nothing, which upf_read.tcl must reject
upf_version 2.1

create_supply_port VDD -direction in
create_supply_port VDD_ACQ -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_ACQ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ACQ -ports VDD_ACQ
connect_supply_net VSS -ports VSS

create_power_domain PD_TOP -include_scope
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary

# u_fold4 does not exist
create_power_domain PD_ACQ -elements {u_fold0 u_fold1 u_fold2 u_fold4}

# VDD_AQC is not created
create_supply_set SS_ACQ -function {power VDD_AQC} -function {ground VSS}

# PD_AQC is not created
associate_supply_set SS_ACQ -handle PD_AQC.primary

# u_pwr_ctl/clamp_x is not in the netlist
set_isolation iso_acq_out -domain PD_ACQ -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_ctl/clamp_x -isolation_sense low -location parent
