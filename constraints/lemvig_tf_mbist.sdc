# Lemvig-TF top, MBIST mode

# bist_active is the MBIST sequencer's register that hands port 0 and port 1
# of every collar to the BIST. Held at 1, it times the BIST paths into the
# macros and their comparators in place of the lane and bus paths.
set_case_analysis 1 [get_pins u_control.u_mbist.bist_active*/Q]

source constraints/lemvig_tf_func.sdc
