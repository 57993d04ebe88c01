// The port register takes the row pins every cycle. A row found there gets the next
// tag, is allocated in the window and has its sideband written, and then moves on to
// the row register, or to a two-entry skid while the row register is held. Because
// row_ready is registered, it leaves room in the skid and in the window for a row that
// may already be in the port register and for one more behind it.
module rfp_row_in
  import rfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  // row port
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [391:0] row_data,

  // window allocation
  input  logic         release_row,
  output logic         alloc_valid,
  output logic [5:0]   alloc_tag,
  output logic [7:0]   alloc_mask,

  // sideband write
  output logic         side_write,
  output logic [5:0]   side_addr,
  output logic [127:0] side_data,

  // stage 1 to the hash
  output logic         s1_valid,
  input  logic         s1_ready,
  output logic [255:0] s1_keys,
  output logic [7:0]   s1_mask,
  output logic [5:0]   s1_tag,

  output logic         idle
);

  localparam int KEYS_BITS = COLUMNS * KEY_BITS;
  localparam int ENTRY_BITS = TAG_BITS + FILTERS + KEYS_BITS;
  localparam int OCCUPANCY_BITS = $clog2(WINDOW + 2);

  // port register
  logic               port_valid;
  logic               port_ready;
  logic [391:0]       port_data;
  logic               arrive;

  // The ready copy comes from the asynchronously reset ready register, so the
  // port register needs no reset of its own.
  always_ff @(posedge clk) begin
    port_valid <= row_valid;
    port_ready <= row_ready;
    port_data <= row_data;
  end

  assign arrive = port_valid & port_ready;

  // tag and window allocation
  logic [TAG_BITS-1:0]       tag;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [OCCUPANCY_BITS-1:0] occupancy_next;

  assign occupancy_next = occupancy + OCCUPANCY_BITS'(arrive) - OCCUPANCY_BITS'(release_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      occupancy <= '0;
    end else begin
      tag <= tag + TAG_BITS'(arrive);
      occupancy <= occupancy_next;
    end
  end

  assign alloc_valid = arrive;
  assign alloc_tag = tag;
  assign alloc_mask = port_data[391:384];
  assign side_write = arrive;
  assign side_addr = tag;
  assign side_data = port_data[383:256];

  // skid and row register
  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] skid_first;
  logic [ENTRY_BITS-1:0] skid_second;
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic                  row_load;
  logic                  from_skid;
  logic                  into_skid;

  assign port_entry = {tag, port_data[391:384], port_data[KEYS_BITS-1:0]};
  assign row_load = s1_ready | ~s1_valid;
  assign from_skid = row_load & (held != 2'd0);
  assign into_skid = arrive & ~(row_load & (held == 2'd0));
  assign held_next = held + 2'(into_skid) - 2'(from_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      s1_valid <= 1'b0;
    end else begin
      held <= held_next;
      s1_valid <= ~row_load | (held != 2'd0) | arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      {s1_tag, s1_mask, s1_keys} <= (held != 2'd0) ? skid_first : port_entry;
    end
    if (row_load | (held == 2'd0)) begin
      skid_first <= (held == 2'd2) ? skid_second : port_entry;
    end
    if (arrive) begin
      skid_second <= port_entry;
    end
  end

  // row_ready
  logic skid_room;
  logic window_room;

  assign skid_room = (held_next == 2'd0) | ((held_next == 2'd1) & ~row_ready);
  assign window_room = (occupancy_next + OCCUPANCY_BITS'(row_ready)) < OCCUPANCY_BITS'(WINDOW);

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= rst_n & skid_room & window_room;
    end
  end

  assign idle = ~arrive & (held == 2'd0) & ~s1_valid;

endmodule
