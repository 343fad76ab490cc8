module wde_fifo_ram_64x64 (
  input  logic        test_mode,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_gated_clock;
  logic read_gated_clock;

  // each clock is gated by its own enable, since the macro draws clock power on every edge of both
  wde_clock_gate write_gate (
    .clk(write_clock),
    .enable(write_enable),
    .test_enable(test_mode),
    .gated_clk(write_gated_clock)
  );

  wde_clock_gate read_gate (
    .clk(read_clock),
    .enable(read_enable),
    .test_enable(test_mode),
    .gated_clk(read_gated_clock)
  );

  fakeregfile_64x64 macro (
    .wclk(write_gated_clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_gated_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
