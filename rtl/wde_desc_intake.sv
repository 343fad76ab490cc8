module wde_desc_intake
  import wde_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,

  input  logic          desc_valid,
  output logic          desc_ready,
  // bits 15:10 and 127:96 are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]  desc_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic          descriptor_valid,
  input  logic          descriptor_ready,
  output logic [1:0]    descriptor_kind,
  output logic [7:0]    descriptor_context,
  output logic [15:0]   descriptor_transfer_tag,
  output logic [31:0]   descriptor_offset,
  output logic [23:0]   descriptor_length,
  output logic          descriptor_length_error
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  context_index;
    logic [15:0] transfer_tag;
    logic [31:0] offset;
    logic [23:0] length;
    logic        length_error;
  } descriptor_t;

  descriptor_t incoming;
  descriptor_t head;
  descriptor_t skid;
  logic        skid_valid;
  logic        take;
  logic        head_free;

  // field decode
  assign incoming.kind = desc_data[1:0];
  assign incoming.context_index = desc_data[9:2];
  assign incoming.transfer_tag = desc_data[31:16];
  assign incoming.offset = desc_data[63:32];
  assign incoming.length = desc_data[87:64];
  assign incoming.length_error = (desc_data[95:64] == 32'd0) | (desc_data[95:88] != 8'd0);

  assign take = desc_valid & desc_ready;
  assign head_free = ~descriptor_valid | descriptor_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      descriptor_valid <= ~head_free | skid_valid | take;
      skid_valid <= ~head_free & (skid_valid | take);
      desc_ready <= head_free | ~(skid_valid | take);
    end
  end

  // head entry, ungated because desc_valid comes too late for a gate's enable
  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head <= skid;
    end else if (head_free & take) begin
      head <= incoming;
    end
  end

  // skid entry
  localparam int SKID_WIDTH = $bits(descriptor_t);
  localparam int SKID_SLICES = (SKID_WIDTH + 23) / 24;

  logic [SKID_SLICES-1:0] skid_clk;

  wde_clock_gate #(.COPIES(SKID_SLICES)) skid_gate (
    .clk(clk),
    .enable(~head_free & take),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  for (genvar slice = 0; slice < SKID_SLICES; slice++) begin : skid_slice
    localparam int LOW = slice * 24;
    localparam int WIDTH = (slice == SKID_SLICES - 1) ? SKID_WIDTH - LOW : 24;

    always_ff @(posedge skid_clk[slice]) begin
      skid[LOW +: WIDTH] <= incoming[LOW +: WIDTH];
    end
  end

  assign descriptor_kind = head.kind;
  assign descriptor_context = head.context_index;
  assign descriptor_transfer_tag = head.transfer_tag;
  assign descriptor_offset = head.offset;
  assign descriptor_length = head.length;
  assign descriptor_length_error = head.length_error;

  // checks start once a reset has been applied, because reset can read low before its
  // synchronizer has filled, and the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 2'b01;
    end
  end

  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || (reset_applied !== 2'b01)) !(desc_ready && skid_valid));

endmodule
