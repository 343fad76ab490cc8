module wde_port_link (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic            flush_request,
  input  logic            open_request,
  input  logic            close_request,
  input  logic [63:0]     open_destination,
  input  logic [6:0]      write_pointer_gray,
  input  logic [2:0]      frame_pointer_gray,
  input  logic [3:0][8:0] frame_records,

  output logic            flush_ack,
  output logic            connected,
  output logic            open_ack,
  output logic            open_rejected,
  output logic [7:0]      credit_gray,
  output logic [6:0]      read_pointer_gray,
  output logic [2:0]      frame_read_pointer_gray,
  output logic [2:0]      frame_end_pointer_gray,

  output logic            fifo_read_enable,
  output logic [5:0]      fifo_read_address,
  input  logic [63:0]     fifo_read_data,

  output logic            tx_valid,
  input  logic            tx_ready,
  output logic            tx_sof,
  output logic            tx_eof,
  output logic            tx_abort,
  output logic [1:0]      tx_keep,
  output logic [63:0]     tx_data,
  output logic            open_req,
  output logic [63:0]     open_addr,
  input  logic            open_accept,
  input  logic            open_reject,
  output logic            close_req,
  input  logic            closed,
  input  logic            rrdy
);

  localparam logic [1:0] SYNC_WAIT_REQUEST = 2'd0;
  localparam logic [1:0] SYNC_RUN = 2'd1;
  localparam logic [1:0] SYNC_FLUSH = 2'd2;
  localparam logic [1:0] SYNC_FLUSHED = 2'd3;

  localparam logic [1:0] CONNECTION_IDLE = 2'd0;
  localparam logic [1:0] CONNECTION_OPENING = 2'd1;
  localparam logic [1:0] CONNECTION_OPEN = 2'd2;
  localparam logic [1:0] CONNECTION_CLOSING = 2'd3;

  // start threshold in words, which is also the length of the shortest frame
  localparam logic [6:0] START_WORDS = 7'd4;
  localparam logic [7:0] CREDIT_LIMIT = 8'd127;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray7(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  // input registers
  logic accept_in;
  logic reject_in;
  logic closed_in;
  logic rrdy_in;
  logic ready_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_in <= 1'b0;
      reject_in <= 1'b0;
      closed_in <= 1'b0;
      rrdy_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      accept_in <= open_accept;
      reject_in <= open_reject;
      closed_in <= closed;
      rrdy_in <= rrdy;
      ready_in <= tx_ready;
    end
  end

  // core side
  logic [2:0]  request_sync;
  logic        flush_seen;
  logic        open_seen;
  logic        close_seen;
  logic [6:0]  write_sync;
  logic [2:0]  frame_write_sync;
  logic [6:0]  write_view;
  logic [2:0]  frame_write_view;

  wde_sync #(.WIDTH(13)) core_crossing (
    .clk(clk),
    .data_in({frame_pointer_gray, write_pointer_gray, close_request, open_request, flush_request}),
    .data_out({frame_write_sync, write_sync, request_sync})
  );

  assign flush_seen = request_sync[0];
  assign open_seen = request_sync[1];
  assign close_seen = request_sync[2];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_view[i] = ^(write_sync >> i);
    end
    for (int i = 0; i < 3; i++) begin
      frame_write_view[i] = ^(frame_write_sync >> i);
    end
  end

  // state
  logic [1:0]  sync_state;
  logic [1:0]  connection_state;
  logic        served;
  logic        ack_pending;
  logic [7:0]  rrdy_count;
  logic [7:0]  frames_started;
  logic [6:0]  read_pointer;
  logic [2:0]  frame_read_pointer;
  logic        frame_active;
  logic        dropping;
  logic [7:0]  words_left;
  logic        keep_high;
  logic        drop_armed;
  logic [2:0]  drop_until;
  logic        sof_waiting;
  logic [6:0]  frame_start_pointer;

  // the fifo output holds its word until the next read, so it serves as one stage and the
  // hold register as the other
  logic [63:0] hold_data;
  logic        hold_sof;
  logic        hold_eof;
  logic        hold_keep_high;
  logic        hold_full;
  logic        read_sof;
  logic        read_eof;
  logic        read_keep_high;
  logic        read_full;

  logic        tx_idle;
  logic        offered;
  logic        offered_at_hold;
  logic        offered_at_read;
  logic        offered_abort;
  logic        idle_before;

  // what the output register took at the last edge, known from registered copies
  logic        loaded_before;
  logic        abort_taken;
  logic        hold_ready;
  logic        read_ready;
  logic        running;
  logic        buffer_ready;
  logic        mid_frame;
  logic        offer_abort;
  logic        offer_word;
  logic        cancel;
  logic        hold_kept;
  logic        clearing;
  logic [63:0] offer_data;
  logic        offer_sof;
  logic        offer_eof;
  logic        offer_keep_high;

  assign loaded_before = offered && (ready_in || idle_before);
  assign abort_taken = offered_abort && (ready_in || idle_before);
  assign hold_ready = hold_full && !(loaded_before && offered_at_hold);
  assign read_ready = read_full && !(loaded_before && offered_at_read);
  assign running = sync_state == SYNC_RUN;

  // A frame whose first word was not offered by the cycle of an unsolicited
  // close is taken back into the FIFO for the next connection. Only the last
  // word of the frame before it can share the stages with its words.
  assign cancel = closed_in && sof_waiting;
  assign hold_kept = hold_ready && (!cancel || hold_eof);
  assign buffer_ready = running && !abort_taken && (hold_kept || (read_ready && !cancel));
  assign mid_frame = tx_valid && !tx_eof;
  assign offer_abort = mid_frame && !buffer_ready;

  // no first word goes out in the cycle of port_closed
  assign offer_word = buffer_ready && !(offer_sof && closed);
  assign clearing = abort_taken || !running;

  assign offer_data = hold_ready ? hold_data : fifo_read_data;
  assign offer_sof = hold_ready ? hold_sof : read_sof;
  assign offer_eof = hold_ready ? hold_eof : read_eof;
  assign offer_keep_high = hold_ready ? hold_keep_high : read_keep_high;

  // read side
  logic [6:0]  words_available;
  logic        frames_waiting;
  logic [8:0]  record;
  logic        credit_ok;
  logic        room;
  logic        drop_pending;
  logic        transmit_idle;
  logic        start_drop;
  logic        start_send;
  logic        read_word;
  logic        drop_word;
  logic        word_last;
  logic        flush_done;
  logic        count_rrdy;
  logic [7:0]  rrdy_count_next;
  logic [1:0]  connection_next;

  assign words_available = write_view - read_pointer;
  assign frames_waiting = frame_write_view != frame_read_pointer;
  assign record = frame_records[frame_read_pointer[1:0]];
  assign credit_ok = rrdy_count != frames_started;
  assign room = !hold_ready;
  assign drop_pending = drop_armed && (frame_read_pointer != drop_until);
  assign transmit_idle = !frame_active && !hold_full && !read_full && !tx_valid;

  assign start_drop = running && !frame_active && frames_waiting && drop_pending;
  assign start_send = running && !frame_active && frames_waiting && !drop_pending && !offer_abort && !abort_taken
                      && (connection_state == CONNECTION_OPEN) && !closed_in && credit_ok
                      && (words_available >= START_WORDS) && room;
  assign read_word = start_send
                     || (running && frame_active && !dropping && !abort_taken && !cancel && room
                         && (words_available != 7'd0));
  assign drop_word = running && frame_active && dropping && (words_available != 7'd0);
  assign word_last = frame_active && (words_left == 8'd1);

  assign fifo_read_enable = read_word;
  assign fifo_read_address = read_pointer[5:0];

  assign flush_done = (sync_state == SYNC_FLUSH) && (connection_state == CONNECTION_IDLE) && !tx_valid;

  // port_tx_ready reaches the output register enable through one gate
  logic tx_load;

  assign tx_load = tx_ready || tx_idle;

  // frame reading
  logic [6:0] read_pointer_next;
  logic [2:0] frame_read_pointer_next;
  logic       sof_loaded;
  logic       sof_waiting_next;
  logic [6:0] frame_start_next;

  assign sof_loaded = tx_load && offer_word && offer_sof;
  assign sof_waiting_next = running && (start_send || (sof_waiting && !sof_loaded && !cancel));
  assign frame_start_next = start_send ? read_pointer : frame_start_pointer;

  always_comb begin
    if (cancel) begin
      read_pointer_next = frame_start_pointer;
      frame_read_pointer_next = frame_read_pointer - 3'd1;
    end else begin
      read_pointer_next = read_pointer + 7'((read_word || drop_word) && running);
      frame_read_pointer_next = frame_read_pointer + 3'((start_send || start_drop) && running);
    end
  end

  // the core sees the words and the record of a frame as taken only once
  // its first word is in the output register
  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      sof_waiting <= 1'b0;
      read_pointer_gray <= 7'd0;
      frame_read_pointer_gray <= 3'd0;
    end else begin
      sof_waiting <= sof_waiting_next;
      frame_start_pointer <= frame_start_next;
      read_pointer_gray <= gray7(sof_waiting_next ? frame_start_next : read_pointer_next);
      frame_read_pointer_gray <= gray3(frame_read_pointer_next - 3'(sof_waiting_next));
    end
  end

  // A frame ends for the core only once its last word has moved on the port, or when it is
  // dropped after a rejected OPEN, because a core reset can still cut a frame whose last
  // word is in the FIFO or the output stages. The count waits one more link cycle, so that
  // a last word moving at the first edge of a link reset, which the link layer drops, is
  // cleared by the link half's own reset before it is counted.
  logic       last_word_held;
  logic       last_word_moved;
  logic       frame_end;
  logic [2:0] frames_ended;

  assign frame_end = last_word_moved || start_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_word_held <= 1'b0;
      last_word_moved <= 1'b0;
    end else begin
      last_word_held <= tx_valid && tx_eof && !tx_abort;
      last_word_moved <= last_word_held && ready_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      frames_ended <= 3'd0;
      frame_end_pointer_gray <= 3'd0;
    end else if (frame_end) begin
      frames_ended <= frames_ended + 3'd1;
      frame_end_pointer_gray <= gray3(frames_ended + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      read_pointer <= 7'd0;
      frame_read_pointer <= 3'd0;
      frame_active <= 1'b0;
      dropping <= 1'b0;
      drop_armed <= 1'b0;
    end else if (!running) begin
      frame_active <= 1'b0;
      dropping <= 1'b0;
    end else if (cancel) begin
      read_pointer <= read_pointer_next;
      frame_read_pointer <= frame_read_pointer_next;
      frame_active <= 1'b0;
      dropping <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;

      if (start_send || start_drop) begin
        frame_read_pointer <= frame_read_pointer_next;
        frame_active <= 1'b1;
        dropping <= start_drop;
        keep_high <= record[8];
      end else if (read_word || drop_word) begin
        if (word_last) begin
          frame_active <= 1'b0;
          dropping <= 1'b0;
        end
      end

      // after an underrun abort the rest of the frame is read out and dropped
      if (abort_taken && frame_active) begin
        dropping <= 1'b1;
      end

      if ((connection_state == CONNECTION_OPENING) && reject_in) begin
        drop_armed <= 1'b1;
        drop_until <= frame_write_view;
      end else if (drop_armed && !drop_pending) begin
        drop_armed <= 1'b0;
      end
    end
  end

  // words left in the frame
  logic words_clk;

  wde_clock_gate words_gate (
    .clk(clk),
    .enable(!reset && !flush_done && running && !cancel && (start_send || start_drop || read_word || drop_word)),
    .test_enable(test_mode),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (start_send || start_drop) begin
      words_left <= start_send ? record[7:0] - 8'd1 : record[7:0];
    end else begin
      words_left <= words_left - 8'd1;
    end
  end

  // hold and fifo output stages
  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      hold_full <= 1'b0;
      read_full <= 1'b0;
    end else if (cancel) begin
      hold_full <= hold_kept;
      read_full <= 1'b0;
    end else if (read_word) begin
      hold_full <= read_ready;
      read_full <= 1'b1;
    end else begin
      hold_full <= hold_ready;
      read_full <= read_ready;
    end
  end

  // every read moves the fifo output into the hold register, so both load behind one gate
  localparam int WORD_SLICES = (64 + 23) / 24;

  logic [WORD_SLICES-1:0] read_clk;

  wde_clock_gate #(.COPIES(WORD_SLICES)) read_gate (
    .clk(clk),
    .enable(read_word),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : hold_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (64 - LOW < 24) ? 64 - LOW : 24;

    always_ff @(posedge read_clk[slice]) begin
      hold_data[LOW +: WIDTH] <= fifo_read_data[LOW +: WIDTH];
    end
  end

  // the frame flags share the narrow last slice
  always_ff @(posedge read_clk[WORD_SLICES-1]) begin
    hold_sof <= read_sof;
    hold_eof <= read_eof;
    hold_keep_high <= read_keep_high;
    read_sof <= start_send;
    read_eof <= !start_send && word_last;
    read_keep_high <= start_send ? record[8] : keep_high;
  end


  always_ff @(posedge clk) begin
    if (reset) begin
      offered <= 1'b0;
      offered_at_hold <= 1'b0;
      offered_at_read <= 1'b0;
      offered_abort <= 1'b0;
      idle_before <= 1'b1;
    end else begin
      offered <= offer_word;
      offered_at_hold <= offer_word && (hold_ready || read_word);
      offered_at_read <= offer_word && !hold_ready && !read_word;
      offered_abort <= offer_abort;
      idle_before <= tx_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_idle <= 1'b1;
      tx_sof <= 1'b0;
      tx_eof <= 1'b0;
      tx_abort <= 1'b0;
      tx_keep <= 2'b00;
    end else if (tx_load) begin
      tx_valid <= offer_word || offer_abort;
      tx_idle <= !(offer_word || offer_abort);
      tx_sof <= offer_word && offer_sof;
      tx_eof <= offer_word ? offer_eof : offer_abort;
      tx_abort <= !buffer_ready && offer_abort;
      if (offer_word) begin
        tx_keep <= offer_eof ? {offer_keep_high, 1'b1} : 2'b11;
      end else begin
        tx_keep <= {offer_abort, offer_abort};
      end
    end
  end

  logic [WORD_SLICES-1:0] data_clk;

  wde_clock_gate #(.COPIES(WORD_SLICES)) data_gate (
    .clk(clk),
    .enable(tx_load && (offer_word || offer_abort)),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : data_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (64 - LOW < 24) ? 64 - LOW : 24;

    always_ff @(posedge data_clk[slice]) begin
      if (offer_word) begin
        tx_data[LOW +: WIDTH] <= offer_data[LOW +: WIDTH];
      end else begin
        tx_data[LOW +: WIDTH] <= '0;
      end
    end
  end

  // connection
  always_comb begin
    connection_next = connection_state;
    case (connection_state)
      CONNECTION_IDLE: begin
        if (running && open_seen && !close_seen && !served && transmit_idle && !drop_pending) begin
          connection_next = CONNECTION_OPENING;
        end
      end
      CONNECTION_OPENING: begin
        if (accept_in && closed_in) begin
          connection_next = CONNECTION_IDLE;
        end else if (accept_in) begin
          connection_next = running ? CONNECTION_OPEN : CONNECTION_CLOSING;
        end else if (reject_in) begin
          connection_next = CONNECTION_IDLE;
        end
      end
      CONNECTION_OPEN: begin
        if (closed_in) begin
          connection_next = CONNECTION_IDLE;
        end else if ((!running && !tx_valid) || (close_seen && transmit_idle && !frames_waiting)) begin
          connection_next = CONNECTION_CLOSING;
        end
      end
      default: begin
        if (closed_in) begin
          connection_next = CONNECTION_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      connection_state <= CONNECTION_IDLE;
      open_req <= 1'b0;
      close_req <= 1'b0;
      connected <= 1'b0;
    end else begin
      connection_state <= connection_next;
      open_req <= connection_next == CONNECTION_OPENING;
      close_req <= connection_next == CONNECTION_CLOSING;
      connected <= (connection_next == CONNECTION_OPEN) || (connection_next == CONNECTION_CLOSING);
    end
  end

  logic [WORD_SLICES-1:0] address_clk;

  wde_clock_gate #(.COPIES(WORD_SLICES)) address_gate (
    .clk(clk),
    .enable((connection_state == CONNECTION_IDLE) && (connection_next == CONNECTION_OPENING)),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : address_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (64 - LOW < 24) ? 64 - LOW : 24;

    always_ff @(posedge address_clk[slice]) begin
      open_addr[LOW +: WIDTH] <= open_destination[LOW +: WIDTH];
    end
  end

  // the result is stable a cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      served <= 1'b0;
      ack_pending <= 1'b0;
      open_ack <= 1'b0;
      open_rejected <= 1'b0;
    end else begin
      ack_pending <= 1'b0;
      if ((connection_state == CONNECTION_OPENING) && (accept_in || reject_in)) begin
        served <= 1'b1;
        ack_pending <= 1'b1;
        open_rejected <= !accept_in;
      end else if (!open_seen) begin
        served <= 1'b0;
      end
      if (!open_seen) begin
        open_ack <= 1'b0;
      end else if (ack_pending) begin
        open_ack <= 1'b1;
      end
    end
  end

  // RRDY counts only inside a connection and never beyond the limit of unused credit
  assign count_rrdy = rrdy_in && ((rrdy_count - frames_started) != CREDIT_LIMIT)
                      && ((connection_state == CONNECTION_OPEN) || (connection_state == CONNECTION_CLOSING)
                          || ((connection_state == CONNECTION_OPENING) && accept_in));
  assign rrdy_count_next = rrdy_count + 8'(count_rrdy);

  always_ff @(posedge clk) begin
    if (reset || flush_done) begin
      credit_gray <= 8'd0;
    end else begin
      credit_gray <= gray8(rrdy_count_next);
    end
  end

  // credit counts
  logic accepted;
  logic rrdy_clk;
  logic started_clk;

  assign accepted = (connection_state == CONNECTION_OPENING) && accept_in;

  wde_clock_gate rrdy_gate (
    .clk(clk),
    .enable(reset || flush_done || count_rrdy),
    .test_enable(test_mode),
    .gated_clk(rrdy_clk)
  );

  always_ff @(posedge rrdy_clk) begin
    if (reset || flush_done) begin
      rrdy_count <= 8'd0;
    end else begin
      rrdy_count <= rrdy_count + 8'd1;
    end
  end

  wde_clock_gate started_gate (
    .clk(clk),
    .enable(reset || flush_done || accepted || start_send),
    .test_enable(test_mode),
    .gated_clk(started_clk)
  );

  always_ff @(posedge started_clk) begin
    if (reset || flush_done) begin
      frames_started <= 8'd0;
    end else if (accepted) begin
      frames_started <= rrdy_count;
    end else begin
      frames_started <= frames_started + 8'd1;
    end
  end

  // flush handshake with the core
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_state <= SYNC_WAIT_REQUEST;
      flush_ack <= 1'b0;
    end else begin
      case (sync_state)
        SYNC_WAIT_REQUEST: begin
          if (flush_seen) begin
            sync_state <= SYNC_FLUSH;
          end
        end
        SYNC_RUN: begin
          if (flush_seen) begin
            sync_state <= SYNC_FLUSH;
          end
        end
        SYNC_FLUSH: begin
          if (flush_done) begin
            sync_state <= SYNC_FLUSHED;
            flush_ack <= 1'b1;
          end
        end
        default: begin
          if (!flush_seen) begin
            sync_state <= SYNC_RUN;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
