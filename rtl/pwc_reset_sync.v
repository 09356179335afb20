module pwc_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  reg [1:0] release_stage;
  reg [1:0] assert_stage;

  // release only on a clock edge, through two stages for metastability
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // two plain stages so the distributed reset also asserts on a timed clock edge
  always @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign rst_out_n = scan_mode ? rst_in_n : assert_stage[1];

endmodule
