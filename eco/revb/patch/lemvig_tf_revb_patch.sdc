# Revision B's patch, timed alone: both clocks are the core clock's leaves
create_clock -name command_clock -period 12.5 [get_ports command_clock]
create_clock -name candidate_clock -period 12.5 [get_ports candidate_clock]
set_input_delay 4.0 -clock command_clock [get_ports {command_* table_phase_last core_clear_n}]
# The old data of the response registers ends the top's latest paths (from
# the partitions' status_idle), so it gets one gate to its register.
set_input_delay 10.0 -clock command_clock [get_ports response_*_in]
set_input_delay 4.0 -clock candidate_clock [get_ports {landed_first gathered_*_in}]
set_output_delay 2.0 -clock command_clock [get_ports response_*_out]
set_output_delay 2.0 -clock candidate_clock [get_ports gathered_*_out]
