/* Two tables, two inferred clock gates and two tie cells, as synthesis writes them */
module tables(clk, scan_en, select, write, data, read0, read1);
  input clk;
  input scan_en;
  input [3:0] select;
  input write;
  input [3:0] data;
  output [3:0] read0;
  output [3:0] read1;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire \u_table0.select0_n ;
  wire \u_table1.select1_n ;
  wire [3:0] \u_bank.data ;
  sky130_fd_sc_hd__conb_1 _10_ (
    .LO(_00_)
  );
  sky130_fd_sc_hd__conb_1 _11_ (
    .HI(_01_),
    .LO(_02_)
  );
  sky130_fd_sc_hd__buf_1 _12_ (
    .A(_02_),
    .X(_03_)
  );
  sky130_fd_sc_hd__nand2_1 _13_ (
    .A(select[0]),
    .B(write),
    .Y(\u_table0.select0_n )
  );
  sky130_fd_sc_hd__inv_1 _14_ (
    .A(select[3]),
    .Y(\u_table1.select1_n )
  );
  sky130_fd_sc_hd__sdlclkp_4 clockgate$_1 (
    .CLK(clk),
    .GATE(write),
    .GCLK(_04_),
    .SCE(_00_)
  );
  sky130_fd_sc_hd__sdlclkp_4 clockgate$_2 (
    .CLK(clk),
    .GATE(select[1]),
    .GCLK(_05_),
    .SCE(_02_)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_bank.data[0]$_DFFE_PP_  (
    .CLK(_04_),
    .D(data[0]),
    .Q(\u_bank.data [0])
  );
  sky130_fd_sc_hd__dfxtp_1 \u_bank.data[1]$_DFFE_PP_  (
    .CLK(_05_),
    .D(_03_),
    .Q(\u_bank.data [1])
  );
  test_table_2x4 \u_table0.u_sram  (
    .din0(\u_bank.data ),
    .dout0(read0),
    .csb0(\u_table0.select0_n ),
    .web0(write),
    .clk0(clk),
    .dout1({ _06_, _07_, read1[1], read1[0] }),
    .csb1(select[1]),
    .clk1(clk)
  );
  test_table_2x4 \u_table1.u_sram  (
    .din0({ data[3], data[2], \u_bank.data [1], \u_bank.data [0] }),
    .dout0({ read1[3], read1[2], _08_, _09_ }),
    .csb0(select[2]),
    .web0(write),
    .clk0(clk),
    .csb1(\u_table1.select1_n ),
    .clk1(clk)
  );
endmodule
