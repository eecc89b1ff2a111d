module lemvig_case (clk,
    load,
    scan_en,
    data_in,
    data_out);
 input clk;
 input load;
 input scan_en;
 input data_in;
 output data_out;

 wire clk_root;
 wire gated_clk;
 wire gated_leaf;
 wire enable;
 wire delayed_in;
 wire word_0;
 wire word_1;
 wire held_d;
 wire held_q;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sky130_fd_sc_hd__sdlclkp_1 \u_bank.u_clock_gate  (.CLK(clk_root),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__clkbuf_2 clkbuf_1_gated (.A(gated_clk),
    .X(gated_leaf));
 sky130_fd_sc_hd__dfxtp_1 \u_bank.word[0]$_DFF_P_  (.CLK(gated_leaf),
    .D(delayed_in),
    .Q(word_0));
 sky130_fd_sc_hd__dfxtp_1 \u_bank.word[1]$_DFF_P_  (.CLK(gated_leaf),
    .D(word_0),
    .Q(word_1));
 sky130_fd_sc_hd__dfxtp_1 \enable$_DFF_P_  (.CLK(clk_root),
    .D(load),
    .Q(enable));
 sky130_fd_sc_hd__dfxtp_1 \held[0]$_DFFE_PP_  (.CLK(clk_root),
    .D(held_d),
    .Q(held_q));
 sky130_fd_sc_hd__mux2_1 _1_ (.A0(held_q),
    .A1(word_1),
    .S(load),
    .X(held_d));
 sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(data_in),
    .X(delayed_in));
 sky130_fd_sc_hd__buf_2 output1 (.A(held_q),
    .X(data_out));
endmodule
