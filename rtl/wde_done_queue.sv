module wde_done_queue
  import wde_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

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

  always_ff @(posedge clk) begin
    if (take_done) begin
      entries[write_pointer] <= done_entry;
    end
    if (take_error) begin
      entries[error_pointer] <= error_entry;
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
