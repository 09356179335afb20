`timescale 1ns/1ps

module x_after_reset_tb;

  reg          clk = 0;
  reg          aclk = 0;
  reg          rst_n = 0;
  reg          aresetn = 0;
  wire [15:0]  scan_out;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         irq;
  wire         req_ready;
  wire         rsp_valid;
  wire         rsp_opcode;
  wire [1:0]   rsp_status;
  wire [15:0]  rsp_tag;
  wire [2:0]   rsp_host;
  wire [511:0] rsp_data;
  wire         mreq_valid;
  wire         mreq_write;
  wire [51:6]  mreq_addr;
  wire [4:0]   mreq_id;
  wire         mreq_poison;
  wire [511:0] mreq_data;
  wire         mrd_credit;

  kochab_pwc dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .scan_enable  (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_opcode   (2'd0),
    .req_addr     (46'd0),
    .req_host     (3'd0),
    .req_tag      (16'd0),
    .req_be       (64'd0),
    .req_data     (512'd0),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b1),
    .rsp_opcode   (rsp_opcode),
    .rsp_status   (rsp_status),
    .rsp_tag      (rsp_tag),
    .rsp_host     (rsp_host),
    .rsp_data     (rsp_data),
    .mreq_valid   (mreq_valid),
    .mreq_write   (mreq_write),
    .mreq_addr    (mreq_addr),
    .mreq_id      (mreq_id),
    .mreq_poison  (mreq_poison),
    .mreq_data    (mreq_data),
    .mreq_credit  (1'b0),
    .mrd_valid    (1'b0),
    .mrd_id       (5'd0),
    .mrd_poison   (1'b0),
    .mrd_data     (512'd0),
    .mrd_credit   (mrd_credit)
  );

  integer edges = 0;
  integer unknown = 0;
  reg     seen;

  task check(input [8*16-1:0] name, input [63:0] value, input integer width);
    integer i;
    begin
      for (i = 0; i < width; i = i + 1)
        if (value[i] === 1'bx || value[i] === 1'bz) begin
          if (unknown < 20)
            $display("edge %0d: %0s bit %0d is %b", edges, name, i, value[i]);
          seen = 1;
        end
    end
  endtask

  always #0.4545 clk = ~clk;

  always @(posedge clk)
    aclk <= ~aclk;

  // every output but the data buses, judged from the 8th edge of the reset on
  always @(negedge clk) begin
    edges = edges + 1;
    seen = 0;
    if (edges > 8) begin
      check("scan_out", scan_out, 16);
      check("axil_awready", axil_awready, 1);
      check("axil_wready", axil_wready, 1);
      check("axil_bvalid", axil_bvalid, 1);
      check("axil_bresp", axil_bresp, 2);
      check("axil_arready", axil_arready, 1);
      check("axil_rvalid", axil_rvalid, 1);
      check("axil_rresp", axil_rresp, 2);
      check("irq", irq, 1);
      check("req_ready", req_ready, 1);
      check("rsp_valid", rsp_valid, 1);
      check("rsp_opcode", rsp_opcode, 1);
      check("rsp_status", rsp_status, 2);
      check("rsp_tag", rsp_tag, 16);
      check("rsp_host", rsp_host, 3);
      check("mreq_valid", mreq_valid, 1);
      check("mreq_write", mreq_write, 1);
      check("mreq_addr", mreq_addr, 46);
      check("mreq_id", mreq_id, 5);
      check("mreq_poison", mreq_poison, 1);
      check("mrd_credit", mrd_credit, 1);
    end
    if (seen)
      unknown = unknown + 1;
  end

  initial begin
    repeat (24) @(posedge clk);
    #0.05 rst_n = 1;
    @(posedge aclk);
    #0.05 aresetn = 1;
    repeat (64) @(posedge clk);
    if (unknown == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
