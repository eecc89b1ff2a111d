# Sector partition, functional mode

# Scan is off in this mode: scan_en at 0 selects the functional data of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name core_clk -period 12.5 [get_ports clk]

source constraints/lemvig_sector_common.sdc

# port drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source constraints/lemvig_sector_ports.sdc
