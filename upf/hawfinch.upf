# hawfinch power intent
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
load_upf fold_part.upf -scope u_fold0
load_upf fold_part.upf -scope u_fold1
load_upf fold_part.upf -scope u_fold2
load_upf fold_part.upf -scope u_fold3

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

# partition output clamps
# The clamps are the iso_clamp AND gates of the RTL in the parent, which hold 0 while clamp_n is
# low. The strategy names them with -instance, so a UPF tool takes them as its isolation cells and
# inserts none. Run scripts/upf_isolation.py to write the list again after an RTL change.
# begin isolation list, written by scripts/upf_isolation.py
set_isolation iso_acq_out -domain PD_ACQ -applies_to outputs -clamp_value 0 \
    -isolation_signal clamp_n -isolation_sense low -location parent \
    -isolation_supply_set SS_TOP -instance {
      {g_part[0]/u_clamp/g_bit[0]/u_and X}
      {g_part[0]/u_clamp/g_bit[1]/u_and X}
      {g_part[0]/u_clamp/g_bit[2]/u_and X}
      {g_part[0]/u_clamp/g_bit[3]/u_and X}
      {g_part[0]/u_clamp/g_bit[4]/u_and X}
      {g_part[0]/u_clamp/g_bit[5]/u_and X}
      {g_part[0]/u_clamp/g_bit[6]/u_and X}
      {g_part[0]/u_clamp/g_bit[7]/u_and X}
      {g_part[0]/u_clamp/g_bit[8]/u_and X}
      {g_part[0]/u_clamp/g_bit[9]/u_and X}
      {g_part[0]/u_clamp/g_bit[10]/u_and X}
      {g_part[0]/u_clamp/g_bit[11]/u_and X}
      {g_part[0]/u_clamp/g_bit[12]/u_and X}
      {g_part[0]/u_clamp/g_bit[13]/u_and X}
      {g_part[0]/u_clamp/g_bit[14]/u_and X}
      {g_part[0]/u_clamp/g_bit[15]/u_and X}
      {g_part[0]/u_clamp/g_bit[16]/u_and X}
      {g_part[0]/u_clamp/g_bit[17]/u_and X}
      {g_part[0]/u_clamp/g_bit[18]/u_and X}
      {g_part[0]/u_clamp/g_bit[19]/u_and X}
      {g_part[0]/u_clamp/g_bit[20]/u_and X}
      {g_part[0]/u_clamp/g_bit[21]/u_and X}
      {g_part[0]/u_clamp/g_bit[22]/u_and X}
      {g_part[0]/u_clamp/g_bit[23]/u_and X}
      {g_part[0]/u_clamp/g_bit[24]/u_and X}
      {g_part[0]/u_clamp/g_bit[25]/u_and X}
      {g_part[0]/u_clamp/g_bit[26]/u_and X}
      {g_part[0]/u_clamp/g_bit[27]/u_and X}
      {g_part[0]/u_clamp/g_bit[28]/u_and X}
      {g_part[0]/u_clamp/g_bit[29]/u_and X}
      {g_part[0]/u_clamp/g_bit[30]/u_and X}
      {g_part[0]/u_clamp/g_bit[31]/u_and X}
      {g_part[0]/u_clamp/g_bit[32]/u_and X}
      {g_part[0]/u_clamp/g_bit[33]/u_and X}
      {g_part[0]/u_clamp/g_bit[34]/u_and X}
      {g_part[0]/u_clamp/g_bit[35]/u_and X}
      {g_part[0]/u_clamp/g_bit[36]/u_and X}
      {g_part[0]/u_clamp/g_bit[37]/u_and X}
      {g_part[0]/u_clamp/g_bit[38]/u_and X}
      {g_part[0]/u_clamp/g_bit[39]/u_and X}
      {g_part[0]/u_clamp/g_bit[40]/u_and X}
      {g_part[0]/u_clamp/g_bit[41]/u_and X}
      {g_part[0]/u_clamp/g_bit[42]/u_and X}
      {g_part[0]/u_clamp/g_bit[43]/u_and X}
      {g_part[0]/u_clamp/g_bit[44]/u_and X}
      {g_part[0]/u_clamp/g_bit[45]/u_and X}
      {g_part[0]/u_clamp/g_bit[46]/u_and X}
      {g_part[0]/u_clamp/g_bit[47]/u_and X}
      {g_part[0]/u_clamp/g_bit[48]/u_and X}
      {g_part[0]/u_clamp/g_bit[49]/u_and X}
      {g_part[0]/u_clamp/g_bit[50]/u_and X}
      {g_part[0]/u_clamp/g_bit[51]/u_and X}
      {g_part[0]/u_clamp/g_bit[52]/u_and X}
      {g_part[0]/u_clamp/g_bit[53]/u_and X}
      {g_part[0]/u_clamp/g_bit[54]/u_and X}
      {g_part[0]/u_clamp/g_bit[55]/u_and X}
      {g_part[0]/u_clamp/g_bit[56]/u_and X}
      {g_part[0]/u_clamp/g_bit[57]/u_and X}
      {g_part[0]/u_clamp/g_bit[58]/u_and X}
      {g_part[0]/u_clamp/g_bit[59]/u_and X}
      {g_part[0]/u_clamp/g_bit[60]/u_and X}
      {g_part[0]/u_clamp/g_bit[61]/u_and X}
      {g_part[0]/u_clamp/g_bit[62]/u_and X}
      {g_part[0]/u_clamp/g_bit[63]/u_and X}
      {g_part[0]/u_clamp/g_bit[64]/u_and X}
      {g_part[0]/u_clamp/g_bit[65]/u_and X}
      {g_part[0]/u_clamp/g_bit[66]/u_and X}
      {g_part[0]/u_clamp/g_bit[67]/u_and X}
      {g_part[0]/u_clamp/g_bit[68]/u_and X}
      {g_part[0]/u_clamp/g_bit[69]/u_and X}
      {g_part[0]/u_clamp/g_bit[70]/u_and X}
      {g_part[0]/u_clamp/g_bit[71]/u_and X}
      {g_part[0]/u_clamp/g_bit[72]/u_and X}
      {g_part[0]/u_clamp/g_bit[73]/u_and X}
      {g_part[0]/u_clamp/g_bit[74]/u_and X}
      {g_part[0]/u_clamp/g_bit[75]/u_and X}
      {g_part[0]/u_clamp/g_bit[76]/u_and X}
      {g_part[0]/u_clamp/g_bit[77]/u_and X}
      {g_part[0]/u_clamp/g_bit[78]/u_and X}
      {g_part[0]/u_scan_clamp/g_bit[0]/u_and X}
      {g_part[0]/u_scan_clamp/g_bit[1]/u_and X}
      {g_part[0]/u_scan_clamp/g_bit[2]/u_and X}
      {g_part[0]/u_scan_clamp/g_bit[3]/u_and X}
      {g_part[1]/u_clamp/g_bit[0]/u_and X}
      {g_part[1]/u_clamp/g_bit[1]/u_and X}
      {g_part[1]/u_clamp/g_bit[2]/u_and X}
      {g_part[1]/u_clamp/g_bit[3]/u_and X}
      {g_part[1]/u_clamp/g_bit[4]/u_and X}
      {g_part[1]/u_clamp/g_bit[5]/u_and X}
      {g_part[1]/u_clamp/g_bit[6]/u_and X}
      {g_part[1]/u_clamp/g_bit[7]/u_and X}
      {g_part[1]/u_clamp/g_bit[8]/u_and X}
      {g_part[1]/u_clamp/g_bit[9]/u_and X}
      {g_part[1]/u_clamp/g_bit[10]/u_and X}
      {g_part[1]/u_clamp/g_bit[11]/u_and X}
      {g_part[1]/u_clamp/g_bit[12]/u_and X}
      {g_part[1]/u_clamp/g_bit[13]/u_and X}
      {g_part[1]/u_clamp/g_bit[14]/u_and X}
      {g_part[1]/u_clamp/g_bit[15]/u_and X}
      {g_part[1]/u_clamp/g_bit[16]/u_and X}
      {g_part[1]/u_clamp/g_bit[17]/u_and X}
      {g_part[1]/u_clamp/g_bit[18]/u_and X}
      {g_part[1]/u_clamp/g_bit[19]/u_and X}
      {g_part[1]/u_clamp/g_bit[20]/u_and X}
      {g_part[1]/u_clamp/g_bit[21]/u_and X}
      {g_part[1]/u_clamp/g_bit[22]/u_and X}
      {g_part[1]/u_clamp/g_bit[23]/u_and X}
      {g_part[1]/u_clamp/g_bit[24]/u_and X}
      {g_part[1]/u_clamp/g_bit[25]/u_and X}
      {g_part[1]/u_clamp/g_bit[26]/u_and X}
      {g_part[1]/u_clamp/g_bit[27]/u_and X}
      {g_part[1]/u_clamp/g_bit[28]/u_and X}
      {g_part[1]/u_clamp/g_bit[29]/u_and X}
      {g_part[1]/u_clamp/g_bit[30]/u_and X}
      {g_part[1]/u_clamp/g_bit[31]/u_and X}
      {g_part[1]/u_clamp/g_bit[32]/u_and X}
      {g_part[1]/u_clamp/g_bit[33]/u_and X}
      {g_part[1]/u_clamp/g_bit[34]/u_and X}
      {g_part[1]/u_clamp/g_bit[35]/u_and X}
      {g_part[1]/u_clamp/g_bit[36]/u_and X}
      {g_part[1]/u_clamp/g_bit[37]/u_and X}
      {g_part[1]/u_clamp/g_bit[38]/u_and X}
      {g_part[1]/u_clamp/g_bit[39]/u_and X}
      {g_part[1]/u_clamp/g_bit[40]/u_and X}
      {g_part[1]/u_clamp/g_bit[41]/u_and X}
      {g_part[1]/u_clamp/g_bit[42]/u_and X}
      {g_part[1]/u_clamp/g_bit[43]/u_and X}
      {g_part[1]/u_clamp/g_bit[44]/u_and X}
      {g_part[1]/u_clamp/g_bit[45]/u_and X}
      {g_part[1]/u_clamp/g_bit[46]/u_and X}
      {g_part[1]/u_clamp/g_bit[47]/u_and X}
      {g_part[1]/u_clamp/g_bit[48]/u_and X}
      {g_part[1]/u_clamp/g_bit[49]/u_and X}
      {g_part[1]/u_clamp/g_bit[50]/u_and X}
      {g_part[1]/u_clamp/g_bit[51]/u_and X}
      {g_part[1]/u_clamp/g_bit[52]/u_and X}
      {g_part[1]/u_clamp/g_bit[53]/u_and X}
      {g_part[1]/u_clamp/g_bit[54]/u_and X}
      {g_part[1]/u_clamp/g_bit[55]/u_and X}
      {g_part[1]/u_clamp/g_bit[56]/u_and X}
      {g_part[1]/u_clamp/g_bit[57]/u_and X}
      {g_part[1]/u_clamp/g_bit[58]/u_and X}
      {g_part[1]/u_clamp/g_bit[59]/u_and X}
      {g_part[1]/u_clamp/g_bit[60]/u_and X}
      {g_part[1]/u_clamp/g_bit[61]/u_and X}
      {g_part[1]/u_clamp/g_bit[62]/u_and X}
      {g_part[1]/u_clamp/g_bit[63]/u_and X}
      {g_part[1]/u_clamp/g_bit[64]/u_and X}
      {g_part[1]/u_clamp/g_bit[65]/u_and X}
      {g_part[1]/u_clamp/g_bit[66]/u_and X}
      {g_part[1]/u_clamp/g_bit[67]/u_and X}
      {g_part[1]/u_clamp/g_bit[68]/u_and X}
      {g_part[1]/u_clamp/g_bit[69]/u_and X}
      {g_part[1]/u_clamp/g_bit[70]/u_and X}
      {g_part[1]/u_clamp/g_bit[71]/u_and X}
      {g_part[1]/u_clamp/g_bit[72]/u_and X}
      {g_part[1]/u_clamp/g_bit[73]/u_and X}
      {g_part[1]/u_clamp/g_bit[74]/u_and X}
      {g_part[1]/u_clamp/g_bit[75]/u_and X}
      {g_part[1]/u_clamp/g_bit[76]/u_and X}
      {g_part[1]/u_clamp/g_bit[77]/u_and X}
      {g_part[1]/u_clamp/g_bit[78]/u_and X}
      {g_part[1]/u_scan_clamp/g_bit[0]/u_and X}
      {g_part[1]/u_scan_clamp/g_bit[1]/u_and X}
      {g_part[1]/u_scan_clamp/g_bit[2]/u_and X}
      {g_part[1]/u_scan_clamp/g_bit[3]/u_and X}
      {g_part[2]/u_clamp/g_bit[0]/u_and X}
      {g_part[2]/u_clamp/g_bit[1]/u_and X}
      {g_part[2]/u_clamp/g_bit[2]/u_and X}
      {g_part[2]/u_clamp/g_bit[3]/u_and X}
      {g_part[2]/u_clamp/g_bit[4]/u_and X}
      {g_part[2]/u_clamp/g_bit[5]/u_and X}
      {g_part[2]/u_clamp/g_bit[6]/u_and X}
      {g_part[2]/u_clamp/g_bit[7]/u_and X}
      {g_part[2]/u_clamp/g_bit[8]/u_and X}
      {g_part[2]/u_clamp/g_bit[9]/u_and X}
      {g_part[2]/u_clamp/g_bit[10]/u_and X}
      {g_part[2]/u_clamp/g_bit[11]/u_and X}
      {g_part[2]/u_clamp/g_bit[12]/u_and X}
      {g_part[2]/u_clamp/g_bit[13]/u_and X}
      {g_part[2]/u_clamp/g_bit[14]/u_and X}
      {g_part[2]/u_clamp/g_bit[15]/u_and X}
      {g_part[2]/u_clamp/g_bit[16]/u_and X}
      {g_part[2]/u_clamp/g_bit[17]/u_and X}
      {g_part[2]/u_clamp/g_bit[18]/u_and X}
      {g_part[2]/u_clamp/g_bit[19]/u_and X}
      {g_part[2]/u_clamp/g_bit[20]/u_and X}
      {g_part[2]/u_clamp/g_bit[21]/u_and X}
      {g_part[2]/u_clamp/g_bit[22]/u_and X}
      {g_part[2]/u_clamp/g_bit[23]/u_and X}
      {g_part[2]/u_clamp/g_bit[24]/u_and X}
      {g_part[2]/u_clamp/g_bit[25]/u_and X}
      {g_part[2]/u_clamp/g_bit[26]/u_and X}
      {g_part[2]/u_clamp/g_bit[27]/u_and X}
      {g_part[2]/u_clamp/g_bit[28]/u_and X}
      {g_part[2]/u_clamp/g_bit[29]/u_and X}
      {g_part[2]/u_clamp/g_bit[30]/u_and X}
      {g_part[2]/u_clamp/g_bit[31]/u_and X}
      {g_part[2]/u_clamp/g_bit[32]/u_and X}
      {g_part[2]/u_clamp/g_bit[33]/u_and X}
      {g_part[2]/u_clamp/g_bit[34]/u_and X}
      {g_part[2]/u_clamp/g_bit[35]/u_and X}
      {g_part[2]/u_clamp/g_bit[36]/u_and X}
      {g_part[2]/u_clamp/g_bit[37]/u_and X}
      {g_part[2]/u_clamp/g_bit[38]/u_and X}
      {g_part[2]/u_clamp/g_bit[39]/u_and X}
      {g_part[2]/u_clamp/g_bit[40]/u_and X}
      {g_part[2]/u_clamp/g_bit[41]/u_and X}
      {g_part[2]/u_clamp/g_bit[42]/u_and X}
      {g_part[2]/u_clamp/g_bit[43]/u_and X}
      {g_part[2]/u_clamp/g_bit[44]/u_and X}
      {g_part[2]/u_clamp/g_bit[45]/u_and X}
      {g_part[2]/u_clamp/g_bit[46]/u_and X}
      {g_part[2]/u_clamp/g_bit[47]/u_and X}
      {g_part[2]/u_clamp/g_bit[48]/u_and X}
      {g_part[2]/u_clamp/g_bit[49]/u_and X}
      {g_part[2]/u_clamp/g_bit[50]/u_and X}
      {g_part[2]/u_clamp/g_bit[51]/u_and X}
      {g_part[2]/u_clamp/g_bit[52]/u_and X}
      {g_part[2]/u_clamp/g_bit[53]/u_and X}
      {g_part[2]/u_clamp/g_bit[54]/u_and X}
      {g_part[2]/u_clamp/g_bit[55]/u_and X}
      {g_part[2]/u_clamp/g_bit[56]/u_and X}
      {g_part[2]/u_clamp/g_bit[57]/u_and X}
      {g_part[2]/u_clamp/g_bit[58]/u_and X}
      {g_part[2]/u_clamp/g_bit[59]/u_and X}
      {g_part[2]/u_clamp/g_bit[60]/u_and X}
      {g_part[2]/u_clamp/g_bit[61]/u_and X}
      {g_part[2]/u_clamp/g_bit[62]/u_and X}
      {g_part[2]/u_clamp/g_bit[63]/u_and X}
      {g_part[2]/u_clamp/g_bit[64]/u_and X}
      {g_part[2]/u_clamp/g_bit[65]/u_and X}
      {g_part[2]/u_clamp/g_bit[66]/u_and X}
      {g_part[2]/u_clamp/g_bit[67]/u_and X}
      {g_part[2]/u_clamp/g_bit[68]/u_and X}
      {g_part[2]/u_clamp/g_bit[69]/u_and X}
      {g_part[2]/u_clamp/g_bit[70]/u_and X}
      {g_part[2]/u_clamp/g_bit[71]/u_and X}
      {g_part[2]/u_clamp/g_bit[72]/u_and X}
      {g_part[2]/u_clamp/g_bit[73]/u_and X}
      {g_part[2]/u_clamp/g_bit[74]/u_and X}
      {g_part[2]/u_clamp/g_bit[75]/u_and X}
      {g_part[2]/u_clamp/g_bit[76]/u_and X}
      {g_part[2]/u_clamp/g_bit[77]/u_and X}
      {g_part[2]/u_clamp/g_bit[78]/u_and X}
      {g_part[2]/u_scan_clamp/g_bit[0]/u_and X}
      {g_part[2]/u_scan_clamp/g_bit[1]/u_and X}
      {g_part[2]/u_scan_clamp/g_bit[2]/u_and X}
      {g_part[2]/u_scan_clamp/g_bit[3]/u_and X}
      {g_part[3]/u_clamp/g_bit[0]/u_and X}
      {g_part[3]/u_clamp/g_bit[1]/u_and X}
      {g_part[3]/u_clamp/g_bit[2]/u_and X}
      {g_part[3]/u_clamp/g_bit[3]/u_and X}
      {g_part[3]/u_clamp/g_bit[4]/u_and X}
      {g_part[3]/u_clamp/g_bit[5]/u_and X}
      {g_part[3]/u_clamp/g_bit[6]/u_and X}
      {g_part[3]/u_clamp/g_bit[7]/u_and X}
      {g_part[3]/u_clamp/g_bit[8]/u_and X}
      {g_part[3]/u_clamp/g_bit[9]/u_and X}
      {g_part[3]/u_clamp/g_bit[10]/u_and X}
      {g_part[3]/u_clamp/g_bit[11]/u_and X}
      {g_part[3]/u_clamp/g_bit[12]/u_and X}
      {g_part[3]/u_clamp/g_bit[13]/u_and X}
      {g_part[3]/u_clamp/g_bit[14]/u_and X}
      {g_part[3]/u_clamp/g_bit[15]/u_and X}
      {g_part[3]/u_clamp/g_bit[16]/u_and X}
      {g_part[3]/u_clamp/g_bit[17]/u_and X}
      {g_part[3]/u_clamp/g_bit[18]/u_and X}
      {g_part[3]/u_clamp/g_bit[19]/u_and X}
      {g_part[3]/u_clamp/g_bit[20]/u_and X}
      {g_part[3]/u_clamp/g_bit[21]/u_and X}
      {g_part[3]/u_clamp/g_bit[22]/u_and X}
      {g_part[3]/u_clamp/g_bit[23]/u_and X}
      {g_part[3]/u_clamp/g_bit[24]/u_and X}
      {g_part[3]/u_clamp/g_bit[25]/u_and X}
      {g_part[3]/u_clamp/g_bit[26]/u_and X}
      {g_part[3]/u_clamp/g_bit[27]/u_and X}
      {g_part[3]/u_clamp/g_bit[28]/u_and X}
      {g_part[3]/u_clamp/g_bit[29]/u_and X}
      {g_part[3]/u_clamp/g_bit[30]/u_and X}
      {g_part[3]/u_clamp/g_bit[31]/u_and X}
      {g_part[3]/u_clamp/g_bit[32]/u_and X}
      {g_part[3]/u_clamp/g_bit[33]/u_and X}
      {g_part[3]/u_clamp/g_bit[34]/u_and X}
      {g_part[3]/u_clamp/g_bit[35]/u_and X}
      {g_part[3]/u_clamp/g_bit[36]/u_and X}
      {g_part[3]/u_clamp/g_bit[37]/u_and X}
      {g_part[3]/u_clamp/g_bit[38]/u_and X}
      {g_part[3]/u_clamp/g_bit[39]/u_and X}
      {g_part[3]/u_clamp/g_bit[40]/u_and X}
      {g_part[3]/u_clamp/g_bit[41]/u_and X}
      {g_part[3]/u_clamp/g_bit[42]/u_and X}
      {g_part[3]/u_clamp/g_bit[43]/u_and X}
      {g_part[3]/u_clamp/g_bit[44]/u_and X}
      {g_part[3]/u_clamp/g_bit[45]/u_and X}
      {g_part[3]/u_clamp/g_bit[46]/u_and X}
      {g_part[3]/u_clamp/g_bit[47]/u_and X}
      {g_part[3]/u_clamp/g_bit[48]/u_and X}
      {g_part[3]/u_clamp/g_bit[49]/u_and X}
      {g_part[3]/u_clamp/g_bit[50]/u_and X}
      {g_part[3]/u_clamp/g_bit[51]/u_and X}
      {g_part[3]/u_clamp/g_bit[52]/u_and X}
      {g_part[3]/u_clamp/g_bit[53]/u_and X}
      {g_part[3]/u_clamp/g_bit[54]/u_and X}
      {g_part[3]/u_clamp/g_bit[55]/u_and X}
      {g_part[3]/u_clamp/g_bit[56]/u_and X}
      {g_part[3]/u_clamp/g_bit[57]/u_and X}
      {g_part[3]/u_clamp/g_bit[58]/u_and X}
      {g_part[3]/u_clamp/g_bit[59]/u_and X}
      {g_part[3]/u_clamp/g_bit[60]/u_and X}
      {g_part[3]/u_clamp/g_bit[61]/u_and X}
      {g_part[3]/u_clamp/g_bit[62]/u_and X}
      {g_part[3]/u_clamp/g_bit[63]/u_and X}
      {g_part[3]/u_clamp/g_bit[64]/u_and X}
      {g_part[3]/u_clamp/g_bit[65]/u_and X}
      {g_part[3]/u_clamp/g_bit[66]/u_and X}
      {g_part[3]/u_clamp/g_bit[67]/u_and X}
      {g_part[3]/u_clamp/g_bit[68]/u_and X}
      {g_part[3]/u_clamp/g_bit[69]/u_and X}
      {g_part[3]/u_clamp/g_bit[70]/u_and X}
      {g_part[3]/u_clamp/g_bit[71]/u_and X}
      {g_part[3]/u_clamp/g_bit[72]/u_and X}
      {g_part[3]/u_clamp/g_bit[73]/u_and X}
      {g_part[3]/u_clamp/g_bit[74]/u_and X}
      {g_part[3]/u_clamp/g_bit[75]/u_and X}
      {g_part[3]/u_clamp/g_bit[76]/u_and X}
      {g_part[3]/u_clamp/g_bit[77]/u_and X}
      {g_part[3]/u_clamp/g_bit[78]/u_and X}
      {g_part[3]/u_scan_clamp/g_bit[0]/u_and X}
      {g_part[3]/u_scan_clamp/g_bit[1]/u_and X}
      {g_part[3]/u_scan_clamp/g_bit[2]/u_and X}
      {g_part[3]/u_scan_clamp/g_bit[3]/u_and X}
    }
# end isolation list
