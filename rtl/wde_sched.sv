module wde_sched
  import wde_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,

  input  logic                        grant_valid,
  input  grant_notice_t               grant_notice,
  input  logic [NUM_PORTS-1:0]        queue_head_valid,
  input  logic [NUM_PORTS-1:0][63:0]  queue_head_destination,
  output logic [NUM_PORTS-1:0]        grant_retire,
  output logic [NUM_PORTS-1:0][GRANTS_PER_PORT-1:0] grant_failed,

  input  logic                        frame_valid,
  // the header fields of a frame go to the builders
  // verilator lint_off UNUSEDSIGNAL
  input  frame_t                      frame,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        buffered_valid,
  input  logic [2:0]                  buffered_port,
  input  logic [2:0]                  buffered_slot,
  input  logic                        buffered_error,
  output logic [NUM_PORTS-1:0]        slot_release,

  output logic                        done_valid,
  output done_t                       done_entry,
  input  logic                        done_ready,

  output logic [NUM_PORTS-1:0]        port_connected,
  output logic [NUM_PORTS-1:0]        port_link_reset,
  output logic [NUM_PORTS-1:0]        link_reset_active,
  input  logic                        link_reset_seen,

  input  logic [NUM_PORTS-1:0]        link_flush_ack,
  input  logic [NUM_PORTS-1:0]        link_connected,
  input  logic [NUM_PORTS-1:0]        link_open_ack,
  input  logic [NUM_PORTS-1:0]        link_open_rejected,
  input  logic [NUM_PORTS-1:0][7:0]   link_credit_gray,
  input  logic [NUM_PORTS-1:0][2:0]   link_frame_end_gray,
  output logic [NUM_PORTS-1:0]        flush_request,
  output logic [NUM_PORTS-1:0]        open_request,
  output logic [NUM_PORTS-1:0]        close_request,
  output logic [NUM_PORTS-1:0][63:0]  open_destination,

  output logic [NUM_PORTS-1:0]        builder_hold,
  output logic [NUM_PORTS-1:0]        builder_clear,
  output logic [NUM_PORTS-1:0]        issue_valid,
  output logic [2:0]                  issue_slot,
  output logic                        issue_entry,
  output logic                        issue_last,
  output logic [NUM_PORTS-1:0]        header_load,
  output logic [NUM_PORTS-1:0]        length_load,
  input  logic [NUM_PORTS-1:0]        builder_slot_done,
  input  logic [NUM_PORTS-1:0]        builder_frame_done,
  input  logic [NUM_PORTS-1:0][2:0]   frames_taken
);

  localparam logic [2:0] LINK_WAIT_IDLE = 3'd0;
  localparam logic [2:0] LINK_REQUEST = 3'd1;
  localparam logic [2:0] LINK_CLEAR = 3'd2;
  localparam logic [2:0] LINK_SETTLE = 3'd3;
  localparam logic [2:0] LINK_RELEASE = 3'd4;
  localparam logic [2:0] LINK_RUN = 3'd5;

  localparam logic [1:0] CONNECTION_CLOSED = 2'd0;
  localparam logic [1:0] CONNECTION_OPENING = 2'd1;
  localparam logic [1:0] CONNECTION_OPEN = 2'd2;
  localparam logic [1:0] CONNECTION_CLOSING = 2'd3;

  localparam int SLICE_WIDTH = 24;
  localparam int DESTINATION_SLICES = (64 + SLICE_WIDTH - 1) / SLICE_WIDTH;

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [NUM_PORTS-1:0]       issue_request;
  logic [NUM_PORTS-1:0]       issue_grant;
  logic [NUM_PORTS-1:0][2:0]  work_slot;
  logic [NUM_PORTS-1:0]       work_entry;
  logic [NUM_PORTS-1:0]       work_last;
  logic [NUM_PORTS-1:0]       first_frame;
  logic [NUM_PORTS-1:0]       last_frame;
  logic [NUM_PORTS-1:0]       done_pending;
  logic [NUM_PORTS-1:0]       done_take;
  logic [NUM_PORTS-1:0][3:0]  finished_status;
  logic [NUM_PORTS-1:0][7:0]  finished_context;
  logic [NUM_PORTS-1:0][15:0] finished_transfer_tag;

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : port
    logic [2:0]  link_state;
    logic [2:0]  link_state_next;
    logic [1:0]  connection_state;
    logic        from_link_reset;
    logic        leave_run;
    logic [7:0]  credit_used;
    logic [7:0]  credit_used_gray;
    logic [1:0]  grant_count;
    logic        head_entry;
    logic [1:0]  head_settle;
    logic [GRANTS_PER_PORT-1:0]       entry_loaded;
    logic [GRANTS_PER_PORT-1:0]       entry_empty;
    logic [GRANTS_PER_PORT-1:0][3:0]  entry_status;
    logic [GRANTS_PER_PORT-1:0][3:0]  entry_frame_status;
    logic [GRANTS_PER_PORT-1:0][7:0]  entry_context;
    logic [GRANTS_PER_PORT-1:0][15:0] entry_transfer_tag;
    logic [SLOTS_PER_PORT-1:0]  slot_planned;
    logic [SLOTS_PER_PORT-1:0]  slot_buffered;
    logic [SLOTS_PER_PORT-1:0]  slot_error;
    logic [SLOTS_PER_PORT-1:0]  slot_flagged;
    logic [SLOTS_PER_PORT-1:0]  slot_last;
    logic [SLOTS_PER_PORT-1:0]  slot_entry;
    logic [2:0]  current_slot;
    logic        current_entry;
    logic        builder_busy;
    logic        slot_held;
    logic [2:0]  frames_issued;
    logic        last_pending;
    logic [2:0]  last_pointer;
    logic        done_flag;
    logic        unsent;
    logic [1:0]  finished_count;
    logic        finished_write;
    logic        finished_read;
    logic [1:0]  finished_waiting;
    logic [1:0][3:0]  status_stored;
    logic [7:0]  context_stored [2];
    logic [15:0] transfer_tag_stored [2];
    logic        dropping_frames;
    logic [7:0]  credit_held;
    logic [1:0]  closed_count;
    logic        connection_failed;
    logic        open_rejected;

    logic [14:0] status_sync;
    logic        flush_ack_view;
    logic        connected_view;
    logic        ack_view;
    logic        rejected_view;
    logic [7:0]  credit_gray_view;
    logic [7:0]  credit_received;
    logic [2:0]  end_gray_view;

    logic        my_grant;
    logic        my_frame;
    logic        my_buffered;
    logic        push_entry;
    logic        head_valid;
    logic        head_fresh;
    logic        head_same;
    logic        head_active;
    logic        keep_open;
    logic [2:0]  frames_in_fifo;
    logic        fifo_idle;
    logic        credit_available;
    logic        slot_ready;
    logic        grant_current;
    logic        frame_bad;
    logic        discard;
    logic        empty_finish;
    logic        taken_finish;
    logic        reset_finish;
    logic        retire;
    logic        head_ended;
    logic [3:0]  discard_status;
    logic        open_allowed;
    logic        fast_open;
    logic        normal_open;
    logic        close_now;
    logic        slot_done_seen;
    logic        frame_done_seen;

    // link half status
    wde_sync #(.WIDTH(15)) status_crossing (
      .clk(clk),
      .data_in({link_frame_end_gray[p], link_credit_gray[p], link_open_rejected[p], link_open_ack[p], link_connected[p],
                link_flush_ack[p]}),
      .data_out(status_sync)
    );

    assign flush_ack_view = status_sync[0];
    assign connected_view = status_sync[1];
    assign ack_view = status_sync[2];
    assign rejected_view = status_sync[3];
    assign credit_gray_view = status_sync[11:4];
    assign end_gray_view = status_sync[14:12];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        credit_received[i] = ^(credit_gray_view >> i);
      end
    end

    // events for this port
    assign my_grant = grant_valid && (grant_notice.port == 3'(p));
    assign my_frame = frame_valid && (frame.port == 3'(p));
    assign my_buffered = buffered_valid && (buffered_port == 3'(p));
    assign push_entry = head_entry ^ grant_count[0];
    assign first_frame[p] = my_frame && !entry_loaded[frame.grant_entry];
    assign last_frame[p] = my_frame && frame.last_of_grant && (frame.length != 11'd0);

    // head grant
    assign head_valid = grant_count != 2'd0;
    assign head_fresh = head_settle == 2'd0;
    assign head_same = queue_head_destination[p] == open_destination[p];
    assign head_active = head_valid && !done_flag && (entry_status[head_entry] == STATUS_OK) && !entry_empty[head_entry];
    assign keep_open = head_active && head_fresh && head_same;
    assign frames_in_fifo = frames_issued - frames_taken[p];
    assign fifo_idle = frames_in_fifo == 3'd0;
    assign credit_available = credit_gray_view != credit_used_gray;

    // oldest slot of the head grant
    assign current_slot = work_slot[p];
    assign current_entry = work_entry[p];
    assign work_last[p] = slot_last[current_slot];
    assign slot_ready = slot_planned[current_slot] && slot_buffered[current_slot]
                        && (slot_entry[current_slot] == current_entry);
    assign grant_current = head_valid && (current_entry == head_entry) && !done_flag;
    assign frame_bad = (entry_status[current_entry] != STATUS_OK) || slot_error[current_slot] || slot_flagged[current_slot];
    assign discard = grant_current && !entry_empty[current_entry] && slot_ready && frame_bad && !builder_busy;
    assign empty_finish = grant_current && entry_empty[current_entry];
    assign taken_finish = last_pending && (link_state == LINK_RUN) && (frames_taken[p] == last_pointer);
    assign reset_finish = last_pending && leave_run;

    always_comb begin
      if (entry_status[current_entry] != STATUS_OK) begin
        discard_status = entry_status[current_entry];
      end else if (slot_error[current_slot]) begin
        discard_status = STATUS_HOST_ERROR;
      end else begin
        discard_status = entry_frame_status[current_entry];
      end
    end

    assign issue_request[p] = grant_current && !entry_empty[current_entry] && slot_ready && !frame_bad
                              && (link_state == LINK_RUN) && !link_reset_seen
                              && (connection_state == CONNECTION_OPEN) && connected_view
                              && keep_open && credit_available && !builder_busy && (frames_in_fifo != 3'd4);

    // connection decisions
    assign open_allowed = (link_state == LINK_RUN) && (connection_state == CONNECTION_CLOSED)
                          && (closed_count == 2'd3) && !ack_view && !connected_view;
    assign fast_open = open_allowed && !dropping_frames && my_grant && !grant_notice.link_reset && !head_valid && fifo_idle && !builder_busy;
    assign normal_open = open_allowed && !dropping_frames && (!fifo_idle || (head_active && head_fresh));
    assign close_now = fifo_idle && !builder_busy && head_fresh && !done_flag && !keep_open;

    // pulses from the builder count only while the link half runs
    assign slot_done_seen = builder_slot_done[p] && (link_state == LINK_RUN);
    assign frame_done_seen = builder_frame_done[p] && (link_state == LINK_RUN);

    // flush handshake with the link half
    always_comb begin
      link_state_next = link_state;
      case (link_state)
        LINK_WAIT_IDLE: begin
          if (!flush_ack_view) begin
            link_state_next = LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (flush_ack_view) begin
            link_state_next = LINK_CLEAR;
          end
        end
        LINK_CLEAR: begin
          link_state_next = LINK_SETTLE;
        end
        LINK_SETTLE: begin
          link_state_next = LINK_RELEASE;
        end
        LINK_RELEASE: begin
          if (!flush_ack_view) begin
            link_state_next = LINK_RUN;
          end
        end
        default: begin
          link_state_next = LINK_RUN;
        end
      endcase
      if (link_reset_seen && (link_state != LINK_WAIT_IDLE) && (link_state != LINK_REQUEST)) begin
        link_state_next = LINK_WAIT_IDLE;
      end
    end

    assign leave_run = link_reset_seen && (link_state == LINK_RUN);

    always_ff @(posedge clk) begin
      if (reset) begin
        link_state <= LINK_WAIT_IDLE;
        from_link_reset <= 1'b0;
        flush_request[p] <= 1'b0;
        builder_clear[p] <= 1'b0;
        builder_hold[p] <= 1'b1;
        link_reset_active[p] <= 1'b0;
      end else begin
        link_state <= link_state_next;
        if (link_reset_seen) begin
          from_link_reset <= 1'b1;
        end else if (link_state_next == LINK_RUN) begin
          from_link_reset <= 1'b0;
        end
        flush_request[p] <= (link_state_next == LINK_REQUEST) || (link_state_next == LINK_CLEAR)
                            || (link_state_next == LINK_SETTLE);
        builder_clear[p] <= link_state_next == LINK_CLEAR;
        builder_hold[p] <= link_state_next != LINK_RUN;
        link_reset_active[p] <= link_reset_seen || (from_link_reset && (link_state_next != LINK_RUN));
      end
    end

    // connection
    always_ff @(posedge clk) begin
      if (reset) begin
        connection_state <= CONNECTION_CLOSED;
        open_request[p] <= 1'b0;
        close_request[p] <= 1'b0;
        port_connected[p] <= 1'b0;
      end else begin
        port_connected[p] <= (connection_state == CONNECTION_OPEN) || (connection_state == CONNECTION_CLOSING);
        if (link_reset_seen) begin
          connection_state <= CONNECTION_CLOSED;
          open_request[p] <= 1'b0;
          close_request[p] <= 1'b0;
        end else begin
          case (connection_state)
            CONNECTION_CLOSED: begin
              if (fast_open || normal_open) begin
                connection_state <= CONNECTION_OPENING;
                open_request[p] <= 1'b1;
              end
            end
            CONNECTION_OPENING: begin
              if (ack_view) begin
                open_request[p] <= 1'b0;
                connection_state <= rejected_view ? CONNECTION_CLOSED : CONNECTION_OPEN;
              end
            end
            CONNECTION_OPEN: begin
              if (!connected_view) begin
                connection_state <= CONNECTION_CLOSED;
              end else if (close_now) begin
                connection_state <= CONNECTION_CLOSING;
                close_request[p] <= 1'b1;
              end
            end
            default: begin
              if (!connected_view) begin
                connection_state <= CONNECTION_CLOSED;
                close_request[p] <= 1'b0;
              end
            end
          endcase
        end
      end
    end

    // frames still in the fifo go back to their own destination after a lost connection
    logic [63:0]                   destination;
    logic [63:0]                   destination_next;
    logic [DESTINATION_SLICES-1:0] destination_clk;

    assign destination_next = fast_open ? grant_notice.destination : queue_head_destination[p];

    wde_clock_gate #(.COPIES(DESTINATION_SLICES)) destination_gate (
      .clk(clk),
      .enable((connection_state == CONNECTION_CLOSED) && (fast_open || (normal_open && fifo_idle))),
      .test_enable(test_mode),
      .gated_clk(destination_clk)
    );

    for (genvar slice = 0; slice < DESTINATION_SLICES; slice++) begin : destination_slice
      localparam int LOW = slice * SLICE_WIDTH;
      localparam int SIZE = (64 - LOW < SLICE_WIDTH) ? 64 - LOW : SLICE_WIDTH;

      always_ff @(posedge destination_clk[slice]) begin
        destination[LOW +: SIZE] <= destination_next[LOW +: SIZE];
      end
    end

    assign open_destination[p] = destination;

    // credit restarts while no connection is open, less the frames that wait in the fifo
    // for the next connection, so the count never runs ahead of the link layer. An OPEN
    // goes out only after three closed cycles, when the counts seen here have settled.
    always_ff @(posedge clk) begin
      credit_held <= credit_received + 8'(frames_in_fifo);
    end

    always_ff @(posedge clk) begin
      if (reset || (connection_state != CONNECTION_CLOSED)) begin
        closed_count <= 2'd0;
      end else if (closed_count != 2'd3) begin
        closed_count <= closed_count + 2'd1;
      end
    end

    // no gate here, because issue_grant comes out of the arbiter too late for a gate's enable
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_used <= 8'd0;
        credit_used_gray <= 8'd0;
      end else if (connection_state == CONNECTION_CLOSED) begin
        credit_used <= credit_held;
        credit_used_gray <= gray8(credit_held);
      end else if (issue_grant[p]) begin
        credit_used <= credit_used + 8'd1;
        credit_used_gray <= gray8(credit_used + 8'd1);
      end
    end

    // grant queue mirror
    always_ff @(posedge clk) begin
      if (reset) begin
        grant_count <= 2'd0;
        head_entry <= 1'b0;
        head_settle <= 2'd0;
        entry_loaded <= '0;
        entry_empty <= '0;
        grant_retire[p] <= 1'b0;
      end else begin
        grant_retire[p] <= retire;
        grant_count <= grant_count + 2'(my_grant) - 2'(retire);
        if (retire) begin
          head_entry <= !head_entry;
        end
        if (retire || (my_grant && !head_valid)) begin
          head_settle <= 2'd3;
        end else if (head_settle != 2'd0) begin
          head_settle <= head_settle - 2'd1;
        end
        if (my_grant) begin
          entry_loaded[push_entry] <= 1'b0;
          entry_empty[push_entry] <= 1'b0;
        end
        if (my_frame) begin
          entry_loaded[frame.grant_entry] <= 1'b1;
          if (frame.length == 11'd0) begin
            entry_empty[frame.grant_entry] <= 1'b1;
          end
        end
      end
    end

    // a rejected OPEN or a link reset outranks a frame's failure, and otherwise the first
    // failure of a grant is the one reported
    assign connection_failed = (entry_status[head_entry] == STATUS_OPEN_REJECTED)
                               || (entry_status[head_entry] == STATUS_LINK_RESET);

    assign open_rejected = (connection_state == CONNECTION_OPENING) && ack_view && rejected_view && !link_reset_seen
                           && head_valid && head_fresh && head_same && !done_flag && !connection_failed;

    // grant entries, each behind its own gates
    for (genvar e = 0; e < GRANTS_PER_PORT; e++) begin : entry
      logic header_write;
      logic header_clk;
      logic frame_status_write;
      logic frame_status_clk;
      logic status_push;
      logic status_discard;
      logic status_empty;
      logic status_rejected;
      logic status_link_reset;

      assign header_write = my_frame && (frame.grant_entry == 1'(e)) && !entry_loaded[e];
      assign frame_status_write = my_frame && (frame.grant_entry == 1'(e)) && (frame.status != STATUS_OK);

      wde_clock_gate header_gate (
        .clk(clk),
        .enable(header_write),
        .test_enable(test_mode),
        .gated_clk(header_clk)
      );

      always_ff @(posedge header_clk) begin
        entry_context[e] <= frame.context_index;
        entry_transfer_tag[e] <= frame.transfer_tag;
      end

      wde_clock_gate frame_status_gate (
        .clk(clk),
        .enable(frame_status_write),
        .test_enable(test_mode),
        .gated_clk(frame_status_clk)
      );

      always_ff @(posedge frame_status_clk) begin
        entry_frame_status[e] <= frame.status;
      end

      // status writers, the later ones taking precedence
      assign status_push = my_grant && (push_entry == 1'(e));
      assign status_discard = discard && (current_entry == 1'(e));
      assign status_empty = empty_finish && (current_entry == 1'(e)) && (entry_status[e] == STATUS_OK);
      assign status_rejected = open_rejected && (head_entry == 1'(e));
      assign status_link_reset = link_reset_seen
                                 && ((grant_count == 2'd2) || (head_valid && (head_entry == 1'(e))))
                                 && !(done_flag && (!unsent || head_ended) && (head_entry == 1'(e)))
                                 && (entry_status[e] != STATUS_OPEN_REJECTED) && (entry_status[e] != STATUS_LINK_RESET);

      // no gate here either, because the discard term comes through the look-up of the current slot too late
      always_ff @(posedge clk) begin
        if (status_link_reset) begin
          entry_status[e] <= STATUS_LINK_RESET;
        end else if (status_rejected) begin
          entry_status[e] <= STATUS_OPEN_REJECTED;
        end else if (status_empty) begin
          entry_status[e] <= entry_frame_status[e];
        end else if (status_discard) begin
          entry_status[e] <= discard_status;
        end else if (status_push) begin
          entry_status[e] <= (link_reset_seen || from_link_reset || grant_notice.link_reset) ? STATUS_LINK_RESET : STATUS_OK;
        end
      end
    end

    // the link half drops the frames held at a rejected OPEN, and no OPEN goes out until they are gone
    always_ff @(posedge clk) begin
      if (reset || link_reset_seen) begin
        dropping_frames <= 1'b0;
      end else if ((connection_state == CONNECTION_OPENING) && ack_view && rejected_view) begin
        dropping_frames <= !fifo_idle;
      end else if (fifo_idle) begin
        dropping_frames <= 1'b0;
      end
    end

    // slots
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_planned <= '0;
      end else begin
        if (issue_grant[p] || discard) begin
          slot_planned[current_slot] <= 1'b0;
        end
        if (my_frame && (frame.length != 11'd0)) begin
          slot_planned[frame.slot] <= 1'b1;
        end
      end
    end

    // two gates a slot, one for a new frame and one for the frame or its arrival in the buffer
    for (genvar s = 0; s < SLOTS_PER_PORT; s++) begin : slot
      logic frame_write;
      logic buffered_write;
      logic frame_clk;
      logic slot_clk;

      assign frame_write = my_frame && (frame.length != 11'd0) && (frame.slot == 3'(s));
      assign buffered_write = my_buffered && (buffered_slot == 3'(s));

      wde_clock_gate frame_gate (
        .clk(clk),
        .enable(frame_write),
        .test_enable(test_mode),
        .gated_clk(frame_clk)
      );

      always_ff @(posedge frame_clk) begin
        slot_flagged[s] <= frame.status != STATUS_OK;
        slot_last[s] <= frame.last_of_grant;
        slot_entry[s] <= frame.grant_entry;
      end

      wde_clock_gate gate (
        .clk(clk),
        .enable(frame_write || buffered_write),
        .test_enable(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (buffered_write) begin
          slot_buffered[s] <= 1'b1;
          slot_error[s] <= buffered_error;
        end else begin
          slot_buffered[s] <= 1'b0;
          slot_error[s] <= 1'b0;
        end
      end
    end

    // frame processing
    always_ff @(posedge clk) begin
      if (reset) begin
        work_slot[p] <= 3'd0;
        work_entry[p] <= 1'b0;
        builder_busy <= 1'b0;
        slot_held <= 1'b0;
        frames_issued <= 3'd0;
        last_pending <= 1'b0;
        done_flag <= 1'b0;
        unsent <= 1'b0;
        slot_release[p] <= 1'b0;
      end else begin
        slot_release[p] <= discard || slot_done_seen || (leave_run && slot_held);

        if (issue_grant[p] || discard) begin
          work_slot[p] <= work_slot[p] + 3'd1;
        end
        if (((issue_grant[p] || discard) && slot_last[current_slot]) || empty_finish) begin
          work_entry[p] <= !work_entry[p];
        end

        if (issue_grant[p]) begin
          builder_busy <= 1'b1;
          slot_held <= 1'b1;
          frames_issued <= frames_issued + 3'd1;
        end else begin
          if (frame_done_seen || leave_run) begin
            builder_busy <= 1'b0;
          end
          if (slot_done_seen || leave_run) begin
            slot_held <= 1'b0;
          end
          if (link_state == LINK_CLEAR) begin
            frames_issued <= 3'd0;
          end
        end

        if (issue_grant[p] && slot_last[current_slot]) begin
          last_pending <= 1'b1;
          last_pointer <= frames_issued + 3'd1;
        end else if (taken_finish || reset_finish) begin
          last_pending <= 1'b0;
        end

        if ((discard && slot_last[current_slot]) || empty_finish || taken_finish || reset_finish) begin
          done_flag <= 1'b1;
        end else if (retire) begin
          done_flag <= 1'b0;
        end

        if (taken_finish) begin
          unsent <= 1'b1;
        end else if (retire || link_reset_seen || head_ended) begin
          unsent <= 1'b0;
        end
      end
    end

    for (genvar e = 0; e < GRANTS_PER_PORT; e++) begin : failed
      assign grant_failed[p][e] = entry_status[e] != STATUS_OK;
    end

    // A finished grant leaves the grant queue for one of the port's two finished entries, so
    // the next grants' frames never wait for its done entry. A link reset marks a grant whose
    // last frame has not ended, at the head or, once the port has left the run state, in its
    // entry, because the end count restarts with the flush.
    assign retire = done_flag && (finished_count != 2'd2);
    assign head_ended = unsent && (link_state == LINK_RUN) && (end_gray_view == gray3(last_pointer));

    always_ff @(posedge clk) begin
      if (reset) begin
        finished_count <= 2'd0;
        finished_write <= 1'b0;
        finished_read <= 1'b0;
      end else begin
        finished_count <= finished_count + 2'(retire) - 2'(done_take[p]);
        if (retire) begin
          finished_write <= !finished_write;
        end
        if (done_take[p]) begin
          finished_read <= !finished_read;
        end
      end
    end

    for (genvar f = 0; f < 2; f++) begin : finished_entry
      logic       load;
      logic       last_ended;
      logic       link_lost;
      logic [2:0] end_gray;
      logic [7:0] context_index;
      logic [15:0] transfer_tag;
      logic [1:0] load_clk;

      assign load = retire && (finished_write == 1'(f));
      assign last_ended = finished_waiting[f] && (link_state == LINK_RUN) && (end_gray_view == end_gray);
      assign link_lost = finished_waiting[f] && (link_state != LINK_RUN);

      always_ff @(posedge clk) begin
        if (reset) begin
          finished_waiting[f] <= 1'b0;
        end else if (load) begin
          finished_waiting[f] <= unsent;
        end else if (last_ended || link_lost) begin
          finished_waiting[f] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          status_stored[f] <= entry_status[head_entry];
        end else if (link_lost && (status_stored[f] != STATUS_OPEN_REJECTED) && (status_stored[f] != STATUS_LINK_RESET)) begin
          status_stored[f] <= STATUS_LINK_RESET;
        end
      end

      wde_clock_gate #(.COPIES(2)) gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_mode),
        .gated_clk(load_clk)
      );

      always_ff @(posedge load_clk[0]) begin
        context_index <= entry_context[head_entry];
        end_gray <= gray3(last_pointer);
      end

      always_ff @(posedge load_clk[1]) begin
        transfer_tag <= entry_transfer_tag[head_entry];
      end

      assign context_stored[f] = context_index;
      assign transfer_tag_stored[f] = transfer_tag;
    end

    assign finished_status[p] = status_stored[finished_read];
    assign finished_context[p] = context_stored[finished_read];
    assign finished_transfer_tag[p] = transfer_tag_stored[finished_read];

    assign done_pending[p] = (finished_count != 2'd0) && !finished_waiting[finished_read];

    // the walker's head must agree with the mirror once it has settled
    assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) !head_fresh || (queue_head_valid[p] == head_valid));
  end

  // eight-way round robin, with credit check, choice and decrement in one cycle
  logic [2:0]           last_issued;
  logic [NUM_PORTS-1:0] above_last;
  logic [NUM_PORTS-1:0] masked_request;
  logic [NUM_PORTS-1:0] chosen_from;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      above_last[i] = i > 32'(last_issued);
    end
  end

  assign masked_request = issue_request & above_last;
  assign chosen_from = (masked_request != '0) ? masked_request : issue_request;
  assign issue_grant = chosen_from & (~chosen_from + 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_issued <= 3'd7;
      issue_valid <= '0;
    end else begin
      issue_valid <= issue_grant;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (issue_grant[i]) begin
          last_issued <= 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (issue_grant[i]) begin
        issue_slot <= work_slot[i];
        issue_entry <= work_entry[i];
        issue_last <= work_last[i];
      end
    end
  end

  // the builders take a grant's header fields straight from the frame bus
  assign header_load = first_frame;
  assign length_load = last_frame;

  // done posting, lowest port first (a port has at most one finished grant)
  localparam int DONE_WIDTH = $bits(done_t);
  localparam int DONE_SLICES = (DONE_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  logic [2:0]             done_port;
  logic [NUM_PORTS-1:0]   done_waiting;
  logic [NUM_PORTS-1:0]   done_choice;
  logic [2:0]             done_chosen_port;
  done_t                  done_next;
  logic [DONE_SLICES-1:0] done_clk;

  always_comb begin
    done_waiting = done_pending;
    if (done_valid) begin
      done_waiting[done_port] = 1'b0;
    end
  end

  assign done_choice = done_waiting & (~done_waiting + 1'b1);

  always_comb begin
    done_take = '0;
    if (done_valid && done_ready) begin
      done_take[done_port] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else if (!done_valid || done_ready) begin
      done_valid <= done_waiting != '0;
    end
  end

  always_comb begin
    done_chosen_port = 3'd0;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (done_choice[i]) begin
        done_chosen_port = 3'(i);
      end
    end
  end

  assign done_next.status = finished_status[done_chosen_port];
  assign done_next.port = done_chosen_port;
  assign done_next.context_index = finished_context[done_chosen_port];
  assign done_next.transfer_tag = finished_transfer_tag[done_chosen_port];

  wde_clock_gate #(.COPIES(DONE_SLICES)) done_gate (
    .clk(clk),
    .enable((!done_valid || done_ready) && (done_waiting != '0)),
    .test_enable(test_mode),
    .gated_clk(done_clk)
  );

  for (genvar slice = 0; slice < DONE_SLICES; slice++) begin : done_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int SIZE = (DONE_WIDTH - LOW < SLICE_WIDTH) ? DONE_WIDTH - LOW : SLICE_WIDTH;

    always_ff @(posedge done_clk[slice]) begin
      done_entry[LOW +: SIZE] <= done_next[LOW +: SIZE];
    end
  end

  // the narrow last slice also carries done_port
  always_ff @(posedge done_clk[DONE_SLICES-1]) begin
    done_port <= done_chosen_port;
  end

  assign port_link_reset = link_reset_active;

endmodule
