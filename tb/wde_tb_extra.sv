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

  // data phase of the last WINDOW_COMMAND write, in fab cycles from the edge that
  // takes the address to the edge at which ahb_hreadyout is high
  bit phase_open = 1'b0;
  bit phase_command = 1'b0;
  int phase_cycles = 0;
  int command_cycles = -1;

  always @(posedge fab_clk) begin
    if (phase_open) begin
      phase_cycles++;
      if (ahb_hreadyout === 1'b1) begin
        phase_open = 1'b0;
        if (phase_command) begin
          command_cycles = phase_cycles;
        end
      end
    end
    if (ahb_hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
      phase_open = 1'b1;
      phase_cycles = 0;
      phase_command = ahb_haddr == REG_WINDOW_COMMAND && ahb_hwrite === 1'b1;
    end
  end

  // a run whose register bus stays hung cannot drain, so it ends here
  task automatic end_hung_run(input string text);
    check_failed(text);
    $display("%s: the register bus is hung, the run ends without draining", test_name);
    $display("BENCH FAIL %0d errors", errors);
    $error("%s failed with %0d errors, listed in the ERROR lines above; the first of this run's own checks: %s", test_name,
           errors, first_error);
    $finish;
  endtask

  task automatic wait_done_count(input int count, input string what);
    bit [31:0] value;
    realtime deadline;
    deadline = $realtime + 10000.0;
    value = 32'h0;
    while (int'(value[20:16]) != count && $realtime < deadline) begin
      repeat (64) @(posedge core_clk);
      ahb_read(REG_STATUS, value);
    end
    if (int'(value[20:16]) != count) begin
      check_failed($sformatf("%s: STATUS 0x%08h, expected a done queue count of %0d", what, value, count));
    end
  endtask

  // a context read through the window must complete in 5 fab cycles, whatever
  // the grant queues, the done queue or the credit of a port hold. Its data
  // phase is watched for 2,000 fab cycles.
  localparam int WINDOW_READ_CYCLES = 5;
  localparam int WINDOW_HUNG_CYCLES = 2000;

  task automatic timed_context_read(input int index, input string what, output bit hung);
    int id;
    int waited;
    bit [31:0] word;
    bit [191:0] value;

    id = ahb_post(1'b1, REG_WINDOW_COMMAND, window_command(index, 1'b0, 1'b0));
    waited = 0;
    while (!ahb_done[id] && waited < WINDOW_HUNG_CYCLES) begin
      @(posedge fab_clk);
      waited++;
    end
    hung = !ahb_done[id];
    if (hung) begin
      return;
    end
    @(negedge fab_clk);
    if (ahb_error[id]) begin
      check_failed($sformatf("%s: window read of context %0d ended with an ERROR response", what, index));
    end
    $display("%s: window read of context %0d, data phase of %0d fab cycles", what, index, command_cycles);
    if (command_cycles > WINDOW_READ_CYCLES) begin
      check_failed($sformatf("%s: window read of context %0d took %0d fab cycles of data phase, at most %0d", what, index,
                             command_cycles, WINDOW_READ_CYCLES));
    end
    for (int i = 0; i < 6; i++) begin
      ahb_read(REG_WINDOW_DATA + 16'(4 * i), word);
      value[32*i +: 32] = word;
    end
    if (value !== context_image[index]) begin
      check_failed($sformatf("%s: context %0d reads 0x%048h, expected 0x%048h", what, index, value, context_image[index]));
    end
  endtask

  // port 0 accepts the OPEN and sends no RRDY, so its third grant is held at the check stage
  task automatic window_without_credit();
    bit hung;

    credit_hold[0] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      void'(send(1, FRAME_BYTES));
    end
    wait_accepted();
    while (!port_connected[0]) begin
      @(negedge link_clk);
    end
    repeat (400) @(posedge core_clk);

    timed_context_read(3, "port 0 without credit", hung);
    if (hung) begin
      check_failed($sformatf("port 0 without credit: window read of context 3 still in its data phase after %0d fab cycles",
                             WINDOW_HUNG_CYCLES));
      credit_hold[0] = 1'b0;
      while (phase_open) begin
        @(posedge fab_clk);
      end
      @(negedge fab_clk);
      $display("port 0 without credit: the read of context 3 ended after %0d fab cycles, once port 0 had credit",
               command_cycles);
    end
    credit_hold[0] = 1'b0;
    wait_settled(20000.0, "port 0 without credit");
  endtask

  // fifteen BAD_KIND entries and one completion fill the done queue, then three
  // grants of context 1 fill port 0's grant queue and the check stage
  task automatic window_done_queue_full();
    int sent;
    bit hung;

    write_context(1, make_context(destination_of(0), 16'h4001, 0, 1'b1, 1'b0, 501, 1, hash_of(destination_of(0)),
                                  32'h0010_0000, 32'h0));
    pause_polling();
    for (int i = 0; i < 15; i++) begin
      void'(queue_descriptor(2'd2, 2, context_next_offset(2), 64));
    end
    wait_accepted();
    wait_done_count(15, "done queue");
    sent = frames_sent[0];
    void'(send(1, 64));
    wait_done_count(16, "done queue");
    for (int i = 0; i < 3; i++) begin
      void'(send(1, 64));
    end
    wait_accepted();
    while (frames_sent[0] < sent + 2) begin
      @(negedge link_clk);
    end
    repeat (400) @(posedge core_clk);

    timed_context_read(3, "done queue full", hung);
    if (hung) begin
      end_hung_run($sformatf("done queue full: window read of context 3 still in its data phase after %0d fab cycles",
                             WINDOW_HUNG_CYCLES));
    end
    timed_context_read(1, "done queue full", hung);
    if (hung) begin
      end_hung_run($sformatf("done queue full: window read of context 1 still in its data phase after %0d fab cycles",
                             WINDOW_HUNG_CYCLES));
    end
    poll_enable = 1'b1;
  endtask

  task automatic run_window_hold();
    bit hung;

    setup_context(1, 0, 501, buffer_of(1), 32'h0010_0000);
    setup_context(2, 5, 502, buffer_of(2), 32'h0010_0000);
    setup_context(3, 6, 503, buffer_of(3), 32'h0010_0000);
    timed_context_read(3, "idle", hung);
    if (hung) begin
      end_hung_run("idle: window read of context 3 never ended");
    end
    window_without_credit();
    window_done_queue_full();
  endtask

  // ports 1 to 7 must each send their twelve frames of 131 words in 5,240 ns of
  // link time while port 0 has no credit. The bound of 6,500 ns from the first
  // descriptor leaves 1,260 ns for the OPEN, the first reads and the credit, and
  // from its first word each port must keep 98% of the link rate.
  localparam realtime STALL_BOUND_NS = 6500.0;
  localparam int STALL_FRAMES = 12;
  localparam int STALL_WORDS = STALL_FRAMES * 131;

  task automatic run_port_stall();
    realtime start;
    realtime began [PORTS];
    realtime finished [PORTS];
    realtime span;
    int left;

    for (int p = 0; p < PORTS; p++) begin
      setup_context(p, p, 200 + p, buffer_of(p), 32'h0100_0000);
      began[p] = -1.0;
      finished[p] = -1.0;
    end
    credit_hold[0] = 1'b1;

    start = $realtime;
    for (int i = 0; i < 3; i++) begin
      void'(send(0, 4096));
    end
    for (int i = 0; i < 3; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send(p, 4096));
      end
    end

    left = PORTS - 1;
    while (left > 0 && $realtime < start + STALL_BOUND_NS) begin
      @(negedge link_clk);
      for (int p = 1; p < PORTS; p++) begin
        if (began[p] < 0.0 && tx_words[p] > 0) begin
          began[p] = $realtime - link_period / 2.0;
        end
        if (finished[p] < 0.0 && frames_sent[p] >= STALL_FRAMES) begin
          finished[p] = $realtime;
          left--;
        end
      end
    end

    for (int p = 1; p < PORTS; p++) begin
      if (finished[p] < 0.0) begin
        check_failed($sformatf("port stall: port %0d sent %0d of %0d frames in %0.0f ns while port 0 had no credit", p,
                               frames_sent[p], STALL_FRAMES, STALL_BOUND_NS), p);
        continue;
      end
      span = finished[p] - began[p];
      $display("port stall: port %0d sent %0d frames by %0.1f ns, %0.1f ns from its first word (%0.1f%% of the link rate)",
               p, STALL_FRAMES, finished[p] - start, span, 100.0 * real'(STALL_WORDS) * link_period / span);
      if (real'(STALL_WORDS) * link_period < 0.98 * span) begin
        check_failed($sformatf("port stall: port %0d took %0.1f ns for %0d words, under 98%% of the link rate", p, span,
                               STALL_WORDS), p);
      end
    end
    if (frames_sent[0] != 0) begin
      check_failed($sformatf("port stall: port 0 sent %0d frames without credit", frames_sent[0]), 0);
    end

    credit_hold[0] = 1'b0;
    wait_settled(30000.0, "port stall");
  endtask

  // The same check with any number of grants for port 0, spread round robin over
  // its contexts 0 and 8 upwards, ahead of the descriptors for the other ports.
  // A descriptor enters the context pipeline at most every second core cycle, so
  // the bound of test=port_stall grows by two core cycles for each grant of port 0.
  localparam int DEEP_CONTEXTS_MAX = 249;
  localparam int DEEP_CREDIT_WINDOW = 40;
  localparam int DEEP_CONTEXT_BYTES = 32'h0100_0000;

  int deep_grants = 4;
  int deep_bytes = 4096;
  int deep_contexts = 1;

  function automatic void read_deep_options();
    void'($value$plusargs("stall_grants=%d", deep_grants));
    void'($value$plusargs("stall_bytes=%d", deep_bytes));
    void'($value$plusargs("stall_contexts=%d", deep_contexts));
  endfunction

  function automatic int deep_context(input int k);
    return (k == 0) ? 0 : PORTS + k - 1;
  endfunction

  // link time of every frame of port 0, at 131 words a frame
  function automatic real deep_drain_ns();
    longint frames;
    frames = longint'(deep_grants) * ((longint'(deep_bytes) + FRAME_BYTES - 1) / FRAME_BYTES);
    return real'(frames) * 131.0 * link_period;
  endfunction

  // Ports 1 to 7 must each send the given number of 1 KB frames of the grants
  // from first_other up to end_other within the bound, at 98% of the link rate
  // from their first word, while port 0 has no credit. Port 0's descriptors are
  // those from first_port0 up to first_other.
  task automatic measure_stall(input string what, input string label, input realtime start, input realtime bound,
                               input int first_port0, input int first_other, input int end_other, input int frames);
    realtime began [PORTS];
    realtime finished [PORTS];
    int sent_before [PORTS];
    longint words_before [PORTS];
    realtime last;
    realtime span;
    int words;
    int left;
    int taken_port0;
    int taken_other;
    string counts;

    words = frames * 131;
    for (int p = 0; p < PORTS; p++) begin
      began[p] = -1.0;
      finished[p] = -1.0;
      sent_before[p] = frames_sent[p];
      words_before[p] = tx_words[p];
    end

    last = start;
    left = PORTS - 1;
    while (left > 0 && $realtime < start + bound) begin
      @(negedge link_clk);
      for (int p = 1; p < PORTS; p++) begin
        if (began[p] < 0.0 && tx_words[p] > words_before[p]) begin
          began[p] = $realtime - link_period / 2.0;
        end
        if (finished[p] < 0.0 && frames_sent[p] - sent_before[p] >= frames) begin
          finished[p] = $realtime;
          last = $realtime;
          left--;
        end
      end
    end
    if (left > 0) begin
      last = $realtime;
    end

    for (int p = 1; p < PORTS; p++) begin
      if (finished[p] < 0.0) begin
        check_failed($sformatf("%s: port %0d sent %0d of %0d frames in %0.1f ns while port 0 had no credit", what, p,
                               frames_sent[p] - sent_before[p], frames, bound), p);
        continue;
      end
      span = finished[p] - began[p];
      $display("%s: port %0d sent %0d frames by %0.1f ns, %0.1f ns from its first word (%0.1f%% of the link rate)",
               label, p, frames, finished[p] - start, span, 100.0 * real'(words) * link_period / span);
      if (real'(words) * link_period < 0.98 * span) begin
        check_failed($sformatf("%s: port %0d took %0.1f ns for %0d words, under 98%% of the link rate", what, p, span,
                               words), p);
      end
    end
    if (frames_sent[0] != sent_before[0]) begin
      check_failed($sformatf("%s: port 0 sent %0d frames without credit", what, frames_sent[0] - sent_before[0]), 0);
    end

    // descriptors taken at desc_ready by the end of the check
    taken_port0 = 0;
    taken_other = 0;
    for (int g = first_port0; g < end_other; g++) begin
      if (grants[g].accepted && g < first_other) begin
        taken_port0++;
      end else if (grants[g].accepted) begin
        taken_other++;
      end
    end
    counts = "";
    for (int p = 0; p < PORTS; p++) begin
      counts = $sformatf("%s%s%0d", counts, (p == 0) ? "" : " ", frames_sent[p] - sent_before[p]);
    end
    $display("%s: frames sent on ports 0 to 7 by %0.1f ns (bound %0.1f ns): %s, descriptors taken %0d of %0d for port 0 and %0d of %0d for ports 1 to 7",
             what, last - start, bound, counts, taken_port0, first_other - first_port0, taken_other,
             end_other - first_other);
    if (taken_other < end_other - first_other) begin
      check_failed($sformatf("%s: %0d of %0d descriptors for ports 1 to 7 still untaken %0.1f ns after the first descriptor",
                             what, end_other - first_other - taken_other, end_other - first_other, last - start));
    end
  endtask

  task automatic release_port0(input string what, input realtime start, input realtime limit_ns);
    realtime released;

    released = $realtime;
    credit_hold[0] = 1'b0;
    wait_settled(limit_ns, what);
    if (grants_unsettled() == 0) begin
      $display("%s: port 0 got credit at %0.1f ns, and every grant had settled %0.1f ns later, with %0d frames on port 0",
               what, released - start, $realtime - released, frames_sent[0]);
    end
  endtask

  task automatic run_port_stall_deep();
    int per_context;
    int first_other;
    realtime start;
    realtime bound;
    string what;

    what = $sformatf("port stall deep, %0d grant%s of %0d bytes on %0d context%s of port 0", deep_grants,
                     (deep_grants == 1) ? "" : "s", deep_bytes, deep_contexts, (deep_contexts == 1) ? "" : "s");
    per_context = (deep_grants + deep_contexts - 1) / deep_contexts;
    if (deep_grants < 1 || deep_grants > MAX_GRANTS - 3 * (PORTS - 1) || deep_contexts < 1 ||
        deep_contexts > DEEP_CONTEXTS_MAX || deep_bytes < 1 || deep_bytes > 16777215 ||
        longint'(per_context) * longint'(deep_bytes) > longint'(DEEP_CONTEXT_BYTES)) begin
      check_failed($sformatf("%s: the case does not fit port 0, which has at most %0d contexts of %0d bytes", what,
                             DEEP_CONTEXTS_MAX, DEEP_CONTEXT_BYTES));
      return;
    end

    for (int p = 1; p < PORTS; p++) begin
      setup_context(p, p, p, buffer_of(p), DEEP_CONTEXT_BYTES);
      link_credit_window[p] = DEEP_CREDIT_WINDOW;
    end
    for (int k = 0; k < deep_contexts; k++) begin
      setup_context(deep_context(k), 0, deep_context(k), buffer_of(deep_context(k)), DEEP_CONTEXT_BYTES);
    end
    credit_hold[0] = 1'b1;

    start = $realtime;
    for (int i = 0; i < deep_grants; i++) begin
      void'(send(deep_context(i % deep_contexts), deep_bytes));
    end
    first_other = grant_count;
    for (int i = 0; i < 3; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send(p, 4096));
      end
    end

    bound = STALL_BOUND_NS + real'(2 * deep_grants) * core_period;
    measure_stall(what, "port stall deep", start, bound, 0, first_other, grant_count, STALL_FRAMES);
    release_port0(what, start, 30000.0 + 2.0 * deep_drain_ns());
  endtask

  // The second form of the stall. Contexts 0 to 7 serve ports 0 to 7 from one
  // 16 MB entry each, and port 0 has one 512-byte grant on each of its contexts
  // from 8 upwards, whose single entry holds exactly the grant. The bound is
  // 7,000 core cycles and four more for each grant of port 0.
  localparam int SPREAD_BYTES = 512;
  localparam int SPREAD_BOUND_CYCLES = 7000;
  localparam int SPREAD_CYCLES_PER_GRANT = 4;

  function automatic realtime spread_bound(input int grants);
    return real'(SPREAD_BOUND_CYCLES + SPREAD_CYCLES_PER_GRANT * grants) * core_period;
  endfunction

  task automatic run_port_stall_spread();
    int first_other;
    realtime start;
    string what;

    what = $sformatf("port stall spread, %0d grant%s of %0d bytes on contexts %0d to %0d of port 0", deep_grants,
                     (deep_grants == 1) ? "" : "s", SPREAD_BYTES, PORTS, PORTS + deep_grants - 1);
    if (deep_grants < 1 || PORTS + deep_grants > 256) begin
      check_failed($sformatf("%s: the case does not fit, port 0 has contexts %0d to 255", what, PORTS));
      return;
    end

    for (int p = 0; p < PORTS; p++) begin
      setup_context(p, p, p, buffer_of(p), DEEP_CONTEXT_BYTES);
    end
    for (int p = 1; p < PORTS; p++) begin
      link_credit_window[p] = DEEP_CREDIT_WINDOW;
    end
    for (int k = 0; k < deep_grants; k++) begin
      setup_context(PORTS + k, 0, PORTS + k, buffer_of(PORTS + k), SPREAD_BYTES);
    end
    credit_hold[0] = 1'b1;

    start = $realtime;
    for (int k = 0; k < deep_grants; k++) begin
      void'(send(PORTS + k, SPREAD_BYTES));
    end
    first_other = grant_count;
    for (int i = 0; i < 3; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send(p, 4096));
      end
    end

    measure_stall(what, "port stall spread", start, spread_bound(deep_grants), 0, first_other, grant_count,
                  STALL_FRAMES);
    release_port0(what, start, 30000.0 + 2.0 * deep_drain_ns());
  endtask

  // Grants that wait for port 0 without credit. Port 0 has one grant on each of
  // its contexts from 8 upwards, and each context starts at a next offset of its
  // own with a grant length of its own, so the offset that a grant gets back from
  // its context differs from grant to grant. The first two grants are queued and
  // the third parked, and the rest wait in the pending store.
  localparam int PENDING_FIRST_CONTEXT = PORTS;
  localparam int PENDING_CONTEXT_BYTES = 32'h0010_0000;
  localparam int QUEUED_AND_PARKED = 3;
  localparam int PENDING_RESET_CYCLES = 10;
  localparam realtime PENDING_HOLD_NS = 3000.0;

  int pending_grants = 12;

  function automatic bit [31:0] pending_offset(input int k);
    return 32'(4096 + 1000 * k);
  endfunction

  function automatic int pending_length(input int k);
    return 1000 + 300 * (k % 8);
  endfunction

  task automatic setup_pending(input int contexts);
    for (int p = 1; p < PORTS; p++) begin
      setup_context(p, p, p, buffer_of(p), DEEP_CONTEXT_BYTES);
      link_credit_window[p] = DEEP_CREDIT_WINDOW;
    end
    for (int k = 0; k < contexts; k++) begin
      int index;
      index = PENDING_FIRST_CONTEXT + k;
      write_sge(index, buffer_of(index), PENDING_CONTEXT_BYTES);
      write_context(index, make_context(destination_of(0), 16'h4000 + 16'(index), 0, 1'b1, 1'b0, index, 1,
                                        hash_of(destination_of(0)), PENDING_CONTEXT_BYTES, pending_offset(k)));
    end
  endtask

  // port 0's grants, then three 4 KB grants on each of ports 1 to 7, which must
  // go on as in test=port_stall_spread
  task automatic pending_fill(input string what, input string label, output int first, output int first_other,
                              output realtime start);
    credit_hold[0] = 1'b1;
    start = $realtime;
    first = grant_count;
    for (int k = 0; k < pending_grants; k++) begin
      void'(send(PENDING_FIRST_CONTEXT + k, pending_length(k)));
    end
    first_other = grant_count;
    for (int i = 0; i < 3; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send(p, 4096));
      end
    end
    measure_stall(what, label, start, spread_bound(pending_grants), first, first_other, grant_count, STALL_FRAMES);
  endtask

  task automatic wait_range_settled(input int first, input int last, input realtime limit_ns, input string what);
    realtime deadline;
    int open;

    deadline = $realtime + limit_ns;
    open = 1;
    while (open > 0 && $realtime < deadline) begin
      repeat (32) @(posedge core_clk);
      open = 0;
      for (int g = first; g < last; g++) begin
        open += !grant_settled(g);
      end
    end
    if (open > 0) begin
      check_failed($sformatf("%s: %0d of the %0d grants from transfer tag 0x%0h unsettled after %0.0f ns", what, open,
                             last - first, grants[first].transfer_tag, limit_ns));
      report_unsettled();
    end
  endtask

  // ports 1 to 7 are left idle, so that a reset of the link or the core meets port 0 alone
  task automatic settle_other_ports(input int first_other, input int end_other, input string what);
    wait_range_settled(first_other, end_other, 10000.0, what);
    for (int p = 1; p < PORTS; p++) begin
      wait_port_idle(p, what);
    end
  endtask

  function automatic void expect_only(input int g, input int status);
    grants[g].allowed = 16'h0;
    grants[g].planned_status = status;
    allow_status(g, status);
  endfunction

  // done entries of port 0's grants in the order of their descriptors
  function automatic void expect_done_order(input int list [$], input string what);
    int previous;
    previous = -1;
    foreach (list[i]) begin
      int g;
      g = list[i];
      if (!grants[g].done_seen) begin
        continue;
      end
      if (grants[g].done_order < previous) begin
        check_failed($sformatf("%s: transfer tag 0x%0h of port 0 done after a later one", what, grants[g].transfer_tag),
                     0);
      end
      previous = grants[g].done_order;
    end
  endfunction

  function automatic void expect_none_done(input int first, input int last, input string what);
    for (int g = first; g < last; g++) begin
      if (grants[g].done_seen || grants[g].frames_seen > 0) begin
        check_failed($sformatf("%s: transfer tag 0x%0h of port 0 has %0d frames sent and %s without credit", what,
                               grants[g].transfer_tag, grants[g].frames_seen,
                               grants[g].done_seen ? status_name(grants[g].done_status) : "no done entry"), 0);
      end
    end
  endfunction

  function automatic string pending_what(input string name);
    return $sformatf("pending %s, %0d grants of port 0 on contexts %0d to %0d", name, pending_grants,
                     PENDING_FIRST_CONTEXT, PENDING_FIRST_CONTEXT + pending_grants - 1);
  endfunction

  function automatic bit pending_fits(input string what);
    if (pending_grants < 1 || PENDING_FIRST_CONTEXT + pending_grants > 256) begin
      check_failed($sformatf("%s: the case does not fit, port 0 has contexts %0d to 255", what, PENDING_FIRST_CONTEXT));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A link reset while port 0's grants wait. Each one has passed its check and
  // written back its next offset, and each ends LINK_RESET, in order. Fifteen
  // BAD_KIND entries leave one place in the done queue, which the first of them
  // takes, so the grants behind it are still in the store when the flush ends.
  // A new grant on the last context then starts at that context's next offset,
  // past the grant that failed.
  task automatic run_pending_link_reset();
    int first;
    int first_other;
    int later;
    int after [PORTS];
    int order [$];
    int reset_count;
    bit [31:0] value;
    realtime start;
    string what;

    what = pending_what("link reset");
    if (!pending_fits(what)) begin
      return;
    end
    setup_pending(pending_grants);
    pending_fill(what, "pending link reset", first, first_other, start);
    settle_other_ports(first_other, grant_count, what);
    expect_none_done(first, first_other, what);

    for (int g = first; g < first_other; g++) begin
      expect_only(g, STATUS_LINK_RESET);
      order.push_back(g);
    end
    for (int g = first_other; g < grant_count; g++) begin
      if (!grants[g].done_seen) begin
        allow_status(g, STATUS_LINK_RESET);
      end
    end
    pause_polling();
    for (int i = 0; i < 15; i++) begin
      void'(queue_descriptor(2'd2, 1, context_next_offset(1), 64));
    end
    wait_done_count(15, what);
    link_reset_request = PENDING_RESET_CYCLES;
    wait_link_flush(what);
    ahb_read(REG_STATUS, value);
    $display("%s: STATUS 0x%08h after the flush", what, value);
    poll_enable = 1'b1;
    credit_hold[0] = 1'b0;
    wait_range_settled(first, first_other, 10000.0, what);
    expect_done_order(order, what);
    reset_count = 0;
    for (int g = first; g < first_other; g++) begin
      reset_count += grants[g].done_seen && grants[g].done_status == STATUS_LINK_RESET;
    end
    $display("%s: %0d of %0d grants of port 0 ended LINK_RESET after the link reset, %0d frames sent on port 0", what,
             reset_count, pending_grants, frames_sent[0]);

    later = send(PENDING_FIRST_CONTEXT + pending_grants - 1, 3000);
    for (int p = 1; p < PORTS; p++) begin
      after[p] = send(p, 2048);
    end
    wait_settled(20000.0, what);
    expect_whole(later, what);
    for (int p = 1; p < PORTS; p++) begin
      expect_whole(after[p], what);
    end
    $display("%s: the next grant of context %0d, at offset 0x%0h past the failed one at 0x%0h, ended %s with %0d of %0d frames",
             what, grants[later].context_index, grants[later].offset, grants[first_other - 1].offset,
             grants[later].done_seen ? status_name(grants[later].done_status) : "without a done entry",
             grants[later].frames_seen, grants[later].frames);
  endtask

  // A core reset while port 0's grants wait. Fresh grants on the same contexts,
  // so many that the store is used again, and on ports 1 to 7 must then run as
  // at the start, and no grant from before the reset may send a frame or a done
  // entry.
  task automatic run_pending_core_reset();
    int first;
    int first_other;
    int fresh;
    int fresh_other;
    int lost;
    int whole;
    int order [$];
    realtime start;
    string what;

    what = pending_what("core reset");
    if (!pending_fits(what)) begin
      return;
    end
    setup_pending(pending_grants);
    pending_fill(what, "pending core reset", first, first_other, start);
    settle_other_ports(first_other, grant_count, what);
    expect_none_done(first, first_other, what);

    pulse_core_reset(4);
    recover_core_reset(what);
    lost = 0;
    for (int g = first; g < first_other; g++) begin
      lost += grants[g].stale;
    end
    setup_pending(pending_grants);

    pending_fill({what, ", after the core reset"}, "pending core reset", fresh, fresh_other, start);
    release_port0(what, start, 30000.0);
    for (int g = fresh; g < grant_count; g++) begin
      expect_whole(g, what);
    end
    for (int g = fresh; g < fresh_other; g++) begin
      order.push_back(g);
    end
    expect_done_order(order, what);
    whole = 0;
    for (int g = fresh; g < grant_count; g++) begin
      whole += grants[g].done_seen && grants[g].done_status == STATUS_OK && grants[g].frames_seen == grants[g].frames;
    end
    $display("%s: %0d grants lost to the core reset, then %0d of the %0d fresh grants of port 0 and ports 1 to 7 sent whole and ended OK",
             what, lost, whole, grant_count - fresh);
  endtask

  // Window reads of port 0's contexts while their grants wait. Each read must
  // end its data phase within 5 fab cycles and show the context's next offset
  // past its grant.
  task automatic run_pending_window();
    int first;
    int first_other;
    int errors_before;
    int longest;
    realtime start;
    bit hung;
    string what;

    what = pending_what("window");
    if (!pending_fits(what)) begin
      return;
    end
    setup_pending(pending_grants);
    pending_fill(what, "pending window", first, first_other, start);

    errors_before = errors;
    longest = 0;
    for (int k = 0; k < pending_grants; k++) begin
      timed_context_read(PENDING_FIRST_CONTEXT + k, what, hung);
      if (hung) begin
        end_hung_run($sformatf("%s: window read of context %0d still in its data phase after %0d fab cycles", what,
                               PENDING_FIRST_CONTEXT + k, WINDOW_HUNG_CYCLES));
      end
      if (command_cycles > longest) begin
        longest = command_cycles;
      end
    end
    $display("%s: %0d window reads, %0d of them of contexts whose grant is in the store, the longest data phase %0d fab cycles, %0d errors",
             what, pending_grants, (pending_grants > QUEUED_AND_PARKED) ? pending_grants - QUEUED_AND_PARKED : 0, longest,
             errors - errors_before);
    release_port0(what, start, 30000.0);
  endtask

  // Four grants on one context of port 0 pass, two queued, one parked and one
  // in the store, and a 4 KB grant on each of ports 1 to 7 behind them must go
  // on. One more grant on that context then holds the check stage while the
  // store holds the context's grant, and two 4 KB grants on each of ports 1 to 7
  // wait behind it, of which the intake takes two. With credit every grant must
  // end whole and in order.
  localparam int HOLD_GRANTS_MAX = 64;

  task automatic run_pending_hold();
    int first;
    int first_other;
    int held;
    int second;
    int taken;
    int sent_before [PORTS];
    int order [$];
    realtime start;
    string what;

    what = $sformatf("pending hold, %0d grants of port 0 on context %0d and one more", pending_grants,
                     PENDING_FIRST_CONTEXT);
    if (pending_grants < 1 || pending_grants > HOLD_GRANTS_MAX) begin
      check_failed($sformatf("%s: the case does not fit, at most %0d grants", what, HOLD_GRANTS_MAX));
      return;
    end
    setup_pending(1);
    for (int p = 0; p < PORTS; p++) begin
      sent_before[p] = frames_sent[p];
    end
    credit_hold[0] = 1'b1;

    start = $realtime;
    first = grant_count;
    for (int i = 0; i < pending_grants; i++) begin
      order.push_back(send(PENDING_FIRST_CONTEXT, pending_length(i)));
    end
    first_other = grant_count;
    for (int p = 1; p < PORTS; p++) begin
      void'(send(p, 4096));
    end
    held = send(PENDING_FIRST_CONTEXT, pending_length(pending_grants));
    order.push_back(held);
    second = grant_count;
    for (int i = 0; i < 2; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send(p, 4096));
      end
    end

    measure_stall(what, "pending hold", start, spread_bound(pending_grants), first, first_other, held, 4);
    #(PENDING_HOLD_NS);
    taken = 0;
    for (int g = second; g < grant_count; g++) begin
      taken += grants[g].accepted;
    end
    $display("%s: %0.1f ns after the first descriptor the last grant of port 0 is %s, and %0d of the %0d descriptors behind it are taken, with frames sent on ports 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
             what, $realtime - start, grants[held].accepted ? "taken" : "not taken", taken, grant_count - second,
             frames_sent[1] - sent_before[1], frames_sent[2] - sent_before[2], frames_sent[3] - sent_before[3],
             frames_sent[4] - sent_before[4], frames_sent[5] - sent_before[5], frames_sent[6] - sent_before[6],
             frames_sent[7] - sent_before[7]);
    if (!grants[held].accepted) begin
      check_failed($sformatf("%s: transfer tag 0x%0h was not taken", what, grants[held].transfer_tag), 0);
    end
    if (taken > 2) begin
      check_failed($sformatf("%s: %0d descriptors taken behind transfer tag 0x%0h, which should hold the check stage",
                             what, taken, grants[held].transfer_tag));
    end
    for (int p = 1; p < PORTS; p++) begin
      if (frames_sent[p] - sent_before[p] != 4) begin
        check_failed($sformatf("%s: port %0d sent %0d frames while transfer tag 0x%0h held the check stage, expected 4",
                               what, p, frames_sent[p] - sent_before[p], grants[held].transfer_tag), p);
      end
    end
    if (frames_sent[0] != sent_before[0]) begin
      check_failed($sformatf("%s: port 0 sent %0d frames without credit", what, frames_sent[0] - sent_before[0]), 0);
    end

    release_port0(what, start, 30000.0);
    for (int g = first; g < grant_count; g++) begin
      expect_whole(g, what);
    end
    expect_done_order(order, what);
  endtask

  // Port 0 without credit holds grants on contexts 8 to 11, two queued, one
  // parked and the fourth alone in the pending store. Its credit then frees the
  // park, and the refill takes the store's only grant of port 0. Each grant
  // carries one to two frames (pending_length), so a point lasts a few
  // microseconds.
  localparam int REFILL_WAITING = 4;
  localparam int REFILL_PARKED = 2;
  localparam int REFILL_SETTLE_CYCLES = 400;
  localparam int REFILL_APPEND_SPAN = 11;
  localparam int REFILL_APPEND_NEEDED = 7;
  localparam int REFILL_RESET_FIRST = -20;
  localparam int REFILL_RESET_LAST = 8;
  localparam int REFILL_TRAFFIC = 5;

  // address handshakes on the read master, by address
  realtime read_issued_at [bit [63:0]];

  always @(posedge core_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      read_issued_at[axi_araddr] = $realtime;
    end
  end

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / core_period);
  endfunction

  function automatic bit [63:0] first_read_address(input int g);
    return segment_address[grants[g].segment_first];
  endfunction

  function automatic realtime first_read_at(input int g, input string what);
    if (!read_issued_at.exists(first_read_address(g))) begin
      check_failed($sformatf("%s: no read at 0x%0h for transfer tag 0x%0h", what, first_read_address(g),
                             grants[g].transfer_tag), grants[g].port);
      return 0.0;
    end
    return read_issued_at[first_read_address(g)];
  endfunction

  // Cycles from the handshake of a descriptor that goes straight into the empty
  // grant queue of port 0 (edge 3) to the handshake of its first read. A grant
  // that a park passes to the queue at edge Q makes its first read at edge
  // Q + cycles - 3, with the same walk.
  task automatic measure_first_read(input int index, input int length, input string what, output int cycles);
    int g;

    g = send(index, length);
    wait_grant(g, 10000.0, what);
    expect_whole(g, what);
    cycles = cycles_between(grants[g].accepted_at, first_read_at(g, what));
    $display("%s: a grant of context %0d straight into the empty queue of port 0 reads the host %0d cycles after its descriptor",
             what, index, cycles);
    wait_port_idle(0, what);
  endtask

  task automatic refill_fill(input string what, output int first);
    realtime deadline;

    credit_hold[0] = 1'b1;
    first = grant_count;
    for (int k = 0; k < REFILL_WAITING; k++) begin
      void'(send(PENDING_FIRST_CONTEXT + k, pending_length(k)));
    end
    wait_accepted();
    deadline = $realtime + 5000.0;
    while (!port_connected[0] && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (!port_connected[0]) begin
      check_failed($sformatf("%s: port 0 did not open for its grants", what), 0);
    end
    repeat (REFILL_SETTLE_CYCLES) @(posedge core_clk);
    expect_none_done(first, grant_count, what);
  endtask

  // Credit for port 0, timed from the link edge that raises its first RRDY
  // pulse. The credit is released after a link edge that lies within 0.5% of a
  // core cycle of the given phase and in one cycle of the builders' four-cycle
  // buffer read turn. The crossings and the builder then take the same cycles
  // from the RRDY to the refill at every point, so a sweep moves by whole core
  // cycles alone.
  localparam real REFILL_PHASE_WIDTH = 0.005;

  longint core_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  task automatic refill_release(input string what, input real phase, output realtime anchor);
    realtime deadline;
    real distance;

    do begin
      @(posedge link_clk);
      distance = $realtime / core_period - 0.5 - phase;
      distance -= $floor(distance);
    end while (distance >= REFILL_PHASE_WIDTH || core_edges % 4 != 0);
    credit_hold[0] = 1'b0;
    deadline = $realtime + 5000.0;
    while (port_rrdy[0] !== 1'b1 && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (port_rrdy[0] !== 1'b1) begin
      check_failed($sformatf("%s: port 0 got no RRDY", what), 0);
    end
    anchor = $realtime - link_period / 2.0;
  endtask

  function automatic void expect_port0_whole(input int first, input int last, input string what);
    int order [$];
    for (int g = first; g < last; g++) begin
      expect_whole(g, what);
      if (grants[g].port == 0) begin
        order.push_back(g);
      end
    end
    expect_done_order(order, what);
  endfunction

  // A point without a new descriptor, for the cycles from port 0's first RRDY
  // to the edge at which the parked grant enters the queue.
  task automatic refill_calibrate(input string what, input int first_read, input real phase, output int queue_cycles);
    int first;
    longint words;
    realtime anchor;
    realtime moved;

    refill_fill(what, first);
    words = tx_words[0];
    refill_release(what, phase, anchor);
    while (tx_words[0] == words) begin
      @(negedge link_clk);
    end
    moved = $realtime - link_period / 2.0;
    wait_range_settled(first, grant_count, 20000.0, what);
    expect_port0_whole(first, grant_count, what);
    queue_cycles = cycles_between(anchor, first_read_at(first + REFILL_PARKED, what)) - (first_read - 3);
    $display("%s: after port 0's first RRDY its first word moves %0d cycles later and the parked grant enters the queue %0d cycles later",
             what, cycles_between(anchor, moved), queue_cycles);
    wait_port_idle(0, what);
  endtask

  task automatic wait_until(input realtime target);
    while ($realtime < target) begin
      @(negedge core_clk);
    end
  endtask

  // The new descriptor is taken delay core cycles after port 0's first RRDY.
  // By the specification's timing the park is free from edge Q, the refill
  // chooses in F0 = cycle Q + 1 and reads the RAM in F1 = Q + 2, and a
  // descriptor taken at edge Q - 1 is checked in cycle Q + 2. Its check
  // therefore falls first_read - 2 cycles plus its handshake less the parked
  // grant's first read from the refill's read. At an offset of -1 the
  // descriptor's write-back takes F1 and the read moves on by one cycle, and
  // at 2 the descriptor meets the refill at the arbiter and waits one cycle.
  task automatic refill_append_point(input string name, input int index, input int delay, input real phase,
                                     input int first_read, output int offset);
    int first;
    int added;
    int errors_before;
    realtime anchor;
    string what;

    what = $sformatf("%s, descriptor %0d cycles after the first RRDY", name, delay);
    refill_fill(what, first);
    refill_release(what, phase, anchor);
    wait_until(anchor + real'(delay) * core_period);
    errors_before = errors;
    added = send(index, pending_length(REFILL_WAITING));
    wait_range_settled(first, grant_count, 20000.0, what);
    expect_port0_whole(first, grant_count, what);
    offset = cycles_between(first_read_at(first + REFILL_PARKED, what), grants[added].accepted_at) + first_read - 2;
    $display("%s: its check %0d cycles %s the refill's read, %0d of %0d grants ended OK and whole, %0d errors", what,
             (offset < 0) ? -offset : offset, (offset < 0) ? "before" : "after", count_whole(first, grant_count),
             grant_count - first, errors - errors_before);
    wait_port_idle(0, what);
    wait_port_idle(grants[added].port, what);
  endtask

  function automatic int count_whole(input int first, input int last);
    int whole;
    whole = 0;
    for (int g = first; g < last; g++) begin
      whole += grants[g].done_seen && grants[g].done_status == STATUS_OK && grants[g].frames_seen == grants[g].frames;
    end
    return whole;
  endfunction

  // The descriptor on context 12 moves one core cycle at a time over a window
  // that the calibration centres on the refill's read, and every offset from 7
  // cycles before the read to 7 after it must be met.
  task automatic run_pending_refill_append();
    int first_read;
    int queue_cycles;
    int centre;
    int offset;
    int earliest;
    int latest;
    bit covered [2 * REFILL_APPEND_NEEDED + 1];
    string pattern;
    string what;

    what = "pending refill append";
    setup_pending(REFILL_WAITING + 1);
    measure_first_read(PENDING_FIRST_CONTEXT + REFILL_PARKED, pending_length(REFILL_PARKED), what, first_read);
    refill_calibrate(what, first_read, 0.0, queue_cycles);

    covered = '{default: 0};
    centre = queue_cycles - 3;
    for (int delay = centre - REFILL_APPEND_SPAN; delay <= centre + REFILL_APPEND_SPAN; delay++) begin
      refill_append_point(what, PENDING_FIRST_CONTEXT + REFILL_WAITING, delay, 0.0, first_read, offset);
      if (delay == centre - REFILL_APPEND_SPAN || offset < earliest) begin
        earliest = offset;
      end
      if (delay == centre - REFILL_APPEND_SPAN || offset > latest) begin
        latest = offset;
      end
      if (offset >= -REFILL_APPEND_NEEDED && offset <= REFILL_APPEND_NEEDED) begin
        covered[offset + REFILL_APPEND_NEEDED] = 1'b1;
      end
    end

    pattern = "";
    foreach (covered[i]) begin
      pattern = {pattern, covered[i] ? "x" : "-"};
    end
    $display("%s: %0d points, checks from %0d cycles before the refill's read to %0d after it, offsets -%0d to %0d met: %s",
             what, 2 * REFILL_APPEND_SPAN + 1, -earliest, latest, REFILL_APPEND_NEEDED, REFILL_APPEND_NEEDED, pattern);
    foreach (covered[i]) begin
      if (!covered[i]) begin
        check_failed($sformatf("%s: no point had its check %0d cycles from the refill's read", what,
                               i - REFILL_APPEND_NEEDED));
      end
    end
  endtask

  // after the flush port 0 again has no credit while it takes five grants, so
  // that two of them pass through the store, and each other port takes one
  task automatic refill_traffic(input string what);
    int first;
    int order [$];

    credit_hold[0] = 1'b1;
    first = grant_count;
    for (int k = 0; k < REFILL_TRAFFIC; k++) begin
      void'(send(PENDING_FIRST_CONTEXT + k, pending_length(k)));
    end
    for (int p = 1; p < PORTS; p++) begin
      void'(send(p, 2048));
    end
    wait_accepted();
    repeat (REFILL_SETTLE_CYCLES) @(posedge core_clk);
    expect_none_done(first, first + REFILL_TRAFFIC, what);
    credit_hold[0] = 1'b0;
    wait_range_settled(first, grant_count, 20000.0, what);
    expect_port0_whole(first, grant_count, what);
    if (count_whole(first, grant_count) != grant_count - first) begin
      check_failed($sformatf("%s: %0d of the %0d grants after the flush ended OK and whole", what,
                             count_whole(first, grant_count), grant_count - first));
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_idle(p, what);
    end
  endtask

  // link_rst_n falls at a core edge, fall cycles after the edge at which the
  // parked grant entered the queue in the calibration. The core records the
  // reset about 14 cycles after the fall, and the refill runs in cycles Q + 1 to
  // Q + 4, so falls from -20 to 8 reach the core from before the refill to well
  // after it. The first grant's frame starts on the port a few cycles before Q,
  // and may have moved its last word or not, so it ends OK or LINK_RESET. The
  // three behind it waited through the reset. Where push_delay is not
  // negative, a descriptor for port 5 is taken that many cycles after the
  // first RRDY, so that its write-back takes the refill's cycle F1 and moves
  // the read on by one cycle, unless it failed its check in the reset.
  task automatic refill_reset_point(input int fall, input real phase, input int queue_cycles, input int push_delay,
                                    output longint moved);
    int first;
    int added;
    int order [$];
    int reset_count;
    longint words;
    realtime anchor;
    string what;

    what = $sformatf("pending refill reset, link phase %0.2f, %slink_rst_n %0d cycles %s the parked grant's move", phase,
                     (push_delay < 0) ? "" : "write-back in F1, ", (fall < 0) ? -fall : fall, (fall < 0) ? "before" : "after");
    refill_fill(what, first);
    allow_status(first, STATUS_LINK_RESET);
    order.push_back(first);
    for (int g = first + 1; g < grant_count; g++) begin
      expect_only(g, STATUS_LINK_RESET);
      order.push_back(g);
    end
    added = -1;
    words = tx_words[0];
    refill_release(what, phase, anchor);
    fork
      begin
        wait_until(anchor + real'(queue_cycles + fall) * core_period);
        link_reset_request = PENDING_RESET_CYCLES;
        link_rst_n <= 1'b0;
      end
      begin
        if (push_delay >= 0) begin
          wait_until(anchor + real'(push_delay) * core_period);
          added = send(REFILL_PUSH_CONTEXT, pending_length(REFILL_WAITING));
          allow_status(added, STATUS_LINK_RESET);
        end
      end
    join

    wait_link_flush(what);
    wait_range_settled(first, grant_count, 10000.0, what);
    if (added >= 0 && grants[added].done_seen && grants[added].done_status == STATUS_LINK_RESET) begin
      follower_context(added, what);
    end
    expect_done_order(order, what);
    reset_count = 0;
    foreach (order[i]) begin
      reset_count += grants[order[i]].done_seen && grants[order[i]].done_status == STATUS_LINK_RESET;
    end
    moved = tx_words[0] - words;
    $display("%s: %0d words moved on port 0 before the reset, %0d of %0d grants ended LINK_RESET, the first %s with %0d of %0d frames",
             what, moved, reset_count, order.size(),
             grants[first].done_seen ? status_name(grants[first].done_status) : "without a done entry",
             grants[first].frames_seen, grants[first].frames);
    refill_traffic(what);
  endtask

  // A link edge samples the fall, and a link edge also starts the refill, so
  // one sweep sees the reset reach the core in steps of three to four cycles
  // at fixed places against the refill. The sweep therefore runs at two phases
  // of link_clk against core_clk, a quarter of a core cycle apart, and again
  // with the descriptor for port 5 whose write-back moves the refill's read by
  // one cycle. That descriptor's delay is found as in test=pending_refill_append.
  localparam real REFILL_RESET_PHASES [2] = '{0.0, 0.25};
  localparam int REFILL_RESET_AIM = -1;
  localparam int REFILL_PUSH_CONTEXT = 5;

  task automatic run_pending_refill_reset();
    int first_read;
    int queue_cycles;
    int push_delay;
    int offset;
    longint moved;
    longint first_moved;
    string counts;
    string what;

    what = "pending refill reset";
    setup_pending(REFILL_TRAFFIC);
    measure_first_read(PENDING_FIRST_CONTEXT + REFILL_PARKED, pending_length(REFILL_PARKED), what, first_read);

    foreach (REFILL_RESET_PHASES[i]) begin
      for (int series = 0; series < 2; series++) begin
        string label;
        label = $sformatf("%s, link phase %0.2f%s", what, REFILL_RESET_PHASES[i],
                          (series == 0) ? "" : ", write-back in F1");
        refill_calibrate(label, first_read, REFILL_RESET_PHASES[i], queue_cycles);
        push_delay = -1;
        if (series == 1) begin
          push_delay = queue_cycles - 3 + REFILL_RESET_AIM;
          for (int try = 0; try < 3; try++) begin
            refill_append_point(label, REFILL_PUSH_CONTEXT, push_delay, REFILL_RESET_PHASES[i], first_read, offset);
            if (offset == REFILL_RESET_AIM) begin
              break;
            end
            push_delay += REFILL_RESET_AIM - offset;
          end
          if (offset != REFILL_RESET_AIM) begin
            check_failed($sformatf("%s: no delay put the descriptor's check %0d cycles from the refill's read", label,
                                   REFILL_RESET_AIM));
          end
        end

        counts = "";
        for (int fall = REFILL_RESET_FIRST; fall <= REFILL_RESET_LAST; fall++) begin
          refill_reset_point(fall, REFILL_RESET_PHASES[i], queue_cycles, push_delay, moved);
          if (fall == REFILL_RESET_FIRST) begin
            first_moved = moved;
          end
          counts = $sformatf("%s%s%0d", counts, (fall == REFILL_RESET_FIRST) ? "" : " ", moved);
        end
        $display("%s: link_rst_n from %0d to %0d cycles after the parked grant's move, words moved on port 0 before it: %s",
                 label, REFILL_RESET_FIRST, REFILL_RESET_LAST, counts);
        if (first_moved != 0 || moved == 0) begin
          check_failed($sformatf("%s: the sweep must start before the first word of port 0 and end after it", label));
        end
      end
    end
  endtask

  // Five grants on one context of port 0 without credit: two queued, one parked,
  // one stored, and the fifth holds the check stage, with a descriptor for port 1
  // waiting behind it. A link reset then comes. With the done queue full, and
  // two finished grants of port 0 waiting for it, nothing of port 0 can move until
  // DONE is read after the flush, so the fifth joins the store only then.
  localparam int HELD_FILLERS = 15;
  localparam int HELD_FINISHED = 3;

  task automatic held_reset_phase(input bit queue_full);
    int order [$];
    int held;
    int follower;
    int later;
    int after [PORTS];
    int sent_before [PORTS];
    int reset_count;
    bit [31:0] value;
    realtime deadline;
    string what;

    what = $sformatf("pending held reset, done queue %s", queue_full ? "full" : "free");
    if (queue_full) begin
      pause_polling();
      for (int i = 0; i < HELD_FILLERS; i++) begin
        void'(queue_descriptor(2'd2, PENDING_FIRST_CONTEXT, context_next_offset(PENDING_FIRST_CONTEXT), 64));
      end
      wait_accepted();
      wait_done_count(HELD_FILLERS, what);
      sent_before[0] = frames_sent[0];
      for (int i = 0; i < HELD_FINISHED; i++) begin
        void'(send(PENDING_FIRST_CONTEXT, 64));
      end
      deadline = $realtime + 5000.0;
      while (frames_sent[0] < sent_before[0] + HELD_FINISHED && $realtime < deadline) begin
        @(negedge link_clk);
      end
      wait_port_idle(0, what);
      wait_done_count(16, what);
    end

    credit_hold[0] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      sent_before[p] = frames_sent[p];
    end
    for (int i = 0; i <= REFILL_WAITING; i++) begin
      order.push_back(send(PENDING_FIRST_CONTEXT, pending_length(i)));
      expect_only(order[i], STATUS_LINK_RESET);
    end
    held = order[REFILL_WAITING];
    follower = send(1, 4096);
    if (!queue_full) begin
      allow_status(follower, STATUS_LINK_RESET);
    end

    deadline = $realtime + 5000.0;
    while (!grants[follower].accepted && $realtime < deadline) begin
      @(posedge core_clk);
    end
    #(PENDING_HOLD_NS);
    if (!grants[held].accepted || !grants[follower].accepted) begin
      check_failed($sformatf("%s: transfer tags 0x%0h and 0x%0h were not both taken", what, grants[held].transfer_tag,
                             grants[follower].transfer_tag));
    end
    if (frames_sent[1] != sent_before[1] || grants[follower].done_seen) begin
      check_failed($sformatf("%s: port 1 sent %0d frames behind transfer tag 0x%0h, which should hold the check stage",
                             what, frames_sent[1] - sent_before[1], grants[held].transfer_tag), 1);
    end
    if (frames_sent[0] != sent_before[0]) begin
      check_failed($sformatf("%s: port 0 sent %0d frames without credit", what, frames_sent[0] - sent_before[0]), 0);
    end

    link_reset_request = PENDING_RESET_CYCLES;
    wait_link_flush(what);
    if (queue_full) begin
      ahb_read(REG_STATUS, value);
      if (value[20:16] != 5'd16) begin
        check_failed($sformatf("%s: STATUS 0x%08h after the flush, expected a full done queue", what, value));
      end
      poll_enable = 1'b1;
    end
    credit_hold[0] = 1'b0;
    wait_range_settled(order[0], grant_count, 10000.0, what);
    expect_done_order(order, what);
    reset_count = 0;
    foreach (order[i]) begin
      reset_count += grants[order[i]].done_seen && grants[order[i]].done_status == STATUS_LINK_RESET;
    end
    $display("%s: %0d of %0d grants of context %0d ended LINK_RESET, the descriptor for port 1 behind them %s", what,
             reset_count, order.size(), PENDING_FIRST_CONTEXT,
             grants[follower].done_seen ? status_name(grants[follower].done_status) : "without a done entry");
    if (grants[follower].done_seen && grants[follower].done_status == STATUS_LINK_RESET) begin
      follower_context(follower, what);
    end

    later = send(PENDING_FIRST_CONTEXT, 3000);
    for (int p = 1; p < PORTS; p++) begin
      after[p] = send(p, 2048);
    end
    wait_range_settled(later, grant_count, 20000.0, what);
    expect_whole(later, what);
    for (int p = 1; p < PORTS; p++) begin
      expect_whole(after[p], what);
    end
    $display("%s: the next grant of context %0d, at offset 0x%0h past the held one at 0x%0h, ended %s with %0d of %0d frames",
             what, PENDING_FIRST_CONTEXT, grants[later].offset, grants[held].offset,
             grants[later].done_seen ? status_name(grants[later].done_status) : "without a done entry",
             grants[later].frames_seen, grants[later].frames);
    for (int p = 0; p < PORTS; p++) begin
      wait_port_idle(p, what);
    end
  endtask

  // A descriptor that ends LINK_RESET failed its check and left its context's
  // next offset, or passed before the reset was seen and moved it. The done
  // entry does not tell which, so the context is read through the window.
  task automatic follower_context(input int g, input string what);
    bit [191:0] value;
    bit [31:0] passed;
    int index;

    index = grants[g].context_index;
    passed = grants[g].offset + 32'(grants[g].length);
    pause_polling();
    read_context(index, value);
    poll_enable = 1'b1;
    if (value[191:160] == grants[g].offset) begin
      context_image[index][191:160] = grants[g].offset;
      for (int i = expected_reads[grants[g].port].size() - 1; i >= 0; i--) begin
        if (expected_reads[grants[g].port][i].grant == g) begin
          expected_reads[grants[g].port].delete(i);
        end
      end
    end else if (value[191:160] != passed) begin
      check_failed($sformatf("%s: context %0d reads a next offset of 0x%0h after transfer tag 0x%0h ended LINK_RESET, expected 0x%0h or 0x%0h",
                             what, index, value[191:160], grants[g].transfer_tag, grants[g].offset, passed));
      context_image[index][191:160] = value[191:160];
    end
    $display("%s: context %0d reads a next offset of 0x%0h, so transfer tag 0x%0h %s", what, index, value[191:160],
             grants[g].transfer_tag, (value[191:160] == grants[g].offset) ? "failed its check" : "passed its check");
  endtask

  task automatic run_pending_held_reset();
    setup_pending(1);
    held_reset_phase(1'b0);
    held_reset_phase(1'b1);
  endtask

  // core reset of a few cycles with polling stopped. Grants not yet reported are
  // dropped at the first edge that samples the reset.
  task automatic pulse_core_reset(input int cycles);
    pause_polling();
    core_reset_window = 1'b1;
    core_reset_request = cycles;
    @(posedge core_clk);
    while (core_rst_n !== 1'b0) begin
      @(posedge core_clk);
    end
    forget_grants_in_flight();

    // the receive transport block is reset too and drops the descriptors it still holds
    foreach (descriptor_queue[i]) begin
      drop_offered(descriptor_queue[i].grant);
    end
    descriptor_queue.delete();
    while (core_reset_request > 0 || core_rst_n !== 1'b1) begin
      @(posedge core_clk);
    end
  endtask

  // after the flush the configuration is written again, and the contexts start
  // anew, since a grant lost in flight may or may not have moved its next offset
  task automatic recover_core_reset(input string what);
    realtime deadline;
    bit idle;

    deadline = $realtime + 8000.0;
    idle = 1'b0;
    while (!idle && $realtime < deadline) begin
      repeat (32) @(posedge core_clk);
      idle = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        idle &= !port_connected[p] && !port_busy[p];
      end
    end
    if (!idle) begin
      check_failed($sformatf("%s: the ports never went idle after the core reset", what));
    end
    repeat (200) @(posedge core_clk);
    ahb_write(REG_SOURCE_HASH, {8'h0, source_hash});
    for (int c = 0; c < 256; c++) begin
      if (context_used[c]) begin
        bit [191:0] value;
        value = context_image[c];
        value[191:160] = 32'h0;
        write_context(c, value);
      end
    end
    close_stale_frames();
    core_reset_window = 1'b0;
    poll_enable = 1'b1;
  endtask

  // every grant reported OK must have sent every frame to its end
  function automatic int reported_ok_incomplete(input int first, input string what);
    int incomplete;
    incomplete = 0;
    for (int g = first; g < grant_count; g++) begin
      if (grants[g].done_seen && grants[g].done_status == STATUS_OK && !grants[g].frames_closed) begin
        if (grants[g].frames_seen != grants[g].frames) begin
          check_failed($sformatf("%s: transfer tag 0x%0h on port %0d was reported OK, and %0d of its %0d frames were sent",
                                 what, grants[g].transfer_tag, grants[g].port, grants[g].frames_seen, grants[g].frames),
                       grants[g].port);
          incomplete++;
        end
        grants[g].frames_closed = 1'b1;
      end
    end
    return incomplete;
  endfunction

  // the DONE entry of a 3,000-byte grant (1,024, 1,024 and 952 bytes) is read OK,
  // and 20 to 120 core cycles later the core is reset for 4 cycles.
  task automatic reset_after_ok(input int delay);
    int g;
    int aborted;
    int position;
    realtime deadline;

    aborted = frames_aborted[4];
    g = send(60, 3000);
    deadline = $realtime + 10000.0;
    while (!grants[g].done_seen && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!grants[g].done_seen) begin
      check_failed($sformatf("reset after OK, %0d cycles: no done entry for transfer tag 0x%0h", delay,
                             grants[g].transfer_tag), 4);
      return;
    end
    position = (port_busy[4] && grants[g].frames_seen == 2) ? frame_words[4].size() : -1;
    repeat (delay) @(posedge core_clk);
    pulse_core_reset(4);
    recover_core_reset("reset after OK");
    $display("reset after OK, %0d cycles (frame 2 at word %0d when read %s): %0d of 3 frames sent, %0d abort words",
             delay, position, status_name(grants[g].done_status), grants[g].frames_seen, frames_aborted[4] - aborted);
    void'(reported_ok_incomplete(g, $sformatf("reset %0d cycles after OK", delay)));
  endtask

  // resets at random times in traffic on every port
  task automatic reset_in_traffic(input int round);
    int first;
    int wait_ns;
    int incomplete;
    int reported;

    first = grant_count;
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send(70 + p, random_range(1000, 5000)));
      end
    end
    wait_ns = random_range(1500, 4500);
    #(real'(wait_ns));
    pulse_core_reset(4);
    recover_core_reset("reset in traffic");
    reported = 0;
    for (int g = first; g < grant_count; g++) begin
      reported += grants[g].done_seen;
    end
    incomplete = reported_ok_incomplete(first, $sformatf("reset in traffic %0d", round));
    $display("reset in traffic %0d at %0d ns: %0d of %0d grants reported, %0d of them incomplete", round, wait_ns,
             reported, grant_count - first, incomplete);
  endtask

  task automatic run_core_reset_ok();
    setup_context(60, 4, 260, buffer_of(60), 32'h0010_0000);
    for (int delay = 20; delay <= 120; delay += 10) begin
      reset_after_ok(delay);
    end
    for (int p = 0; p < PORTS; p++) begin
      setup_context(70 + p, p, 270 + p, buffer_of(70 + p) + 64'(8 * p), 32'h0010_0000);
    end
    for (int round = 0; round < 4; round++) begin
      reset_in_traffic(round);
    end
  endtask

  // a window write of a context meets a descriptor for it, the descriptor moved one
  // core cycle at a time past the write. The first to reach the arbiter goes first,
  // so either the descriptor passes and the window's next offset overwrites its
  // write-back, or it fails OFFSET_MISMATCH against the window's. The context must
  // read the window's next offset either way.
  localparam int ORDER_POINTS = 40;
  localparam int ORDER_COMMAND_DELAY = 16;
  localparam int ORDER_CONTEXT = 150;

  task automatic window_order_point(input int point, output byte outcome);
    bit [191:0] old_context;
    bit [191:0] new_context;
    bit [191:0] value;
    int command;
    int g;
    string what;

    if (point < ORDER_COMMAND_DELAY) begin
      what = $sformatf("window order, descriptor %0d core cycles before the command", ORDER_COMMAND_DELAY - point);
    end else begin
      what = $sformatf("window order, descriptor %0d core cycles after the command", point - ORDER_COMMAND_DELAY);
    end
    old_context = context_image[ORDER_CONTEXT];
    old_context[191:160] = 32'h0001_0000 + 32'(256 * point);
    new_context = old_context;
    new_context[191:160] = old_context[191:160] + 32'h0040_0000;
    write_context(ORDER_CONTEXT, old_context);
    pause_polling();
    stage_window(new_context, 6);

    @(posedge fab_clk);
    @(negedge core_clk);
    fork
      begin
        repeat (ORDER_COMMAND_DELAY) @(negedge core_clk);
        command = ahb_post(1'b1, REG_WINDOW_COMMAND, window_command(ORDER_CONTEXT, 1'b0, 1'b1));
      end
      begin
        repeat (point) @(negedge core_clk);
        g = send(ORDER_CONTEXT, 64);
        allow_status(g, STATUS_OFFSET_MISMATCH);
      end
    join
    while (!ahb_done[command]) begin
      @(posedge fab_clk);
    end
    if (ahb_error[command]) begin
      check_failed($sformatf("%s: window write ended with an ERROR response", what));
    end
    poll_enable = 1'b1;
    wait_grant(g, 10000.0, what);
    pause_polling();

    read_context(ORDER_CONTEXT, value);
    context_image[ORDER_CONTEXT] = new_context;
    poll_enable = 1'b1;

    if (!grants[g].done_seen) begin
      outcome = "-";
      return;
    end
    case (grants[g].done_status)
      STATUS_OK: outcome = "d";
      STATUS_OFFSET_MISMATCH: outcome = "w";
      default: begin
        outcome = "x";
        check_failed($sformatf("%s: descriptor ended %s, expected OK or OFFSET_MISMATCH", what,
                               status_name(grants[g].done_status)));
      end
    endcase
    if (value[191:160] !== new_context[191:160]) begin
      check_failed($sformatf("%s: descriptor ended %s, and the next offset reads 0x%08h, expected the window's 0x%08h (0x%08h before it)",
                             what, status_name(grants[g].done_status), value[191:160], new_context[191:160],
                             old_context[191:160]));
    end else if (value !== new_context) begin
      check_failed($sformatf("%s: context reads 0x%048h, expected 0x%048h", what, value, new_context));
    end
  endtask

  task automatic run_window_order();
    string pattern;
    byte outcome;

    setup_context(ORDER_CONTEXT, 3, 450, buffer_of(ORDER_CONTEXT), 32'h0100_0000);
    pattern = "";
    for (int point = 0; point < ORDER_POINTS; point++) begin
      window_order_point(point, outcome);
      pattern = $sformatf("%s%c", pattern, outcome);
    end
    $display("window order: %s, from the descriptor %0d core cycles before the command to %0d after (d where the descriptor went first, w where the window did)",
             pattern, ORDER_COMMAND_DELAY, ORDER_POINTS - 1 - ORDER_COMMAND_DELAY);
    if (pattern[0] != "d" || pattern[ORDER_POINTS - 1] != "w") begin
      check_failed("window order: the sweep must start with the descriptor first and end with the window first");
    end
  endtask

  // a link reset meets the last frame of a 3,000-byte grant, whose frames carry 1,024,
  // 1,024 and 952 bytes, the last in 122 words. A point up to 122 is the count of that
  // frame's words moved before the first edge of the reset, and a higher point adds
  // link cycles after the frame's last word.
  localparam int LATE_PORT = 4;
  localparam int LATE_CONTEXT = 160;
  localparam int LATE_ENTRY_PORT = 0;
  localparam int LATE_ENTRY_CONTEXT = 161;
  localparam int LATE_BYTES = 3000;
  localparam int LATE_WORDS = 3 + (LATE_BYTES - 2 * FRAME_BYTES) / 8;
  localparam int LATE_RESET_CYCLES = 10;
  localparam int LATE_FREE_POINTS [16] = '{1, 2, 3, 32, 64, 96, 118, 119, 120, 121, 122, 123, 124, 125, 127, 130};
  localparam int LATE_FULL_POINTS [7] = '{1, 61, 120, 121, 122, 123, 126};

  // grants of each port since the run's core reset, whose parity gives the next entry
  int late_grants [PORTS] = '{default: 0};

  task automatic wait_link_flush(input string what);
    realtime deadline;
    bit [31:0] value;

    while (link_reset_request > 0) begin
      @(posedge link_clk);
    end
    deadline = $realtime + 5000.0;
    value = 32'hFFFF_FFFF;
    while (value[15:8] != 8'h0 && $realtime < deadline) begin
      ahb_read(REG_STATUS, value);
    end
    if (value[15:8] != 8'h0) begin
      check_failed($sformatf("%s: STATUS 0x%08h long after the link reset", what, value));
    end
  endtask

  // the reset is requested at a falling link edge, so link_rst_n falls at the next
  // rising edge, where the word offered still moves, and the link layer drops the
  // word of the edge after that
  task automatic request_late_reset(input int g, input int point, input string what, output bit ended);
    realtime deadline;
    int port;
    int moved;
    bit placed;

    port = grants[g].port;
    deadline = $realtime + 10000.0;
    if (point <= LATE_WORDS) begin
      placed = 1'b0;
      while (!placed && $realtime < deadline) begin
        @(negedge link_clk);
        placed = grants[g].frames_seen == grants[g].frames - 1 && port_tx_valid[port] === 1'b1 &&
                 port_tx_ready[port] === 1'b1 && (port_busy[port] ? frame_words[port].size() : 0) == point - 1;
      end
    end else begin
      while (grants[g].frames_seen < grants[g].frames && $realtime < deadline) begin
        @(negedge link_clk);
      end
      placed = grants[g].frames_seen == grants[g].frames;
      wait_link(point - LATE_WORDS - 1);
    end
    if (!placed) begin
      check_failed($sformatf("%s: transfer tag 0x%0h never reached the point, %0d of %0d frames sent", what,
                             grants[g].transfer_tag, grants[g].frames_seen, grants[g].frames), port);
    end

    link_reset_request = LATE_RESET_CYCLES;
    wait_link(1);
    ended = grants[g].frames_seen == grants[g].frames;
    moved = port_busy[port] ? frame_words[port].size() : (ended ? LATE_WORDS : 0);
    if (placed && moved != ((point < LATE_WORDS) ? point : LATE_WORDS)) begin
      check_failed($sformatf("%s: %0d words of the last frame moved before the reset", what, moved), port);
    end
  endtask

  // fifteen BAD_KIND entries and one completion fill the done queue, and two more
  // completions fill the port's finished entries, so the grant waits at the head of
  // its grant queue until DONE is read. Where an entry is asked for, a 64-byte grant
  // goes first if the grant under test would otherwise land in the other entry,
  // because a port's grants take its two entries by turns.
  task automatic link_late_point(input int port, input int index, input bit queue_full, input int point,
                                 input int entry = -1);
    int g;
    int fillers;
    bit ended;
    int expected;
    bit [31:0] value;
    realtime deadline;
    string what;

    fillers = queue_full ? 3 : 0;
    if (entry >= 0 && (late_grants[port] + fillers) % 2 != entry) begin
      g = send(index, 64);
      late_grants[port]++;
      wait_grant(g, 5000.0, $sformatf("link late, port %0d, grant ahead of entry %0d", port, entry));
    end

    what = $sformatf("link late, port %0d, grant entry %0d, done queue %s", port, (late_grants[port] + fillers) % 2,
                     queue_full ? "full" : "free");
    if (point <= LATE_WORDS) begin
      what = $sformatf("%s, reset after %0d of %0d words", what, point, LATE_WORDS);
    end else if (point == LATE_WORDS + 1) begin
      what = $sformatf("%s, reset 1 link cycle after the last word", what);
    end else begin
      what = $sformatf("%s, reset %0d link cycles after the last word", what, point - LATE_WORDS);
    end

    if (queue_full) begin
      pause_polling();
      for (int i = 0; i < 15; i++) begin
        void'(queue_descriptor(2'd2, index, context_next_offset(index), 64));
      end
      wait_accepted();
      wait_done_count(15, what);
      for (int i = 0; i < fillers; i++) begin
        void'(send(index, 64));
      end
      late_grants[port] += fillers;
    end
    g = send(index, LATE_BYTES);
    late_grants[port]++;
    allow_status(g, STATUS_LINK_RESET);

    request_late_reset(g, point, what, ended);
    wait_link_flush(what);
    if (queue_full) begin
      ahb_read(REG_STATUS, value);
      if (value[20:16] != 5'd16) begin
        check_failed($sformatf("%s: STATUS 0x%08h after the reset, expected a full done queue", what, value));
      end
      poll_enable = 1'b1;
    end

    deadline = $realtime + 5000.0;
    while (!grants[g].done_seen && $realtime < deadline) begin
      repeat (16) @(posedge core_clk);
    end
    if (!grants[g].done_seen) begin
      check_failed($sformatf("%s: no done entry for transfer tag 0x%0h", what, grants[g].transfer_tag), port);
      return;
    end
    expected = ended ? STATUS_OK : STATUS_LINK_RESET;
    $display("%s: %s, %0d of %0d frames sent", what, status_name(grants[g].done_status), grants[g].frames_seen,
             grants[g].frames);
    if (grants[g].done_status != expected) begin
      check_failed($sformatf("%s: transfer tag 0x%0h ended %s with %0d of %0d frames sent, expected %s", what,
                             grants[g].transfer_tag, status_name(grants[g].done_status), grants[g].frames_seen,
                             grants[g].frames, status_name(expected)), port);
    end
    grants[g].frames_closed = 1'b1;
  endtask

  // port 0 repeats the full-queue sweep with the grant under test in entries 0 and 1
  // by turns, because the scheduler marks a link reset per port and grant entry
  task automatic run_link_late();
    setup_context(LATE_CONTEXT, LATE_PORT, 460, buffer_of(LATE_CONTEXT), 32'h0100_0000);
    setup_context(LATE_ENTRY_CONTEXT, LATE_ENTRY_PORT, 461, buffer_of(LATE_ENTRY_CONTEXT), 32'h0100_0000);

    foreach (LATE_FREE_POINTS[i]) begin
      link_late_point(LATE_PORT, LATE_CONTEXT, 1'b0, LATE_FREE_POINTS[i]);
    end
    foreach (LATE_FULL_POINTS[i]) begin
      link_late_point(LATE_PORT, LATE_CONTEXT, 1'b1, LATE_FULL_POINTS[i]);
    end

    foreach (LATE_FULL_POINTS[i]) begin
      link_late_point(LATE_ENTRY_PORT, LATE_ENTRY_CONTEXT, 1'b1, LATE_FULL_POINTS[i], i % 2);
    end
  endtask

  // A port's builder stalls on a full FIFO inside a frame of 131 words while
  // port_tx_ready is low, and the four 1 KB reads of the port's next grant come
  // back to back. The builder leaves its read phase unclaimed, so axi_rready must
  // be high in every core cycle that offers one of their beats. Buffers are 1 KB
  // aligned, so no beat completes two words. A hold of the alignment stage lowers
  // axi_rready only when a beat arrives behind the held one, so a hold on the
  // last beat of the stream is not seen.
  localparam int YIELD_CONTEXT = 170;
  localparam int YIELD_SGE = 470;
  localparam int YIELD_STREAM_BYTES = 4 * FRAME_BYTES;
  localparam int YIELD_STREAM_BEATS = YIELD_STREAM_BYTES / 32;
  localparam int YIELD_FIRST_LATENCY = 40;
  localparam int YIELD_FULL_LATENCY = 200;
  localparam int YIELD_FULL_CYCLES = 100;

  // The same stream then meets the start of a frame on a port that is ready and
  // has credit. Its host latency is swept so that its first beat comes from
  // before the frame's first word to well after it, while the FIFO is still low.
  // Ports 1, 4 and 7 use write channels A, B and C and read phases 1, 0 and 3.
  // Each takes every sixth latency, so the three together take every second one.
  localparam int YIELD_SWEEP_PORTS [3] = '{1, 4, 7};
  localparam int YIELD_LATENCY_FIRST = 56;
  localparam int YIELD_LATENCY_LAST = 124;
  localparam int YIELD_LATE_CYCLES = 24;

  // beats of one port at the read data port, and the first word it moves
  longint core_cycle = 0;
  int     watched_port = -1;
  int     beats_skipped;
  int     beats_taken;
  int     refused_cycles;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint first_refused_cycle;
  longint first_word_core_cycle;

  always @(posedge core_clk) begin
    core_cycle++;
    if (watched_port >= 0 && axi_rvalid === 1'b1 && axi_rid === 3'(watched_port)) begin
      if (axi_rready === 1'b1 && beats_skipped > 0) begin
        beats_skipped--;
      end else if (axi_rready === 1'b1) begin
        if (beats_taken == 0) begin
          first_beat_cycle = core_cycle;
        end
        last_beat_cycle = core_cycle;
        beats_taken++;
      end else if (beats_skipped == 0) begin
        if (refused_cycles == 0) begin
          first_refused_cycle = core_cycle;
        end
        refused_cycles++;
      end
    end
  end

  always @(posedge link_clk) begin
    if (watched_port >= 0 && first_word_core_cycle < 0 && port_tx_valid[watched_port] === 1'b1 &&
        port_tx_ready[watched_port] === 1'b1) begin
      first_word_core_cycle = core_cycle;
    end
  end

  function automatic void watch_port(input int port, input int skip);
    beats_skipped = skip;
    beats_taken = 0;
    refused_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    first_refused_cycle = -1;
    first_word_core_cycle = -1;
    watched_port = port;
  endfunction

  function automatic void set_host_latency(input int cycles);
    host_latency_min = cycles;
    host_latency_max = cycles;
  endfunction

  task automatic wait_reads_issued(input int g, input string what);
    realtime deadline;
    deadline = $realtime + 5000.0;
    while (grants[g].reads_seen < grants[g].reads_planned && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (grants[g].reads_seen < grants[g].reads_planned) begin
      check_failed($sformatf("%s: %0d of %0d reads of transfer tag 0x%0h issued", what, grants[g].reads_seen,
                             grants[g].reads_planned, grants[g].transfer_tag), grants[g].port);
    end
  endtask

  task automatic wait_port_idle(input int port, input string what);
    realtime deadline;
    deadline = $realtime + 5000.0;
    while ((port_connected[port] || port_busy[port]) && $realtime < deadline) begin
      @(negedge link_clk);
    end
    if (port_connected[port] || port_busy[port]) begin
      check_failed($sformatf("%s: port %0d still connected 5,000 ns after its last grant", what, port), port);
    end
    wait_link(8);
  endtask

  function automatic void expect_whole(input int g, input string what);
    if (grants[g].done_seen && (grants[g].done_status != STATUS_OK || grants[g].frames_seen != grants[g].frames)) begin
      check_failed($sformatf("%s: transfer tag 0x%0h ended %s with %0d of %0d frames sent", what,
                             grants[g].transfer_tag, status_name(grants[g].done_status), grants[g].frames_seen,
                             grants[g].frames), grants[g].port);
    end
  endfunction

  // the port's frames are left to drain while the next port runs
  task automatic yield_full_fifo(input int port, output int first, output int stream);
    int index;
    longint offered_cycle;
    longint words;
    bit blocked;
    realtime deadline;
    string what;

    what = $sformatf("read yield, port %0d with its FIFO full", port);
    index = YIELD_CONTEXT + port;
    link_ready_percent[port] = 0;
    set_host_latency(YIELD_FIRST_LATENCY);
    first = send(index, FRAME_BYTES);

    deadline = $realtime + 5000.0;
    while (port_tx_valid[port] !== 1'b1 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (port_tx_valid[port] !== 1'b1) begin
      check_failed($sformatf("%s: the first frame never reached the port", what), port);
      link_ready_percent[port] = 100;
      stream = send(index, YIELD_STREAM_BYTES);
      return;
    end
    offered_cycle = core_cycle;
    words = tx_words[port];

    // stream behind the stalled frame
    set_host_latency(YIELD_FULL_LATENCY);
    watch_port(port, 0);
    stream = send(index, YIELD_STREAM_BYTES);
    wait_reads_issued(stream, what);
    blocked = 1'b1;
    deadline = $realtime + 5000.0;
    while (host_outstanding_id[port] > 0 && $realtime < deadline) begin
      @(posedge core_clk);
      blocked &= port_tx_valid[port] === 1'b1;
    end
    watched_port = -1;

    $display("%s: %0d beats taken in %0d core cycles, the first %0d cycles after the first word was offered, %0d cycles with a beat refused",
             what, beats_taken, last_beat_cycle - first_beat_cycle + 1, first_beat_cycle - offered_cycle, refused_cycles);
    if (beats_taken != YIELD_STREAM_BEATS) begin
      check_failed($sformatf("%s: %0d beats taken, expected %0d", what, beats_taken, YIELD_STREAM_BEATS), port);
    end
    if (refused_cycles > 0) begin
      check_failed($sformatf("%s: axi_rready low with a beat offered in %0d cycles, the first %0d cycles after the first beat",
                             what, refused_cycles, first_refused_cycle - first_beat_cycle), port);
    end
    if (first_beat_cycle - offered_cycle < YIELD_FULL_CYCLES) begin
      check_failed($sformatf("%s: the stream began %0d cycles after the first word was offered, before the FIFO could fill",
                             what, first_beat_cycle - offered_cycle), port);
    end
    if (!blocked || tx_words[port] != words) begin
      check_failed($sformatf("%s: the port moved words or dropped port_tx_valid during the stream", what), port);
    end

    link_ready_percent[port] = 100;
  endtask

  // the stream's first beat, in core cycles after the frame's first word, and the cycles it took
  task automatic yield_frame_start(input int port, input int latency, output longint onset, output longint span);
    int index;
    int first;
    int stream;
    int aborted;
    string what;

    what = $sformatf("read yield, port %0d, stream latency %0d", port, latency);
    index = YIELD_CONTEXT + port;
    aborted = frames_aborted[port];
    set_host_latency(YIELD_FIRST_LATENCY);
    first = send(index, FRAME_BYTES);
    wait_reads_issued(first, what);

    // the beats of the first frame come first on the port's ID
    set_host_latency(latency);
    watch_port(port, FRAME_BYTES / 32);
    stream = send(index, YIELD_STREAM_BYTES);
    wait_grant(first, 10000.0, what);
    wait_grant(stream, 10000.0, what);
    watched_port = -1;
    onset = first_beat_cycle - first_word_core_cycle;
    span = last_beat_cycle - first_beat_cycle + 1;

    expect_whole(first, what);
    expect_whole(stream, what);
    if (frames_aborted[port] != aborted) begin
      check_failed($sformatf("%s: %0d frames aborted, the stream beginning %0d cycles after the first frame's first word",
                             what, frames_aborted[port] - aborted, onset), port);
    end
    if (beats_taken != YIELD_STREAM_BEATS) begin
      check_failed($sformatf("%s: %0d beats of the stream seen, expected %0d", what, beats_taken, YIELD_STREAM_BEATS), port);
    end
    wait_port_idle(port, what);
  endtask

  // a cut frame leaves its grant unsettled, so the sweep stops at the first point that fails
  task automatic yield_sweep(input int port, input int first_latency, output bit failed);
    longint onset;
    longint span;
    longint earliest;
    longint latest;
    longint shortest;
    longint longest;
    int errors_before;

    earliest = 0;
    latest = 0;
    shortest = 0;
    longest = 0;
    errors_before = errors;
    failed = 1'b0;
    for (int latency = first_latency; latency <= YIELD_LATENCY_LAST; latency += 6) begin
      yield_frame_start(port, latency, onset, span);
      if (errors != errors_before) begin
        $display("read yield, port %0d: the sweep stops at stream latency %0d, whose stream began %0d cycles after the first frame's first word",
                 port, latency, onset);
        failed = 1'b1;
        return;
      end
      if (latency == first_latency || onset < earliest) begin
        earliest = onset;
      end
      if (latency == first_latency || onset > latest) begin
        latest = onset;
      end
      if (latency == first_latency || span < shortest) begin
        shortest = span;
      end
      if (latency == first_latency || span > longest) begin
        longest = span;
      end
    end

    $display("read yield, port %0d: stream latencies %0d to %0d in steps of 6, the first beat from %0d to %0d cycles after the first frame's first word, %0d beats taken in %0d to %0d cycles, every frame whole",
             port, first_latency, YIELD_LATENCY_LAST, earliest, latest, YIELD_STREAM_BEATS, shortest, longest);
    if (earliest >= 0 || latest < YIELD_LATE_CYCLES) begin
      check_failed($sformatf("read yield, port %0d: the sweep must start the stream before the first frame's first word and up to %0d cycles after it",
                             port, YIELD_LATE_CYCLES), port);
    end
  endtask

  task automatic run_read_yield();
    int first [PORTS];
    int stream [PORTS];
    bit failed;

    for (int p = 0; p < PORTS; p++) begin
      setup_context(YIELD_CONTEXT + p, p, YIELD_SGE + p, buffer_of(YIELD_CONTEXT + p), 32'h0100_0000);
    end
    for (int p = 0; p < PORTS; p++) begin
      yield_full_fifo(p, first[p], stream[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      string what;
      what = $sformatf("read yield, port %0d with its FIFO full", p);
      wait_grant(first[p], 10000.0, what);
      wait_grant(stream[p], 10000.0, what);
      expect_whole(first[p], what);
      expect_whole(stream[p], what);
      wait_port_idle(p, what);
    end

    // fixed OPEN and credit delays, so that the stream moves with its latency alone
    link_open_delay_min = 4;
    link_open_delay_max = 4;
    link_credit_gap_max = 0;
    failed = 1'b0;
    foreach (YIELD_SWEEP_PORTS[i]) begin
      if (!failed) begin
        yield_sweep(YIELD_SWEEP_PORTS[i], YIELD_LATENCY_FIRST + 2 * i, failed);
      end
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

    case (test_name)
      "window_hold": watchdog_ns = 60000.0;
      "port_stall": watchdog_ns = 60000.0;
      "port_stall_deep": begin
        read_deep_options();
        watchdog_ns = 100000.0 + 200.0 * real'(deep_contexts + PORTS) + 3.0 * deep_drain_ns();
      end
      "port_stall_spread": begin
        deep_grants = 8;
        read_deep_options();
        deep_bytes = SPREAD_BYTES;
        deep_contexts = deep_grants;
        watchdog_ns = 100000.0 + 200.0 * real'(deep_contexts + PORTS) + 3.0 * deep_drain_ns();
      end
      "pending_link_reset", "pending_core_reset", "pending_window": begin
        void'($value$plusargs("stall_grants=%d", pending_grants));
        watchdog_ns = 150000.0 + 1000.0 * real'(pending_grants);
      end
      "pending_hold": begin
        pending_grants = 4;
        void'($value$plusargs("stall_grants=%d", pending_grants));
        watchdog_ns = 150000.0;
      end
      "pending_refill_append": watchdog_ns = 400000.0;
      "pending_refill_reset": watchdog_ns = 2000000.0;
      "pending_held_reset": watchdog_ns = 150000.0;
      "core_reset_ok": watchdog_ns = 150000.0;
      "link_late": watchdog_ns = 100000.0;
      "read_yield": watchdog_ns = 150000.0;
      default: watchdog_ns = 40000.0;
    endcase

    start_up();
    case (test_name)
      "header": run_header();
      "resume": run_resume();
      "credit": run_credit();
      "window_hold": run_window_hold();
      "port_stall": run_port_stall();
      "port_stall_deep": run_port_stall_deep();
      "port_stall_spread": run_port_stall_spread();
      "pending_link_reset": run_pending_link_reset();
      "pending_core_reset": run_pending_core_reset();
      "pending_window": run_pending_window();
      "pending_hold": run_pending_hold();
      "pending_refill_append": run_pending_refill_append();
      "pending_refill_reset": run_pending_refill_reset();
      "pending_held_reset": run_pending_held_reset();
      "core_reset_ok": run_core_reset_ok();
      "window_order": run_window_order();
      "link_late": run_link_late();
      "read_yield": run_read_yield();
      default: check_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
