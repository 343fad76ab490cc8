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
  logic word_clk;

  wde_clock_gate word_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    port_out <= port_in;
    address_out <= address_in;
    data_out <= data_in;
  end

endmodule
