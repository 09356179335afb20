module pwc_tag_ecc_encode (
  input  [42:0] data,
  output [6:0]  check
);

  // hamming position of each data bit, skipping the powers of two
  function automatic [5:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
      position = 3;
      count = 0;
      data_position = 6'd0;
      while (count <= index) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index) begin
            data_position = position[5:0];
          end
          count = count + 1;
        end
        position = position + 1;
      end
    end
  endfunction

  // check bit 6 covers the data bits of even weight, which makes the
  // parity of the whole 50-bit entry even
  function automatic [42:0] cover_mask;
    input integer check_index;
    integer index;
    reg [5:0] position;
    begin
      cover_mask = 43'd0;
      for (index = 0; index < 43; index = index + 1) begin
        position = data_position(index);
        if (check_index == 6) begin
          cover_mask[index] = ~^position;
        end
        else begin
          cover_mask[index] = position[check_index];
        end
      end
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : parity
      localparam [42:0] MASK = cover_mask(i);
      assign check[i] = ^(data & MASK);
    end
  endgenerate

endmodule
