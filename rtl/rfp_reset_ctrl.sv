// Core reset synchronizer, slice reset pipeline and release of the top
module rfp_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic [3:0] slice_rst_n,
  output logic run,
  output logic in_reset
);

  rfp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // release sequence
  logic [3:0] count;
  logic       count_done;

  assign count_done = count == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      count <= '0;
    else if (!count_done)
      count <= count + 4'd1;
  end

  // Slice reset, one register for each slice so that each can stand beside
  // its slice's pin. They hold equal values, and synthesis keeps all four.
  logic slice_release;

  always_ff @(posedge clk) begin
    slice_release <= count >= 4'd4;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_rst
    (* keep *) logic slice_rst_q;

    always_ff @(posedge clk) begin
      slice_rst_q <= slice_release;
    end

    assign slice_rst_n[s] = slice_rst_q;
  end

  // run flag and the reset flag for the APB side
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      run <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      run <= count_done;
      in_reset <= !count_done;
    end
  end

endmodule
