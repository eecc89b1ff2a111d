# Sector partition, for placement, clock tree and repair

# This is the functional mode with scan_en left free, so that one pass repairs
# the functional paths and the scan shift paths (hold above all) on the same
# tree. Mode shift runs the same registers at 40 ns, with looser port budgets.
create_clock -name core_clk -period 12.5 [get_ports clk]

source constraints/lemvig_sector_common.sdc

# port drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source constraints/lemvig_sector_ports.sdc
