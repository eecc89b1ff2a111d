# Revision B: second electrical round on the extracted wires
set slew_from 12_revb_slew
set slew_to 12_revb_reslew
source $::env(FLOW_DIR)/lemvig_tf/revb_slew.tcl
