module wde_write_copy (
  input  logic         clk,
  input  logic         reset,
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

  always_ff @(posedge clk) begin
    port_out <= port_in;
    address_out <= address_in;
    data_out <= data_in;
  end

endmodule
