module wde_tb_extra;
  import wde_tb_pkg::*;

  // clocks and resets
  logic          core_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic          link_clk = 1'b0;
  logic          core_rst_n;
  logic          link_rst_n = 1'b0;

  // AXI read master
  logic          axi_arvalid;
  logic          axi_arready;
  logic [2:0]    axi_arid;
  logic [63:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [2:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;

  // descriptors
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;

  // AHB-Lite
  logic          ahb_hresetn;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  // port streams
  logic [7:0]    port_tx_valid;
  logic [7:0]    port_tx_ready;
  logic [7:0]    port_tx_sof;
  logic [7:0]    port_tx_eof;
  logic [7:0]    port_tx_abort;
  logic [15:0]   port_tx_keep;
  logic [511:0]  port_tx_data;
  logic [7:0]    port_open_req;
  logic [7:0]    port_open_accept;
  logic [7:0]    port_open_reject;
  logic [511:0]  port_open_addr;
  logic [7:0]    port_close_req;
  logic [7:0]    port_closed;
  logic [7:0]    port_rrdy;
  logic [7:0]    model_rrdy;
  logic [7:0]    closing_rrdy = 8'h0;

  // pass-through and test
  logic [287:0]  pt_in = 288'h0;
  logic [287:0]  pt_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = 16'h0;
  logic [15:0]   scan_out;

  figbird_wde dut (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .link_clk         (link_clk),
    .core_rst_n       (core_rst_n),
    .link_rst_n       (link_rst_n),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .port_tx_valid    (port_tx_valid),
    .port_tx_ready    (port_tx_ready),
    .port_tx_sof      (port_tx_sof),
    .port_tx_eof      (port_tx_eof),
    .port_tx_abort    (port_tx_abort),
    .port_tx_keep     (port_tx_keep),
    .port_tx_data     (port_tx_data),
    .port_open_req    (port_open_req),
    .port_open_accept (port_open_accept),
    .port_open_reject (port_open_reject),
    .port_open_addr   (port_open_addr),
    .port_close_req   (port_close_req),
    .port_closed      (port_closed),
    .port_rrdy        (port_rrdy),
    .pt_in            (pt_in),
    .pt_out           (pt_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // models
  wde_desc_source u_desc_source (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  wde_host_axi u_host (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .arid       (axi_arid),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .arsize     (axi_arsize),
    .arburst    (axi_arburst),
    .arcache    (axi_arcache),
    .arprot     (axi_arprot),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rid        (axi_rid),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast)
  );

  wde_ahb_master u_ahb (
    .fab_clk   (fab_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  assign ahb_hready = ahb_hreadyout;

  // the link layer's credits, and the pulses that this bench adds while a close is pending
  assign port_rrdy = model_rrdy | closing_rrdy;

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    wde_link_model #(.PORT(p)) u_link (
      .link_clk    (link_clk),
      .link_rst_n  (link_rst_n),
      .tx_valid    (port_tx_valid[p]),
      .tx_ready    (port_tx_ready[p]),
      .tx_sof      (port_tx_sof[p]),
      .tx_eof      (port_tx_eof[p]),
      .tx_abort    (port_tx_abort[p]),
      .tx_keep     (port_tx_keep[2*p +: 2]),
      .tx_data     (port_tx_data[64*p +: 64]),
      .open_req    (port_open_req[p]),
      .open_addr   (port_open_addr[64*p +: 64]),
      .open_accept (port_open_accept[p]),
      .open_reject (port_open_reject[p]),
      .close_req   (port_close_req[p]),
      .closed      (port_closed[p]),
      .rrdy        (model_rrdy[p])
    );
  end

  // clocks, fab_clk on every second core edge
  real period_ns = 0.941;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // the 0.2 ps offset keeps the link edges off the core edges
  initial begin
    #(0.0002);
    forever begin
      #(1.6665);
      link_clk = ~link_clk;
    end
  end

  always @(posedge link_clk) begin
    if (link_reset_request > 0) begin
      link_reset_request--;
      link_rst_n <= 1'b0;
    end else begin
      link_rst_n <= 1'b1;
    end
  end

  // RRDY while a close is pending
  bit closing_credit [PORTS] = '{default: 0};
  bit close_answered [PORTS] = '{default: 0};
  int closing_pulses [PORTS] = '{default: 0};

  // a pulse in the cycle of port_closed still counts, so pulses stop only once the
  // answer has been seen, and never start again before close_req has fallen.
  always @(posedge link_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_closed[p] === 1'b1) begin
        close_answered[p] = 1'b1;
      end else if (port_close_req[p] !== 1'b1) begin
        close_answered[p] = 1'b0;
      end
      if (closing_credit[p] && port_close_req[p] === 1'b1 && !close_answered[p] && !closing_rrdy[p]) begin
        closing_rrdy[p] <= 1'b1;
        closing_pulses[p]++;
      end else begin
        closing_rrdy[p] <= 1'b0;
      end
    end
  end

  // watchdog
  realtime watchdog_ns = 40000.0;

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    $display("watchdog at %0.1f ns: %0d grants unsettled, %0d descriptors queued", $realtime, grants_unsettled(),
             descriptor_queue.size());
    report_unsettled();
    $display("BENCH FAIL watchdog");
    $error("%s: watchdog expired", test_name);
    $finish;
  end

  function automatic void report_unsettled();
    int shown;
    shown = 0;
    for (int g = 0; g < grant_count && shown < 10; g++) begin
      if (!grant_settled(g)) begin
        $display("  transfer tag 0x%0h port %0d context %0d: accepted %0d, done %0d (%s), %0d of %0d frames, %0d of %0d reads",
                 grants[g].transfer_tag, grants[g].port, grants[g].context_index, grants[g].accepted, grants[g].done_seen,
                 status_name(grants[g].done_status), grants[g].frames_seen, grants[g].frames, grants[g].reads_seen,
                 grants[g].reads_planned);
        shown++;
      end
    end
  endfunction

  // every check prints its line and counts, and the end of the run raises one $error,
  // so that the simulator does not stop at the first one
  string first_error = "";

  function automatic void check_failed(input string text, input int port = -1);
    if (first_error == "") begin
      first_error = text;
    end
    fail(text, port);
  endfunction

  // AHB access
  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
    int id;
    id = ahb_post(write, address, data);
    while (!ahb_done[id]) begin
      @(posedge fab_clk);
    end
    read_data = ahb_read_data[id];
    error = ahb_error[id] || ahb_aborted[id];
  endtask

  task automatic ahb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      check_failed($sformatf("AHB write 0x%08h to 0x%03h failed", data, address));
    end
  endtask

  task automatic ahb_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      check_failed($sformatf("AHB read of 0x%03h failed", address));
    end
  endtask

  task automatic ahb_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      check_failed($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, value, address, expected));
    end
  endtask

  // windows
  function automatic bit [31:0] window_command(input int index, input bit sge, input bit write);
    return (32'(index) << 8) | (32'(sge) << 1) | 32'(write);
  endfunction

  task automatic stage_window(input bit [191:0] value, input int words);
    int ids [6];
    for (int i = 0; i < words; i++) begin
      ids[i] = ahb_post(1'b1, REG_WINDOW_DATA + 16'(4 * i), value[32*i +: 32]);
    end
    for (int i = 0; i < words; i++) begin
      while (!ahb_done[ids[i]]) begin
        @(posedge fab_clk);
      end
    end
  endtask

  task automatic write_context(input int index, input bit [191:0] value);
    stage_window(value, 6);
    ahb_write(REG_WINDOW_COMMAND, window_command(index, 1'b0, 1'b1));
    context_image[index] = value;
    context_used[index] = 1'b1;
  endtask

  task automatic write_sge(input int index, input bit [63:0] address, input bit [31:0] length);
    bit [127:0] value;
    value = make_sge(address, length);
    stage_window({64'h0, value}, 4);
    ahb_write(REG_WINDOW_COMMAND, window_command(index, 1'b1, 1'b1));
    sge_image[index] = value;
  endtask

  task automatic read_context(input int index, output bit [191:0] value);
    bit [31:0] word;
    ahb_write(REG_WINDOW_COMMAND, window_command(index, 1'b0, 1'b0));
    for (int i = 0; i < 6; i++) begin
      ahb_read(REG_WINDOW_DATA + 16'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  // done entries are read whenever a grant waits for one
  bit poll_enable = 1'b0;
  bit poll_busy = 1'b0;

  initial begin : done_poller
    bit [31:0] value;
    bit error;
    forever begin
      @(posedge fab_clk);
      if (poll_enable && grants_waiting > 0 && ahb_queue.size() == 0) begin
        poll_busy = 1'b1;
        ahb_transfer(1'b0, REG_DONE, 32'h0, value, error);
        if (error) begin
          check_failed("DONE read failed");
        end else if (value[31]) begin
          done_received(value);
        end else if (value != 32'h0) begin
          check_failed($sformatf("DONE reads 0x%08h without its valid bit", value));
        end
        poll_busy = 1'b0;
        repeat (2) @(posedge fab_clk);
      end
    end
  end

  task automatic pause_polling();
    poll_enable = 1'b0;
    while (poll_busy) begin
      @(posedge fab_clk);
    end
  endtask

  // addresses
  function automatic bit [63:0] destination_of(input int n);
    return 64'h5000_C500_0000_0000 | (64'(n + 1) * 64'h0000_0001_0203_0405);
  endfunction

  function automatic bit [23:0] hash_of(input bit [63:0] destination);
    return destination[23:0] ^ destination[47:24] ^ 24'h5A_3C_96;
  endfunction

  function automatic bit [63:0] buffer_of(input int n);
    return 64'h0000_7F00_0000_0000 | (64'(n) << 28);
  endfunction

  task automatic setup_context(input int index, input int port, input int sge, input bit [63:0] buffer,
                               input bit [31:0] bytes);
    write_sge(sge, buffer, bytes);
    write_context(index, make_context(destination_of(port), 16'h4000 + 16'(index), port, 1'b1, 1'b0, sge, 1,
                                      hash_of(destination_of(port)), bytes, 32'h0));
  endtask

  function automatic int send(input int index, input longint length);
    return queue_descriptor(2'd0, index, context_next_offset(index), length);
  endfunction

  // waits
  task automatic wait_link(input int cycles);
    repeat (cycles) @(negedge link_clk);
  endtask

  task automatic wait_accepted();
    while (descriptor_queue.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_settled(input realtime limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (grants_unsettled() > 0 && $realtime < deadline) begin
      repeat (32) @(posedge core_clk);
    end
    if (grants_unsettled() > 0) begin
      check_failed($sformatf("%s: %0d grants unsettled after %0.0f ns", what, grants_unsettled(), limit_ns));
      report_unsettled();
    end
  endtask

  task automatic wait_grant(input int g, input realtime limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!grant_settled(g) && $realtime < deadline) begin
      repeat (16) @(posedge core_clk);
    end
    if (!grant_settled(g)) begin
      check_failed($sformatf("%s: transfer tag 0x%0h unsettled after %0.0f ns", what, grants[g].transfer_tag, limit_ns),
                   grants[g].port);
    end
  endtask

  // start and end of a run
  task automatic start_up();
    for (int p = 0; p < PORTS; p++) begin
      link_ready_percent[p] = 100;
      link_credit_window[p] = 4;
    end
    for (int i = 0; i < 65536; i++) begin
      grant_by_tag[i] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      sge_image[i] = 128'h0;
      if (i < 256) begin
        context_image[i] = 192'h0;
      end
    end
    host_latency_min = 40;
    host_latency_max = 120;
    core_reset_request = 12;
    ahb_reset_request = 6;
    link_reset_request = 6;
    while (core_reset_request > 0 || ahb_reset_request > 0 || link_reset_request > 0) begin
      @(posedge core_clk);
    end
    repeat (16) @(posedge core_clk);
    ahb_expect(REG_ID, 32'h4657_0001, "ID");
    source_hash = 24'($urandom);
    ahb_write(REG_SOURCE_HASH, {8'h0, source_hash});
    poll_enable = 1'b1;
  endtask

  task automatic finish_run();
    bit [191:0] readback;
    realtime deadline;
    bit idle;
    int frames;

    wait_accepted();
    poll_enable = 1'b1;
    wait_settled(20000.0, "end of run");

    deadline = $realtime + 5000.0;
    idle = 1'b0;
    while (!idle && $realtime < deadline) begin
      repeat (32) @(posedge core_clk);
      idle = host_outstanding == 0;
      for (int p = 0; p < PORTS; p++) begin
        idle &= !port_connected[p] && !port_busy[p];
      end
    end
    if (!idle) begin
      check_failed($sformatf("engine not idle at the end, %0d host reads outstanding", host_outstanding));
    end
    repeat (64) @(posedge core_clk);
    pause_polling();
    ahb_expect(REG_STATUS, 32'h0, "STATUS when idle");
    ahb_expect(REG_DONE, 32'h0, "DONE when empty");
    for (int c = 0; c < 256; c++) begin
      if (context_used[c]) begin
        read_context(c, readback);
        if (readback !== context_image[c]) begin
          check_failed($sformatf("context %0d reads 0x%048h, expected 0x%048h", c, readback, context_image[c]));
        end
      end
    end
    final_grant_checks();

    frames = 0;
    for (int p = 0; p < PORTS; p++) begin
      frames += frames_sent[p];
    end
    $display("%s: %0d grants, %0d frames, %0d host reads", test_name, grant_count, frames, host_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%s failed with %0d errors, listed in the ERROR lines above%s", test_name, errors,
             (first_error == "") ? "" : {"; the first of this run's own checks: ", first_error});
    end
    $finish;
  endtask

  // four grants a port from reset fill grant entries 0, 1, 0, 1, so each entry
  // carries a value and then its complement in every header field. Last frames of
  // 513 to 1,023 bytes take the buffer read index past 16 in both frames.
  function automatic bit [15:0] tag_value(input bit [15:0] base, input int port, input int grant);
    bit [15:0] value;
    value = base ^ (16'(port) << 8) ^ ((grant % 2) ? 16'h00FF : 16'h0000);
    return (grant >= 2) ? ~value : value;
  endfunction

  function automatic bit [23:0] hash_value(input int port, input int grant);
    bit [23:0] value;
    value = 24'hC3_5A_96 ^ (24'(port) << 16) ^ ((grant % 2) ? 24'h00_FF_FF : 24'h0);
    return (grant >= 2) ? ~value : value;
  endfunction

  task automatic run_header();
    int tail [PORTS][4];
    int frames;

    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        int index;
        bit [63:0] address;
        index = 64 + 4 * p + k;
        address = buffer_of(index) + 64'((7 * p + 13 * k) % 32);
        tail[p][k] = 513 + ((4 * p + k) * 37) % 511;
        write_sge(300 + 4 * p + k, address, 32'd8192);
        write_context(index, make_context(destination_of(p), tag_value(16'h9A65, p, k), p, 1'b1, 1'b0,
                                          300 + 4 * p + k, 1, hash_value(p, k), 32'd8192, 32'h0));
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        next_transfer_tag = tag_value(16'h5A3C, p, k);
        void'(send(64 + 4 * p + k, FRAME_BYTES + tail[p][k]));
      end
    end
    wait_accepted();
    wait_settled(30000.0, "header fields");

    frames = 0;
    for (int g = 0; g < grant_count; g++) begin
      frames += grants[g].frames_seen;
      if (grants[g].frames_seen != 2) begin
        check_failed($sformatf("header fields: transfer tag 0x%04h sent %0d frames, expected 2", grants[g].transfer_tag,
                               grants[g].frames_seen), grants[g].port);
      end
    end
    $display("header fields: %0d frames checked word by word, every tag, TPTT and hash bit at 0 and 1 in both entries of each port",
             frames);
  endtask

  // a window write changes the SGL of a context between two of its grants, and a
  // grant of another context with no SGL comes in between, so the walk position left
  // by the first grant must not be resumed. Even ports rewrite the SGE, odd ports
  // point the context at another one. Every window write clears the positions of all
  // ports, so they all come before the grants.
  task automatic run_resume();
    int second [PORTS];
    bit [63:0] old_address [PORTS];
    bit [63:0] new_address [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      old_address[p] = buffer_of(100 + p) + 64'(8 * p);
      new_address[p] = buffer_of(120 + p) + 64'(8 * p + 4);
      setup_context(100 + p, p, 400 + p, old_address[p], 32'd8192);
      write_context(110 + p, make_context(destination_of(p), 16'h4100 + 16'(p), p, 1'b1, 1'b0, 0, 0,
                                          hash_of(destination_of(p)), 32'd8192, 32'h0));
    end

    for (int p = 0; p < PORTS; p++) begin
      void'(send(100 + p, 1000));
    end
    wait_accepted();
    wait_settled(20000.0, "resume, first grants");

    for (int p = 0; p < PORTS; p++) begin
      if (p % 2 == 0) begin
        write_sge(400 + p, new_address[p], 32'd8192);
      end else begin
        bit [191:0] value;
        write_sge(420 + p, new_address[p], 32'd8192);
        value = context_image[100 + p];
        value[93:85] = 9'(420 + p);
        write_context(100 + p, value);
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      void'(send(110 + p, 64));
    end
    for (int p = 0; p < PORTS; p++) begin
      second[p] = send(100 + p, 2048);
    end
    wait_accepted();
    wait_settled(20000.0, "resume, after the frame of length 0");

    for (int p = 0; p < PORTS; p++) begin
      if (grants[second[p]].reads_seen != grants[second[p]].reads_planned) begin
        check_failed($sformatf("resume: port %0d read %0d of the %0d planned reads from 0x%0h after the SGL was rewritten",
                               p, grants[second[p]].reads_seen, grants[second[p]].reads_planned,
                               new_address[p] + 64'd1000), p);
      end
    end
    $display("resume: each port read its third grant from the rewritten SGL");
  endtask

  // credits never pass from one connection to the next. The link layer closes
  // during frame 0 of a grant that got two credits, so frame 1 waits in the FIFO for
  // the next connection, whose credit is held back for 300 link cycles. Then RRDY
  // pulses are added while the engine's own close is pending, and the connection
  // after it must again wait for its first credit.
  task automatic hold_without_credit(input int port, input longint words, input int opens, input string what);
    realtime deadline;
    bit reported;

    deadline = $realtime + 5000.0;
    while (!(open_count[port] > opens && port_connected[port]) && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (!port_connected[port]) begin
      check_failed($sformatf("%s: port %0d did not open again", what, port), port);
      return;
    end
    reported = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge link_clk);
      if (tx_words[port] != words && !reported) begin
        check_failed($sformatf("%s: port %0d sent a word %0d link cycles into the new connection, before its first RRDY",
                               what, port, i), port);
        reported = 1'b1;
      end
    end
  endtask

  task automatic credit_port(input int port);
    int errors_before;
    int index;
    int first;
    int second;
    int opens;
    longint words;
    realtime deadline;

    errors_before = port_errors[port];
    index = 130 + port;
    credit_hold[port] = 1'b1;
    credit_burst[port] = 2;
    first = send(index, 4 * FRAME_BYTES);

    // the link layer closes eleven words before the end of frame 0
    deadline = $realtime + 8000.0;
    while (!(port_busy[port] && frame_words[port].size() >= 120) && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (!port_busy[port]) begin
      check_failed($sformatf("held frame: port %0d never sent frame 0", port), port);
      credit_hold[port] = 1'b0;
      return;
    end
    opens = open_count[port];
    close_cycle[port] = link_cycle[port] + 2;
    deadline = $realtime + 2000.0;
    while ((port_busy[port] || frames_sent[port] == 0) && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (closed_cycle[port] < 0) begin
      check_failed($sformatf("held frame: port %0d got no port_closed", port), port);
    end
    words = tx_words[port];
    hold_without_credit(port, words, opens, "held frame");
    closing_credit[port] = 1'b1;
    credit_hold[port] = 1'b0;
    wait_grant(first, 10000.0, "held frame");

    // the engine closes, and the bench adds credits until port_closed
    deadline = $realtime + 5000.0;
    while (port_connected[port] && $realtime < deadline) begin
      @(negedge link_clk);
    end
    wait_link(4);
    closing_credit[port] = 1'b0;
    if (closing_pulses[port] == 0) begin
      check_failed($sformatf("closing credit: port %0d closed before any RRDY could be added", port), port);
    end
    credit_hold[port] = 1'b1;
    words = tx_words[port];
    opens = open_count[port];
    second = send(index, 2 * FRAME_BYTES);
    hold_without_credit(port, words, opens, "closing credit");
    credit_hold[port] = 1'b0;
    wait_grant(second, 10000.0, "closing credit");
    $display("credit on port %0d: %s (frame 1 after a close by the link layer, %0d RRDY pulses during the engine's close)",
             port, (port_errors[port] == errors_before) ? "PASS" : "FAIL", closing_pulses[port]);
  endtask

  int ports_done;

  task automatic run_credit();
    link_close_delay_max = 16;
    link_open_delay_min = 2;
    link_open_delay_max = 8;
    for (int p = 0; p < PORTS; p++) begin
      setup_context(130 + p, p, 440 + p, buffer_of(130 + p) + 64'(16 * p), 32'd65536);
    end
    ports_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          credit_port(port);
          ports_done++;
        end
      join_none
    end
    while (ports_done < PORTS) begin
      @(posedge core_clk);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "header";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    host_seed = {32'($urandom), 32'($urandom)};

    start_up();
    case (test_name)
      "header": run_header();
      "resume": run_resume();
      "credit": run_credit();
      default: check_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
