set "::so::activity(clk)" {1.6e+08 0.5}
set "::so::activity(load)" {2e+07 0.25}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(data_in)" {4e+07 0.5}
set "::so::activity(clkbuf_0_clk.A)" {1.6e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {1.6e+08 0.5}
set "::so::activity(u_bank.u_clock_gate.CLK)" {1.6e+08 0.5}
set "::so::activity(u_bank.u_clock_gate.GATE)" {2e+07 0.25}
set "::so::activity(u_bank.u_clock_gate.SCE)" {0 0}
set "::so::activity(u_bank.u_clock_gate.GCLK)" {4e+07 0.125}
set "::so::activity(clkbuf_1_gated.A)" {4e+07 0.125}
set "::so::activity(clkbuf_1_gated.X)" {4e+07 0.125}
set "::so::activity(u_bank.word\[0\]\$_DFF_P_.CLK)" {4e+07 0.125}
set "::so::activity(u_bank.word\[0\]\$_DFF_P_.D)" {4e+07 0.5}
set "::so::activity(u_bank.word\[0\]\$_DFF_P_.Q)" {1e+07 0.5}
set "::so::activity(u_bank.word\[1\]\$_DFF_P_.CLK)" {4e+07 0.125}
set "::so::activity(u_bank.word\[1\]\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_bank.word\[1\]\$_DFF_P_.Q)" {5e+06 0.5}
set "::so::activity(enable\$_DFF_P_.CLK)" {1.6e+08 0.5}
set "::so::activity(enable\$_DFF_P_.D)" {2e+07 0.25}
set "::so::activity(enable\$_DFF_P_.Q)" {2e+07 0.25}
set "::so::activity(held\[0\]\$_DFFE_PP_.CLK)" {1.6e+08 0.5}
set "::so::activity(held\[0\]\$_DFFE_PP_.D)" {2e+06 0.5}
set "::so::activity(held\[0\]\$_DFFE_PP_.Q)" {0 0}
set "::so::activity(_1_.A0)" {0 0}
set "::so::activity(_1_.A1)" {5e+06 0.5}
set "::so::activity(_1_.S)" {2e+07 0.25}
set "::so::activity(_1_.X)" {2e+06 0.5}
set "::so::activity(hold1.A)" {4e+07 0.5}
set "::so::activity(hold1.X)" {4e+07 0.5}
set "::so::activity(output1.A)" {0 0}
set "::so::activity(output1.X)" {0 0}
foreach {name value} [array get ::so::activity] {
    puts "$name $value"
}
