module pwc_csr #(
  parameter HAZARD_ENTRIES = 16,
  parameter RETRY_ENTRIES  = 8,
  parameter RETURN_SLOTS   = 4,
  parameter WB_ENTRIES     = 4
) (
  input             clk,
  input             rst_n,

  input             write_toggle,
  input      [11:2] write_address,
  input      [31:0] write_data,
  input      [3:0]  write_strobe,
  output reg        write_error,
  input             read_toggle,
  input      [11:2] read_address,
  output reg [31:0] read_data,
  output reg        read_error,
  output            irq_request,

  output reg [7:0]  host_enable,
  output reg [63:0] way_mask,
  output reg        flush_start,
  output reg [2:0]  flush_host,
  output reg        flush_mode,
  input             flush_busy,
  input             flush_done,
  output reg [1:0]  inject_tag,
  output reg [1:0]  inject_data,
  input             inject_tag_used,
  input             inject_data_used,
  input      [5:0]  err_event,
  input      [5:0]  err_set,
  input      [2:0]  err_way,
  input      [45:0] err_line,
  input             err_lost
);

endmodule
