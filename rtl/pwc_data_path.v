module pwc_data_path #(
  parameter RSP_ENTRIES = 8
) (
  input          clk,
  input          rst_n,
  input          scan_enable,

  input  [511:0] req_data,
  input  [63:0]  req_be,
  output [511:0] rsp_data,
  output [511:0] mreq_data,
  input  [511:0] mrd_data,
  input          mrd_poison,

  input          a_load,
  input          buf_load,
  input  [2:0]   buf_place,

  input          t_ce,
  input          t_we,
  input          t_group,
  input  [7:0]   t_row,
  input          t_wsrc,
  input  [2:0]   t_place,
  input  [1:0]   t_slot,
  input  [1:0]   t_inject,
  input          t_read,
  input  [1:0]   t_dest,
  input  [3:0]   t_dest_index,
  input          t_slot_copy,

  output         c_valid,
  output         c_ce,
  output         c_ue,
  output         c_poison,

  input          mrd_load,
  output         mrd_poison_q,
  input          slot_fill,
  input  [1:0]   slot_fill_index,
  input          slot_clear,
  input  [1:0]   slot_clear_index,

  input          mreq_load,
  input          mreq_from_wb,
  input  [1:0]   mreq_wb_index,
  output         mreq_poison_data,

  input          rsp_load,
  input          rsp_src_c,
  input          rsp_src_slot,
  input  [3:0]   rsp_src_index
);

endmodule
