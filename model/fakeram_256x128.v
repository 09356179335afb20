module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // a write replaces the word; rd_out gives the old word and holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
