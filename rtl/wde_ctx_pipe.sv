module wde_ctx_pipe
  import wde_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,

  input  logic          descriptor_valid,
  output logic          descriptor_ready,
  input  logic [1:0]    descriptor_kind,
  input  logic [7:0]    descriptor_context,
  input  logic [15:0]   descriptor_transfer_tag,
  input  logic [31:0]   descriptor_offset,
  input  logic [23:0]   descriptor_length,
  input  logic          descriptor_length_error,

  input  logic          window_context_valid,
  output logic          window_context_ready,
  input  logic          window_context_write,
  input  logic [7:0]    window_context_index,
  input  logic [191:0]  window_context_write_data,
  output logic          window_context_done,
  output logic [191:0]  window_context_read_data,
  output logic          context_window_written,

  input  logic [7:0]    link_reset_active,
  input  logic [7:0]    grant_space,
  output logic          grant_valid,
  output grant_notice_t grant_notice,
  output logic [7:0]    grant_context,
  output logic [15:0]   grant_transfer_tag,
  output logic [15:0]   grant_initiator_tag,
  output logic [23:0]   grant_hashed_destination,
  output logic [31:0]   grant_offset,
  output logic [23:0]   grant_length,
  output logic [8:0]    grant_first_sge,
  output logic [9:0]    grant_sge_count,

  output logic          error_valid,
  output done_t         error_entry,
  input  logic          error_ready
);

  // arbitration and RAM access (cycle 1)
  logic                 write_back_valid;
  logic [7:0]           write_back_context;
  logic [63:0]          write_back_word;
  logic                 locked;
  logic                 pipe_free;
  logic                 take_window;
  logic                 take_descriptor;
  logic [7:0]           ram_address;
  logic [2:0]           ram_enable;
  logic                 ram_write;
  logic [2:0][63:0]     ram_write_data;
  logic [2:0][63:0]     ram_read_data;

  // address stage
  logic                 address_valid;
  logic                 address_window;
  logic [7:0]           address_context;
  logic [1:0]           address_kind;
  logic [15:0]          address_transfer_tag;
  logic [31:0]          address_offset;
  logic [23:0]          address_length;
  logic                 address_length_error;
  logic                 forward;

  // check stage
  logic                 check_valid;
  logic                 check_decided;
  logic [3:0]           check_status_held;
  logic                 check_link_reset;
  logic [7:0]           check_context;
  logic [1:0]           check_kind;
  logic [15:0]          check_transfer_tag;
  logic [31:0]          check_offset;
  logic [23:0]          check_length;
  logic                 check_length_error;
  logic [32:0]          check_end;
  logic [2:0][63:0]     check_word;
  logic [32:0]          address_end;
  logic [2:0][63:0]     check_word_next;
  logic [2:0]           check_port;
  logic [31:0]          expected_length;
  logic [31:0]          next_offset;
  logic [3:0]           status;
  logic [3:0]           check_status;
  logic                 check_first;
  logic                 check_ok;
  logic                 check_may_stall;
  logic                 error_free;
  logic                 post_error;
  logic                 check_direct;
  logic                 check_park;
  logic                 check_store;
  logic                 check_leave;
  logic                 check_entry_busy;
  logic                 park_open;
  logic                 address_descriptor;

  // parked grants, one a port
  logic [7:0]           park_valid;
  logic [7:0]           park_link_reset;
  logic [7:0]           park_ready;
  logic [7:0]           park_deliver;
  logic                 park_any;
  logic [2:0]           park_port;
  logic [2:0]           park_turn;
  logic [7:0]           park_load;

  // pending store and its refill into the parks
  logic [7:0]           list_valid;
  logic [7:0][7:0]      list_head;
  logic [255:0]         entry_valid;
  logic [15:0]          take_transfer_tag;
  logic [23:0]          take_length;
  logic                 take_link_reset;
  logic [1:0]           refill_state;
  logic [2:0]           refill_port;
  logic [7:0]           refill_context;
  logic [2:0]           refill_turn;
  logic [7:0]           refill_hold;
  logic                 refill_read;
  logic                 refill_load;
  logic                 take_refill;
  logic                 refill_link_reset;
  logic [7:0]           waiting;

  localparam logic [1:0] REFILL_IDLE = 2'd0;
  localparam logic [1:0] REFILL_READ = 2'd1;
  localparam logic [1:0] REFILL_DATA = 2'd2;
  localparam logic [1:0] REFILL_LOAD = 2'd3;

  // a descriptor locks its context until its check has been decided, since the write-back
  // follows at once and has the arbiter ahead of any window access
  assign locked = (address_descriptor & (address_context == window_context_index))
                | (check_first & (check_context == window_context_index));

  // a descriptor may start only when it can move into the check stage at the next edge
  assign pipe_free = ~address_valid & ~check_may_stall;

  // write-back first, then a window access, a refill and a descriptor, and a waiting window
  // access holds descriptors back so that a stream for its context cannot lock it out
  assign refill_read = refill_state == REFILL_READ;
  assign take_window = ~write_back_valid & window_context_valid & ~locked & (window_context_write | ~address_valid);
  assign take_refill = ~write_back_valid & ~window_context_valid & refill_read;
  assign take_descriptor = ~write_back_valid & ~window_context_valid & ~refill_read & descriptor_valid & pipe_free;
  assign window_context_ready = take_window;
  assign descriptor_ready = take_descriptor;

  always_comb begin
    if (write_back_valid) begin
      ram_address = write_back_context;
    end else if (window_context_valid) begin
      ram_address = window_context_index;
    end else if (refill_read) begin
      ram_address = refill_context;
    end else begin
      ram_address = descriptor_context;
    end
  end

  assign ram_enable[0] = take_window | take_refill | take_descriptor;
  assign ram_enable[1] = take_window | take_refill | take_descriptor;
  assign ram_enable[2] = write_back_valid | take_window | take_refill | take_descriptor;
  assign ram_write = write_back_valid | (take_window & window_context_write);
  assign ram_write_data[0] = window_context_write_data[63:0];
  assign ram_write_data[1] = window_context_write_data[127:64];
  assign ram_write_data[2] = write_back_valid ? write_back_word : window_context_write_data[191:128];

  for (genvar word = 0; word < 3; word++) begin : store
    wde_sram_256x64 context_ram (
      .clk(clk),
      .test_mode(test_mode),
      .enable(ram_enable[word]),
      .write_enable(ram_write),
      .address(ram_address),
      .write_data(ram_write_data[word]),
      .read_data(ram_read_data[word])
    );
  end

  // address stage (cycle 2)
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= take_descriptor | (take_window & ~window_context_write);
    end
  end

  logic       address_clk;
  logic [3:0] address_descriptor_clk;

  wde_clock_gate address_gate (
    .clk(clk),
    .enable(take_descriptor | take_window),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_window <= take_window;
    address_context <= ram_address;
  end

  wde_clock_gate #(.COPIES(4)) address_descriptor_gate (
    .clk(clk),
    .enable(take_descriptor),
    .test_enable(test_mode),
    .gated_clk(address_descriptor_clk)
  );

  always_ff @(posedge address_descriptor_clk[0]) begin
    address_kind <= descriptor_kind;
    address_transfer_tag <= descriptor_transfer_tag;
    address_length_error <= descriptor_length_error;
  end

  always_ff @(posedge address_descriptor_clk[1]) begin
    address_length <= descriptor_length;
  end

  always_ff @(posedge address_descriptor_clk[2]) begin
    address_offset[23:0] <= descriptor_offset[23:0];
  end

  always_ff @(posedge address_descriptor_clk[3]) begin
    address_offset[31:24] <= descriptor_offset[31:24];
  end

  // the write-back of the previous descriptor lands after this read, in the cycle its data
  // arrives, so its next offset is taken over here
  assign forward = write_back_valid & (write_back_context == address_context);
  assign address_descriptor = address_valid & ~address_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_decided <= 1'b0;
    end else begin
      check_valid <= address_descriptor | (check_valid & ~check_leave);
      check_decided <= check_valid & ~check_leave;
    end
  end

  assign address_end = {1'b0, address_offset} + {9'd0, address_length};
  assign check_word_next[0] = ram_read_data[0];
  assign check_word_next[1] = ram_read_data[1];
  assign check_word_next[2] = {forward ? write_back_word[63:32] : ram_read_data[2][63:32], ram_read_data[2][31:0]};

  logic [6:0] check_clk;
  logic [8:0] check_word_clk;

  wde_clock_gate #(.COPIES(7)) check_gate (
    .clk(clk),
    .enable(address_descriptor),
    .test_enable(test_mode),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk[0]) begin
    check_context <= address_context;
    check_kind <= address_kind;
    check_length_error <= address_length_error;
  end

  always_ff @(posedge check_clk[1]) begin
    check_transfer_tag <= address_transfer_tag;
  end

  always_ff @(posedge check_clk[2]) begin
    check_length <= address_length;
  end

  always_ff @(posedge check_clk[3]) begin
    check_offset[23:0] <= address_offset[23:0];
  end

  always_ff @(posedge check_clk[4]) begin
    check_offset[31:24] <= address_offset[31:24];
  end

  always_ff @(posedge check_clk[5]) begin
    check_end[23:0] <= address_end[23:0];
  end

  always_ff @(posedge check_clk[6]) begin
    check_end[32:24] <= address_end[32:24];
  end

  // each word in slices of 24, 24 and 16 bits
  wde_clock_gate #(.COPIES(9)) check_word_gate (
    .clk(clk),
    .enable(address_descriptor),
    .test_enable(test_mode),
    .gated_clk(check_word_clk)
  );

  for (genvar word = 0; word < 3; word++) begin : check_word_store
    for (genvar slice = 0; slice < 3; slice++) begin : check_word_slice
      localparam int LOW = slice * 24;
      localparam int WIDTH = (slice == 2) ? 16 : 24;

      always_ff @(posedge check_word_clk[word * 3 + slice]) begin
        check_word[word][LOW +: WIDTH] <= check_word_next[word][LOW +: WIDTH];
      end
    end
  end

  // check stage (cycle 3)
  assign check_port = check_word[1][18:16];
  assign expected_length = check_word[2][31:0];
  assign next_offset = check_word[2][63:32];

  always_comb begin
    if (check_kind[1]) begin
      status = STATUS_BAD_KIND;
    end else if (~check_word[1][19]) begin
      status = STATUS_CONTEXT_INVALID;
    end else if ((check_kind == KIND_FIRST_BURST) & (~check_word[1][20] | (check_offset != 32'd0))) begin
      status = STATUS_BAD_KIND;
    end else if (check_offset != next_offset) begin
      status = STATUS_OFFSET_MISMATCH;
    end else if (check_length_error | (check_end > {1'b0, expected_length})) begin
      status = STATUS_LENGTH_ERROR;
    end else if (link_reset_active[check_port]) begin
      status = STATUS_LINK_RESET;
    end else begin
      status = STATUS_OK;
    end
  end

  // the check is decided in the first cycle, and a descriptor that cannot leave then keeps
  // that outcome, so that its lock ends and a window access never waits for a queue
  assign check_first = check_valid & ~check_decided;
  assign check_status = check_decided ? check_status_held : status;
  assign check_ok = check_status == STATUS_OK;

  always_ff @(posedge clk) begin
    if (check_first) begin
      check_status_held <= status;
    end
  end

  // a decided grant that waits for its port's park is failed by a link reset, as a queued one is
  always_ff @(posedge clk) begin
    if (check_first) begin
      check_link_reset <= 1'b0;
    end else if (check_valid) begin
      check_link_reset <= check_link_reset | link_reset_active[check_port];
    end
  end

  // a passing descriptor goes to the grant queue, or waits behind the older grants of its
  // port in the park and then in the pending store, and holds the check stage only while
  // its context already has a stored grant
  assign waiting = park_valid | refill_hold | list_valid;
  assign park_open = ~refill_hold[check_port] & ~list_valid[check_port] & (~park_valid[check_port] | park_deliver[check_port]);
  assign error_free = ~error_valid | error_ready;
  assign check_direct = check_first & check_ok & ~waiting[check_port] & grant_space[check_port] & ~park_any;
  assign check_park = check_valid & check_ok & ~check_direct & park_open & ~refill_load;
  assign check_store = check_valid & check_ok & ~check_direct & ~park_open & ~check_entry_busy;
  assign post_error = check_valid & ~check_ok & error_free;
  assign check_leave = check_direct | check_park | check_store | post_error;
  assign check_may_stall = check_valid & ~check_leave;

  // whether the descriptor in the check stage has its context's entry taken, kept from the
  // address stage on
  logic [7:0] busy_context;

  assign busy_context = address_descriptor ? address_context : check_context;

  always_ff @(posedge clk) begin
    check_entry_busy <= (entry_valid[busy_context] & ~(take_refill & (refill_context == busy_context)))
                      | (check_store & (check_context == busy_context));
  end

  // grant fields as the walker takes them
  typedef struct packed {
    logic [7:0]  context_index;
    logic [15:0] transfer_tag;
    logic [31:0] offset;
    logic [23:0] length;
    logic [63:0] destination;
    logic [15:0] initiator_tag;
    logic [23:0] hashed_destination;
    logic [8:0]  first_sge;
    logic [9:0]  sge_count;
  } parked_t;

  localparam int PARK_WIDTH = $bits(parked_t);
  localparam int PARK_SLICES = (PARK_WIDTH + 23) / 24;

  parked_t            check_grant;
  parked_t            refill_grant;
  parked_t            park_input;
  parked_t [7:0]      park_grant;
  parked_t            grant_out;

  assign check_grant.context_index = check_context;
  assign check_grant.transfer_tag = check_transfer_tag;
  assign check_grant.offset = check_offset;
  assign check_grant.length = check_length;
  assign check_grant.destination = check_word[0];
  assign check_grant.initiator_tag = check_word[1][15:0];
  assign check_grant.hashed_destination = check_word[1][63:40];
  assign check_grant.first_sge = check_word[1][29:21];
  assign check_grant.sge_count = check_word[1][39:30];

  // parks deliver round robin and ahead of the check stage
  always_comb begin
    park_ready = park_valid & grant_space;
    park_deliver = '0;
    park_port = 3'd0;
    for (int step = 7; step >= 0; step--) begin
      if (park_ready[3'(park_turn + 3'(step))]) begin
        park_port = 3'(park_turn + 3'(step));
      end
    end
    park_any = |park_ready;
    park_deliver[park_port] = park_any;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= '0;
      park_turn <= 3'd0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        park_valid[port] <= (park_valid[port] & ~park_deliver[port]) | park_load[port];
      end
      if (park_any) begin
        park_turn <= park_port + 3'd1;
      end
    end
  end

  // a refill loads its park in a cycle of its own, so the parks share one input
  assign park_input = refill_load ? refill_grant : check_grant;

  for (genvar port = 0; port < 8; port++) begin : park
    logic                   load;
    logic [PARK_SLICES-1:0] park_clk;

    assign park_load[port] = (check_park & (check_port == 3'(port))) | (refill_load & (refill_port == 3'(port)));
    assign load = park_load[port];

    always_ff @(posedge clk) begin
      if (refill_load & (refill_port == 3'(port))) begin
        park_link_reset[port] <= refill_link_reset | link_reset_active[port];
      end else if (load) begin
        park_link_reset[port] <= (check_decided & check_link_reset) | link_reset_active[port];
      end else begin
        park_link_reset[port] <= park_link_reset[port] | link_reset_active[port];
      end
    end

    wde_clock_gate #(.COPIES(PARK_SLICES)) park_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(park_clk)
    );

    for (genvar slice = 0; slice < PARK_SLICES; slice++) begin : slice_store
      localparam int LOW = slice * 24;
      localparam int WIDTH = (LOW + 24 > PARK_WIDTH) ? PARK_WIDTH - LOW : 24;

      always_ff @(posedge park_clk[slice]) begin
        park_grant[port][LOW +: WIDTH] <= park_input[LOW +: WIDTH];
      end
    end
  end

  // pending store
  wde_pending_store pending (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .append(check_store),
    .append_port(check_port),
    .append_context(check_context),
    .append_transfer_tag(check_transfer_tag),
    .append_length(check_length),
    .append_link_reset((check_decided & check_link_reset) | link_reset_active[check_port]),
    .take(take_refill),
    .take_port(refill_port),
    .take_context(refill_context),
    .take_transfer_tag(take_transfer_tag),
    .take_length(take_length),
    .take_link_reset(take_link_reset),
    .link_reset_active(link_reset_active),
    .list_valid(list_valid),
    .list_head(list_head),
    .entry_valid(entry_valid)
  );

  // refill: choose a port whose park is free and whose list is not empty, read the head's
  // context, then load the park
  logic [7:0] refill_ready;
  logic [2:0] refill_choice;

  assign refill_ready = list_valid & ~park_valid;
  assign refill_load = refill_state == REFILL_LOAD;

  always_comb begin
    refill_choice = 3'd0;
    for (int step = 7; step >= 0; step--) begin
      if (refill_ready[3'(refill_turn + 3'(step))]) begin
        refill_choice = 3'(refill_turn + 3'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_state <= REFILL_IDLE;
      refill_turn <= 3'd0;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (|refill_ready) begin
            refill_state <= REFILL_READ;
            refill_turn <= refill_choice + 3'd1;
          end
        end
        REFILL_READ: begin
          if (take_refill) begin
            refill_state <= REFILL_DATA;
          end
        end
        REFILL_DATA: begin
          refill_state <= REFILL_LOAD;
        end
        default: begin
          refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  for (genvar port = 0; port < 8; port++) begin : hold
    assign refill_hold[port] = (refill_state != REFILL_IDLE) & (refill_port == 3'(port));
  end

  logic [1:0] refill_choose_clk;

  wde_clock_gate #(.COPIES(2)) refill_choose_gate (
    .clk(clk),
    .enable((refill_state == REFILL_IDLE) & (|refill_ready)),
    .test_enable(test_mode),
    .gated_clk(refill_choose_clk)
  );

  always_ff @(posedge refill_choose_clk[0]) begin
    refill_port <= refill_choice;
  end

  always_ff @(posedge refill_choose_clk[1]) begin
    refill_context <= list_head[refill_choice];
  end

  // tag, length and link-reset flag from the store as the head leaves its list
  logic [15:0] refill_transfer_tag;
  logic [23:0] refill_length;
  logic [1:0]  refill_take_clk;

  wde_clock_gate #(.COPIES(2)) refill_take_gate (
    .clk(clk),
    .enable(take_refill),
    .test_enable(test_mode),
    .gated_clk(refill_take_clk)
  );

  always_ff @(posedge refill_take_clk[0]) begin
    refill_transfer_tag <= take_transfer_tag;
  end

  always_ff @(posedge refill_take_clk[1]) begin
    refill_length <= take_length;
  end

  always_ff @(posedge clk) begin
    if (take_refill) begin
      refill_link_reset <= take_link_reset;
    end else begin
      refill_link_reset <= refill_link_reset | link_reset_active[refill_port];
    end
  end

  // the context words, and the grant's end: the next offset, or the offset of a passing
  // descriptor of the same context that waits in the check stage, since that one has
  // already written its own end back
  logic [63:0] refill_destination;
  logic [15:0] refill_initiator_tag;
  logic [23:0] refill_hashed_destination;
  logic [8:0]  refill_first_sge;
  logic [9:0]  refill_sge_count;
  logic [31:0] refill_end;
  logic [31:0] refill_end_next;
  logic        held_same;
  logic [7:0]  refill_data_clk;

  assign held_same = check_valid & check_decided & (check_status_held == STATUS_OK) & (check_context == refill_context);
  assign refill_end_next = held_same ? check_offset : ram_read_data[2][63:32];

  wde_clock_gate #(.COPIES(8)) refill_data_gate (
    .clk(clk),
    .enable(refill_state == REFILL_DATA),
    .test_enable(test_mode),
    .gated_clk(refill_data_clk)
  );

  always_ff @(posedge refill_data_clk[0]) begin
    refill_destination[23:0] <= ram_read_data[0][23:0];
  end

  always_ff @(posedge refill_data_clk[1]) begin
    refill_destination[47:24] <= ram_read_data[0][47:24];
  end

  always_ff @(posedge refill_data_clk[2]) begin
    refill_destination[63:48] <= ram_read_data[0][63:48];
  end

  always_ff @(posedge refill_data_clk[3]) begin
    refill_initiator_tag <= ram_read_data[1][15:0];
  end

  always_ff @(posedge refill_data_clk[4]) begin
    refill_first_sge <= ram_read_data[1][29:21];
    refill_sge_count <= ram_read_data[1][39:30];
  end

  always_ff @(posedge refill_data_clk[5]) begin
    refill_hashed_destination <= ram_read_data[1][63:40];
  end

  always_ff @(posedge refill_data_clk[6]) begin
    refill_end[15:0] <= refill_end_next[15:0];
  end

  always_ff @(posedge refill_data_clk[7]) begin
    refill_end[31:16] <= refill_end_next[31:16];
  end

  assign refill_grant.context_index = refill_context;
  assign refill_grant.transfer_tag = refill_transfer_tag;
  assign refill_grant.offset = refill_end - {8'd0, refill_length};
  assign refill_grant.length = refill_length;
  assign refill_grant.destination = refill_destination;
  assign refill_grant.initiator_tag = refill_initiator_tag;
  assign refill_grant.hashed_destination = refill_hashed_destination;
  assign refill_grant.first_sge = refill_first_sge;
  assign refill_grant.sge_count = refill_sge_count;

  assign grant_out = park_any ? park_grant[park_port] : check_grant;
  assign grant_valid = park_any | check_direct;

  assign grant_notice.port = park_any ? park_port : check_port;
  assign grant_notice.destination = grant_out.destination;
  assign grant_notice.link_reset = park_any & park_link_reset[park_port];
  assign grant_context = grant_out.context_index;
  assign grant_transfer_tag = grant_out.transfer_tag;
  assign grant_initiator_tag = grant_out.initiator_tag;
  assign grant_hashed_destination = grant_out.hashed_destination;
  assign grant_offset = grant_out.offset;
  assign grant_length = grant_out.length;
  assign grant_first_sge = grant_out.first_sge;
  assign grant_sge_count = grant_out.sge_count;

  // write-back of the next offset (cycle 4)
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= check_first & check_ok;
    end
  end

  logic [63:0] write_back_next;
  logic [2:0]  write_back_clk;

  assign write_back_next = {check_end[31:0], expected_length};

  wde_clock_gate #(.COPIES(3)) write_back_gate (
    .clk(clk),
    .enable(check_first & check_ok),
    .test_enable(test_mode),
    .gated_clk(write_back_clk)
  );

  always_ff @(posedge write_back_clk[0]) begin
    write_back_word[23:0] <= write_back_next[23:0];
  end

  always_ff @(posedge write_back_clk[1]) begin
    write_back_word[47:24] <= write_back_next[47:24];
  end

  always_ff @(posedge write_back_clk[2]) begin
    write_back_word[63:48] <= write_back_next[63:48];
    write_back_context <= check_context;
  end

  // error entries for the done queue
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= post_error | (error_valid & ~error_ready);
    end
  end

  done_t      error_next;
  logic [1:0] error_clk;

  assign error_next.status = check_status;
  assign error_next.port = check_port;
  assign error_next.context_index = check_context;
  assign error_next.transfer_tag = check_transfer_tag;

  wde_clock_gate #(.COPIES(2)) error_gate (
    .clk(clk),
    .enable(post_error),
    .test_enable(test_mode),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk[0]) begin
    error_entry[23:0] <= error_next[23:0];
  end

  always_ff @(posedge error_clk[1]) begin
    error_entry[30:24] <= error_next[30:24];
  end

  // window completion
  always_ff @(posedge clk) begin
    if (reset) begin
      window_context_done <= 1'b0;
      context_window_written <= 1'b0;
    end else begin
      window_context_done <= (take_window & window_context_write) | (address_valid & address_window);
      context_window_written <= take_window & window_context_write;
    end
  end

  // a window read returns through its own register, so it never waits for the check stage
  logic [191:0] window_read_next;
  logic [7:0]   window_read_clk;

  assign window_read_next = {check_word_next[2], check_word_next[1], check_word_next[0]};

  wde_clock_gate #(.COPIES(8)) window_read_gate (
    .clk(clk),
    .enable(address_valid & address_window),
    .test_enable(test_mode),
    .gated_clk(window_read_clk)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : window_read_store
    always_ff @(posedge window_read_clk[slice]) begin
      window_context_read_data[slice * 24 +: 24] <= window_read_next[slice * 24 +: 24];
    end
  end

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset & (reset_applied == 2'b01) & address_descriptor) begin
      assert (~check_valid | check_leave);
    end
  end

endmodule
