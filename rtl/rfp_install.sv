// The port register takes the install pins every cycle, and an install found there
// joins a two-entry queue in acceptance order. The head leaves on its slice's write
// lane once that slice has no install in flight, and the slice then counts as busy
// until its wr_done. Installs therefore reach the banks in the order they were taken.
module rfp_install
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  // install port
  input  logic         ins_valid,
  output logic         ins_ready,
  input  logic [63:0]  ins_block,
  input  logic [12:0]  ins_addr,

  // write lanes, one valid per slice
  output logic [3:0]   wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [63:0]  wr_block,
  input  logic [3:0]   wr_done,

  output logic         busy
);

  localparam int ENTRY_BITS = ADDR_BITS + BLOCK_BITS;

  // port register
  logic                  port_valid;
  logic                  port_ready;
  logic [ENTRY_BITS-1:0] port_entry;
  logic                  arrive;

  // The ready copy comes from the asynchronously reset ready register, so the
  // port register needs no reset of its own.
  always_ff @(posedge clk) begin
    port_valid <= ins_valid;
    port_ready <= ins_ready;
    port_entry <= {ins_addr, ins_block};
  end

  assign arrive = port_valid & port_ready;

  // queue, the first entry is the head
  logic [ENTRY_BITS-1:0] queue_first;
  logic [ENTRY_BITS-1:0] queue_second;
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic [ADDR_BITS-1:0]  head_addr;
  logic [1:0]            head_slice;
  logic [SLICES-1:0]     slice_busy;
  logic                  send;

  assign head_addr = queue_first[BLOCK_BITS +: ADDR_BITS];
  assign head_slice = head_addr[1:0];
  assign send = (held != 2'd0) & ~slice_busy[head_slice];
  assign held_next = held + 2'(arrive) - 2'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (send | (held == 2'd0)) begin
      queue_first <= (held == 2'd2) ? queue_second : port_entry;
    end
    if (arrive) begin
      queue_second <= port_entry;
    end
  end

  // write lanes and slices in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      slice_busy <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wr_valid[slice] <= send & (head_slice == 2'(slice));
        slice_busy[slice] <= (slice_busy[slice] & ~wr_done[slice]) | (send & (head_slice == 2'(slice)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wr_bank <= head_addr[4:2];
      wr_row <= head_addr[12:5];
      wr_block <= queue_first[BLOCK_BITS-1:0];
    end
  end

  // ins_ready
  logic queue_room;

  assign queue_room = (held_next == 2'd0) | ((held_next == 2'd1) & ~ins_ready);

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ins_ready <= 1'b0;
    end else begin
      ins_ready <= rst_n & queue_room;
    end
  end

  assign busy = arrive | (held != 2'd0) | (slice_busy != '0);

endmodule
