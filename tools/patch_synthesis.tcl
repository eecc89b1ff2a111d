# Synthesis of an ECO patch module: gatesyn tools/patch_synthesis.tcl TOP SOURCE SDC OUT_DIR, from the project root

lassign $argv top source sdc out_dir
file mkdir $out_dir

# libraries and wires, as for the levels (tools/synthesis.tcl)
set ref $::env(PDK_ROOT)/sky130A/libs.ref
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
read_liberty -dont_use $dont_use $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set_thread_count 4

read_rtl -top $top $source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc $sdc

synthesize
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 4 -digits 3 > $out_dir/paths.txt
