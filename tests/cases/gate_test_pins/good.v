module figbird_wde (core_clk,
    enable,
    scan_en,
    test_mode,
    gated_clk,
    status);
 input core_clk;
 input enable;
 input scan_en;
 input test_mode;
 output [3:0] gated_clk;
 output status;

 wire test_mode_tree_1_0_out;
 wire test_mode_tree_0_0_out;
 wire test_mode_inverted;
 wire test_mode_restored;
 wire scan_en_tree_0_0_out;

 BUFx12f_ASAP7_75t_L test_mode_tree_1_0 (.A(test_mode),
    .Y(test_mode_tree_1_0_out));
 BUFx4f_ASAP7_75t_L test_mode_tree_0_0 (.A(test_mode_tree_1_0_out),
    .Y(test_mode_tree_0_0_out));
 INVx2_ASAP7_75t_L test_mode_invert (.A(test_mode_tree_1_0_out),
    .Y(test_mode_inverted));
 CKINVDCx5p33_ASAP7_75t_L test_mode_restore (.A(test_mode_inverted),
    .Y(test_mode_restored));
 BUFx4f_ASAP7_75t_L scan_en_tree_0_0 (.A(scan_en),
    .Y(scan_en_tree_0_0_out));
 ICGx3_ASAP7_75t_L \beat_gate.copy[0].gate_cell  (.ENA(enable),
    .GCLK(gated_clk[0]),
    .SE(test_mode_tree_0_0_out),
    .CLK(core_clk));
 ICGx3_ASAP7_75t_L \beat_gate.copy[1].gate_cell  (.ENA(enable),
    .GCLK(gated_clk[1]),
    .SE(test_mode_tree_0_0_out),
    .CLK(core_clk));
 ICGx5_ASAP7_75t_L \memory.gate.copy[0].gate_cell  (.ENA(enable),
    .GCLK(gated_clk[2]),
    .SE(test_mode_restored),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_L \header_gate.copy[0].gate_cell  (.ENA(enable),
    .GCLK(gated_clk[3]),
    .SE(test_mode),
    .CLK(core_clk));
 AND2x2_ASAP7_75t_L status_and (.A(test_mode_tree_1_0_out),
    .B(scan_en_tree_0_0_out),
    .Y(status));
endmodule
