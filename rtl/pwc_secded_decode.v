module pwc_secded_decode (
  input  [63:0] data,
  input  [7:0]  syndrome,
  output [63:0] corrected,
  output        correctable,
  output        uncorrectable,
  output        poison
);

  localparam [7:0] POISON_MASK = 8'b0000_0011;

  function automatic [6:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
      position = 3;
      count = 0;
      data_position = 7'd0;
      while (count <= index) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index) begin
            data_position = position[6:0];
          end
          count = count + 1;
        end
        position = position + 1;
      end
    end
  endfunction

  // odd overall parity means one flipped bit, at position syndrome[6:0]
  // (position 0 is check bit 7); positions above 71 do not exist
  wire single = syndrome[7];
  assign correctable = single & (syndrome[6:0] <= 7'd71);
  assign poison = (syndrome == POISON_MASK);
  assign uncorrectable = (syndrome != 8'd0) & ~correctable & ~poison;

  genvar j;
  generate
    for (j = 0; j < 64; j = j + 1) begin : flip
      localparam [6:0] POSITION = data_position(j);
      assign corrected[j] = data[j] ^ (single & (syndrome[6:0] == POSITION));
    end
  endgenerate

endmodule
