module wde_core_regs
  import wde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 request,
  input  logic                 request_sequence,
  input  logic [2:0]           request_register,
  input  logic                 request_write,
  input  logic [23:0]          request_hash,
  input  logic                 command_write,
  input  logic                 command_sge,
  input  logic [8:0]           command_index,
  input  logic [191:0]         command_data,
  output logic                 acknowledge,
  output logic                 acknowledge_sequence,
  output logic                 busy,
  output logic [191:0]         response_data,

  output logic [23:0]          source_hash,
  input  logic [NUM_PORTS-1:0] port_connected,
  input  logic [NUM_PORTS-1:0] port_link_reset,

  output logic                 done_pop,
  input  logic                 done_head_valid,
  input  done_t                done_head_entry,
  input  logic [4:0]           done_count,

  output logic                 window_context_valid,
  input  logic                 window_context_ready,
  output logic                 window_context_write,
  output logic [7:0]           window_context_index,
  output logic [191:0]         window_context_write_data,
  input  logic                 window_context_done,
  input  logic [191:0]         window_context_read_data,

  output logic                 window_sge_valid,
  input  logic                 window_sge_ready,
  output logic                 window_sge_write,
  output logic [8:0]           window_sge_index,
  output logic [127:0]         window_sge_write_data,
  input  logic                 window_sge_done,
  input  logic [127:0]         window_sge_read_data
);

  // word offsets of the core registers, ahb_haddr[4:2]
  localparam logic [2:0] REGISTER_SOURCE_HASH = 3'd1;
  localparam logic [2:0] REGISTER_STATUS = 3'd2;
  localparam logic [2:0] REGISTER_DONE = 3'd3;
  localparam logic [2:0] REGISTER_WINDOW_COMMAND = 3'd4;

  logic        accept;
  logic        window_start;
  logic        window_write;
  logic        window_sge;
  logic [8:0]  window_index;
  logic        context_finish;
  logic        sge_finish;
  logic        window_finish;
  logic [31:0] register_value;
  logic        hash_write;
  logic        hash_clk;
  logic        command_clk;

  // request taken and register answer
  assign accept = ~reset & request & ~busy & ~acknowledge;
  assign window_start = accept & (request_register == REGISTER_WINDOW_COMMAND);
  assign done_pop = accept & (request_register == REGISTER_DONE) & done_head_valid;

  always_comb begin
    register_value = 32'd0;
    case (request_register)
      REGISTER_SOURCE_HASH: begin
        register_value = {8'd0, source_hash};
      end
      REGISTER_STATUS: begin
        register_value = {11'd0, done_count, port_link_reset, port_connected};
      end
      REGISTER_DONE: begin
        register_value = {done_head_valid, done_head_valid ? done_head_entry : '0};
      end
      default: begin
        register_value = 32'd0;
      end
    endcase
  end

  // window completion
  assign context_finish = busy & ~window_sge & window_context_done;
  assign sge_finish = busy & window_sge & window_sge_done;
  assign window_finish = context_finish | sge_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      window_context_valid <= 1'b0;
      window_sge_valid <= 1'b0;
    end else begin
      busy <= window_start | (busy & ~window_finish);
      acknowledge <= (accept & ~window_start) | window_finish | (acknowledge & request);
      window_context_valid <= (window_start & ~command_sge) | (window_context_valid & ~window_context_ready);
      window_sge_valid <= (window_start & command_sge) | (window_sge_valid & ~window_sge_ready);
    end
  end

  // source hash
  assign hash_write = accept & (request_register == REGISTER_SOURCE_HASH) & request_write;

  wde_clock_gate hash_gate (
    .clk(clk),
    .enable(reset | hash_write),
    .test_enable(test_mode),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (reset) begin
      source_hash <= 24'd0;
    end else begin
      source_hash <= request_hash;
    end
  end

  // copy the command and data when the request is taken, since an AHB reset
  // may come while the window access still waits for the RAM
  wde_clock_gate command_gate (
    .clk(clk),
    .enable(window_start),
    .test_enable(test_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    window_write <= command_write;
    window_sge <= command_sge;
    window_index <= command_index;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      acknowledge_sequence <= request_sequence;
    end
    if (window_start) begin
      response_data <= command_data;
    end else if (accept) begin
      response_data[31:0] <= register_value;
    end else if (context_finish & ~window_write) begin
      response_data <= window_context_read_data;
    end else if (sge_finish & ~window_write) begin
      response_data[127:0] <= window_sge_read_data;
    end
  end

  assign window_context_write = window_write;
  assign window_context_index = window_index[7:0];
  assign window_context_write_data = response_data;
  assign window_sge_write = window_write;
  assign window_sge_index = window_index;
  assign window_sge_write_data = response_data[127:0];

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) !(busy && acknowledge));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) !(window_context_valid && window_sge_valid));

endmodule
