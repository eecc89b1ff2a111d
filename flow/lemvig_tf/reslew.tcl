# Top-level second electrical round, on the first round's layout
set slew_from 10_slew
set slew_to 10_reslew
source $::env(FLOW_DIR)/lemvig_tf/slew.tcl
