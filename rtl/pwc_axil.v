module pwc_axil (
  input             aclk,
  input             rst_n,
  input             core_rst_n,

  input             axil_awvalid,
  output reg        axil_awready,
  input      [11:0] axil_awaddr,
  input             axil_wvalid,
  output reg        axil_wready,
  input      [31:0] axil_wdata,
  input      [3:0]  axil_wstrb,
  output reg        axil_bvalid,
  input             axil_bready,
  output reg [1:0]  axil_bresp,
  input             axil_arvalid,
  output reg        axil_arready,
  input      [11:0] axil_araddr,
  output reg        axil_rvalid,
  input             axil_rready,
  output reg [31:0] axil_rdata,
  output reg [1:0]  axil_rresp,
  output reg        irq,

  output reg        write_toggle,
  output reg [11:2] write_address,
  output reg [31:0] write_data,
  output reg [3:0]  write_strobe,
  input             write_error,
  output reg        read_toggle,
  output reg [11:2] read_address,
  input      [31:0] read_data,
  input             read_error,
  input             irq_request
);

endmodule
