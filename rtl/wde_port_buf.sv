module wde_port_buf #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [2:0]   write_port,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic write_hit;

  assign write_hit = write_valid && (write_port == 3'(PORT));

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  // the alignment path holds a write out of a read phase that the builder has claimed, and the
  // builder makes no read in a phase that meets a write it has not claimed
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) !(write_hit && read_enable));

  wde_sram_256x256 memory (
    .clk(clk),
    .test_mode(test_mode),
    .enable(write_hit || read_enable),
    .write_enable(write_hit),
    .address(write_hit ? write_address : read_address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
