`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PAUSE_CYCLES = 20;
  localparam int REPORTED_MISMATCHES = 5;

  function automatic int longest_chain();
    int longest = 0;
    foreach (SCAN_LENGTH[chain])
      longest = SCAN_LENGTH[chain] > longest ? SCAN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int FILL_CYCLES = longest_chain();
  localparam int FLUSH_CYCLES = FILL_CYCLES + 8;
  localparam int TOTAL_CYCLES = FILL_CYCLES + FLUSH_CYCLES;

  // one shift clock on all three trees
  logic shift_clock = 1'b0;

  logic          axi_arready;
  logic          axi_rvalid;
  logic [2:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          desc_valid;
  logic [127:0]  desc_data;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [7:0]    port_tx_ready;
  logic [7:0]    port_open_accept;
  logic [7:0]    port_open_reject;
  logic [7:0]    port_closed;
  logic [7:0]    port_rrdy;
  logic [287:0]  pt_in;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  figbird_wde dut (
    .core_clk         (shift_clock),
    .fab_clk          (shift_clock),
    .link_clk         (shift_clock),
    .core_rst_n       (1'b1),
    .link_rst_n       (1'b1),
    .axi_arvalid      (),
    .axi_arready      (axi_arready),
    .axi_arid         (),
    .axi_araddr       (),
    .axi_arlen        (),
    .axi_arsize       (),
    .axi_arburst      (),
    .axi_arcache      (),
    .axi_arprot       (),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .port_tx_valid    (),
    .port_tx_ready    (port_tx_ready),
    .port_tx_sof      (),
    .port_tx_eof      (),
    .port_tx_abort    (),
    .port_tx_keep     (),
    .port_tx_data     (),
    .port_open_req    (),
    .port_open_accept (port_open_accept),
    .port_open_reject (port_open_reject),
    .port_open_addr   (),
    .port_close_req   (),
    .port_closed      (port_closed),
    .port_rrdy        (port_rrdy),
    .desc_valid       (desc_valid),
    .desc_ready       (),
    .desc_data        (desc_data),
    .ahb_hresetn      (1'b1),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .pt_in            (pt_in),
    .pt_out           (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .test_mode        (1'b1),
    .scan_out         (scan_out)
  );

  // Functional inputs change every cycle, because with scan_en high no
  // flop may take its D input.
  task automatic scramble_inputs();
    if (!std::randomize(axi_arready, axi_rvalid, axi_rid, axi_rdata, axi_rresp, axi_rlast,
                        desc_valid, desc_data, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
                        ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready, port_tx_ready,
                        port_open_accept, port_open_reject, port_closed, port_rrdy, pt_in))
      $fatal(1, "input randomization failed");
  endtask

  logic [15:0] shifted [TOTAL_CYCLES];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];

  // scan_out seen before edge n is the bit taken at edge n - length, with the
  // chain's inversion
  task automatic compare_outputs(int cycle);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic expected;
      if (cycle < SCAN_LENGTH[chain])
        continue;
      expected = shifted[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_INVERT[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTED_MISMATCHES)
          $display("scan chain %0d: cycle %0d scan_out %b, expected %b (bit %0d of the stream)",
                   chain, cycle, scan_out[chain], expected, cycle - SCAN_LENGTH[chain]);
      end
    end
  endtask

  task automatic shift(int cycle);
    compare_outputs(cycle);
    shifted[cycle] = 16'($urandom);
    scan_in = shifted[cycle];
    scramble_inputs();
    #(PERIOD / 2) shift_clock = 1'b1;
    #(PERIOD / 2) shift_clock = 1'b0;
  endtask

  initial begin
    int seed;
    int failed_chains;

    if (SCAN_CHAINS != $bits(scan_in))
      $fatal(1, "the netlist has %0d chains, the ports %0d", SCAN_CHAINS, $bits(scan_in));
    foreach (SCAN_LENGTH[chain])
      if (SCAN_LENGTH[chain] < 1)
        $fatal(1, "scan chain %0d has no flops", chain);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    process::self().srandom(seed);

    scramble_inputs();
    #(PERIOD / 2);

    // fill
    for (int cycle = 0; cycle < FILL_CYCLES; cycle++)
      shift(cycle);

    // Every chain is full. The clock stops while all inputs move, and the
    // flush must then return the filled pattern unchanged.
    repeat (PAUSE_CYCLES) begin
      scan_in = 16'($urandom);
      scramble_inputs();
      #(PERIOD);
    end

    // flush
    for (int cycle = FILL_CYCLES; cycle < TOTAL_CYCLES; cycle++)
      shift(cycle);
    compare_outputs(TOTAL_CYCLES);

    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > SCAN_LENGTH[chain]) begin
        $display("scan chain %0d: %0d flops, %0d bits compared, pass",
                 chain, SCAN_LENGTH[chain], compared[chain]);
      end else begin
        $display("scan chain %0d: %0d flops, %0d of %0d bits wrong, FAIL",
                 chain, SCAN_LENGTH[chain], mismatches[chain], compared[chain]);
        failed_chains++;
      end
    end
    if (failed_chains > 0)
      $fatal(1, "%0d of %0d scan chains failed", failed_chains, SCAN_CHAINS);
    $display("scan shift: %0d chains pass with seed %0d", SCAN_CHAINS, seed);
    $finish;
  end

endmodule
