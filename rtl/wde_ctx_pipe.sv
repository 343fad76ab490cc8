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
  logic                 check_window;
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
  logic                 check_ok;
  logic                 check_may_stall;
  logic                 error_free;
  logic                 post_error;
  logic                 check_leave;

  assign locked = (address_valid & ~address_window & (address_context == window_context_index))
                | (check_valid & ~check_window & (check_context == window_context_index));

  // a read may start only when its data can move into the check stage at the next edge
  assign pipe_free = ~address_valid & ~check_may_stall;

  // write-back first, then a window access, then a descriptor, and a waiting window access
  // holds descriptors back so that a stream for its context cannot lock it out
  assign take_window = ~write_back_valid & window_context_valid & ~locked & (window_context_write | pipe_free);
  assign take_descriptor = ~write_back_valid & ~window_context_valid & descriptor_valid & pipe_free;
  assign window_context_ready = take_window;
  assign descriptor_ready = take_descriptor;

  always_comb begin
    if (write_back_valid) begin
      ram_address = write_back_context;
    end else if (window_context_valid) begin
      ram_address = window_context_index;
    end else begin
      ram_address = descriptor_context;
    end
  end

  assign ram_enable[0] = take_window | take_descriptor;
  assign ram_enable[1] = take_window | take_descriptor;
  assign ram_enable[2] = write_back_valid | take_window | take_descriptor;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= address_valid | (check_valid & ~check_leave);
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
    .enable(address_valid),
    .test_enable(test_mode),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk[0]) begin
    check_window <= address_window;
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
    .enable(address_valid),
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

  assign check_ok = status == STATUS_OK;
  assign error_free = ~error_valid | error_ready;
  assign check_may_stall = check_valid & ~check_window & (~grant_space[check_port] | ~error_free);
  assign grant_valid = check_valid & ~check_window & check_ok & grant_space[check_port];
  assign post_error = check_valid & ~check_window & ~check_ok & error_free;
  assign check_leave = check_window | grant_valid | post_error;

  assign grant_notice.port = check_port;
  assign grant_notice.destination = check_word[0];
  assign grant_context = check_context;
  assign grant_transfer_tag = check_transfer_tag;
  assign grant_initiator_tag = check_word[1][15:0];
  assign grant_hashed_destination = check_word[1][63:40];
  assign grant_offset = check_offset;
  assign grant_length = check_length;
  assign grant_first_sge = check_word[1][29:21];
  assign grant_sge_count = check_word[1][39:30];

  // write-back of the next offset (cycle 4)
  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= grant_valid;
    end
  end

  logic [63:0] write_back_next;
  logic [2:0]  write_back_clk;

  assign write_back_next = {check_end[31:0], expected_length};

  wde_clock_gate #(.COPIES(3)) write_back_gate (
    .clk(clk),
    .enable(grant_valid),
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

  assign error_next.status = status;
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

  assign window_context_read_data = {check_word[2], check_word[1], check_word[0]};

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset & (reset_applied == 2'b01) & address_valid) begin
      assert (~check_valid | check_leave);
    end
  end

endmodule
