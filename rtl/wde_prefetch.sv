module wde_prefetch
  import wde_pkg::*;
#(
  parameter int NUM_TAGS = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic            plan_frame_start,
  input  logic            plan_read_valid,
  input  logic [2:0]      plan_read_port,
  input  logic [63:0]     plan_read_address,
  input  logic [10:0]     plan_read_length,
  input  logic [9:0]      plan_read_position,
  input  logic            plan_read_last,
  input  logic            plan_frame_valid,
  input  frame_t          plan_frame,

  output logic [7:0]      slot_available,
  output logic [7:0]      slots_empty,
  output logic            tag_available,
  output logic [7:0]      burst_space,
  output logic [7:0]      address_free,

  output logic            frame_valid,
  output frame_t          frame,
  input  logic [7:0]      slot_release,
  input  logic            buffered_valid,

  output logic [7:0]      burst_head_valid,
  output logic [7:0][4:0] burst_head_rotate,
  output logic [7:0][4:0] burst_head_host_lane,
  output logic [7:0][4:0] burst_head_end_lane,
  output logic [7:0][9:0] burst_head_position,
  output logic [7:0]      burst_head_last,
  output logic [7:0][2:0] burst_head_slot,
  input  logic [7:0]      burst_pop,

  output logic            axi_arvalid,
  input  logic            axi_arready,
  output logic [2:0]      axi_arid,
  output logic [63:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic [2:0]      axi_arsize,
  output logic [2:0]      axi_arprot,
  output logic [1:0]      axi_arburst,
  output logic [3:0]      axi_arcache
);

  localparam int BURST_DEPTH = 8;
  localparam int TAG_BITS = $clog2(NUM_TAGS + 1);

  typedef struct packed {
    logic [4:0] rotate;
    logic [4:0] host_lane;
    logic [4:0] end_lane;
    logic [9:0] position;
    logic       last;
    logic [2:0] slot;
  } burst_t;

  localparam int BURST_WIDTH = $bits(burst_t);

  logic [TAG_BITS-1:0] tags_used;
  logic [TAG_BITS-1:0] tags_next;
  logic            tag_taken;
  logic            tag_return;
  logic            tag_free;
  logic [7:0][3:0] slots_used;
  logic [7:0][2:0] slot_next;
  logic            frame_allocated;

  logic [10:0]     read_end;
  burst_t          incoming;
  logic            staged_valid;
  logic [2:0]      staged_port;
  burst_t          staged_entry;
  logic [5:0]      staged_length;
  logic [7:0][BURST_DEPTH-1:0] burst_filled;
  logic [7:0][BURST_DEPTH-1:0] burst_kept;
  logic [7:0][BURST_DEPTH-1:0] burst_write;
  logic [7:0][BURST_DEPTH-2:0] burst_write_in_place;
  logic [7:0][BURST_DEPTH-2:0] burst_write_after_pop;
  logic [7:0]      burst_push;
  burst_t [7:0][BURST_DEPTH-1:0] burst_entry;

  logic [7:0]      address_valid;
  logic [7:0][63:0] address_pending;
  logic [7:0][5:0] length_pending;
  logic [7:0]      address_first;
  logic            staged_first;
  logic [7:0]      issue_ready;
  logic [2:0]      issue_last;
  logic [2:0]      issue_port;
  logic            issue_found;

  // tags: one per frame from the issue of its first read to its last beat
  assign tag_return = |(burst_pop & burst_head_last);
  assign tags_next = tags_used + TAG_BITS'(tag_taken) - TAG_BITS'(tag_return);

  // A take is counted one cycle after the AR register loads, which keeps the count off the
  // issue path. The register loads at most every second cycle, so no load sees a stale count.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_taken <= 1'b0;
      tags_used <= '0;
      tag_free <= 1'b1;
    end else begin
      tag_taken <= ~axi_arvalid & issue_found & address_first[issue_port];
      tags_used <= tags_next;
      tag_free <= tags_next < TAG_BITS'(NUM_TAGS);
    end
  end

  assign tag_available = tag_free;

  // slots: ring order per port
  assign frame_allocated = plan_frame_valid & (plan_frame.length != 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
      slot_next <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (frame_allocated & (plan_frame.port == 3'(port))) begin
          slot_next[port] <= slot_next[port] + 3'd1;
          slots_used[port] <= slots_used[port] + 4'd1 - 4'(slot_release[port]);
        end else begin
          slots_used[port] <= slots_used[port] - 4'(slot_release[port]);
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      slot_available[port] = ~slots_used[port][3];
      slots_empty[port] = slots_used[port] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= plan_frame_valid;
    end
  end

  localparam int FRAME_WIDTH = $bits(frame_t);
  localparam int FRAME_SLICES = (FRAME_WIDTH + 23) / 24;

  frame_t                  frame_next;
  logic [FRAME_SLICES-1:0] frame_clk;

  always_comb begin
    frame_next = plan_frame;
    frame_next.slot = slot_next[plan_frame.port];
  end

  wde_clock_gate #(.COPIES(FRAME_SLICES)) frame_gate (
    .clk(clk),
    .enable(plan_frame_valid),
    .test_enable(test_mode),
    .gated_clk(frame_clk)
  );

  for (genvar slice = 0; slice < FRAME_SLICES; slice++) begin : frame_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (slice == FRAME_SLICES - 1) ? FRAME_WIDTH - LOW : 24;

    always_ff @(posedge frame_clk[slice]) begin
      frame[LOW +: WIDTH] <= frame_next[LOW +: WIDTH];
    end
  end

  // burst queues, head always in entry 0
  assign read_end = {6'd0, plan_read_address[4:0]} + plan_read_length - 11'd1;
  assign incoming.rotate = plan_read_position[4:0] - plan_read_address[4:0];
  assign incoming.host_lane = plan_read_address[4:0];
  assign incoming.end_lane = read_end[4:0];
  assign incoming.position = plan_read_position;
  assign incoming.last = plan_read_last;
  assign incoming.slot = slot_next[plan_read_port];

  // a planned read is decoded here and enters its port's queue at the next edge
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= plan_read_valid;
    end
  end

  logic [1:0] staged_clk;

  wde_clock_gate #(.COPIES(2)) staged_gate (
    .clk(clk),
    .enable(plan_read_valid),
    .test_enable(test_mode),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk[0]) begin
    staged_entry[23:0] <= incoming[23:0];
  end

  always_ff @(posedge staged_clk[1]) begin
    staged_entry[BURST_WIDTH-1:24] <= incoming[BURST_WIDTH-1:24];
    staged_port <= plan_read_port;
    staged_length <= read_end[10:5];
    staged_first <= plan_read_position == 10'd0;
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      burst_push[port] = staged_valid & (staged_port == 3'(port));
      for (int entry = 0; entry < BURST_DEPTH; entry++) begin
        if (entry == BURST_DEPTH - 1) begin
          burst_kept[port][entry] = burst_filled[port][entry] & ~burst_pop[port];
        end else begin
          burst_kept[port][entry] = burst_pop[port] ? burst_filled[port][entry+1] : burst_filled[port][entry];
        end
      end
      for (int entry = 0; entry < BURST_DEPTH; entry++) begin
        if (entry == 0) begin
          burst_write[port][entry] = burst_push[port] & ~burst_kept[port][entry];
        end else begin
          burst_write[port][entry] = burst_push[port] & ~burst_kept[port][entry] & burst_kept[port][entry-1];
        end
      end
      for (int entry = 0; entry < BURST_DEPTH - 1; entry++) begin
        if (entry == 0) begin
          burst_write_in_place[port][entry] = burst_push[port] & ~burst_filled[port][entry];
        end else begin
          burst_write_in_place[port][entry] = burst_push[port] & ~burst_filled[port][entry] & burst_filled[port][entry-1];
        end
      end
      for (int entry = 0; entry < BURST_DEPTH - 1; entry++) begin
        if (entry == 0) begin
          burst_write_after_pop[port][entry] = burst_push[port] & ~burst_filled[port][entry+1];
        end else begin
          burst_write_after_pop[port][entry] = burst_push[port] & ~burst_filled[port][entry+1] & burst_filled[port][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_filled <= '0;
    end else begin
      burst_filled <= burst_kept | burst_write;
    end
  end

  // burst queue entries
  for (genvar p = 0; p < 8; p++) begin : burst_queue
    for (genvar e = 0; e < BURST_DEPTH; e++) begin : entry_store
      logic       entry_enable;
      burst_t     entry_next;
      logic [1:0] entry_clk;

      if (e == BURST_DEPTH - 1) begin : last
        assign entry_enable = burst_write[p][e];
        assign entry_next = staged_entry;
      end else begin : shifting
        // A pop loads every entry below the last, so the enable takes the write as if the
        // queue stood still, and the select takes the write as it would be after a pop. That
        // keeps the late pop to a single gate before the enable and before the select.
        assign entry_enable = burst_write_in_place[p][e] | burst_pop[p];
        assign entry_next = (burst_pop[p] & ~burst_write_after_pop[p][e]) ? burst_entry[p][e+1] : staged_entry;
      end

      wde_clock_gate #(.COPIES(2)) gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk[0]) begin
        burst_entry[p][e][23:0] <= entry_next[23:0];
      end

      always_ff @(posedge entry_clk[1]) begin
        burst_entry[p][e][BURST_WIDTH-1:24] <= entry_next[BURST_WIDTH-1:24];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      burst_head_valid[port] = burst_filled[port][0];
      burst_head_rotate[port] = burst_entry[port][0].rotate;
      burst_head_host_lane[port] = burst_entry[port][0].host_lane;
      burst_head_end_lane[port] = burst_entry[port][0].end_lane;
      burst_head_position[port] = burst_entry[port][0].position;
      burst_head_last[port] = burst_entry[port][0].last;
      burst_head_slot[port] = burst_entry[port][0].slot;
      // A frame's first read can wait for a tag in the address register. The port has no room
      // for its next read until that read has issued, so the walker never waits there for a tag.
      burst_space[port] = ~burst_filled[port][BURST_DEPTH-1] & ~(burst_push[port] & burst_filled[port][BURST_DEPTH-2])
                          & ~(address_valid[port] & address_first[port]) & ~(burst_push[port] & staged_first);
      address_free[port] = ~address_valid[port] & ~burst_push[port];
    end
  end

  // one address per port waits for the AR channel
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (burst_push[port]) begin
          address_valid[port] <= 1'b1;
        end else if (~axi_arvalid & issue_found & (issue_port == 3'(port))) begin
          address_valid[port] <= 1'b0;
        end
      end
    end
  end

  // waiting address and length of each port
  for (genvar p = 0; p < 8; p++) begin : pending_store
    logic [2:0] address_clk;
    logic       length_clk;

    wde_clock_gate #(.COPIES(3)) address_gate (
      .clk(clk),
      .enable(plan_read_valid & (plan_read_port == 3'(p))),
      .test_enable(test_mode),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk[0]) begin
      address_pending[p][23:0] <= plan_read_address[23:0];
    end

    always_ff @(posedge address_clk[1]) begin
      address_pending[p][47:24] <= plan_read_address[47:24];
    end

    always_ff @(posedge address_clk[2]) begin
      address_pending[p][63:48] <= plan_read_address[63:48];
    end

    wde_clock_gate length_gate (
      .clk(clk),
      .enable(staged_valid & (staged_port == 3'(p))),
      .test_enable(test_mode),
      .gated_clk(length_clk)
    );

    always_ff @(posedge length_clk) begin
      length_pending[p] <= staged_length;
      address_first[p] <= staged_first;
    end
  end

  // a frame's first read issues only with a free tag
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      issue_ready[port] = address_valid[port] & (~address_first[port] | tag_free);
    end
  end

  // round robin over ports, starting after the last one issued
  always_comb begin
    issue_found = 1'b0;
    issue_port = issue_last;
    for (int step = 1; step <= 8; step++) begin
      if (~issue_found & issue_ready[issue_last + 3'(step)]) begin
        issue_found = 1'b1;
        issue_port = issue_last + 3'(step);
      end
    end
  end

  // the output register reloads only while empty, so axi_arready reaches nothing but the valid
  // flag, which caps the channel at one address every two cycles, far above the planned rate
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
      issue_last <= 3'd7;
    end else if (axi_arvalid) begin
      axi_arvalid <= ~axi_arready;
    end else begin
      axi_arvalid <= issue_found;
      if (issue_found) begin
        issue_last <= issue_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~axi_arvalid) begin
      axi_arid <= issue_port;
      axi_araddr <= address_pending[issue_port];
      axi_arlen <= {2'b00, length_pending[issue_port]};
    end
  end

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b000;

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset & (reset_applied == 2'b01)) begin
      if (staged_valid) begin
        assert (~burst_filled[staged_port][BURST_DEPTH-1] & ~address_valid[staged_port]);
      end
      if (frame_allocated) begin
        assert (~slots_used[plan_frame.port][3]);
      end
      if (tag_return) begin
        assert (tags_used != '0);
      end
    end
  end

endmodule
