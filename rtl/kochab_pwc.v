module kochab_pwc #(
  parameter HAZARD_ENTRIES = 16
) (
  input          clk,
  input          aclk,
  input          rst_n,
  input          aresetn,
  input          scan_enable,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input          axil_awvalid,
  output         axil_awready,
  input  [11:0]  axil_awaddr,
  input          axil_wvalid,
  output         axil_wready,
  input  [31:0]  axil_wdata,
  input  [3:0]   axil_wstrb,
  output         axil_bvalid,
  input          axil_bready,
  output [1:0]   axil_bresp,
  input          axil_arvalid,
  output         axil_arready,
  input  [11:0]  axil_araddr,
  output         axil_rvalid,
  input          axil_rready,
  output [31:0]  axil_rdata,
  output [1:0]   axil_rresp,
  output         irq,

  input          req_valid,
  output         req_ready,
  input  [1:0]   req_opcode,
  input  [51:6]  req_addr,
  input  [2:0]   req_host,
  input  [15:0]  req_tag,
  input  [63:0]  req_be,
  input  [511:0] req_data,

  output         rsp_valid,
  input          rsp_ready,
  output         rsp_opcode,
  output [1:0]   rsp_status,
  output [15:0]  rsp_tag,
  output [2:0]   rsp_host,
  output [511:0] rsp_data,

  output         mreq_valid,
  output         mreq_write,
  output [51:6]  mreq_addr,
  output [4:0]   mreq_id,
  output         mreq_poison,
  output [511:0] mreq_data,
  input          mreq_credit,

  input          mrd_valid,
  input  [4:0]   mrd_id,
  input          mrd_poison,
  input  [511:0] mrd_data,
  output         mrd_credit
);

endmodule
