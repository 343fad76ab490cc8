module wde_ahb_regs
  import wde_pkg::*;
(
  input  logic                 fab_clk,
  input  logic                 ahb_hresetn,
  input  logic                 ahb_hsel,
  // word transfers only, and SEQ is taken like NONSEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 test_mode,
  output logic [23:0]          source_hash,
  input  logic [NUM_PORTS-1:0] port_connected,
  input  logic [NUM_PORTS-1:0] port_link_reset,
  input  logic                 done_valid,
  input  done_t                done_entry,
  output logic                 done_ready,
  input  logic                 error_valid,
  input  done_t                error_entry,
  output logic                 error_ready,

  output logic                 window_context_valid,
  output logic                 window_context_write,
  output logic [7:0]           window_context_index,
  output logic [191:0]         window_context_write_data,
  input  logic                 window_context_ready,
  input  logic                 window_context_done,
  input  logic [191:0]         window_context_read_data,

  output logic                 window_sge_valid,
  output logic                 window_sge_write,
  output logic [8:0]           window_sge_index,
  output logic [127:0]         window_sge_write_data,
  input  logic                 window_sge_ready,
  input  logic                 window_sge_done,
  input  logic [127:0]         window_sge_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h46570001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_FIRST = 2'd1;
  localparam logic [1:0] PHASE_CORE = 2'd2;
  localparam logic [1:0] PHASE_ERROR = 2'd3;

  localparam int SLICE_WIDTH = 24;
  localparam int WORD_SLICES = (32 + SLICE_WIDTH - 1) / SLICE_WIDTH;

  logic [1:0]       phase;
  logic [13:0]      address;
  logic             write;
  logic             hold;
  logic             request;
  logic             request_sequence;

  logic             start;
  logic             size_error;
  logic [3:0]       word;
  logic             mapped;
  logic             select_id;
  logic             select_hash;
  logic             select_status;
  logic             select_done;
  logic             select_command;
  logic [5:0]       select_data;
  logic             core_access;
  logic             local_finish;
  logic             request_start;
  logic             response;
  logic             window_read;
  logic [31:0]      local_value;

  logic             command_write;
  logic             command_sge;
  logic [9:0]       command_index;
  logic [5:0][31:0] window_data;
  logic [23:0]      hash_data;

  logic             address_clk;
  logic             read_data_load;
  logic [31:0]      read_data_next;
  logic [WORD_SLICES-1:0] read_data_clk;
  logic             command_load;
  logic             command_clk;
  logic             hash_load;
  logic             hash_clk;
  logic [5:0]       window_write;
  logic [5:0]       window_fill;

  logic             core_acknowledge;
  logic             core_acknowledge_sequence;
  logic             core_busy;
  logic [191:0]     core_response;
  logic             done_pop;
  logic             done_head_valid;
  done_t            done_head_entry;
  logic [4:0]       done_count;

  // address phase
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_error = ahb_hsize != SIZE_WORD;

  wde_clock_gate address_gate (
    .clk(fab_clk),
    .enable((phase == PHASE_IDLE) & start),
    .test_enable(test_mode),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ahb_haddr[15:2];
    write <= ahb_hwrite;
  end

  // register decode
  assign word = address[3:0];
  assign mapped = address[13:4] == 10'd0;
  assign select_id = mapped & (word == 4'd0);
  assign select_hash = mapped & (word == 4'd1);
  assign select_status = mapped & (word == 4'd2);
  assign select_done = mapped & (word == 4'd3);
  assign select_command = mapped & (word == 4'd4);

  for (genvar n = 0; n < 6; n++) begin : data_select
    assign select_data[n] = mapped & (word == 4'(8 + n));
  end

  assign core_access = select_hash | (~write & (select_status | select_done)) | (write & select_command);
  assign local_finish = (phase == PHASE_FIRST) & ~hold & ~core_access;
  assign request_start = (phase == PHASE_FIRST) & ~hold & core_access & ~core_acknowledge;
  assign response = (phase == PHASE_CORE) & core_acknowledge & (core_acknowledge_sequence == request_sequence);
  assign window_read = select_command & ~command_write;

  always_comb begin
    local_value = 32'd0;
    if (select_id) begin
      local_value = ID_VALUE;
    end
    if (select_command) begin
      local_value = {14'd0, command_index, 6'd0, command_sge, command_write};
    end
    for (int n = 0; n < 6; n++) begin
      if (select_data[n]) begin
        local_value = window_data[n];
      end
    end
  end

  // protocol state
  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      request_sequence <= 1'b0;
      hold <= 1'b1;
    end else begin
      // a request from before the reset must finish and its answer fall before the next one starts
      hold <= hold & (core_busy | core_acknowledge);

      case (phase)
        PHASE_IDLE: begin
          ahb_hreadyout <= ~start;
          ahb_hresp <= start & size_error;
          if (start & size_error) begin
            phase <= PHASE_ERROR;
          end else if (start) begin
            phase <= PHASE_FIRST;
          end
        end
        PHASE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          phase <= PHASE_IDLE;
        end
        PHASE_FIRST: begin
          if (request_start) begin
            request <= 1'b1;
            request_sequence <= ~request_sequence;
            phase <= PHASE_CORE;
          end
          if (local_finish) begin
            ahb_hreadyout <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          if (response) begin
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // read data
  assign read_data_load = (local_finish | response) & ~write;

  always_comb begin
    if (!ahb_hresetn) begin
      read_data_next = 32'd0;
    end else if (local_finish) begin
      read_data_next = local_value;
    end else begin
      read_data_next = core_response[31:0];
    end
  end

  wde_clock_gate #(.COPIES(WORD_SLICES)) read_data_gate (
    .clk(fab_clk),
    .enable(~ahb_hresetn | read_data_load),
    .test_enable(test_mode),
    .gated_clk(read_data_clk)
  );

  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : read_data_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int SIZE = (32 - LOW < SLICE_WIDTH) ? 32 - LOW : SLICE_WIDTH;

    always_ff @(posedge read_data_clk[slice]) begin
      ahb_hrdata[LOW +: SIZE] <= read_data_next[LOW +: SIZE];
    end
  end

  // staging registers, kept through an AHB reset
  assign command_load = ahb_hresetn & request_start & select_command;
  assign hash_load = ahb_hresetn & request_start & select_hash;

  wde_clock_gate command_gate (
    .clk(fab_clk),
    .enable(command_load),
    .test_enable(test_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= ahb_hwdata[0];
    command_sge <= ahb_hwdata[1];
    command_index <= ahb_hwdata[17:8];
  end

  wde_clock_gate hash_gate (
    .clk(fab_clk),
    .enable(hash_load),
    .test_enable(test_mode),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_data <= ahb_hwdata[23:0];
  end

  // window data, one gate a word in slices of at most 24 registers
  for (genvar n = 0; n < 6; n++) begin : window_word
    logic [31:0]            word_next;
    logic [WORD_SLICES-1:0] word_clk;

    assign window_write[n] = ahb_hresetn & local_finish & write & select_data[n];

    if (n < 4) begin : context_and_sge
      assign window_fill[n] = ahb_hresetn & response & window_read;
    end else begin : context_only
      assign window_fill[n] = ahb_hresetn & response & window_read & ~command_sge;
    end

    assign word_next = window_write[n] ? ahb_hwdata : core_response[32*n +: 32];

    wde_clock_gate #(.COPIES(WORD_SLICES)) gate (
      .clk(fab_clk),
      .enable(window_write[n] | window_fill[n]),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : word_slice
      localparam int LOW = slice * SLICE_WIDTH;
      localparam int SIZE = (32 - LOW < SLICE_WIDTH) ? 32 - LOW : SLICE_WIDTH;

      always_ff @(posedge word_clk[slice]) begin
        window_data[n][LOW +: SIZE] <= word_next[LOW +: SIZE];
      end
    end
  end

  wde_core_regs core (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .request(request),
    .request_sequence(request_sequence),
    .request_register(address[2:0]),
    .request_write(write),
    .request_hash(hash_data),
    .command_write(command_write),
    .command_sge(command_sge),
    .command_index(command_index[8:0]),
    .command_data(window_data),
    .acknowledge(core_acknowledge),
    .acknowledge_sequence(core_acknowledge_sequence),
    .busy(core_busy),
    .response_data(core_response),
    .source_hash(source_hash),
    .port_connected(port_connected),
    .port_link_reset(port_link_reset),
    .done_pop(done_pop),
    .done_head_valid(done_head_valid),
    .done_head_entry(done_head_entry),
    .done_count(done_count),
    .window_context_valid(window_context_valid),
    .window_context_ready(window_context_ready),
    .window_context_write(window_context_write),
    .window_context_index(window_context_index),
    .window_context_write_data(window_context_write_data),
    .window_context_done(window_context_done),
    .window_context_read_data(window_context_read_data),
    .window_sge_valid(window_sge_valid),
    .window_sge_ready(window_sge_ready),
    .window_sge_write(window_sge_write),
    .window_sge_index(window_sge_index),
    .window_sge_write_data(window_sge_write_data),
    .window_sge_done(window_sge_done),
    .window_sge_read_data(window_sge_read_data)
  );

  wde_done_queue done_queue (
    .clk(core_clk),
    .reset(reset),
    .test_mode(test_mode),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_ready(done_ready),
    .error_valid(error_valid),
    .error_entry(error_entry),
    .error_ready(error_ready),
    .pop(done_pop),
    .head_valid(done_head_valid),
    .head_entry(done_head_entry),
    .count(done_count)
  );

  // checks start once a bus reset has been applied, because ahb_hresetn can start high, and
  // the flag has two bits because all zeros or all ones must read as none
  logic [1:0] reset_applied;

  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      reset_applied <= 2'b01;
    end
  end

  // wait states are ours alone, so the bus must not show ready in them
  assert property (@(posedge fab_clk) disable iff ((ahb_hresetn !== 1'b1) || (reset_applied !== 2'b01)) ahb_hreadyout || !ahb_hready);
  assert property (@(posedge fab_clk) disable iff ((ahb_hresetn !== 1'b1) || (reset_applied !== 2'b01)) !(hold && request));

endmodule
