module wde_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // the clock is gated by ce_in, since the macro draws its clock power on every edge whatever ce_in
  wde_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
