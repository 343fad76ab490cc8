module figbird_wde
  import wde_pkg::*;
#(
  parameter int NUM_TAGS = 32
) (
  input  logic          core_clk,
  input  logic          fab_clk,
  input  logic          link_clk,
  input  logic          core_rst_n,
  input  logic          link_rst_n,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [2:0]    axi_arid,
  output logic [63:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [2:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  output logic [7:0]    port_tx_valid,
  input  logic [7:0]    port_tx_ready,
  output logic [7:0]    port_tx_sof,
  output logic [7:0]    port_tx_eof,
  output logic [7:0]    port_tx_abort,
  output logic [15:0]   port_tx_keep,
  output logic [511:0]  port_tx_data,
  output logic [7:0]    port_open_req,
  input  logic [7:0]    port_open_accept,
  input  logic [7:0]    port_open_reject,
  output logic [511:0]  port_open_addr,
  output logic [7:0]    port_close_req,
  input  logic [7:0]    port_closed,
  input  logic [7:0]    port_rrdy,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic [287:0]  pt_in,
  output logic [287:0]  pt_out,

  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          test_mode,
  output logic [15:0]   scan_out
);

  assign scan_out = 16'h0000;

  // resets
  logic core_reset_n_sync;
  logic reset;
  logic link_reset_n_sync;
  logic link_reset;
  logic link_reset_n_seen;
  logic link_reset_seen;

  wde_sync core_reset_sync (
    .clk(core_clk),
    .data_in(core_rst_n),
    .data_out(core_reset_n_sync)
  );

  wde_sync link_reset_sync (
    .clk(link_clk),
    .data_in(link_rst_n),
    .data_out(link_reset_n_sync)
  );

  wde_sync link_reset_crossing (
    .clk(core_clk),
    .data_in(link_reset_n_sync),
    .data_out(link_reset_n_seen)
  );

  assign reset = !core_reset_n_sync;
  assign link_reset = !link_reset_n_sync;
  assign link_reset_seen = !link_reset_n_seen;

  // port buffer read phase
  logic [1:0] buffer_phase;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      buffer_phase <= 2'd0;
    end else begin
      buffer_phase <= buffer_phase + 2'd1;
    end
  end

  // pass-through
  logic [287:0] pt_middle;

  wde_pass_stage pass_north (
    .clk(core_clk),
    .data_in(pt_in),
    .data_out(pt_middle)
  );

  wde_pass_stage pass_south (
    .clk(core_clk),
    .data_in(pt_middle),
    .data_out(pt_out)
  );

  // descriptors and contexts
  logic          descriptor_valid;
  logic          descriptor_ready;
  logic [1:0]    descriptor_kind;
  logic [7:0]    descriptor_context;
  logic [15:0]   descriptor_transfer_tag;
  logic [31:0]   descriptor_offset;
  logic [23:0]   descriptor_length;
  logic          descriptor_length_error;

  logic          window_context_valid;
  logic          window_context_ready;
  logic          window_context_write;
  logic [7:0]    window_context_index;
  logic [191:0]  window_context_write_data;
  logic          window_context_done;
  logic [191:0]  window_context_read_data;
  logic          context_window_written;

  logic [NUM_PORTS-1:0] link_reset_active;
  logic [NUM_PORTS-1:0] grant_space;
  logic          grant_valid;
  grant_notice_t grant_notice;
  logic [7:0]    grant_context;
  logic [15:0]   grant_transfer_tag;
  logic [15:0]   grant_initiator_tag;
  logic [23:0]   grant_hashed_destination;
  logic [31:0]   grant_offset;
  logic [23:0]   grant_length;
  logic [8:0]    grant_first_sge;
  logic [9:0]    grant_sge_count;
  logic          error_valid;
  done_t         error_entry;
  logic          error_ready;

  wde_desc_intake intake (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_kind(descriptor_kind),
    .descriptor_context(descriptor_context),
    .descriptor_transfer_tag(descriptor_transfer_tag),
    .descriptor_offset(descriptor_offset),
    .descriptor_length(descriptor_length),
    .descriptor_length_error(descriptor_length_error)
  );

  wde_ctx_pipe contexts (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_kind(descriptor_kind),
    .descriptor_context(descriptor_context),
    .descriptor_transfer_tag(descriptor_transfer_tag),
    .descriptor_offset(descriptor_offset),
    .descriptor_length(descriptor_length),
    .descriptor_length_error(descriptor_length_error),
    .window_context_valid(window_context_valid),
    .window_context_ready(window_context_ready),
    .window_context_write(window_context_write),
    .window_context_index(window_context_index),
    .window_context_write_data(window_context_write_data),
    .window_context_done(window_context_done),
    .window_context_read_data(window_context_read_data),
    .context_window_written(context_window_written),
    .link_reset_active(link_reset_active),
    .grant_space(grant_space),
    .grant_valid(grant_valid),
    .grant_notice(grant_notice),
    .grant_context(grant_context),
    .grant_transfer_tag(grant_transfer_tag),
    .grant_initiator_tag(grant_initiator_tag),
    .grant_hashed_destination(grant_hashed_destination),
    .grant_offset(grant_offset),
    .grant_length(grant_length),
    .grant_first_sge(grant_first_sge),
    .grant_sge_count(grant_sge_count),
    .error_valid(error_valid),
    .error_entry(error_entry),
    .error_ready(error_ready)
  );

  // scatter-gather walk and host reads
  logic [NUM_PORTS-1:0]       queue_head_valid;
  logic [NUM_PORTS-1:0][63:0] queue_head_destination;
  logic [NUM_PORTS-1:0]       grant_retire;
  logic [NUM_PORTS-1:0][GRANTS_PER_PORT-1:0] grant_failed;
  logic          window_sge_valid;
  logic          window_sge_ready;
  logic          window_sge_write;
  logic [8:0]    window_sge_index;
  logic [127:0]  window_sge_write_data;
  logic          window_sge_done;
  logic [127:0]  window_sge_read_data;
  logic [NUM_PORTS-1:0] slot_available;
  logic [NUM_PORTS-1:0] slots_empty;
  logic          tag_available;
  logic [NUM_PORTS-1:0] burst_space;
  logic [NUM_PORTS-1:0] address_free;
  logic          plan_frame_start;
  logic          plan_read_valid;
  logic [2:0]    plan_read_port;
  logic [63:0]   plan_read_address;
  logic [10:0]   plan_read_length;
  logic [9:0]    plan_read_position;
  logic          plan_read_last;
  logic          plan_frame_valid;
  frame_t        plan_frame;

  wde_sge_walk walker (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .grant_valid(grant_valid),
    .grant_notice(grant_notice),
    .grant_context(grant_context),
    .grant_transfer_tag(grant_transfer_tag),
    .grant_initiator_tag(grant_initiator_tag),
    .grant_hashed_destination(grant_hashed_destination),
    .grant_offset(grant_offset),
    .grant_length(grant_length),
    .grant_first_sge(grant_first_sge),
    .grant_sge_count(grant_sge_count),
    .grant_space(grant_space),
    .queue_head_valid(queue_head_valid),
    .queue_head_destination(queue_head_destination),
    .grant_retire(grant_retire),
    .grant_failed(grant_failed),
    .context_window_written(context_window_written),
    .window_sge_valid(window_sge_valid),
    .window_sge_ready(window_sge_ready),
    .window_sge_write(window_sge_write),
    .window_sge_index(window_sge_index),
    .window_sge_write_data(window_sge_write_data),
    .window_sge_done(window_sge_done),
    .window_sge_read_data(window_sge_read_data),
    .slot_available(slot_available),
    .slots_empty(slots_empty),
    .tag_available(tag_available),
    .burst_space(burst_space),
    .address_free(address_free),
    .plan_frame_start(plan_frame_start),
    .plan_read_valid(plan_read_valid),
    .plan_read_port(plan_read_port),
    .plan_read_address(plan_read_address),
    .plan_read_length(plan_read_length),
    .plan_read_position(plan_read_position),
    .plan_read_last(plan_read_last),
    .plan_frame_valid(plan_frame_valid),
    .plan_frame(plan_frame)
  );

  logic          frame_valid;
  frame_t        frame;
  logic [NUM_PORTS-1:0] slot_release;
  logic          buffered_valid;
  logic [2:0]    buffered_port;
  logic [2:0]    buffered_slot;
  logic          buffered_error;
  logic [NUM_PORTS-1:0]      burst_head_valid;
  logic [NUM_PORTS-1:0][4:0] burst_head_rotate;
  logic [NUM_PORTS-1:0][4:0] burst_head_host_lane;
  logic [NUM_PORTS-1:0][4:0] burst_head_end_lane;
  logic [NUM_PORTS-1:0][9:0] burst_head_position;
  logic [NUM_PORTS-1:0]      burst_head_last;
  logic [NUM_PORTS-1:0][2:0] burst_head_slot;
  logic [NUM_PORTS-1:0]      burst_pop;

  wde_prefetch #(
    .NUM_TAGS(NUM_TAGS)
  ) prefetch (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .plan_frame_start(plan_frame_start),
    .plan_read_valid(plan_read_valid),
    .plan_read_port(plan_read_port),
    .plan_read_address(plan_read_address),
    .plan_read_length(plan_read_length),
    .plan_read_position(plan_read_position),
    .plan_read_last(plan_read_last),
    .plan_frame_valid(plan_frame_valid),
    .plan_frame(plan_frame),
    .slot_available(slot_available),
    .slots_empty(slots_empty),
    .tag_available(tag_available),
    .burst_space(burst_space),
    .address_free(address_free),
    .frame_valid(frame_valid),
    .frame(frame),
    .slot_release(slot_release),
    .buffered_valid(buffered_valid),
    .burst_head_valid(burst_head_valid),
    .burst_head_rotate(burst_head_rotate),
    .burst_head_host_lane(burst_head_host_lane),
    .burst_head_end_lane(burst_head_end_lane),
    .burst_head_position(burst_head_position),
    .burst_head_last(burst_head_last),
    .burst_head_slot(burst_head_slot),
    .burst_pop(burst_pop),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arprot(axi_arprot),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache)
  );

  logic          merge_valid;
  logic [2:0]    merge_port;
  logic [7:0]    read_claim;
  logic [7:0]    merge_address;
  logic [255:0]  merge_data;

  wde_align align (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .burst_head_valid(burst_head_valid),
    .burst_head_rotate(burst_head_rotate),
    .burst_head_host_lane(burst_head_host_lane),
    .burst_head_end_lane(burst_head_end_lane),
    .burst_head_position(burst_head_position),
    .burst_head_last(burst_head_last),
    .burst_head_slot(burst_head_slot),
    .burst_pop(burst_pop),
    .buffer_phase(buffer_phase),
    .read_claim(read_claim),
    .merge_valid(merge_valid),
    .merge_port(merge_port),
    .merge_address(merge_address),
    .merge_data(merge_data),
    .buffered_valid(buffered_valid),
    .buffered_port(buffered_port),
    .buffered_slot(buffered_slot),
    .buffered_error(buffered_error)
  );

  // registers and done queue
  logic [23:0]   source_hash;
  logic [NUM_PORTS-1:0] port_connected;
  logic [NUM_PORTS-1:0] port_link_reset;
  logic          done_valid;
  done_t         done_entry;
  logic          done_ready;

  wde_ahb_regs registers (
    .fab_clk(fab_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .source_hash(source_hash),
    .port_connected(port_connected),
    .port_link_reset(port_link_reset),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_ready(done_ready),
    .error_valid(error_valid),
    .error_entry(error_entry),
    .error_ready(error_ready),
    .window_context_valid(window_context_valid),
    .window_context_write(window_context_write),
    .window_context_index(window_context_index),
    .window_context_write_data(window_context_write_data),
    .window_context_ready(window_context_ready),
    .window_context_done(window_context_done),
    .window_context_read_data(window_context_read_data),
    .window_sge_valid(window_sge_valid),
    .window_sge_write(window_sge_write),
    .window_sge_index(window_sge_index),
    .window_sge_write_data(window_sge_write_data),
    .window_sge_ready(window_sge_ready),
    .window_sge_done(window_sge_done),
    .window_sge_read_data(window_sge_read_data)
  );

  // connection scheduler
  logic [NUM_PORTS-1:0]       link_flush_ack;
  logic [NUM_PORTS-1:0]       link_connected;
  logic [NUM_PORTS-1:0]       link_open_ack;
  logic [NUM_PORTS-1:0]       link_open_rejected;
  logic [NUM_PORTS-1:0][7:0]  link_credit_gray;
  logic [NUM_PORTS-1:0][2:0]  link_frame_end_gray;
  logic [NUM_PORTS-1:0]       flush_request;
  logic [NUM_PORTS-1:0]       open_request;
  logic [NUM_PORTS-1:0]       close_request;
  logic [NUM_PORTS-1:0][63:0] open_destination;
  logic [NUM_PORTS-1:0]       builder_hold;
  logic [NUM_PORTS-1:0]       builder_clear;
  logic [NUM_PORTS-1:0]       issue_valid;
  logic [2:0]                 issue_slot;
  logic                       issue_entry;
  logic                       issue_last;
  logic [NUM_PORTS-1:0]       header_load;
  logic [NUM_PORTS-1:0]       length_load;
  logic [NUM_PORTS-1:0]       builder_slot_done;
  logic [NUM_PORTS-1:0]       builder_frame_done;
  logic [NUM_PORTS-1:0][2:0]  frames_taken;

  wde_sched scheduler (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .grant_valid(grant_valid),
    .grant_notice(grant_notice),
    .queue_head_valid(queue_head_valid),
    .queue_head_destination(queue_head_destination),
    .grant_retire(grant_retire),
    .grant_failed(grant_failed),
    .frame_valid(frame_valid),
    .frame(frame),
    .buffered_valid(buffered_valid),
    .buffered_port(buffered_port),
    .buffered_slot(buffered_slot),
    .buffered_error(buffered_error),
    .slot_release(slot_release),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_ready(done_ready),
    .port_connected(port_connected),
    .port_link_reset(port_link_reset),
    .link_reset_active(link_reset_active),
    .link_reset_seen(link_reset_seen),
    .link_flush_ack(link_flush_ack),
    .link_connected(link_connected),
    .link_open_ack(link_open_ack),
    .link_open_rejected(link_open_rejected),
    .link_credit_gray(link_credit_gray),
    .link_frame_end_gray(link_frame_end_gray),
    .flush_request(flush_request),
    .open_request(open_request),
    .close_request(close_request),
    .open_destination(open_destination),
    .builder_hold(builder_hold),
    .builder_clear(builder_clear),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_entry(issue_entry),
    .issue_last(issue_last),
    .header_load(header_load),
    .length_load(length_load),
    .builder_slot_done(builder_slot_done),
    .builder_frame_done(builder_frame_done),
    .frames_taken(frames_taken)
  );

  // buffer write chain from the merge register through copies A (ports 0 and 1), B (2 to 5) and C (6 and 7)
  logic         copy_a_valid;
  logic [2:0]   copy_a_port;
  logic [7:0]   copy_a_address;
  logic [255:0] copy_a_data;
  logic         copy_b_valid;
  logic [2:0]   copy_b_port;
  logic [7:0]   copy_b_address;
  logic [255:0] copy_b_data;
  logic         copy_c_valid;
  logic [2:0]   copy_c_port;
  logic [7:0]   copy_c_address;
  logic [255:0] copy_c_data;

  wde_write_copy copy_a (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .valid_in(merge_valid),
    .port_in(merge_port),
    .address_in(merge_address),
    .data_in(merge_data),
    .valid_out(copy_a_valid),
    .port_out(copy_a_port),
    .address_out(copy_a_address),
    .data_out(copy_a_data)
  );

  wde_write_copy copy_b (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .valid_in(copy_a_valid),
    .port_in(copy_a_port),
    .address_in(copy_a_address),
    .data_in(copy_a_data),
    .valid_out(copy_b_valid),
    .port_out(copy_b_port),
    .address_out(copy_b_address),
    .data_out(copy_b_data)
  );

  wde_write_copy copy_c (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .valid_in(copy_b_valid),
    .port_in(copy_b_port),
    .address_in(copy_b_address),
    .data_in(copy_b_data),
    .valid_out(copy_c_valid),
    .port_out(copy_c_port),
    .address_out(copy_c_address),
    .data_out(copy_c_data)
  );

  // ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : port
    logic         write_valid;
    logic [2:0]   write_port;
    logic [7:0]   write_address;
    logic [255:0] write_data;
    logic         buffer_read_enable;
    logic [7:0]   buffer_read_address;
    logic [255:0] buffer_read_data;
    logic         fifo_write_enable;
    logic [5:0]   fifo_write_address;
    logic [63:0]  fifo_write_data;
    logic         fifo_read_enable;
    logic [5:0]   fifo_read_address;
    logic [63:0]  fifo_read_data;
    logic [6:0]   write_pointer_gray;
    logic [6:0]   read_pointer_gray;
    logic [2:0]   frame_pointer_gray;
    logic [2:0]   frame_read_pointer_gray;
    logic [3:0][8:0] frame_records;

    // the write that reaches the buffer pins in the next cycle, one register up the chain
    logic         write_next;

    if (buffer_write_latency(p) == 1) begin : channel_a
      assign write_next = merge_valid && (merge_port == 3'(p));
      assign write_valid = copy_a_valid;
      assign write_port = copy_a_port;
      assign write_address = copy_a_address;
      assign write_data = copy_a_data;
    end else if (buffer_write_latency(p) == 2) begin : channel_b
      assign write_next = copy_a_valid && (copy_a_port == 3'(p));
      assign write_valid = copy_b_valid;
      assign write_port = copy_b_port;
      assign write_address = copy_b_address;
      assign write_data = copy_b_data;
    end else begin : channel_c
      assign write_next = copy_b_valid && (copy_b_port == 3'(p));
      assign write_valid = copy_c_valid;
      assign write_port = copy_c_port;
      assign write_address = copy_c_address;
      assign write_data = copy_c_data;
    end

    wde_port_buf #(
      .PORT(p)
    ) buffer (
      .clk(core_clk),
      .reset(reset),
      .test_mode(test_mode),
      .write_valid(write_valid),
      .write_port(write_port),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(buffer_read_enable),
      .read_address(buffer_read_address),
      .read_data(buffer_read_data)
    );

    wde_frame_build #(
      .PORT(p)
    ) builder (
      .clk(core_clk),
      .reset(reset),
      .test_mode(test_mode),
      .buffer_phase(buffer_phase),
      .source_hash(source_hash),
      .hold(builder_hold[p]),
      .clear(builder_clear[p]),
      .issue_valid(issue_valid[p]),
      .issue_slot(issue_slot),
      .issue_entry(issue_entry),
      .issue_last(issue_last),
      .header_load(header_load[p]),
      .length_load(length_load[p]),
      .header_entry(frame.grant_entry),
      .header_tag(frame.tag),
      .header_transfer_tag(frame.transfer_tag),
      .header_hashed_destination(frame.hashed_destination),
      .header_offset(frame.offset),
      .header_length(frame.length),
      .slot_done(builder_slot_done[p]),
      .frame_done(builder_frame_done[p]),
      .frames_taken(frames_taken[p]),
      .buffer_read_enable(buffer_read_enable),
      .buffer_read_address(buffer_read_address),
      .buffer_read_data(buffer_read_data),
      .buffer_write_next(write_next),
      .read_claim(read_claim[p]),
      .fifo_write_enable(fifo_write_enable),
      .fifo_write_address(fifo_write_address),
      .fifo_write_data(fifo_write_data),
      .write_pointer_gray(write_pointer_gray),
      .read_pointer_gray(read_pointer_gray),
      .frame_pointer_gray(frame_pointer_gray),
      .frame_read_pointer_gray(frame_read_pointer_gray),
      .frame_records(frame_records)
    );

    wde_fifo_ram_64x64 fifo (
      .test_mode(test_mode),
      .write_clock(core_clk),
      .write_enable(fifo_write_enable),
      .write_address(fifo_write_address),
      .write_data(fifo_write_data),
      .read_clock(link_clk),
      .read_enable(fifo_read_enable),
      .read_address(fifo_read_address),
      .read_data(fifo_read_data)
    );

    wde_port_link link (
      .clk(link_clk),
      .reset(link_reset),
      .test_mode(test_mode),
      .flush_request(flush_request[p]),
      .open_request(open_request[p]),
      .close_request(close_request[p]),
      .open_destination(open_destination[p]),
      .write_pointer_gray(write_pointer_gray),
      .frame_pointer_gray(frame_pointer_gray),
      .frame_records(frame_records),
      .flush_ack(link_flush_ack[p]),
      .connected(link_connected[p]),
      .open_ack(link_open_ack[p]),
      .open_rejected(link_open_rejected[p]),
      .credit_gray(link_credit_gray[p]),
      .read_pointer_gray(read_pointer_gray),
      .frame_read_pointer_gray(frame_read_pointer_gray),
      .frame_end_pointer_gray(link_frame_end_gray[p]),
      .fifo_read_enable(fifo_read_enable),
      .fifo_read_address(fifo_read_address),
      .fifo_read_data(fifo_read_data),
      .tx_valid(port_tx_valid[p]),
      .tx_ready(port_tx_ready[p]),
      .tx_sof(port_tx_sof[p]),
      .tx_eof(port_tx_eof[p]),
      .tx_abort(port_tx_abort[p]),
      .tx_keep(port_tx_keep[2 * p +: 2]),
      .tx_data(port_tx_data[64 * p +: 64]),
      .open_req(port_open_req[p]),
      .open_addr(port_open_addr[64 * p +: 64]),
      .open_accept(port_open_accept[p]),
      .open_reject(port_open_reject[p]),
      .close_req(port_close_req[p]),
      .closed(port_closed[p]),
      .rrdy(port_rrdy[p])
    );
  end

endmodule
