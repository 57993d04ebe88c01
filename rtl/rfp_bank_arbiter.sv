// SRAM port of one bank, shared by the head probe and the install write
module rfp_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       install_wait,
  input  logic [7:0] install_row,
  input  logic       head_valid,
  input  logic [7:0] head_row,

  // grant stage
  output logic       ask,
  input  logic       granted,

  output logic       install_take,
  output logic       ram_ce,
  output logic       ram_we,
  output logic [7:0] ram_addr
);

  logic install_first;

  assign install_take = install_wait & (install_first | ~head_valid);
  assign ask = head_valid & ~install_take;

  // The address and write enable follow the install choice alone, which
  // comes from registers, so only the chip enable waits for the grant.
  assign ram_ce = rst_n & (granted | install_take);
  assign ram_we = install_take;
  assign ram_addr = install_take ? install_row : head_row;

  // take turns while both wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_first <= 1'b0;
    end else if (install_take & head_valid) begin
      install_first <= 1'b0;
    end else if (granted & install_wait) begin
      install_first <= 1'b1;
    end
  end

endmodule
