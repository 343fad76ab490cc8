`timescale 1ns/100fs

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.941ns;
  localparam realtime LINK_PERIOD = 3.333ns;
  localparam realtime LINK_PHASE = 0.37ns;
  localparam int RESET_CORE_CYCLES = 100;
  localparam int RUN_CORE_CYCLES = 1000;
  localparam int SETTLE_CYCLES = 8;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // control outputs, checked
  logic          axi_arvalid;
  logic          axi_rready;
  logic          desc_ready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [7:0]    port_tx_valid;
  logic [7:0]    port_open_req;
  logic [7:0]    port_close_req;

  // Data outputs are not checked. They have a meaning only while their
  // qualifier is high (axi_ar* with axi_arvalid, port_tx_* with
  // port_tx_valid, port_open_addr with port_open_req, ahb_hrdata in a read
  // data phase), pt_out is a pass-through without reset, and scan_out
  // carries the last flop of a chain outside the shift mode.
  logic [2:0]    axi_arid;
  logic [63:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic [7:0]    port_tx_sof;
  logic [7:0]    port_tx_eof;
  logic [7:0]    port_tx_abort;
  logic [15:0]   port_tx_keep;
  logic [511:0]  port_tx_data;
  logic [511:0]  port_open_addr;
  logic [31:0]   ahb_hrdata;
  logic [287:0]  pt_out;
  logic [15:0]   scan_out;

  figbird_wde dut (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .link_clk         (link_clk),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b1),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rid          (3'd0),
    .axi_rdata        (256'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .port_tx_valid    (port_tx_valid),
    .port_tx_ready    (8'hff),
    .port_tx_sof      (port_tx_sof),
    .port_tx_eof      (port_tx_eof),
    .port_tx_abort    (port_tx_abort),
    .port_tx_keep     (port_tx_keep),
    .port_tx_data     (port_tx_data),
    .port_open_req    (port_open_req),
    .port_open_accept (8'h00),
    .port_open_reject (8'h00),
    .port_open_addr   (port_open_addr),
    .port_close_req   (port_close_req),
    .port_closed      (8'h00),
    .port_rrdy        (8'h00),
    .desc_valid       (1'b0),
    .desc_ready       (desc_ready),
    .desc_data        (128'd0),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'h0000),
    .ahb_htrans       (2'b00),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b010),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0000),
    .ahb_hwdata       (32'h0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .pt_in            (288'd0),
    .pt_out           (pt_out),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .test_mode        (1'b0),
    .scan_out         (scan_out)
  );

  // clocks, fab_clk rising with every other core_clk edge
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk)
    fab_clk <= !fab_clk;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) link_clk = !link_clk;
  end

  typedef enum {HOLD, SETTLED, RELEASED} phase_t;
  phase_t phase = HOLD;
  int samples = 0;
  int reset_samples = 0;
  int unknown_samples = 0;
  int wrong_reset_values = 0;
  string first_unknown [string];

  function automatic void check_known(string name, logic [7:0] value);
    samples++;
    if (!$isunknown(value))
      return;
    unknown_samples++;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $sformatf("%0t", $realtime);
      $display("%0t: %s is %0b after the resets", $realtime, name, value);
    end
  endfunction

  function automatic void check_reset_value(string name, logic [31:0] value, logic [31:0] expected);
    reset_samples++;
    if (value === expected)
      return;
    wrong_reset_values++;
    if (wrong_reset_values <= 10)
      $display("%0t: %s is %0h in reset, the interface gives %0h", $realtime, name, value, expected);
  endfunction

  // each output is sampled in its own clock, half a period after the edge
  always @(negedge core_clk) begin
    if (phase == SETTLED) begin
      check_reset_value("axi_arvalid", axi_arvalid, 0);
      check_reset_value("axi_rready", axi_rready, 0);
      check_reset_value("desc_ready", desc_ready, 0);
    end
    if (phase == RELEASED) begin
      check_known("axi_arvalid", axi_arvalid);
      check_known("axi_rready", axi_rready);
      check_known("desc_ready", desc_ready);
    end
  end

  always @(negedge fab_clk) begin
    if (phase == SETTLED) begin
      check_reset_value("ahb_hreadyout", ahb_hreadyout, 1);
      check_reset_value("ahb_hresp", ahb_hresp, 0);
      check_reset_value("ahb_hrdata", ahb_hrdata, 0);
    end
    if (phase == RELEASED) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  always @(negedge link_clk) begin
    if (phase == SETTLED) begin
      check_reset_value("port_tx_valid", port_tx_valid, 0);
      check_reset_value("port_open_req", port_open_req, 0);
      check_reset_value("port_close_req", port_close_req, 0);
    end
    if (phase == RELEASED) begin
      check_known("port_tx_valid", port_tx_valid);
      check_known("port_open_req", port_open_req);
      check_known("port_close_req", port_close_req);
    end
  end

  // Every register starts at X. The last link cycles of the hold check the
  // values that the interface gives for a reset, and everything after the
  // release checks that no control output is unknown.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    phase = SETTLED;
    repeat (SETTLE_CYCLES) @(posedge link_clk);

    // release
    @(posedge fab_clk);
    phase = RELEASED;
    #0.1ns ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    @(posedge link_clk);
    #0.1ns link_rst_n = 1'b1;

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    foreach (first_unknown[name])
      $display("%s first unknown at %s", name, first_unknown[name]);
    if (wrong_reset_values > 0 || unknown_samples > 0 || samples == 0 || reset_samples == 0)
      $fatal(1, "reset x check: %0d unknown control outputs in %0d samples, %0d wrong values in reset",
             unknown_samples, samples, wrong_reset_values);
    $display("reset x check: %0d samples of 8 control outputs after the resets, none unknown, pass",
             samples);
    $finish;
  end

endmodule
