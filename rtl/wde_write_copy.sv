module wde_write_copy (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         valid_in,
  input  logic [2:0]   port_in,
  input  logic [7:0]   address_in,
  input  logic [255:0] data_in,
  output logic         valid_out,
  output logic [2:0]   port_out,
  output logic [7:0]   address_out,
  output logic [255:0] data_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // the word is used only with valid_out, and the stage before changes it only with
  // valid_in, so a load on valid_in alone writes the same buffer words
  localparam int SLICE_BITS = 24;
  localparam int DATA_SLICES = (256 + SLICE_BITS - 1) / SLICE_BITS;

  // one more copy for the port and address
  logic [DATA_SLICES:0] word_clk;

  wde_clock_gate #(.COPIES(DATA_SLICES + 1)) word_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : data_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge word_clk[slice]) begin
      data_out[LOW +: WIDTH] <= data_in[LOW +: WIDTH];
    end
  end

  always_ff @(posedge word_clk[DATA_SLICES]) begin
    port_out <= port_in;
    address_out <= address_in;
  end

endmodule
