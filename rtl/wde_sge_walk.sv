module wde_sge_walk
  import wde_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,

  input  logic             grant_valid,
  input  grant_notice_t    grant_notice,
  input  logic [7:0]       grant_context,
  input  logic [15:0]      grant_transfer_tag,
  input  logic [15:0]      grant_initiator_tag,
  input  logic [23:0]      grant_hashed_destination,
  input  logic [31:0]      grant_offset,
  input  logic [23:0]      grant_length,
  input  logic [8:0]       grant_first_sge,
  input  logic [9:0]       grant_sge_count,
  output logic [7:0]       grant_space,

  output logic [7:0]       queue_head_valid,
  output logic [7:0][63:0] queue_head_destination,
  input  logic [7:0]       grant_retire,
  input  logic [7:0][1:0]  grant_failed,

  input  logic             context_window_written,
  input  logic             window_sge_valid,
  output logic             window_sge_ready,
  input  logic             window_sge_write,
  input  logic [8:0]       window_sge_index,
  input  logic [127:0]     window_sge_write_data,
  output logic             window_sge_done,
  output logic [127:0]     window_sge_read_data,

  input  logic [7:0]       slot_available,
  input  logic [7:0]       slots_empty,
  input  logic             tag_available,
  input  logic [7:0]       burst_space,
  input  logic [7:0]       address_free,

  output logic             plan_frame_start,
  output logic             plan_read_valid,
  output logic [2:0]       plan_read_port,
  output logic [63:0]      plan_read_address,
  output logic [10:0]      plan_read_length,
  output logic [9:0]       plan_read_position,
  output logic             plan_read_last,
  output logic             plan_frame_valid,
  output frame_t           plan_frame
);

  typedef struct packed {
    logic [63:0] destination;
    logic [23:0] hashed_destination;
    logic [15:0] initiator_tag;
    logic [15:0] transfer_tag;
    logic [7:0]  context_index;
    logic [31:0] offset;
    logic [23:0] length;
    logic [8:0]  first_sge;
    logic [9:0]  sge_count;
  } grant_t;

  typedef enum logic [1:0] {
    PHASE_GRANT,
    PHASE_FRAME,
    PHASE_READ
  } phase_t;

  typedef enum logic [3:0] {
    IDLE,
    DISPATCH,
    GRANT_LOAD,
    GRANT_CHECK,
    SEEK_ISSUE,
    SEEK_WAIT,
    SEEK_TEST,
    FRAME_BEGIN,
    SIZE,
    PICK,
    ADVANCE,
    EMIT,
    SETTLE,
    EMPTY
  } engine_t;

  // grant queues
  grant_t [7:0][1:0] grant_entry;
  logic [7:0]       grant_head;
  logic [7:0][1:0]  grant_count;
  logic [7:0][1:0]  grant_planned;
  logic [7:0]       grant_waiting;
  logic [7:0]       grant_push;
  logic             engine_position;
  grant_t           incoming;

  // walk position and progress of each port
  typedef struct packed {
    logic [7:0]  context_index;
    logic [31:0] offset;
    logic [8:0]  index;
    logic [9:0]  left;
    logic [63:0] address;
    logic [31:0] remaining;
    logic [23:0] grant_remaining;
    logic [10:0] frame_remaining;
    logic [10:0] frame_position;
  } walk_t;

  phase_t [7:0]     phase;
  logic [7:0]       position_valid;
  walk_t [7:0]      walk;
  walk_t            work;

  // engine
  engine_t          state;
  logic [2:0]       engine_port;
  logic             engine_entry;
  logic [2:0]       pick_last;
  logic [2:0]       pick_port;
  logic             pick_found;
  logic [7:0]       eligible;
  logic [31:0]      seek_target;
  logic             seek_for_read;
  logic             exhausted;
  logic [10:0]      read_size;
  logic [10:0]      held_frame_limit;
  logic [10:0]      held_sge_limit;
  logic [10:0]      held_page_limit;
  logic             held_last_frame;
  logic             read_frame_end;
  logic             read_sge_end;
  logic             read_grant_end;

  logic [23:0]      current_hashed;
  logic [15:0]      current_initiator_tag;
  logic [15:0]      current_transfer_tag;
  logic [7:0]       current_context;
  logic [31:0]      current_grant_offset;
  logic [23:0]      current_grant_length;
  logic [8:0]       current_first_sge;
  logic [9:0]       current_sge_count;
  logic             resume;
  engine_t          state_next;
  logic [7:0]       sizing_port;
  logic [7:0]       emitting_port;
  logic [7:0]       emptying_port;
  logic [7:0]       walk_load;

  logic [10:0]      limit_sge;
  logic [10:0]      limit_page;
  logic             frame_first;
  logic             sge_first;
  logic [10:0]      size;
  logic [12:0]      page_sum;
  logic [31:0]      sge_length;
  logic             sge_found;
  logic             emit_go;
  logic             emit_last;
  logic             grant_finished;
  logic             current_failed;
  engine_t          failed_next;

  // SGE store
  logic             engine_read;
  logic             window_access;
  logic             ram_enable_bank0;
  logic             ram_enable_bank1;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [3:0][63:0] ram_read_data;
  logic             capture_pending;
  logic             capture_bank;
  logic             window_read_pending;
  logic             window_write_pending;
  logic [127:0]     sge_data;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      grant_push[port] = grant_valid & (grant_notice.port == 3'(port));
    end
  end

  assign incoming.destination = grant_notice.destination;
  assign incoming.hashed_destination = grant_hashed_destination;
  assign incoming.initiator_tag = grant_initiator_tag;
  assign incoming.transfer_tag = grant_transfer_tag;
  assign incoming.context_index = grant_context;
  assign incoming.offset = grant_offset;
  assign incoming.length = grant_length;
  assign incoming.first_sge = grant_first_sge;
  assign incoming.sge_count = grant_sge_count;

  // oldest grant in entry 0, ring index kept by grant_head
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_head <= '0;
      grant_count <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        grant_head[port] <= grant_head[port] ^ grant_retire[port];
        grant_count[port] <= grant_count[port] + 2'(grant_push[port]) - 2'(grant_retire[port]);
      end
    end
  end

  // queue entries
  localparam int GRANT_WIDTH = $bits(grant_t);
  localparam int GRANT_SLICES = (GRANT_WIDTH + 23) / 24;

  for (genvar p = 0; p < 8; p++) begin : grant_store
    logic                    head_load;
    logic                    tail_load;
    grant_t                  head_next;
    logic [GRANT_SLICES-1:0] head_clk;
    logic [GRANT_SLICES-1:0] tail_clk;

    assign head_load = grant_push[p] & (grant_count[p] == 2'd0 | (grant_retire[p] & grant_count[p] == 2'd1));
    assign tail_load = grant_push[p] & (grant_count[p] == 2'd1) & ~grant_retire[p];
    assign head_next = head_load ? incoming : grant_entry[p][1];

    wde_clock_gate #(.COPIES(GRANT_SLICES)) head_gate (
      .clk(clk),
      .enable(head_load | grant_retire[p]),
      .test_enable(test_mode),
      .gated_clk(head_clk)
    );

    wde_clock_gate #(.COPIES(GRANT_SLICES)) tail_gate (
      .clk(clk),
      .enable(tail_load),
      .test_enable(test_mode),
      .gated_clk(tail_clk)
    );

    for (genvar slice = 0; slice < GRANT_SLICES; slice++) begin : grant_slice
      localparam int LOW = slice * 24;
      localparam int WIDTH = (slice == GRANT_SLICES - 1) ? GRANT_WIDTH - LOW : 24;

      always_ff @(posedge head_clk[slice]) begin
        grant_entry[p][0][LOW +: WIDTH] <= head_next[LOW +: WIDTH];
      end

      always_ff @(posedge tail_clk[slice]) begin
        grant_entry[p][1][LOW +: WIDTH] <= incoming[LOW +: WIDTH];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      grant_space[port] = ~grant_count[port][1];
      grant_waiting[port] = grant_planned[port] != grant_count[port];
      queue_head_valid[port] = grant_count[port] != 2'd0;
      queue_head_destination[port] = grant_entry[port][0].destination;
    end
  end

  // round robin over ports that can make progress
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (phase[port] == PHASE_READ) begin
        eligible[port] = grant_waiting[port] & burst_space[port];
      end else begin
        eligible[port] = grant_waiting[port] & slot_available[port];
      end
    end
    pick_found = 1'b0;
    pick_port = pick_last;
    for (int step = 1; step <= 8; step++) begin
      if (~pick_found & eligible[pick_last + 3'(step)]) begin
        pick_found = 1'b1;
        pick_port = pick_last + 3'(step);
      end
    end
  end

  // entries move down when the head retires, the ring index does not
  assign engine_position = engine_entry ^ grant_head[engine_port];
  assign current_hashed = grant_entry[engine_port][engine_position].hashed_destination;
  assign current_initiator_tag = grant_entry[engine_port][engine_position].initiator_tag;
  assign current_transfer_tag = grant_entry[engine_port][engine_position].transfer_tag;
  assign current_context = grant_entry[engine_port][engine_position].context_index;
  assign current_grant_offset = grant_entry[engine_port][engine_position].offset;
  assign current_grant_length = grant_entry[engine_port][engine_position].length;
  assign current_first_sge = grant_entry[engine_port][engine_position].first_sge;
  assign current_sge_count = grant_entry[engine_port][engine_position].sge_count;

  // A grant that has failed gets no further frame. Its length-0 frame waits until the
  // port holds no slot, so that every frame planned before it has been discarded.
  assign current_failed = grant_failed[engine_port][engine_entry];
  assign failed_next = slots_empty[engine_port] ? EMPTY : IDLE;

  // read size limits of frame, SGE and 4 KB page, 2047 meaning none
  assign limit_sge = (work.remaining[31:11] != 21'd0) ? 11'h7ff : work.remaining[10:0];
  assign limit_page = (work.address[11:10] == 2'b11) ? 11'd1024 - {1'b0, work.address[9:0]} : 11'h7ff;
  assign frame_first = (held_frame_limit <= held_sge_limit) & (held_frame_limit <= held_page_limit);
  assign sge_first = (held_sge_limit <= held_frame_limit) & (held_sge_limit <= held_page_limit);
  assign size = frame_first ? held_frame_limit : ((held_sge_limit <= held_page_limit) ? held_sge_limit : held_page_limit);
  assign page_sum = {1'b0, work.address[11:0]} + {2'b00, read_size};

  assign sge_length = sge_data[95:64];
  assign sge_found = sge_length > seek_target;

  assign engine_read = (state == SEEK_ISSUE) & (work.left != 10'd0);
  assign emit_go = (state == EMIT) & address_free[engine_port];
  assign emit_last = read_frame_end | exhausted;
  assign grant_finished = read_grant_end | exhausted;

  // engine next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pick_found & ~plan_frame_valid & ~plan_read_valid & ~plan_frame_start) begin
          state_next = DISPATCH;
        end
      end
      DISPATCH: begin
        case (phase[engine_port])
          PHASE_GRANT: state_next = current_failed ? failed_next : GRANT_LOAD;
          PHASE_FRAME: state_next = current_failed ? failed_next : FRAME_BEGIN;
          default: state_next = SIZE;
        endcase
      end
      GRANT_LOAD: begin
        state_next = GRANT_CHECK;
      end
      GRANT_CHECK: begin
        state_next = (resume & (work.remaining != 32'd0)) ? FRAME_BEGIN : SEEK_ISSUE;
      end
      SEEK_ISSUE: begin
        if (work.left != 10'd0) begin
          state_next = SEEK_WAIT;
        end else begin
          state_next = seek_for_read ? EMIT : EMPTY;
        end
      end
      SEEK_WAIT: begin
        state_next = SEEK_TEST;
      end
      SEEK_TEST: begin
        if (~sge_found) begin
          state_next = SEEK_ISSUE;
        end else begin
          state_next = seek_for_read ? EMIT : FRAME_BEGIN;
        end
      end
      FRAME_BEGIN: begin
        state_next = SIZE;
      end
      SIZE: begin
        state_next = burst_space[engine_port] ? PICK : IDLE;
      end
      PICK: begin
        state_next = ADVANCE;
      end
      ADVANCE: begin
        state_next = (read_sge_end & ~read_grant_end) ? SEEK_ISSUE : EMIT;
      end
      EMIT: begin
        if (emit_go) begin
          state_next = emit_last ? IDLE : SETTLE;
        end
      end
      SETTLE: begin
        state_next = SIZE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    // a grant that fails while its first byte is sought gets no frame
    if (current_failed & ((state == GRANT_CHECK) | (((state == SEEK_ISSUE) | (state == SEEK_TEST)) & ~seek_for_read))) begin
      state_next = EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pick_last <= 3'd7;
    end else begin
      state <= state_next;
      if ((state == IDLE) & pick_found & ~plan_frame_valid & ~plan_read_valid & ~plan_frame_start) begin
        pick_last <= pick_port;
      end
    end
  end

  // The walk gates are enabled from flops loaded a cycle ahead from the next state, which keeps
  // the engine's state decode away from the gate latches. SIZE, EMIT and EMPTY are never entered
  // from IDLE, so engine_port does not change on the edge into them.
  always_ff @(posedge clk) begin
    if (reset) begin
      sizing_port <= '0;
      emitting_port <= '0;
      emptying_port <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        sizing_port[port] <= (state_next == SIZE) & (engine_port == 3'(port));
        emitting_port[port] <= (state_next == EMIT) & (engine_port == 3'(port));
        emptying_port[port] <= (state_next == EMPTY) & (engine_port == 3'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      engine_port <= pick_port;
      engine_entry <= grant_head[pick_port] ^ grant_planned[pick_port][0];
    end
    if (state == GRANT_LOAD) begin
      resume <= position_valid[engine_port] & (work.context_index == current_context) & (work.offset == current_grant_offset);
    end
    if (state == GRANT_CHECK) begin
      seek_target <= resume ? 32'd0 : current_grant_offset;
      seek_for_read <= 1'b0;
    end
    if ((state == SEEK_TEST) & ~sge_found) begin
      seek_target <= seek_target - sge_length;
    end
    if (state == ADVANCE) begin
      seek_target <= 32'd0;
      seek_for_read <= 1'b1;
      exhausted <= 1'b0;
    end
    if ((state == SEEK_ISSUE) & (work.left == 10'd0)) begin
      exhausted <= 1'b1;
    end
  end

  // read size limits
  logic [1:0] size_clk;
  logic       pick_clk;

  wde_clock_gate #(.COPIES(2)) size_gate (
    .clk(clk),
    .enable(state == SIZE),
    .test_enable(test_mode),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk[0]) begin
    held_frame_limit <= work.frame_remaining;
    held_sge_limit <= limit_sge;
  end

  always_ff @(posedge size_clk[1]) begin
    held_page_limit <= limit_page;
    held_last_frame <= work.grant_remaining == {13'd0, work.frame_remaining};
  end

  wde_clock_gate pick_gate (
    .clk(clk),
    .enable(state == PICK),
    .test_enable(test_mode),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    read_size <= size;
    read_frame_end <= frame_first;
    read_sge_end <= sge_first;
    read_grant_end <= frame_first & held_last_frame;
  end

  // planned grants and port phases
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_planned <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if ((engine_port == 3'(port)) & ((state == EMPTY) | (emit_go & emit_last & grant_finished))) begin
          grant_planned[port] <= grant_planned[port] + 2'd1 - 2'(grant_retire[port]);
        end else begin
          grant_planned[port] <= grant_planned[port] - 2'(grant_retire[port]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= {8{PHASE_GRANT}};
      position_valid <= '0;
    end else begin
      if (state == FRAME_BEGIN) begin
        phase[engine_port] <= PHASE_READ;
      end
      if (state == EMPTY) begin
        phase[engine_port] <= PHASE_GRANT;
      end
      if (emit_go & emit_last) begin
        phase[engine_port] <= grant_finished ? PHASE_GRANT : PHASE_FRAME;
      end
      if (state == GRANT_CHECK) begin
        position_valid[engine_port] <= 1'b1;
      end
      if (context_window_written | (window_access & window_sge_write)) begin
        position_valid <= '0;
      end
    end
  end

  // the engine works on its own copy of the port's walk and puts it back when it leaves. The
  // copy keeps its multiplexers, because the seek compare reaches it on the engine's worst path.
  always_ff @(posedge clk) begin
    case (state)
      DISPATCH: begin
        work <= walk[engine_port];
      end
      GRANT_CHECK: begin
        work.grant_remaining <= current_grant_length;
        if (~resume) begin
          work.context_index <= current_context;
          work.offset <= current_grant_offset;
          work.index <= current_first_sge;
          work.left <= current_sge_count;
          work.remaining <= 32'd0;
        end
      end
      SEEK_TEST: begin
        if (sge_found) begin
          work.address <= sge_data[63:0] + {32'd0, seek_target};
          work.remaining <= sge_length - seek_target;
        end else begin
          work.index <= work.index + 9'd1;
          work.left <= work.left - 10'd1;
        end
      end
      FRAME_BEGIN: begin
        work.frame_remaining <= (work.grant_remaining[23:10] != 14'd0) ? 11'd1024 : {1'b0, work.grant_remaining[9:0]};
        work.frame_position <= 11'd0;
      end
      ADVANCE: begin
        work.address <= {work.address[63:12] + {51'd0, page_sum[12]}, page_sum[11:0]};
        work.remaining <= work.remaining - {21'd0, read_size};
        work.offset <= work.offset + {21'd0, read_size};
        work.grant_remaining <= work.grant_remaining - {13'd0, read_size};
        work.frame_remaining <= work.frame_remaining - read_size;
        work.frame_position <= work.frame_position + read_size;
        if (read_sge_end) begin
          work.index <= work.index + 9'd1;
          work.left <= work.left - 10'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // walks, put back when the engine leaves a port
  localparam int WALK_WIDTH = $bits(walk_t);
  localparam int WALK_SLICES = (WALK_WIDTH + 23) / 24;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      walk_load[port] = (sizing_port[port] & ~burst_space[port]) | (emitting_port[port] & emit_last & address_free[port]) | emptying_port[port];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : walk_store
    logic [WALK_SLICES-1:0] walk_clk;

    wde_clock_gate #(.COPIES(WALK_SLICES)) walk_gate (
      .clk(clk),
      .enable(walk_load[p]),
      .test_enable(test_mode),
      .gated_clk(walk_clk)
    );

    for (genvar slice = 0; slice < WALK_SLICES; slice++) begin : walk_slice
      localparam int LOW = slice * 24;
      localparam int WIDTH = (slice == WALK_SLICES - 1) ? WALK_WIDTH - LOW : 24;

      always_ff @(posedge walk_clk[slice]) begin
        walk[p][LOW +: WIDTH] <= work[LOW +: WIDTH];
      end
    end
  end

  // planner outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_frame_start <= 1'b0;
      plan_read_valid <= 1'b0;
      plan_frame_valid <= 1'b0;
    end else begin
      plan_frame_start <= state == FRAME_BEGIN;
      plan_read_valid <= emit_go;
      plan_frame_valid <= (state == EMPTY) | (emit_go & emit_last);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      plan_read_port <= pick_port;
    end
    if (state == EMIT) begin
      plan_read_last <= emit_last;
    end
  end

  // read outputs
  logic [3:0] read_clk;

  wde_clock_gate #(.COPIES(4)) read_gate (
    .clk(clk),
    .enable(state == ADVANCE),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk[0]) begin
    plan_read_address[23:0] <= work.address[23:0];
  end

  always_ff @(posedge read_clk[1]) begin
    plan_read_address[47:24] <= work.address[47:24];
  end

  always_ff @(posedge read_clk[2]) begin
    plan_read_address[63:48] <= work.address[63:48];
  end

  always_ff @(posedge read_clk[3]) begin
    plan_read_length <= read_size;
    plan_read_position <= work.frame_position[9:0];
  end

  // frame output
  localparam int FRAME_WIDTH = $bits(frame_t);
  localparam int FRAME_SLICES = (FRAME_WIDTH + 23) / 24;

  frame_t                  frame_next;
  logic [FRAME_SLICES-1:0] frame_clk;

  always_comb begin
    frame_next.port = engine_port;
    frame_next.slot = 3'd0;
    frame_next.grant_entry = engine_entry;
    frame_next.tag = current_initiator_tag;
    frame_next.transfer_tag = current_transfer_tag;
    frame_next.hashed_destination = current_hashed;
    frame_next.context_index = current_context;
    if (state == EMPTY) begin
      frame_next.last_of_grant = 1'b1;
      frame_next.status = STATUS_SGL_SHORT;
      frame_next.length = 11'd0;
      frame_next.offset = current_grant_offset;
    end else begin
      frame_next.last_of_grant = grant_finished;
      frame_next.status = exhausted ? STATUS_SGL_SHORT : STATUS_OK;
      frame_next.length = work.frame_position;
      frame_next.offset = work.offset - {21'd0, work.frame_position};
    end
  end

  wde_clock_gate #(.COPIES(FRAME_SLICES)) frame_gate (
    .clk(clk),
    .enable((state == EMIT) | (state == EMPTY)),
    .test_enable(test_mode),
    .gated_clk(frame_clk)
  );

  for (genvar slice = 0; slice < FRAME_SLICES; slice++) begin : frame_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (slice == FRAME_SLICES - 1) ? FRAME_WIDTH - LOW : 24;

    always_ff @(posedge frame_clk[slice]) begin
      plan_frame[LOW +: WIDTH] <= frame_next[LOW +: WIDTH];
    end
  end

  // SGE store, entry i in bank i[0] at row i[8:1]
  assign window_sge_ready = window_sge_valid & (state != SEEK_ISSUE);
  assign window_access = window_sge_ready;
  assign ram_write = window_access & window_sge_write;
  assign ram_address = window_access ? window_sge_index[8:1] : work.index[8:1];
  assign ram_enable_bank0 = window_access ? ~window_sge_index[0] : engine_read & ~work.index[0];
  assign ram_enable_bank1 = window_access ? window_sge_index[0] : engine_read & work.index[0];

  for (genvar ram = 0; ram < 4; ram++) begin : store
    wde_sram_256x64 sge_ram (
      .clk(clk),
      .test_mode(test_mode),
      .enable(ram / 2 == 0 ? ram_enable_bank0 : ram_enable_bank1),
      .write_enable(ram_write),
      .address(ram_address),
      .write_data(window_sge_write_data[64*(ram%2) +: 64]),
      .read_data(ram_read_data[ram])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_pending <= 1'b0;
      window_read_pending <= 1'b0;
      window_write_pending <= 1'b0;
      window_sge_done <= 1'b0;
    end else begin
      capture_pending <= engine_read | (window_access & ~window_sge_write);
      window_read_pending <= window_access & ~window_sge_write;
      window_write_pending <= ram_write;
      window_sge_done <= window_read_pending | window_write_pending;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= window_access ? window_sge_index[0] : work.index[0];
  end

  localparam int CAPTURE_SLICES = (128 + 23) / 24;

  logic [127:0]              capture_data;
  logic [CAPTURE_SLICES-1:0] capture_clk;

  assign capture_data = capture_bank ? {ram_read_data[3], ram_read_data[2]} : {ram_read_data[1], ram_read_data[0]};

  wde_clock_gate #(.COPIES(CAPTURE_SLICES)) capture_gate (
    .clk(clk),
    .enable(capture_pending),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  for (genvar slice = 0; slice < CAPTURE_SLICES; slice++) begin : capture_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (slice == CAPTURE_SLICES - 1) ? 128 - LOW : 24;

    always_ff @(posedge capture_clk[slice]) begin
      sge_data[LOW +: WIDTH] <= capture_data[LOW +: WIDTH];
    end
  end

  assign window_sge_read_data = sge_data;

endmodule
