module wde_align
  import wde_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic            axi_rvalid,
  output logic            axi_rready,
  input  logic [2:0]      axi_rid,
  input  logic [255:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,

  input  logic [7:0]      burst_head_valid,
  input  logic [7:0][4:0] burst_head_rotate,
  input  logic [7:0][4:0] burst_head_host_lane,
  input  logic [7:0][4:0] burst_head_end_lane,
  input  logic [7:0][9:0] burst_head_position,
  input  logic [7:0]      burst_head_last,
  input  logic [7:0][2:0] burst_head_slot,
  output logic [7:0]      burst_pop,

  input  logic [1:0]      buffer_phase,
  input  logic [7:0]      read_claim,

  output logic            merge_valid,
  output logic [2:0]      merge_port,
  output logic [7:0]      merge_address,
  output logic [255:0]    merge_data,

  output logic            buffered_valid,
  output logic [2:0]      buffered_port,
  output logic [2:0]      buffered_slot,
  output logic            buffered_error
);

  localparam int REPORT_DELAY = 3;
  localparam int SLICE_BITS = 24;
  localparam int WORD_SLICES = (256 + SLICE_BITS - 1) / SLICE_BITS;

  logic           beat_valid;
  logic [2:0]     beat_port;
  logic [255:0]   beat_data;
  logic [1:0]     beat_response;
  logic           beat_last;

  logic           skid_valid;
  logic [2:0]     skid_port;
  logic [255:0]   skid_data;
  logic [1:0]     skid_response;
  logic           skid_last;
  // copy of axi_rready for the skid buffer, which leaves the port register without internal loads
  logic           read_ready;

  logic           hold;
  logic           take;
  logic           accept;
  logic           beat_free;

  logic [7:0]     first_beat;
  logic [7:0][4:0] word_index;
  logic [7:0]     frame_error;

  logic [4:0]     rotate;
  logic [9:0]     position;
  logic           first;
  logic [4:0]     start_lane;
  logic [4:0]     low_lane;
  logic [4:0]     high_lane;
  logic [5:0]     fill;
  logic [4:0]     word;
  logic           beat_error;
  logic [255:0]   coarse_eight;
  logic [255:0]   coarse;

  logic           stage_valid;
  logic [2:0]     stage_port;
  logic [2:0]     stage_slot;
  logic [4:0]     stage_word;
  logic [255:0]   stage_data;
  logic [2:0]     stage_rotate;
  logic [4:0]     stage_start;
  logic [4:0]     stage_end;
  logic           stage_complete;
  logic           stage_spill;
  logic           stage_final;
  logic           stage_error;
  logic           stage_second;

  logic [7:0][255:0] residue;
  logic [255:0]   residue_word;
  logic [255:0]   fine_one;
  logic [255:0]   fine_two;
  logic [255:0]   fine;
  logic [255:0]   merged;
  logic [255:0]   tail_keep;
  logic [255:0]   write_data;
  logic [1:0]     write_phase;
  logic           phase_ok;
  logic           needs_write;
  logic           write_now;
  logic           act;
  logic           frame_done;
  logic           stall;
  logic           next_valid;
  logic [2:0]     next_port;
  logic           next_complete;
  logic           next_spill;
  logic           next_final;
  logic           next_second;
  logic [1:0]     next_phase;
  logic [7:0]     claim_seen;
  logic [7:0]     claim_used;

  logic [REPORT_DELAY-1:0] report_valid;
  logic [REPORT_DELAY-1:0][2:0] report_port;
  logic [REPORT_DELAY-1:0][2:0] report_slot;
  logic [REPORT_DELAY-1:0] report_error;

  // read data skid buffer
  assign accept = axi_rvalid & read_ready;
  assign take = beat_valid & ~hold;
  assign beat_free = ~beat_valid | ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      read_ready <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        read_ready <= 1'b1;
        axi_rready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | accept;
        read_ready <= ~skid_valid & ~accept;
        axi_rready <= ~skid_valid & ~accept;
      end
    end
  end

  // skid and beat data are read only while their valid flag is set, so they load only
  // with a beat that sets it
  logic [WORD_SLICES-1:0] skid_clk;
  logic beat_load;
  logic [WORD_SLICES-1:0] beat_clk;

  assign beat_load = beat_free && (skid_valid || accept);

  wde_clock_gate #(.COPIES(WORD_SLICES)) skid_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : skid_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge skid_clk[slice]) begin
      skid_data[LOW +: WIDTH] <= axi_rdata[LOW +: WIDTH];
    end
  end

  // the beat's fields share the narrow last slice
  always_ff @(posedge skid_clk[WORD_SLICES-1]) begin
    skid_port <= axi_rid;
    skid_response <= axi_rresp;
    skid_last <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (skid_valid) begin
        beat_port <= skid_port;
        beat_response <= skid_response;
        beat_last <= skid_last;
      end else begin
        beat_port <= axi_rid;
        beat_response <= axi_rresp;
        beat_last <= axi_rlast;
      end
    end
  end

  wde_clock_gate #(.COPIES(WORD_SLICES)) beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(test_mode),
    .gated_clk(beat_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : beat_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge beat_clk[slice]) begin
      beat_data[LOW +: WIDTH] <= skid_valid ? skid_data[LOW +: WIDTH] : axi_rdata[LOW +: WIDTH];
    end
  end

  // beat decode against the port's head read
  assign rotate = burst_head_rotate[beat_port];
  assign position = burst_head_position[beat_port];
  assign first = first_beat[beat_port];
  assign start_lane = first ? position[4:0] : rotate;
  assign low_lane = first ? burst_head_host_lane[beat_port] : 5'd0;
  assign high_lane = beat_last ? burst_head_end_lane[beat_port] : 5'd31;
  assign fill = {1'b0, start_lane} + {1'b0, high_lane} - {1'b0, low_lane} + 6'd1;
  // the merge stage may still hold this port's previous beat, whose word count lands there
  assign word = first ? position[9:5] : ((stage_valid & (stage_port == beat_port)) ? stage_word + {4'd0, stage_complete} : word_index[beat_port]);
  assign beat_error = beat_response != 2'b00;

  // first half of the byte rotate, by whole 8-byte lanes
  assign coarse_eight = rotate[3] ? {beat_data[191:0], beat_data[255:192]} : beat_data;
  assign coarse = rotate[4] ? {coarse_eight[127:0], coarse_eight[255:128]} : coarse_eight;

  always_comb begin
    burst_pop = 8'd0;
    burst_pop[beat_port] = take & beat_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 8'hff;
      frame_error <= 8'd0;
    end else if (take) begin
      first_beat[beat_port] <= beat_last;
      frame_error[beat_port] <= ~(beat_last & burst_head_last[beat_port]) & (frame_error[beat_port] | beat_error);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (~hold) begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold) begin
      stage_port <= beat_port;
      stage_slot <= burst_head_slot[beat_port];
      stage_word <= word;
      stage_rotate <= rotate[2:0];
      stage_start <= start_lane;
      stage_end <= fill[4:0];
      stage_complete <= fill[5];
      stage_spill <= fill[5] & (fill[4:0] != 5'd0);
      stage_final <= beat_last & burst_head_last[beat_port];
      stage_error <= frame_error[beat_port] | beat_error;
    end
  end

  // stage data is read only while stage_valid is set
  logic [WORD_SLICES-1:0] stage_clk;

  wde_clock_gate #(.COPIES(WORD_SLICES)) stage_gate (
    .clk(clk),
    .enable(~hold && beat_valid),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : stage_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge stage_clk[slice]) begin
      stage_data[LOW +: WIDTH] <= coarse[LOW +: WIDTH];
    end
  end

  // second half of the rotate, then merge with the residue word
  assign fine_one = stage_rotate[0] ? {stage_data[247:0], stage_data[255:248]} : stage_data;
  assign fine_two = stage_rotate[1] ? {fine_one[239:0], fine_one[255:240]} : fine_one;
  assign fine = stage_rotate[2] ? {fine_two[223:0], fine_two[255:224]} : fine_two;
  assign residue_word = residue[stage_port];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[lane*8 +: 8] = (5'(lane) >= stage_start) ? fine[lane*8 +: 8] : residue_word[lane*8 +: 8];
      tail_keep[lane*8 +: 8] = {8{(5'(lane) < stage_end) | (stage_end == 5'd0)}};
    end
  end

  always_comb begin
    if (stage_second) begin
      write_data = residue_word & tail_keep;
    end else if (stage_final & ~stage_spill) begin
      write_data = merged & tail_keep;
    end else begin
      write_data = merged;
    end
  end

  // a write lands on the buffer pins buffer_write_latency cycles after merge_valid and must
  // miss the frame builder's read phase while the builder claims it, so the stage waits a
  // cycle when it would collide with a claimed phase. The claims pass two registers, the
  // first for the hold worked out a cycle ahead and the second for the stage itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_seen <= 8'hff;
      claim_used <= 8'hff;
    end else begin
      claim_seen <= read_claim;
      claim_used <= claim_seen;
    end
  end

  assign write_phase = buffer_phase + 2'd1 + 2'(buffer_write_latency(int'(stage_port)));
  assign phase_ok = (write_phase != buffer_read_phase(int'(stage_port))) || !claim_used[stage_port];
  assign needs_write = stage_second | stage_complete | stage_final;
  assign write_now = stage_valid & needs_write & phase_ok;
  assign act = stage_valid & ~stage_second & (~needs_write | phase_ok);
  assign stall = stage_valid & ((needs_write & ~phase_ok) | (stage_final & stage_spill & ~stage_second));
  assign frame_done = write_now & stage_final & (stage_second | ~stage_spill);

  // the stall reaches the skid buffer, the burst queues and every stage enable, so it is
  // registered, worked out one cycle ahead from what the stage will hold next
  assign next_valid = hold ? stage_valid : beat_valid;
  assign next_port = hold ? stage_port : beat_port;
  assign next_complete = hold ? stage_complete : fill[5];
  assign next_spill = hold ? stage_spill : fill[5] & (fill[4:0] != 5'd0);
  assign next_final = hold ? stage_final : beat_last & burst_head_last[beat_port];
  assign next_second = write_now ? stage_final & stage_spill & ~stage_second : stage_second;
  assign next_phase = buffer_phase + 2'd2 + 2'(buffer_write_latency(int'(next_port)));

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= next_valid & (((next_second | next_complete | next_final) & (next_phase == buffer_read_phase(int'(next_port)))
                             & claim_seen[next_port])
                            | (next_final & next_spill & ~next_second));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_second <= 1'b0;
    end else begin
      stage_second <= next_second;
    end
  end

  // residue and word count of each port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : residue_gate
    logic [WORD_SLICES-1:0] port_clk;

    wde_clock_gate #(.COPIES(WORD_SLICES)) gate (
      .clk(clk),
      .enable(act && (stage_port == 3'(p))),
      .test_enable(test_mode),
      .gated_clk(port_clk)
    );

    for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : residue_slice
      localparam int LOW = slice * SLICE_BITS;
      localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

      always_ff @(posedge port_clk[slice]) begin
        residue[p][LOW +: WIDTH] <= stage_spill ? fine[LOW +: WIDTH] : merged[LOW +: WIDTH];
      end
    end

    // the word count shares the narrow last slice
    always_ff @(posedge port_clk[WORD_SLICES-1]) begin
      word_index[p] <= stage_word + {4'd0, stage_complete};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= write_now;
    end
  end

  // one more copy for the port and address
  logic [WORD_SLICES:0] merge_clk;

  wde_clock_gate #(.COPIES(WORD_SLICES + 1)) merge_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(test_mode),
    .gated_clk(merge_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : merge_slice
    localparam int LOW = slice * SLICE_BITS;
    localparam int WIDTH = (256 - LOW < SLICE_BITS) ? 256 - LOW : SLICE_BITS;

    always_ff @(posedge merge_clk[slice]) begin
      merge_data[LOW +: WIDTH] <= write_data[LOW +: WIDTH];
    end
  end

  always_ff @(posedge merge_clk[WORD_SLICES]) begin
    merge_port <= stage_port;
    merge_address <= {stage_slot, stage_word + {4'd0, stage_second}};
  end

  // frame report, three cycles after its last word write
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
      buffered_valid <= 1'b0;
    end else begin
      report_valid <= {report_valid[REPORT_DELAY-2:0], frame_done};
      buffered_valid <= report_valid[REPORT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    report_port <= {report_port[REPORT_DELAY-2:0], stage_port};
    report_slot <= {report_slot[REPORT_DELAY-2:0], stage_slot};
    report_error <= {report_error[REPORT_DELAY-2:0], stage_error};
    buffered_port <= report_port[REPORT_DELAY-1];
    buffered_slot <= report_slot[REPORT_DELAY-1];
    buffered_error <= report_error[REPORT_DELAY-1];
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
    if (~reset & (reset_applied == 2'b01) & beat_valid) begin
      assert (burst_head_valid[beat_port]);
    end
    if (~reset & (reset_applied == 2'b01)) begin
      assert (hold == stall);
    end
  end

endmodule
