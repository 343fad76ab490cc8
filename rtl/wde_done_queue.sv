module wde_done_queue
  import wde_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        done_valid,
  input  done_t       done_entry,
  output logic        done_ready,
  input  logic        error_valid,
  input  done_t       error_entry,
  output logic        error_ready,

  input  logic        pop,
  output logic        head_valid,
  output done_t       head_entry,
  output logic [4:0]  count
);

  localparam int DEPTH = 16;
  localparam int SLICE_WIDTH = 24;
  localparam int ENTRY_WIDTH = $bits(done_t);
  localparam int ENTRY_SLICES = (ENTRY_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  done_t [DEPTH-1:0] entries;
  logic [3:0]        write_pointer;
  logic [3:0]        error_pointer;
  logic [3:0]        read_pointer;
  logic              take_done;
  logic              take_error;
  logic              take_pop;

  // the scheduler may take the last free entry, and a check error needs two free
  assign done_ready = count != 5'(DEPTH);
  assign error_ready = count < 5'(DEPTH - 1);

  assign take_done = done_valid & done_ready;
  assign take_error = error_valid & error_ready;
  assign take_pop = pop & head_valid;
  assign head_valid = count != 5'd0;
  assign head_entry = entries[read_pointer];

  // scheduler entry first when both arrive
  assign error_pointer = write_pointer + 4'(take_done);

  // one gate an entry, in slices of at most 24 registers
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic                    done_write;
    logic                    error_write;
    done_t                   entry_next;
    logic [ENTRY_SLICES-1:0] entry_clk;

    assign done_write = take_done & (write_pointer == 4'(e));
    assign error_write = take_error & (error_pointer == 4'(e));
    assign entry_next = error_write ? error_entry : done_entry;

    wde_clock_gate #(.COPIES(ENTRY_SLICES)) gate (
      .clk(clk),
      .enable(done_write | error_write),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : entry_slice
      localparam int LOW = slice * SLICE_WIDTH;
      localparam int SIZE = (ENTRY_WIDTH - LOW < SLICE_WIDTH) ? ENTRY_WIDTH - LOW : SLICE_WIDTH;

      always_ff @(posedge entry_clk[slice]) begin
        entries[e][LOW +: SIZE] <= entry_next[LOW +: SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(take_done) + 4'(take_error);
      read_pointer <= read_pointer + 4'(take_pop);
      count <= count + 5'(take_done) + 5'(take_error) - 5'(take_pop);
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

  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) count <= 5'(DEPTH));

endmodule
