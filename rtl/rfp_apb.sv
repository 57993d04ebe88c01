// APB slave and its four-phase crossing to the core clock. The APB side registers the bus,
// raises req in the access phase with the address, data and direction held beside it, and
// ends the access once the synchronized ack arrives. The core side strobes the registers once
// per req, keeps the read data in a hold register and answers with ack. While the APB side
// sees the core in reset, an access ends with apb_pslverr and a req that is up is dropped.
module rfp_apb
  import rfp_pkg::*;
(
  // APB side
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  output logic         reg_strobe,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata
);

  // APB reset
  logic apb_rst_n;

  rfp_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .rst_sync_n (apb_rst_n)
  );

  // bus input registers
  logic        bus_sel;
  logic        bus_enable;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;

  // No reset here, so that every APB input goes straight into a flip-flop. The handshake
  // flags below are reset instead.
  always_ff @(posedge apb_pclk) begin
    bus_sel <= apb_psel;
    bus_enable <= apb_penable;
    bus_write <= apb_pwrite;
    bus_addr <= apb_paddr;
    bus_wdata <= apb_pwdata;
  end

  // handshake flags from the core clock
  logic        req;
  logic        ack;
  logic        ack_seen;
  logic        core_reset_seen;
  logic [31:0] rdata_hold;

  rfp_sync_bit u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  rfp_sync_bit u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // The core reset flag's synchronizer restarts with every APB reset, so an access waits two
  // edges for it. Otherwise req could rise on the reset value while the core is still held, and
  // the core could serve it as it leaves reset while this side answers with an error.
  logic [1:0] settle;
  logic       flag_settled;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign flag_settled = settle[1];

  // APB side of the handshake
  logic access;
  logic served;
  logic start;
  logic finish;
  logic respond;
  logic error;

  // served is set from the response until the registered bus leaves the access phase, because
  // the registered bus still shows the finished access for a cycle after apb_pready.
  assign access = bus_sel && bus_enable;
  assign start = access && !served && !req && !ack_seen && flag_settled;
  assign finish = req && ack_seen;
  assign error = (req && !ack_seen && core_reset_seen) || (start && core_reset_seen);
  assign respond = finish || error;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      served <= 1'b0;
    end else begin
      req <= (req || (start && !core_reset_seen)) && !respond;
      served <= respond || (served && access);
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (start) begin
      reg_write <= bus_write;
      reg_addr <= bus_addr;
      reg_wdata <= bus_wdata;
    end
  end

  // response
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      apb_pready <= 1'b0;
    else
      apb_pready <= respond;
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pslverr <= error;
      apb_prdata <= finish && !reg_write ? rdata_hold : '0;
    end
  end

  // core side, the synchronizer has no reset and is flushed while the core is held
  logic req_seen;
  logic armed;
  logic read_wait;
  logic read_capture;
  logic busy;

  rfp_sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  assign busy = reg_strobe || read_wait || read_capture || ack;

  // A req that was up across a core reset is never served, because armed waits for it to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      reg_strobe <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed || !req_seen;
      reg_strobe <= armed && req_seen && !busy;
      read_wait <= reg_strobe;
      read_capture <= read_wait;
      ack <= req_seen && (read_capture || ack);
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture)
      rdata_hold <= reg_rdata;
  end

endmodule
