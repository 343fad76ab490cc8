module wde_frame_build
  import wde_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic [1:0]      buffer_phase,
  input  logic [23:0]     source_hash,

  input  logic            hold,
  input  logic            clear,

  input  logic            issue_valid,
  input  logic [2:0]      issue_slot,
  input  logic            issue_entry,
  input  logic            issue_last,

  input  logic            header_load,
  input  logic            length_load,
  input  logic            header_entry,
  input  logic [15:0]     header_tag,
  input  logic [15:0]     header_transfer_tag,
  input  logic [23:0]     header_hashed_destination,
  input  logic [31:0]     header_offset,
  input  logic [10:0]     header_length,

  output logic            slot_done,
  output logic            frame_done,
  output logic [2:0]      frames_taken,

  output logic            buffer_read_enable,
  output logic [7:0]      buffer_read_address,
  input  logic [255:0]    buffer_read_data,
  input  logic            buffer_write_next,
  output logic            read_claim,

  output logic            fifo_write_enable,
  output logic [5:0]      fifo_write_address,
  output logic [63:0]     fifo_write_data,
  output logic [6:0]      write_pointer_gray,
  input  logic [6:0]      read_pointer_gray,

  output logic [2:0]      frame_pointer_gray,
  input  logic [2:0]      frame_read_pointer_gray,
  output logic [3:0][8:0] frame_records
);

  localparam logic [1:0] REQUEST_PHASE = buffer_read_phase(PORT) - 2'd1;
  // below this many words in the FIFO the builder claims its read phase
  localparam logic [6:0] CLAIM_WORDS = 7'd16;

  // register slices behind the builder's gate
  localparam int SLICE_BITS = 24;
  localparam int WORD_SLICES = (256 + SLICE_BITS - 1) / SLICE_BITS;
  localparam int OFFSET_SLICES = (32 + SLICE_BITS - 1) / SLICE_BITS;

  localparam int STATE_SLICE = 0;
  localparam int POINTER_SLICE = 1;
  localparam int RECORD_SLICE = 2;
  localparam int BUILDER_SLICES = 4;

  function automatic logic [6:0] gray7(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [BUILDER_SLICES-1:0] gated_clk;
  logic        clock_enable;
  logic [WORD_SLICES-1:0] data_clk;

  logic [15:0] entry_tag [GRANTS_PER_PORT];
  logic [15:0] entry_transfer_tag [GRANTS_PER_PORT];
  logic [23:0] entry_hashed_destination [GRANTS_PER_PORT];
  logic [GRANTS_PER_PORT-1:0][31:0] entry_offset;
  logic [GRANTS_PER_PORT-1:0][10:0] entry_last_length;

  logic        busy;
  logic [2:0]  slot;
  logic        entry;
  logic [1:0]  fill_bytes;
  logic [1:0]  header_count;
  logic [4:0]  read_index;
  logic [7:0]  words_to_read;
  logic [2:0]  lanes_in_flight;
  logic        read_capture;
  logic [255:0] read_data;
  logic [2:0]  lanes_left;
  logic [1:0]  lane;
  logic [6:0]  write_pointer;
  logic [2:0]  frame_pointer;

  logic [6:0]  read_pointer_sync;
  logic [2:0]  frame_read_sync;
  logic [6:0]  read_view;
  logic [6:0]  read_binary;
  logic [2:0]  taken_binary;
  logic [6:0]  words_used;
  logic        space;
  logic [6:0]  used_after_hold;
  logic [6:0]  used_after_load;
  logic [6:0]  used_after_clear;
  logic        next_space;
  logic [GRANTS_PER_PORT-1:0] offset_advance;

  logic [10:0] frame_length;
  logic [7:0]  payload_words;
  logic [8:0]  frame_record;

  logic        header_pending;
  logic        lane_ready;
  logic        load_word;
  logic        last_word;
  logic        read_request;
  logic [2:0]  read_lanes;
  logic [63:0] header_word;
  logic [63:0] lane_word;
  logic [15:0] tag;
  logic [15:0] transfer_tag;
  logic [23:0] hashed_destination;
  logic [31:0] offset;

  // clock gate
  assign clock_enable = reset || clear || issue_valid || header_load || length_load || busy
                        || buffer_read_enable || read_capture || slot_done || frame_done;

  wde_clock_gate #(.COPIES(BUILDER_SLICES)) gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // the read word and each header entry load on one condition, so a gate replaces their hold
  wde_clock_gate #(.COPIES(WORD_SLICES)) data_gate (
    .clk(clk),
    .enable(read_capture),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  for (genvar e = 0; e < GRANTS_PER_PORT; e++) begin : header_entry_gate
    logic [15:0] tag_stored;
    logic [15:0] transfer_tag_stored;
    logic [23:0] hashed_destination_stored;
    logic [2:0]  header_clk;

    wde_clock_gate #(.COPIES(3)) gate (
      .clk(clk),
      .enable(header_load && (header_entry == 1'(e))),
      .test_enable(test_mode),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk[0]) begin
      tag_stored <= header_tag;
    end

    always_ff @(posedge header_clk[1]) begin
      transfer_tag_stored <= header_transfer_tag;
    end

    always_ff @(posedge header_clk[2]) begin
      hashed_destination_stored <= header_hashed_destination;
    end

    assign entry_tag[e] = tag_stored;
    assign entry_transfer_tag[e] = transfer_tag_stored;
    assign entry_hashed_destination[e] = hashed_destination_stored;
  end

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : data_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge data_clk[slice]) begin
      read_data[LOW +: WIDTH] <= buffer_read_data[LOW +: WIDTH];
    end
  end

  // link-side pointers
  wde_sync #(.WIDTH(10)) pointer_sync (
    .clk(clk),
    .data_in({frame_read_pointer_gray, read_pointer_gray}),
    .data_out({frame_read_sync, read_pointer_sync})
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary[i] = ^(read_pointer_sync >> i);
    end
    for (int i = 0; i < 3; i++) begin
      taken_binary[i] = ^(frame_read_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    read_view <= read_binary;
    frames_taken <= taken_binary;
  end

  // fifo space
  assign words_used = write_pointer - read_view;
  assign space = !words_used[6];

  // frame record
  assign frame_length = issue_last ? entry_last_length[issue_entry] : 11'(FRAME_PAYLOAD_MAX);
  assign payload_words = 8'((frame_length + 11'd7) >> 3);
  assign frame_record = {(frame_length[2:0] == 3'd0) || (frame_length[2:0] > 3'd4), payload_words + 8'd3};

  // header words
  assign tag = entry_tag[entry];
  assign transfer_tag = entry_transfer_tag[entry];
  assign hashed_destination = entry_hashed_destination[entry];
  assign offset = entry_offset[entry];

  always_comb begin
    case (header_count)
      2'd0: header_word = {source_hash[7:0], source_hash[15:8], source_hash[23:16], 8'h00,
                           hashed_destination[7:0], hashed_destination[15:8], hashed_destination[23:16], 8'h01};
      2'd1: header_word = {32'h0, 6'h0, fill_bytes, 24'h0};
      default: header_word = {offset[7:0], offset[15:8], offset[23:16], offset[31:24],
                              transfer_tag[7:0], transfer_tag[15:8], tag[7:0], tag[15:8]};
    endcase
  end

  assign lane_word = read_data[64 * lane +: 64];

  // word and read scheduling
  assign header_pending = busy && (header_count != 2'd3);
  assign lane_ready = busy && (header_count == 2'd3) && (lanes_left != 3'd0);
  assign load_word = (header_pending || lane_ready) && space;
  assign last_word = (lanes_left == 3'd1) && (words_to_read == 8'd0) && !buffer_read_enable && !read_capture;
  assign read_lanes = (words_to_read > 8'd4) ? 3'd4 : words_to_read[2:0];

  // a read lands two edges after its request, so the lanes still waiting must fit in the fifo by then;
  // a write that reaches the buffer pins in the read cycle takes it, and the read waits four cycles
  assign read_request = busy && (buffer_phase == REQUEST_PHASE) && (words_to_read != 8'd0)
                        && !buffer_read_enable && !read_capture && !buffer_write_next
                        && ((lanes_left == 3'd0) || ((lanes_left != 3'd4) && (words_used < 7'd62)));

  // The read phase is claimed while the builder has reads to make and the FIFO holds fewer
  // than CLAIM_WORDS words. The alignment path keeps its writes out of a claimed read phase,
  // so a read can lose its cycle only to a write decided while the FIFO held at least that
  // many words, a few cycles before.
  always_ff @(posedge clk) begin
    if (reset || hold) begin
      read_claim <= 1'b0;
    end else begin
      read_claim <= busy && (words_to_read != 8'd0) && (words_used < CLAIM_WORDS);
    end
  end

  // offset advance, decoded a cycle ahead
  // offset_advance[e] must equal load_word && header_count == 2 && entry == e in every cycle.
  // It is built from the next values of busy, header_count, entry, write_pointer and read_view,
  // so that the offset gates are driven from a register rather than through the space check.
  assign used_after_hold = write_pointer - read_binary;
  assign used_after_load = write_pointer + 7'd1 - read_binary;
  assign used_after_clear = 7'd0 - read_binary;

  always_comb begin
    if (clear) begin
      next_space = !used_after_clear[6];
    end else if (load_word) begin
      next_space = !used_after_load[6];
    end else begin
      next_space = !used_after_hold[6];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < GRANTS_PER_PORT; e++) begin
      offset_advance[e] <= !reset && !hold && !issue_valid && busy && (entry == 1'(e)) && next_space
                           && (((header_count == 2'd2) && !space) || ((header_count == 2'd1) && space));
    end
  end

  // header table
  for (genvar e = 0; e < GRANTS_PER_PORT; e++) begin : entry_gate
    logic        offset_load;
    logic [31:0] advanced_offset;
    logic [OFFSET_SLICES-1:0] offset_clk;
    logic        length_clk;

    assign offset_load = header_load && (header_entry == 1'(e));
    assign advanced_offset = entry_offset[e] + 32'(FRAME_PAYLOAD_MAX);

    wde_clock_gate #(.COPIES(OFFSET_SLICES)) offset_gate (
      .clk(clk),
      .enable(offset_advance[e] || offset_load),
      .test_enable(test_mode),
      .gated_clk(offset_clk)
    );

    for (genvar slice = 0; slice < OFFSET_SLICES; slice++) begin : offset_slice
      localparam int LOW = slice * SLICE_BITS;
      localparam int WIDTH = (32 - LOW < SLICE_BITS) ? 32 - LOW : SLICE_BITS;

      always_ff @(posedge offset_clk[slice]) begin
        if (offset_advance[e]) begin
          entry_offset[e][LOW +: WIDTH] <= advanced_offset[LOW +: WIDTH];
        end else begin
          entry_offset[e][LOW +: WIDTH] <= header_offset[LOW +: WIDTH];
        end
      end
    end

    wde_clock_gate length_gate (
      .clk(clk),
      .enable(length_load && (header_entry == 1'(e))),
      .test_enable(test_mode),
      .gated_clk(length_clk)
    );

    always_ff @(posedge length_clk) begin
      entry_last_length[e] <= header_length;
    end
  end

  // frame state
  always_ff @(posedge gated_clk[STATE_SLICE]) begin
    if (reset || hold) begin
      busy <= 1'b0;
      header_count <= 2'd0;
      lanes_left <= 3'd0;
      buffer_read_enable <= 1'b0;
      read_capture <= 1'b0;
      slot_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      slot_done <= 1'b0;
      frame_done <= 1'b0;
      read_capture <= buffer_read_enable;
      buffer_read_enable <= read_request;

      if (issue_valid) begin
        busy <= 1'b1;
        header_count <= 2'd0;
      end else begin
        if (load_word && header_pending) begin
          header_count <= header_count + 2'd1;
        end
        if (load_word && lane_ready && last_word) begin
          busy <= 1'b0;
          frame_done <= 1'b1;
        end
      end

      if (read_capture) begin
        lanes_left <= lanes_in_flight;
        slot_done <= (words_to_read == 8'd0);
      end else if (load_word && lane_ready) begin
        lanes_left <= lanes_left - 3'd1;
      end
    end
  end

  // read progress
  logic count_clk;

  wde_clock_gate count_gate (
    .clk(clk),
    .enable(reset || hold || issue_valid || read_request),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || hold) begin
      words_to_read <= 8'd0;
    end else begin
      if (issue_valid) begin
        words_to_read <= payload_words;
        read_index <= 5'd0;
      end
      if (read_request) begin
        read_index <= read_index + 5'd1;
        words_to_read <= words_to_read - 8'(read_lanes);
      end
    end
  end

  // frame and read request
  logic issue_clk;
  logic request_clk;

  wde_clock_gate issue_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_mode),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    slot <= issue_slot;
    entry <= issue_entry;
    fill_bytes <= 2'd0 - frame_length[1:0];
  end

  wde_clock_gate request_gate (
    .clk(clk),
    .enable(read_request),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    buffer_read_address <= {slot, read_index};
    lanes_in_flight <= read_lanes;
  end

  always_ff @(posedge gated_clk[STATE_SLICE]) begin
    if (read_capture) begin
      lane <= 2'd0;
    end else if (load_word && lane_ready) begin
      lane <= lane + 2'd1;
    end
  end

  // pointers are cleared by the flush handshake, never by the core reset, so that a
  // link half still reading never sees them jump
  always_ff @(posedge gated_clk[POINTER_SLICE]) begin
    if (clear) begin
      write_pointer <= 7'd0;
      write_pointer_gray <= 7'd0;
      frame_pointer <= 3'd0;
      frame_pointer_gray <= 3'd0;
    end else begin
      if (load_word) begin
        write_pointer <= write_pointer + 7'd1;
        write_pointer_gray <= gray7(write_pointer + 7'd1);
      end
      if (issue_valid) begin
        frame_pointer <= frame_pointer + 3'd1;
        frame_pointer_gray <= gray3(frame_pointer + 3'd1);
      end
    end
  end

  // two records on each slice
  for (genvar r = 0; r < 4; r++) begin : record_slot
    always_ff @(posedge gated_clk[RECORD_SLICE + r / 2]) begin
      if (issue_valid && (frame_pointer[1:0] == 2'(r))) begin
        frame_records[r] <= frame_record;
      end
    end
  end

  // the fifo is written straight from the word select, with no register before its pins
  assign fifo_write_enable = load_word;
  assign fifo_write_address = write_pointer[5:0];
  assign fifo_write_data = header_pending ? header_word : lane_word;

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  // a read lands only when the previous lanes have gone or go at that edge
  assert property (@(posedge clk) disable iff (((reset || hold) !== 1'b0) || (reset_applied !== 2'b01))
    !read_capture || (lanes_left == 3'd0) || ((lanes_left == 3'd1) && load_word));

endmodule
