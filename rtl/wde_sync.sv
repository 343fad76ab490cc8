module wde_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // two stages without reset, since the value belongs to the source domain
  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= data_in;
    data_out <= capture;
  end

endmodule
