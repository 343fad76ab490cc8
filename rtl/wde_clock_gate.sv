module wde_clock_gate #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              test_enable,
  output logic [COPIES-1:0] gated_clk
);

  // one gate for each slice of a wide group, all on the same enable
  for (genvar c = 0; c < COPIES; c++) begin : copy
    ICGx1_ASAP7_75t_L gate_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk[c])
    );
  end

endmodule
