module pwc_tag_ecc_decode (
  input  [42:0] data,
  input  [6:0]  check,
  output [42:0] corrected,
  output        error,
  output        uncorrectable
);

  function automatic [5:0] bit_position;
    input integer index;
    integer position;
    integer count;
    begin
      position = 3;
      count = 0;
      bit_position = 6'd0;
      while (count <= index) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index) begin
            bit_position = position[5:0];
          end
          count = count + 1;
        end
        position = position + 1;
      end
    end
  endfunction

  wire [6:0] expected;
  wire [6:0] syndrome;

  pwc_tag_ecc_encode encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // odd parity of the whole entry means one flipped bit at position
  // syndrome[5:0] (position 0 is check bit 6); positions above 49 do not exist
  wire single = ^syndrome;
  wire correctable = single & (syndrome[5:0] <= 6'd49);
  assign error = (syndrome != 7'd0);
  assign uncorrectable = error & ~correctable;

  genvar j;
  generate
    for (j = 0; j < 43; j = j + 1) begin : flip
      localparam [5:0] POSITION = bit_position(j);
      assign corrected[j] = data[j] ^ (single & (syndrome[5:0] == POSITION));
    end
  endgenerate

endmodule
