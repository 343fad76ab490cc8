package wde_pkg;

  localparam int NUM_PORTS = 8;
  localparam int SLOTS_PER_PORT = 8;
  localparam int CONTEXTS = 256;
  localparam int SGE_ENTRIES = 512;
  localparam int FRAME_PAYLOAD_MAX = 1024;
  localparam int GRANTS_PER_PORT = 2;

  // descriptor kinds
  localparam logic [1:0] KIND_XFER_RDY = 2'd0;
  localparam logic [1:0] KIND_FIRST_BURST = 2'd1;

  // done status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CONTEXT_INVALID = 4'd1;
  localparam logic [3:0] STATUS_OFFSET_MISMATCH = 4'd2;
  localparam logic [3:0] STATUS_LENGTH_ERROR = 4'd3;
  localparam logic [3:0] STATUS_BAD_KIND = 4'd4;
  localparam logic [3:0] STATUS_SGL_SHORT = 4'd5;
  localparam logic [3:0] STATUS_HOST_ERROR = 4'd6;
  localparam logic [3:0] STATUS_OPEN_REJECTED = 4'd7;
  localparam logic [3:0] STATUS_LINK_RESET = 4'd8;

  // port buffer write chain: merge register, then copies A, B and C
  function automatic int buffer_write_latency(input int port);
    if (port < 2) begin
      return 1;
    end
    if (port < 6) begin
      return 2;
    end
    return 3;
  endfunction

  // port buffer read phase: builder p reads only when buffer_phase == p[1:0]
  function automatic logic [1:0] buffer_read_phase(input int port);
    return port[1:0];
  endfunction

  typedef struct packed {
    logic [2:0]  port;
    logic [63:0] destination;
    logic        link_reset;
  } grant_notice_t;

  typedef struct packed {
    logic [2:0]  port;
    logic [2:0]  slot;
    logic        grant_entry;
    logic        last_of_grant;
    logic [3:0]  status;
    logic [10:0] length;
    logic [31:0] offset;
    logic [15:0] tag;
    logic [15:0] transfer_tag;
    logic [23:0] hashed_destination;
    logic [7:0]  context_index;
  } frame_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [2:0]  port;
    logic [7:0]  context_index;
    logic [15:0] transfer_tag;
  } done_t;

endpackage
