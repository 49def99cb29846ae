// slot bank still on the withdrawn memory shape
module slot_bank_old (input clk, ce_in, we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
  fakeram_256x64 u_macro (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
endmodule
