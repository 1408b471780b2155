# Partition power intent with its switched supply port misspelt, which upf_read.tcl must reject against the placed partition
upf_version 2.1

create_supply_port VDD_AQC -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AQC
create_supply_net VSS
connect_supply_net VDD_AQC -ports VDD_AQC
connect_supply_net VSS -ports VSS

create_power_domain PD_ACQ -include_scope
create_supply_set SS_ACQ -function {power VDD_AQC} -function {ground VSS}
associate_supply_set SS_ACQ -handle PD_ACQ.primary
