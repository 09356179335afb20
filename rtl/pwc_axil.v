module pwc_axil (
  input             aclk,
  input             rst_n,
  input             core_rst_n,

  input             axil_awvalid,
  output reg        axil_awready,
  // byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input             axil_wvalid,
  output reg        axil_wready,
  input      [31:0] axil_wdata,
  input      [3:0]  axil_wstrb,
  output reg        axil_bvalid,
  input             axil_bready,
  output reg [1:0]  axil_bresp,
  input             axil_arvalid,
  output reg        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  reg  address_held;
  reg  data_held;
  reg  write_wait;
  reg  read_wait;
  reg  core_down;

  wire accepting;
  wire address_fire;
  wire data_fire;
  wire read_fire;
  wire address_have;
  wire data_have;
  wire write_go;

  assign accepting = rst_n & core_rst_n;
  assign address_fire = axil_awvalid & axil_awready;
  assign data_fire = axil_wvalid & axil_wready;
  assign read_fire = axil_arvalid & axil_arready;
  assign address_have = address_held | address_fire;
  assign data_have = data_held | data_fire;

  assign write_go = address_have & data_have;

  // write address and data, either order
  always @(posedge aclk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_wait <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      address_held <= address_have & ~write_go;
      data_held <= data_have & ~write_go;
      write_wait <= write_go;
      axil_awready <= accepting & ~address_have & ~write_wait & ~axil_bvalid;
      axil_wready <= accepting & ~data_have & ~write_wait & ~axil_bvalid;
    end
  end

  always @(posedge aclk) begin
    if (address_fire) begin
      write_address <= axil_awaddr[11:2];
    end
    if (data_fire) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // hand-over to clk: the toggles are cleared only by the core reset, so an aclk reset never fakes a request
  always @(posedge aclk) begin
    if (!core_rst_n) begin
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (write_go) begin
        write_toggle <= ~write_toggle;
      end
      if (read_fire) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  // a transfer handed over while the core reset is seen never reaches clk, so it is answered SLVERR
  always @(posedge aclk) begin
    core_down <= ~core_rst_n;
  end

  // write response, bready acts in the cycle it is sampled
  always @(posedge aclk) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (axil_bready | ~axil_bvalid) begin
      axil_bvalid <= write_wait;
    end
  end

  always @(posedge aclk) begin
    if (axil_bready | ~axil_bvalid) begin
      axil_bresp <= {write_error | core_down, 1'b0};
    end
  end

  // read address
  always @(posedge aclk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      read_wait <= read_fire;
      axil_arready <= accepting & ~read_fire & ~read_wait & ~axil_rvalid;
    end
  end

  always @(posedge aclk) begin
    if (read_fire) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // read data, rready acts in the cycle it is sampled
  always @(posedge aclk) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (axil_rready | ~axil_rvalid) begin
      axil_rvalid <= read_wait;
    end
  end

  always @(posedge aclk) begin
    if (axil_rready | ~axil_rvalid) begin
      axil_rdata <= read_data;
      axil_rresp <= {read_error | core_down, 1'b0};
    end
  end

  always @(posedge aclk) begin
    irq <= irq_request;
  end

endmodule
