# Synthesis of lemvig_sector or lemvig_tf: gatesyn tools/synthesis.tcl LEVEL OUT_DIR [REVISION] [gated], from the project root

lassign $argv level out_dir
set revision ""
set gated 0
foreach word [lrange $argv 2 end] {
    if {$word eq "gated"} {
        set gated 1
    } elseif {$revision eq ""} {
        set revision $word
    } else {
        error "synthesis.tcl: more than one revision in '$argv'"
    }
}
if {$level ni {lemvig_sector lemvig_tf}} {
    error "synthesis.tcl: LEVEL must be lemvig_sector or lemvig_tf, not '$level'"
}
file mkdir $out_dir

# libraries
# The slow corner comes first, since the first library sets the units, and
# the SRAM views (typical only) come last. Scan flops are left to scan
# insertion after the floorplan, and the probe and low-power cells are barred
# as in the platform.
set ref $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [list \
    $ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib]
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
read_liberty -dont_use $dont_use $cell_lib
if {$level eq "lemvig_tf"} {
    read_liberty {*}$sram_libs
}

# wires of the process, in place of a wire load model
read_lef -tech $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
if {$level eq "lemvig_tf"} {
    read_lef -library $ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_lef -library $ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
}

set_thread_count 4

# Aim 5% past the sign-off derate, which the constraints already carry, to
# leave layout room for wires that the estimate does not foresee.
set_layout_estimate -figures {derate 0.05}

# sources
set sources rtl/common/lemvig_pkg.sv
foreach file [lsort [glob rtl/common/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$level eq "lemvig_sector"} {
    lappend sources {*}[lsort [glob rtl/sector/*.sv]]
    read_rtl -top lemvig_sector {*}$sources
} else {
    lappend sources {*}[lsort [glob rtl/top/*.sv]] rtl/sector/lemvig_sector.sv
    # A revision takes its changed modules, whole files, from eco/REVISION/rtl.
    if {$revision ne ""} {
        set changed [glob -nocomplain eco/$revision/rtl/top/*.sv]
        if {[llength $changed] == 0} {
            error "synthesis.tcl: revision '$revision' has no modules in eco/$revision/rtl/top"
        }
        foreach file $changed {
            set index [lsearch -exact $sources rtl/top/[file tail $file]]
            if {$index < 0} {
                error "synthesis.tcl: $file replaces no module of the top"
            }
            lset sources $index $file
        }
    }
    puts "synthesis.tcl: sources $sources"
    read_rtl -top lemvig_tf -blackbox lemvig_sector {*}$sources
}

# registers
# Registers keep the names and polarity of the RTL, and equal or constant
# ones stay, so that the sign-off register checks can pair them.
set_design_rules -same_polarity
if {$level eq "lemvig_sector"} {
    set_reset_inputs rst_n
} else {
    set_reset_inputs {rst_n axi_rst_n}
}
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc

# test clock multiplexers and synchronizers
# Their cells and form stay as written: the multiplexers carry generated
# clocks and case analysis, and each synchronizer stage must feed only the
# next one.
if {$level eq "lemvig_tf"} {
    set kept [get_cells -hierarchical -filter "is_hierarchical == 1" {*_sync *_clock_mux}]
    if {[llength $kept] == 0} {
        error "synthesis.tcl: no clock multiplexer or synchronizer found to keep"
    }
    set_dont_touch $kept
    puts "synthesis.tcl: kept [llength $kept] clock multiplexers and synchronizers"
}

# clock gating
# Every bank of at least four bits that shares a load enable gets an sdlclkp_4
# in place of its enable multiplexers. At ss_100C_1v60 the gate's clock pin
# takes about 0.022 pJ a cycle against 0.031 pJ for a flop's, and its area is
# that of two multiplexers, so four bits that load every other cycle, as the
# window and staging banks do, save more than the gate costs.
#
# At the top, enables behind registers that the bypassed reset synchronizers
# clear keep their multiplexers (the candidate captures, the configuration,
# MBIST and table compare registers). With the clock through the test
# multiplexer, synthesis takes the bypass's test_mode for an untimed input in
# their clear, and no constraint or gating option that we tried changes that.
# The bus interface's banks get no gate either: they run on the 40 MHz clock
# and save some 0.2 mW, their gates would come some 0.7 ns after the other
# bus registers (the bus tree has no earlier net to take them from), and
# their enables stay unknown for several cycles after reset.
if {$gated} {
    set except {}
    if {$level eq "lemvig_tf"} {
        set except [list -except {u_control.u_axi_interface.*}]
    }
    set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 4 {*}$except
}

# synthesis
synthesize -stages $out_dir/stages
if {$gated} {
    write_hints $out_dir/hints
}

# netlist and reports
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 3 > $out_dir/paths.txt
report_check_types -violators > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt
