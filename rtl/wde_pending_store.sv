module wde_pending_store
  import wde_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,

  input  logic             append,
  input  logic [2:0]       append_port,
  input  logic [7:0]       append_context,
  input  logic [15:0]      append_transfer_tag,
  input  logic [23:0]      append_length,
  input  logic             append_link_reset,

  input  logic             take,
  input  logic [2:0]       take_port,
  input  logic [7:0]       take_context,
  output logic [15:0]      take_transfer_tag,
  output logic [23:0]      take_length,
  output logic             take_link_reset,

  input  logic [7:0]       link_reset_active,

  output logic [7:0]       list_valid,
  output logic [7:0][7:0]  list_head,
  output logic [255:0]     entry_valid
);

  logic [7:0][7:0]    list_tail;
  logic [7:0]         mark_valid;
  logic [7:0][7:0]    mark_context;

  // entry writes one cycle after the append, from registers, so that the entry gates
  // take their enables from registers rather than from the check
  logic               insert_valid;
  logic [7:0]         insert_context;
  logic [15:0]        insert_transfer_tag;
  logic [23:0]        insert_length;
  logic               link_valid;
  logic [7:0]         link_address;
  logic [7:0]         link_value;

  logic [255:0][15:0] entry_transfer_tag;
  logic [255:0][23:0] entry_length;
  logic [255:0][7:0]  entry_next;
  logic [7:0]         take_next;
  logic               advance_valid;
  logic [2:0]         advance_port;
  logic [7:0]         advance_head;

  // the link of the entry taken may still be in the link register
  assign take_transfer_tag = entry_transfer_tag[take_context];
  assign take_length = entry_length[take_context];
  assign take_next = (link_valid & (link_address == take_context)) ? link_value : entry_next[take_context];
  assign take_link_reset = mark_valid[take_port] | link_reset_active[take_port];

  // lists and link-reset marks
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= '0;
      mark_valid <= '0;
      link_valid <= 1'b0;
    end else begin
      link_valid <= 1'b0;
      for (int port = 0; port < 8; port++) begin
        logic       append_here;
        logic       take_here;
        logic       single;
        logic       valid_next;
        logic [7:0] tail_next;

        append_here = append & (append_port == 3'(port));
        take_here = take & (take_port == 3'(port));
        single = list_head[port] == list_tail[port];
        valid_next = list_valid[port];
        tail_next = list_tail[port];

        // the head moves on in the next cycle, from the link read in this one
        if (take_here & single) begin
          valid_next = 1'b0;
        end else if (advance_valid & (advance_port == 3'(port))) begin
          list_head[port] <= advance_head;
        end

        if (append_here) begin
          if (valid_next) begin
            link_valid <= 1'b1;
          end else begin
            list_head[port] <= append_context;
          end
          valid_next = 1'b1;
          tail_next = append_context;
        end

        list_valid[port] <= valid_next;
        list_tail[port] <= tail_next;

        // every grant up to the marked tail has seen a link reset
        if ((link_reset_active[port] & valid_next) | (append_here & append_link_reset)) begin
          mark_valid[port] <= 1'b1;
          mark_context[port] <= tail_next;
        end else if (take_here & (mark_context[port] == take_context)) begin
          mark_valid[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      link_address <= list_tail[append_port];
      link_value <= append_context;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= take & (list_head[take_port] != list_tail[take_port]);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      advance_port <= take_port;
      advance_head <= take_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= append;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      insert_context <= append_context;
      insert_transfer_tag <= append_transfer_tag;
      insert_length <= append_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < 256; entry++) begin
        if (append & (append_context == 8'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (take & (take_context == 8'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < 256; entry++) begin : store
    logic grant_clk;
    logic next_clk;

    wde_clock_gate grant_gate (
      .clk(clk),
      .enable(insert_valid & (insert_context == 8'(entry))),
      .test_enable(test_mode),
      .gated_clk(grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      entry_transfer_tag[entry] <= insert_transfer_tag;
      entry_length[entry] <= insert_length;
    end

    wde_clock_gate next_gate (
      .clk(clk),
      .enable(link_valid & (link_address == 8'(entry))),
      .test_enable(test_mode),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      entry_next[entry] <= link_value;
    end
  end

endmodule
