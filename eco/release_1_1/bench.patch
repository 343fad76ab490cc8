--- a/tb/figbird_wde_tb.sv
+++ b/tb/figbird_wde_tb.sv
@@ -173,6 +173,20 @@
     .hrdata    (ahb_hrdata)
   );
 
+  wde_tb_failed_grant u_failed_grant (
+    .core_clk         (core_clk),
+    .core_rst_n       (core_rst_n),
+    .link_clk         (link_clk),
+    .link_rst_n       (link_rst_n),
+    .axi_rvalid       (axi_rvalid),
+    .axi_rready       (axi_rready),
+    .axi_rid          (axi_rid),
+    .axi_rresp        (axi_rresp),
+    .axi_rlast        (axi_rlast),
+    .port_open_reject (port_open_reject),
+    .port_open_addr   (port_open_addr)
+  );
+
   // single slave, so the bus ready is the slave's own
   assign ahb_hready = ahb_hreadyout;
 
@@ -1619,6 +1633,7 @@
     credit_hold[0] = 1'b0;
 
     run_close_race();
+    u_failed_grant.run();
   endtask
 
   task automatic run_first_burst();
@@ -1942,6 +1957,7 @@
       "first_burst": run_first_burst();
       "round_trip": run_round_trip();
       "close_race": run_close_race();
+      "failed_grant": u_failed_grant.run();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/wde_tb_failed_grant.sv
+++ b/tb/wde_tb_failed_grant.sv
@@ -0,0 +1,536 @@
+module wde_tb_failed_grant (
+  input  logic         core_clk,
+  input  logic         core_rst_n,
+  input  logic         link_clk,
+  input  logic         link_rst_n,
+  input  logic         axi_rvalid,
+  input  logic         axi_rready,
+  input  logic [2:0]   axi_rid,
+  input  logic [1:0]   axi_rresp,
+  input  logic         axi_rlast,
+  input  logic [7:0]   port_open_reject,
+  input  logic [511:0] port_open_addr
+);
+  import wde_tb_pkg::*;
+
+  localparam int LONG_GRANT = 48 * FRAME_BYTES;
+  localparam int BACKGROUND_GRANT = 12 * FRAME_BYTES;
+  localparam int FOLLOW_GRANT = 4 * FRAME_BYTES;
+  localparam realtime RATE_WINDOW_NS = 2600.0;
+
+  localparam int FINE_SGES = 64;
+  localparam int FINE_SGE_BYTES = 256;
+  localparam int DEEP_SGES = 150;
+  localparam int DEEP_SGE_BYTES = 512;
+  localparam int DEEP_OFFSET = 140 * DEEP_SGE_BYTES;
+
+  // SGE store: fine lists at 224 and 289, the deep list at 354, one entry a context from 504
+  localparam int FINE_LIST_A = 224;
+  localparam int FINE_LIST_B = 289;
+  localparam int DEEP_LIST = 354;
+  localparam int SINGLE_ENTRIES = 503;
+
+  logic [7:0]   reject_before = 8'h0;
+
+  // causes at the ports
+
+  // An error beat marks the frame of the read that it belongs to. A reject
+  // or link reset that reaches the grant before its done entry replaces
+  // HOST_ERROR, so after an error beat either status may be reported.
+  always @(posedge core_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      for (int p = 0; p < PORTS; p++) begin
+        reads_in_flight[p].delete();
+      end
+    end else if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && reads_in_flight[axi_rid].size() > 0) begin
+      read_plan_t read;
+      read = reads_in_flight[axi_rid][0];
+      if (axi_rresp != 2'b00 && read.grant >= 0) begin
+        if (grants[read.grant].error_at == 0.0) begin
+          grants[read.grant].error_at = $realtime;
+        end
+        record_failure(read.grant, read.frame + 1);
+        if (!grants[read.grant].connection_failed) begin
+          grants[read.grant].allowed |= 16'd1 << STATUS_HOST_ERROR;
+        end
+      end
+      if (axi_rlast === 1'b1) begin
+        void'(reads_in_flight[axi_rid].pop_front());
+      end
+    end
+  end
+
+  function automatic void connection_failure(int g, int status);
+    grants[g].connection_failed = 1'b1;
+    grants[g].connection_failed_at = $realtime;
+    grants[g].allowed |= 16'd1 << status;
+    record_failure(g, 0);
+  endfunction
+
+  // a reject marks the oldest grant of the port to that destination that no reject or link reset has reached
+  always @(port_open_reject) begin
+    for (int p = 0; p < PORTS; p++) begin
+      if (port_open_reject[p] === 1'b1 && reject_before[p] !== 1'b1) begin
+        foreach (port_grants[p][i]) begin
+          int g;
+          g = port_grants[p][i];
+          if (grants[g].accepted && !grants[g].stale && !grants[g].done_seen && !grants[g].connection_failed &&
+              grants[g].destination == port_open_addr[64*p +: 64]) begin
+            connection_failure(g, STATUS_OPEN_REJECTED);
+            break;
+          end
+        end
+      end
+    end
+    reject_before = port_open_reject;
+  end
+
+  // a link reset ends every grant of every port that has not sent all of its frames
+  always @(negedge link_rst_n) begin
+    for (int g = 0; g < grant_count; g++) begin
+      if (grants[g].accepted && !grants[g].stale && !grants[g].done_seen && !grants[g].connection_failed &&
+          !(grants[g].planned_status == STATUS_OK && grants[g].frames_seen == grants[g].frames)) begin
+        connection_failure(g, STATUS_LINK_RESET);
+      end
+    end
+  end
+
+  // the case
+
+  // The first sixteen frames are read in four pieces, so the burst queue
+  // fills inside a frame and the walker leaves the port there.
+  task automatic write_fine_list(input int first_sge, input bit [63:0] buffer);
+    for (int i = 0; i < FINE_SGES; i++) begin
+      figbird_wde_tb.write_sge(first_sge + i, buffer + 64'(i * FINE_SGE_BYTES), FINE_SGE_BYTES);
+    end
+    figbird_wde_tb.write_sge(first_sge + FINE_SGES, buffer + 64'(FINE_SGES * FINE_SGE_BYTES), 32'd65536);
+  endtask
+
+  task automatic write_port_context(input int index, input int port, input bit [63:0] destination, input int first_sge,
+                                    input int sge_count, input int total, input int next_offset);
+    figbird_wde_tb.write_context(index, make_context(destination, 16'h6000 + 16'(index), port, 1'b1, 1'b0, first_sge,
+                                                     sge_count, figbird_wde_tb.hash_of(destination), 32'(total),
+                                                     32'(next_offset)));
+  endtask
+
+  task automatic write_fine_context(input int index, input bit [63:0] destination, input int first_sge);
+    write_port_context(index, 0, destination, first_sge, FINE_SGES + 1, FINE_SGES * FINE_SGE_BYTES + 65536, 0);
+  endtask
+
+  task automatic wait_link_flush(input string what);
+    realtime deadline;
+    bit [31:0] value;
+    while (link_reset_request > 0) begin
+      @(posedge link_clk);
+    end
+    deadline = $realtime + 5000.0;
+    value = 32'hFFFF_FFFF;
+    while (value[15:8] != 8'h0 && $realtime < deadline) begin
+      figbird_wde_tb.ahb_read(REG_STATUS, value);
+    end
+    if (value[15:8] != 8'h0) begin
+      fail($sformatf("failed grant, %s: STATUS 0x%08h long after the link reset", what, value));
+    end
+  endtask
+
+  function automatic longint words_on(input bit [7:0] mask);
+    longint total;
+    total = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      if (mask[p]) begin
+        total += tx_words[p];
+      end
+    end
+    return total;
+  endfunction
+
+  task automatic wait_failed(input int g, input realtime limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (!grants[g].failed && $realtime < deadline) begin
+      @(posedge core_clk);
+    end
+    if (!grants[g].failed) begin
+      fail($sformatf("failed grant: no cause seen for transfer tag 0x%0h in %0.0f ns", grants[g].transfer_tag, limit_ns),
+           grants[g].port);
+    end
+  endtask
+
+  task automatic start_background(input int first_context, output int ids [PORTS]);
+    for (int p = 1; p < PORTS; p++) begin
+      ids[p] = figbird_wde_tb.send(first_context + p, BACKGROUND_GRANT);
+    end
+  endtask
+
+  task automatic wait_background(input int frames);
+    int base [PORTS];
+    bit ready;
+    for (int p = 1; p < PORTS; p++) begin
+      base[p] = frames_sent[p];
+    end
+    ready = 1'b0;
+    while (!ready) begin
+      @(negedge link_clk);
+      ready = 1'b1;
+      for (int p = 1; p < PORTS; p++) begin
+        if (frames_sent[p] < base[p] + frames) begin
+          ready = 1'b0;
+        end
+      end
+    end
+  endtask
+
+  // words on ports 1 to 7 over a fixed window that opens just after the
+  // cause. Their grants must still have frames to send when it closes.
+  task automatic measure_others(input string what, input int ids [PORTS]);
+    longint words_start;
+    realtime time_start;
+    real rate;
+    int left;
+    @(negedge link_clk);
+    words_start = words_on(8'hFE);
+    time_start = $realtime;
+    while ($realtime < time_start + RATE_WINDOW_NS) begin
+      @(negedge link_clk);
+    end
+    rate = real'(words_on(8'hFE) - words_start) * 8.0 / ($realtime - time_start);
+    left = 0;
+    for (int p = 1; p < PORTS; p++) begin
+      if (grants[ids[p]].frames_seen < grants[ids[p]].frames) begin
+        left++;
+      end
+    end
+    $display("failed grant, %s: ports 1 to 7 carried %0.3f GB/s over %0.1f ns from the cause (full rate %0.3f)",
+             what, rate, $realtime - time_start, figbird_wde_tb.full_rate(7));
+    if (left < 7) begin
+      fail($sformatf("failed grant, %s: only %0d of the seven other ports still had traffic at the end of the window", what, left));
+    end
+    if (rate < 0.98 * figbird_wde_tb.full_rate(7)) begin
+      fail($sformatf("failed grant, %s: ports 1 to 7 carried %0.3f GB/s, under 98%% of full rate", what, rate));
+    end
+  endtask
+
+  // the failed grant sends no frame after its cause, its done entry comes
+  // after those of older grants of the port, and the grant behind it ends OK
+  task automatic check_outcome(input string what, input int g, input int status, input int behind);
+    if (!grants[g].done_seen || grants[g].done_status != status) begin
+      fail($sformatf("failed grant, %s: transfer tag 0x%0h ended %s, expected %s", what, grants[g].transfer_tag,
+                     grants[g].done_seen ? status_name(grants[g].done_status) : "without a done entry", status_name(status)),
+           grants[g].port);
+    end
+    if (status == STATUS_HOST_ERROR) begin
+      if (grants[g].frames_seen != grants[g].error_frame) begin
+        fail($sformatf("failed grant, %s: %0d frames sent, expected the %0d before the error", what, grants[g].frames_seen,
+                       grants[g].error_frame), grants[g].port);
+      end
+    end else if (grants[g].frames_seen != grants[g].frames_at_failure) begin
+      fail($sformatf("failed grant, %s: %0d frames sent after the cause", what, grants[g].frames_seen - grants[g].frames_at_failure),
+           grants[g].port);
+    end
+    foreach (port_grants[grants[g].port][i]) begin
+      int older;
+      older = port_grants[grants[g].port][i];
+      if (older == g) begin
+        break;
+      end
+      if (grants[older].done_seen && grants[older].done_order > grants[g].done_order) begin
+        fail($sformatf("failed grant, %s: done entry of transfer tag 0x%0h before that of older 0x%0h", what,
+                       grants[g].transfer_tag, grants[older].transfer_tag), grants[g].port);
+      end
+    end
+    if (behind >= 0) begin
+      if (!grants[behind].done_seen || grants[behind].done_status != STATUS_OK) begin
+        fail($sformatf("failed grant, %s: the grant behind it, transfer tag 0x%0h, did not end OK", what,
+                       grants[behind].transfer_tag), grants[behind].port);
+      end else if (grants[g].done_seen && grants[behind].done_order < grants[g].done_order) begin
+        fail($sformatf("failed grant, %s: done entry of transfer tag 0x%0h before that of the failed 0x%0h", what,
+                       grants[behind].transfer_tag, grants[g].transfer_tag), grants[g].port);
+      end
+    end
+  endtask
+
+  // the target answers late, so the walker is well into the grant when the reject comes
+  task automatic case_rejected(input int background);
+    int g;
+    int behind;
+    int others [PORTS];
+    bit [63:0] destination;
+    destination = figbird_wde_tb.destination_of(90);
+    write_fine_list(FINE_LIST_A, figbird_wde_tb.buffer_of(60));
+    write_fine_context(60, destination, FINE_LIST_A);
+    reject_destinations.push_back(destination);
+    slow_destinations.push_back(destination);
+    slow_open_delay = 300;
+    g = figbird_wde_tb.send(60, LONG_GRANT);
+    start_background(background, others);
+    wait_failed(g, 5000.0);
+
+    // the same context follows on the target, now accepting, so its walk seeks from the first entry
+    reject_destinations.delete(reject_destinations.size() - 1);
+    slow_destinations.delete(slow_destinations.size() - 1);
+    behind = figbird_wde_tb.send(60, FOLLOW_GRANT);
+    measure_others("OPEN_REJECTED", others);
+    figbird_wde_tb.wait_settled(40000.0, "failed grant, OPEN_REJECTED");
+    check_outcome("OPEN_REJECTED", g, STATUS_OPEN_REJECTED, behind);
+  endtask
+
+  task automatic case_host_error(input int background);
+    int g;
+    int behind;
+    int others [PORTS];
+    write_fine_list(FINE_LIST_B, figbird_wde_tb.buffer_of(61));
+    write_fine_context(61, figbird_wde_tb.destination_of(91), FINE_LIST_B);
+    error_region_start.push_back(figbird_wde_tb.buffer_of(61) + 64'd2600);
+    error_region_end.push_back(figbird_wde_tb.buffer_of(61) + 64'd2601);
+    start_background(background, others);
+    wait_background(2);
+    g = figbird_wde_tb.send(61, LONG_GRANT);
+    behind = figbird_wde_tb.send(61, FOLLOW_GRANT);
+    if (grants[g].error_frame != 2) begin
+      fail($sformatf("failed grant, HOST_ERROR: the error lies in frame %0d, not the third", grants[g].error_frame));
+    end
+    wait_failed(g, 5000.0);
+    measure_others("HOST_ERROR", others);
+    figbird_wde_tb.wait_settled(40000.0, "failed grant, HOST_ERROR");
+    check_outcome("HOST_ERROR", g, STATUS_HOST_ERROR, behind);
+  endtask
+
+  // every port holds a grant at the link reset, port 0 a long one on the list of the first case
+  task automatic case_link_reset(input int background);
+    int g [PORTS];
+    int behind [PORTS];
+    longint words_start;
+    realtime deadline;
+    write_fine_context(62, figbird_wde_tb.destination_of(92), FINE_LIST_A);
+    g[0] = figbird_wde_tb.send(62, LONG_GRANT);
+    for (int p = 1; p < PORTS; p++) begin
+      g[p] = figbird_wde_tb.send(background + p, BACKGROUND_GRANT);
+    end
+
+    deadline = $realtime + 10000.0;
+    while (!(grants[g[0]].frames_seen >= 3 && port_busy[0] && frame_words[0].size() >= 40) && $realtime < deadline) begin
+      @(posedge link_clk);
+    end
+    if (grants[g[0]].frames_seen < 3) begin
+      fail("failed grant, LINK_RESET: port 0 never got three frames into its grant");
+    end
+    link_reset_request = 30;
+    wait_failed(g[0], 1000.0);
+    words_start = words_on(8'hFF);
+
+    // no port may move a word until a new grant arrives after the flush
+    wait_link_flush("LINK_RESET");
+    $display("failed grant, LINK_RESET: the reset stops every port, which moved %0d words from the cause to the end of the flush",
+             words_on(8'hFF) - words_start);
+    if (words_on(8'hFF) != words_start) begin
+      fail("failed grant, LINK_RESET: words on the ports between the link reset and the next grants");
+    end
+
+    // each context follows on its port, so every walk seeks from the first entry
+    behind[0] = figbird_wde_tb.send(62, FOLLOW_GRANT);
+    for (int p = 1; p < PORTS; p++) begin
+      behind[p] = figbird_wde_tb.send(background + p, FOLLOW_GRANT);
+    end
+    figbird_wde_tb.wait_settled(40000.0, "failed grant, LINK_RESET");
+    for (int p = 0; p < PORTS; p++) begin
+      check_outcome($sformatf("LINK_RESET port %0d", p), g[p], STATUS_LINK_RESET, behind[p]);
+    end
+  endtask
+
+  // The failure reaches a grant while the walker seeks 140 entries deep for
+  // its first byte, which takes about 400 ns. The grant must issue no read.
+  task automatic case_deep_seek(input bit by_reset);
+    int index;
+    int g;
+    int behind;
+    int status;
+    string what;
+    bit [63:0] destination;
+    index = by_reset ? 73 : 72;
+    status = by_reset ? STATUS_LINK_RESET : STATUS_OPEN_REJECTED;
+    what = $sformatf("deep seek, %s", status_name(status));
+    destination = figbird_wde_tb.destination_of(by_reset ? 94 : 93);
+    write_port_context(index, 5, destination, DEEP_LIST, DEEP_SGES, DEEP_SGES * DEEP_SGE_BYTES, DEEP_OFFSET);
+    if (!by_reset) begin
+      reject_destinations.push_back(destination);
+      slow_destinations.push_back(destination);
+      slow_open_delay = 20;
+    end
+    g = figbird_wde_tb.send(index, 4 * FRAME_BYTES);
+    while (!grants[g].accepted) begin
+      @(posedge core_clk);
+    end
+    if (by_reset) begin
+      repeat (100) @(posedge core_clk);
+      link_reset_request = 30;
+    end
+    wait_failed(g, 2000.0);
+    if (by_reset) begin
+      wait_link_flush(what);
+    end else begin
+      reject_destinations.delete(reject_destinations.size() - 1);
+      slow_destinations.delete(slow_destinations.size() - 1);
+    end
+    behind = figbird_wde_tb.send(index, 512);
+    figbird_wde_tb.wait_settled(20000.0, $sformatf("failed grant, %s", what));
+    $display("failed grant, %s: cause %0.1f ns after the descriptor, %0d reads of the grant, done %s, next grant %s", what,
+             grants[g].failed_at - grants[g].accepted_at, grants[g].reads_seen,
+             grants[g].done_seen ? status_name(grants[g].done_status) : "missing",
+             grants[behind].done_seen ? status_name(grants[behind].done_status) : "missing");
+    if (grants[g].reads_seen != 0) begin
+      fail($sformatf("failed grant, %s: %0d reads of a grant that failed during its seek", what, grants[g].reads_seen), 5);
+    end
+    check_outcome(what, g, status, behind);
+  endtask
+
+  // An error beat in frame 0 while the OPEN waits for a reject that comes
+  // later in each trial. A reject before the beat gives OPEN_REJECTED, and
+  // one between the beat and the done entry either status.
+  task automatic case_error_then_reject();
+    bit [63:0] destination;
+    destination = figbird_wde_tb.destination_of(95);
+    figbird_wde_tb.setup_linear_context(74, 1, destination, SINGLE_ENTRIES + 8, 1, figbird_wde_tb.buffer_of(74), 32'd65536);
+    reject_destinations.push_back(destination);
+    slow_destinations.push_back(destination);
+    for (int delay = 40; delay <= 120; delay += 10) begin
+      int g;
+      bit [63:0] start;
+      realtime deadline;
+      start = figbird_wde_tb.buffer_of(74) + 64'(context_next_offset(74));
+      error_region_start.push_back(start + 64'd100);
+      error_region_end.push_back(start + 64'd101);
+      slow_open_delay = delay;
+      g = figbird_wde_tb.send(74, 4 * FRAME_BYTES);
+      deadline = $realtime + 5000.0;
+      while (!(grants[g].done_seen && figbird_wde_tb.port_open_req[1] !== 1'b1) && $realtime < deadline) begin
+        @(posedge link_clk);
+      end
+      $display("failed grant, error then reject after %0d link cycles: error beat at %0.1f ns, reject %s, done %s", delay,
+               grants[g].error_at - grants[g].accepted_at,
+               grants[g].connection_failed ? $sformatf("at %0.1f ns", grants[g].connection_failed_at - grants[g].accepted_at) :
+                                             "after the done entry",
+               grants[g].done_seen ? status_name(grants[g].done_status) : "missing");
+      if (!grants[g].done_seen) begin
+        fail($sformatf("failed grant, error then reject after %0d link cycles: no done entry", delay), 1);
+      end
+    end
+    reject_destinations.delete(reject_destinations.size() - 1);
+    slow_destinations.delete(slow_destinations.size() - 1);
+  endtask
+
+  // Port 4 holds two grants of one context when the first fails, so the
+  // frame of length 0 that ends it comes while the second is queued. For the
+  // link reset, DONE is not read and the done queue is full, so the failed
+  // grants wait to be posted and then retire back to back.
+  task automatic case_queued_pair(input bit by_reset, input int background);
+    int index;
+    int g;
+    int queued;
+    int behind;
+    int status;
+    string what;
+    bit [63:0] destination;
+    bit [31:0] value;
+    realtime deadline;
+    index = by_reset ? 77 : 76;
+    status = by_reset ? STATUS_LINK_RESET : STATUS_OPEN_REJECTED;
+    what = $sformatf("queued pair, %s", status_name(status));
+    destination = figbird_wde_tb.destination_of(by_reset ? 97 : 96);
+    write_port_context(index, 4, destination, FINE_LIST_A, FINE_SGES + 1, FINE_SGES * FINE_SGE_BYTES + 65536, 0);
+    if (!by_reset) begin
+      reject_destinations.push_back(destination);
+      slow_destinations.push_back(destination);
+      slow_open_delay = 300;
+    end else begin
+      // fifteen check failures and a grant of port 1 fill the done queue
+      figbird_wde_tb.pause_polling();
+      for (int i = 0; i < 15; i++) begin
+        void'(queue_descriptor(2'd2, index, 32'h0, 64));
+      end
+      void'(figbird_wde_tb.send(background + 1, 512));
+    end
+    g = figbird_wde_tb.send(index, LONG_GRANT);
+    queued = figbird_wde_tb.send(index, FOLLOW_GRANT);
+
+    // the queued grant opens anew once the first is gone, and the target then accepts
+    if (!by_reset) begin
+      grants[queued].planned_status = STATUS_OK;
+      grants[queued].allowed = 16'd1 << STATUS_OK;
+    end
+
+    if (by_reset) begin
+      deadline = $realtime + 10000.0;
+      while (!(grants[g].frames_seen >= 3 && port_busy[4]) && $realtime < deadline) begin
+        @(posedge link_clk);
+      end
+      if (grants[g].frames_seen < 3) begin
+        fail($sformatf("failed grant, %s: port 4 never got three frames into its grant", what), 4);
+      end
+      link_reset_request = 30;
+    end
+    wait_failed(g, 5000.0);
+    if (by_reset) begin
+      wait_link_flush(what);
+      figbird_wde_tb.ahb_read(REG_STATUS, value);
+      if (value[20:16] != 5'd16) begin
+        fail($sformatf("failed grant, %s: STATUS 0x%08h, expected a full done queue", what, value), 4);
+      end
+      repeat (400) @(posedge core_clk);
+      figbird_wde_tb.poll_enable = 1'b1;
+    end else begin
+      reject_destinations.delete(reject_destinations.size() - 1);
+      slow_destinations.delete(slow_destinations.size() - 1);
+    end
+    behind = figbird_wde_tb.send(index, FOLLOW_GRANT);
+    figbird_wde_tb.wait_settled(40000.0, $sformatf("failed grant, %s", what));
+    check_outcome(what, g, status, by_reset ? -1 : queued);
+    if (by_reset) begin
+      check_outcome($sformatf("%s, queued grant", what), queued, status, behind);
+    end else if (!grants[behind].done_seen || grants[behind].done_status != STATUS_OK) begin
+      fail($sformatf("failed grant, %s: transfer tag 0x%0h did not end OK", what, grants[behind].transfer_tag), 4);
+    end
+  endtask
+
+  function automatic void report();
+    longint most;
+    most = 0;
+    for (int g = 0; g < grant_count; g++) begin
+      if (grants[g].failed && grants[g].done_seen && failed_status(grants[g].done_status)) begin
+        string last;
+        last = (grants[g].reads_after_failure > 0) ? $sformatf(", the last at %0.3f ns", grants[g].last_read_at) : "";
+        $display("failed grant: transfer tag 0x%0h port %0d %s, cause at %0.3f ns, %0d payload bytes in %0d reads after it%s (bound %0d), %0d of %0d reads issued, %0d of %0d frames sent",
+                 grants[g].transfer_tag, grants[g].port, status_name(grants[g].done_status), grants[g].failed_at,
+                 grants[g].bytes_after_failure, grants[g].reads_after_failure, last, FAILED_READ_BOUND, grants[g].reads_seen,
+                 grants[g].reads_planned, grants[g].frames_seen, grants[g].frames);
+        if (grants[g].bytes_after_failure > most) begin
+          most = grants[g].bytes_after_failure;
+        end
+      end
+    end
+    $display("FIGURE failed_read_bytes %0d", most);
+  endfunction
+
+  task automatic run();
+    int background;
+    link_credit_gap_max = 1;
+    background = 64;
+    for (int p = 1; p < PORTS; p++) begin
+      figbird_wde_tb.setup_linear_context(background + p, p, figbird_wde_tb.destination_of(100 + p), SINGLE_ENTRIES + p, 1,
+                                          figbird_wde_tb.buffer_of(background + p), 32'd65536);
+    end
+    figbird_wde_tb.wait_settled(20000.0, "failed grant start");
+    case_rejected(background);
+    case_host_error(background);
+    case_link_reset(background);
+    for (int i = 0; i < DEEP_SGES; i++) begin
+      figbird_wde_tb.write_sge(DEEP_LIST + i, figbird_wde_tb.buffer_of(72) + 64'(i * DEEP_SGE_BYTES), DEEP_SGE_BYTES);
+    end
+    case_deep_seek(1'b0);
+    case_deep_seek(1'b1);
+    case_error_then_reject();
+    case_queued_pair(1'b0, background);
+    case_queued_pair(1'b1, background);
+    report();
+  endtask
+
+endmodule
--- a/tb/wde_tb_pkg.sv
+++ b/tb/wde_tb_pkg.sv
@@ -5,6 +5,9 @@
   localparam int FRAME_BYTES = 1024;
   localparam int CREDIT_LIMIT = 127;
 
+  // payload bytes of a failed grant that reads may carry after the cause at the ports
+  localparam longint FAILED_READ_BOUND = 8192;
+
   // done status codes
   localparam int STATUS_OK = 0;
   localparam int STATUS_CONTEXT_INVALID = 1;
@@ -55,8 +58,21 @@
     bit          frames_closed;
     int          reads_planned;
     int          reads_seen;
+    int          reads_dropped;
+    int          last_read_frame;
     bit          done_seen;
     int          done_status;
+    int          done_order;
+    bit          failed;
+    realtime     failed_at;
+    realtime     error_at;
+    bit          connection_failed;
+    realtime     connection_failed_at;
+    int          unread_from_frame;
+    int          frames_at_failure;
+    int          reads_after_failure;
+    longint      bytes_after_failure;
+    realtime     last_read_at;
   } grant_t;
 
   typedef struct {
@@ -103,6 +119,8 @@
   int          port_grants [PORTS][$];
   int          port_cursor [PORTS] = '{default: 0};
   read_plan_t  expected_reads [PORTS][$];
+  read_plan_t  reads_in_flight [PORTS][$];
+  int          done_count = 0;
   bit [63:0]   segment_address [$];
   longint      segment_length [$];
   int          grants_waiting = 0;
@@ -350,12 +368,6 @@
     return least;
   endfunction
 
-  function automatic bit grant_may_end_early(int grant);
-    bit [15:0] allowed;
-    allowed = grants[grant].allowed;
-    return grants[grant].stale || allowed[STATUS_LINK_RESET] || $countones(allowed) > 1;
-  endfunction
-
   // plan one descriptor as the context pipeline will see it, in order of
   // submission, and update the software copy of the context the way the
   // write-back does.
@@ -387,6 +399,7 @@
     grants[g].source_hash = source_hash;
     grants[g].short_frame = -1;
     grants[g].error_frame = -1;
+    grants[g].last_read_frame = -1;
     grants[g].frames = int'((length + FRAME_BYTES - 1) / FRAME_BYTES);
     grants[g].segment_first = segment_address.size();
 
@@ -456,8 +469,8 @@
     return g;
   endfunction
 
-  // reads of a frame are split at SGE and 4 KB host boundaries. A discarded frame
-  // is still read, except the one in which the SGL ends, whose reads may be left out.
+  // reads of a frame are split at SGE and 4 KB host boundaries. Every frame is
+  // planned, and the reads of the one in which the SGL ends may be left out.
   function automatic void plan_reads(int g);
     longint position;
     int segment;
@@ -580,25 +593,73 @@
 
   // host reads
 
+  // A grant that has failed plans no further frame, so its reads may stop at
+  // the start of a frame once the cause has been seen at the ports. Reads of
+  // frames up to the one with an error beat are still due.
+  function automatic void record_failure(int g, int from_frame);
+    if (!grants[g].failed) begin
+      grants[g].failed = 1'b1;
+      grants[g].failed_at = $realtime;
+      grants[g].frames_at_failure = grants[g].frames_seen;
+      grants[g].unread_from_frame = from_frame;
+    end else if (from_frame < grants[g].unread_from_frame) begin
+      grants[g].unread_from_frame = from_frame;
+    end
+  endfunction
+
+  function automatic bit reads_may_stop(read_plan_t head);
+    int g;
+    g = head.grant;
+    return grants[g].failed && head.frame >= grants[g].unread_from_frame && head.frame != grants[g].last_read_frame;
+  endfunction
+
+  function automatic void drop_reads(int port, int g);
+    while (expected_reads[port].size() > 0 && expected_reads[port][0].grant == g) begin
+      void'(expected_reads[port].pop_front());
+      grants[g].reads_dropped++;
+    end
+  endfunction
+
+  function automatic void read_seen(int port, read_plan_t read);
+    int g;
+    g = read.grant;
+    grants[g].reads_seen++;
+    grants[g].last_read_frame = read.frame;
+    if (grants[g].failed && $realtime > grants[g].failed_at) begin
+      grants[g].reads_after_failure++;
+      grants[g].bytes_after_failure += read.bytes;
+      grants[g].last_read_at = $realtime;
+    end
+    reads_in_flight[port].push_back(read);
+  endfunction
+
   function automatic void check_read(int port, bit [63:0] address, bit [7:0] length);
+    read_plan_t unknown;
+    unknown = '{grant: -1, default: 0};
     while (expected_reads[port].size() > 0) begin
       read_plan_t head;
       head = expected_reads[port][0];
       if (head.address == address && head.length == length) begin
         void'(expected_reads[port].pop_front());
-        grants[head.grant].reads_seen++;
+        read_seen(port, head);
         return;
       end
-      if (head.optional || grant_may_end_early(head.grant)) begin
+      if (head.optional || grants[head.grant].stale) begin
         void'(expected_reads[port].pop_front());
         continue;
       end
+      if (reads_may_stop(head)) begin
+        drop_reads(port, head.grant);
+        continue;
+      end
       fail($sformatf("port %0d read at 0x%0h arlen %0d, expected 0x%0h arlen %0d (transfer tag 0x%0h frame %0d)",
                      port, address, length, head.address, head.length, grants[head.grant].transfer_tag, head.frame), port);
       void'(expected_reads[port].pop_front());
+      reads_in_flight[port].push_back(unknown);
       return;
     end
     fail($sformatf("port %0d read at 0x%0h arlen %0d that no grant needs", port, address, length), port);
+    reads_in_flight[port].push_back(unknown);
   endfunction
 
   // frames on the ports
@@ -754,6 +815,8 @@
     end
     grants[g].done_seen = 1'b1;
     grants[g].done_status = status;
+    grants[g].done_order = done_count;
+    done_count++;
     grants_waiting--;
     if (port != grants[g].port || int'(value[23:16]) != grants[g].context_index) begin
       fail($sformatf("done entry 0x%08h: port %0d context %0d, expected port %0d context %0d",
@@ -806,7 +869,27 @@
     return count;
   endfunction
 
+  function automatic bit failed_status(int status);
+    return status == STATUS_HOST_ERROR || status == STATUS_OPEN_REJECTED || status == STATUS_LINK_RESET;
+  endfunction
+
   function automatic void final_grant_checks();
+    // reads still expected at the end
+    for (int p = 0; p < PORTS; p++) begin
+      while (expected_reads[p].size() > 0) begin
+        read_plan_t head;
+        head = expected_reads[p][0];
+        if (head.optional || grants[head.grant].stale) begin
+          void'(expected_reads[p].pop_front());
+        end else if (reads_may_stop(head)) begin
+          drop_reads(p, head.grant);
+        end else begin
+          fail($sformatf("port %0d never read 0x%0h for transfer tag 0x%0h", p, head.address, grants[head.grant].transfer_tag), p);
+          break;
+        end
+      end
+    end
+
     for (int g = 0; g < grant_count; g++) begin
       int expected;
       if (grants[g].stale) begin
@@ -831,19 +914,19 @@
                        grants[g].transfer_tag, status_name(grants[g].done_status), grants[g].frames_lost), grants[g].port);
       end
       if ((grants[g].done_status == STATUS_OK || grants[g].done_status == STATUS_HOST_ERROR ||
-           grants[g].done_status == STATUS_OPEN_REJECTED) && grants[g].reads_seen != grants[g].reads_planned) begin
+           grants[g].done_status == STATUS_OPEN_REJECTED) &&
+          grants[g].reads_seen + grants[g].reads_dropped != grants[g].reads_planned) begin
         fail($sformatf("transfer tag 0x%0h ended %s after %0d of %0d host reads", grants[g].transfer_tag,
                        status_name(grants[g].done_status), grants[g].reads_seen, grants[g].reads_planned), grants[g].port);
       end
-    end
-    for (int p = 0; p < PORTS; p++) begin
-      for (int i = 0; i < expected_reads[p].size(); i++) begin
-        int g;
-        g = expected_reads[p][i].grant;
-        if (!expected_reads[p][i].optional && !grant_may_end_early(g)) begin
-          fail($sformatf("port %0d never read 0x%0h for transfer tag 0x%0h", p, expected_reads[p][i].address, grants[g].transfer_tag), p);
-          break;
-        end
+      if (grants[g].reads_dropped > 0 && !failed_status(grants[g].done_status)) begin
+        fail($sformatf("transfer tag 0x%0h ended %s without %0d of its host reads", grants[g].transfer_tag,
+                       status_name(grants[g].done_status), grants[g].reads_dropped), grants[g].port);
+      end
+      if (grants[g].failed && failed_status(grants[g].done_status) && grants[g].bytes_after_failure > FAILED_READ_BOUND) begin
+        fail($sformatf("transfer tag 0x%0h ended %s with %0d payload bytes read after its cause at %0.3f ns, over %0d",
+                       grants[g].transfer_tag, status_name(grants[g].done_status), grants[g].bytes_after_failure,
+                       grants[g].failed_at, FAILED_READ_BOUND), grants[g].port);
       end
     end
   endfunction
