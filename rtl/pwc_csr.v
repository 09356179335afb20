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
  // reserved bits of the registers are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input             err_lost,
  input             err_lost_any
);

  localparam [9:0] ID_WORD           = 10'h000;
  localparam [9:0] PARAMS_WORD       = 10'h001;
  localparam [9:0] HOST_ENABLE_WORD  = 10'h004;
  localparam [6:0] WAY_MASK_BLOCK    = 7'h01;
  localparam [9:0] FLUSH_CTRL_WORD   = 10'h010;
  localparam [9:0] FLUSH_STATUS_WORD = 10'h011;
  localparam [9:0] ERR_STATUS_WORD   = 10'h014;
  localparam [9:0] IRQ_ENABLE_WORD   = 10'h015;
  localparam [9:0] ERR_LOG_WORD      = 10'h016;
  localparam [9:0] ERR_ADDR_LO_WORD  = 10'h017;
  localparam [9:0] ERR_ADDR_HI_WORD  = 10'h018;
  localparam [9:0] INJECT_WORD       = 10'h01C;

  localparam [31:0] ID_VALUE = 32'h4B50_4301;
  localparam [31:0] PARAMS_VALUE = (HAZARD_ENTRIES % 64) | ((RETRY_ENTRIES % 16) << 8) | ((RETURN_SLOTS % 16) << 12) | ((WB_ENTRIES % 16) << 16);

  function mapped;
    input [11:2] address;
    begin
      case (address)
        ID_WORD,
        PARAMS_WORD,
        HOST_ENABLE_WORD,
        FLUSH_CTRL_WORD,
        FLUSH_STATUS_WORD,
        ERR_STATUS_WORD,
        IRQ_ENABLE_WORD,
        ERR_LOG_WORD,
        ERR_ADDR_LO_WORD,
        ERR_ADDR_HI_WORD,
        INJECT_WORD: mapped = 1'b1;
        default: mapped = (address[11:5] == WAY_MASK_BLOCK);
      endcase
    end
  endfunction

  reg        write_seen;
  reg        read_seen;

  reg        flush_done_status;
  reg [5:0]  err_status;
  reg        err_status_lost;
  reg [5:0]  irq_enable;
  reg        irq_enable_flush;

  reg        log_valid;
  reg [2:0]  log_class;
  reg [5:0]  log_set;
  reg [2:0]  log_way;
  reg        log_lost;
  reg [45:0] log_line;

  reg [31:0] read_value;
  integer    h;

  // aclk hand-over: a toggle that differs from its copy is a request placed at the last aclk edge
  always @(posedge clk) begin
    write_seen <= write_toggle;
    read_seen <= read_toggle;
  end

  wire write_fire;
  wire read_fire;
  assign write_fire = write_toggle ^ write_seen;
  assign read_fire = read_toggle ^ read_seen;

  // write decode
  wire write_host_enable;
  wire write_way_mask;
  wire write_flush_ctrl;
  wire write_flush_status;
  wire write_err_status;
  wire write_irq_enable;
  wire write_err_log;
  wire write_inject;
  assign write_host_enable = write_fire & (write_address == HOST_ENABLE_WORD);
  assign write_way_mask = write_fire & (write_address[11:5] == WAY_MASK_BLOCK);
  assign write_flush_ctrl = write_fire & (write_address == FLUSH_CTRL_WORD);
  assign write_flush_status = write_fire & (write_address == FLUSH_STATUS_WORD);
  assign write_err_status = write_fire & (write_address == ERR_STATUS_WORD);
  assign write_irq_enable = write_fire & (write_address == IRQ_ENABLE_WORD);
  assign write_err_log = write_fire & (write_address == ERR_LOG_WORD);
  assign write_inject = write_fire & (write_address == INJECT_WORD);

  // the response bits follow a request even in the edge the core reset takes effect
  always @(posedge clk) begin
    if (write_fire) begin
      write_error <= ~mapped(write_address);
    end else if (!rst_n) begin
      write_error <= 1'b0;
    end
  end

  // host and way configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      host_enable <= 8'hFF;
      way_mask <= {8{8'hFF}};
    end else begin
      if (write_host_enable & write_strobe[0]) begin
        host_enable <= write_data[7:0];
      end
      for (h = 0; h < 8; h = h + 1) begin
        if (write_way_mask & write_strobe[0] & (write_address[4:2] == h[2:0])) begin
          way_mask[8*h +: 8] <= write_data[7:0];
        end
      end
    end
  end

  // flush and clean, host and mode stay put while a walk runs
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      flush_host <= 3'd0;
      flush_mode <= 1'b0;
      flush_done_status <= 1'b0;
    end else begin
      flush_start <= write_flush_ctrl & ~flush_busy & write_strobe[3] & write_data[31];
      if (write_flush_ctrl & ~flush_busy & write_strobe[0]) begin
        flush_host <= write_data[2:0];
      end
      if (write_flush_ctrl & ~flush_busy & write_strobe[1]) begin
        flush_mode <= write_data[8];
      end
      flush_done_status <= flush_done | (flush_done_status & ~(write_flush_status & write_strobe[0] & write_data[0]));
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      err_status <= 6'd0;
      err_status_lost <= 1'b0;
    end else begin
      err_status <= err_event | (err_status & ~({6{write_err_status & write_strobe[0]}} & write_data[5:0]));
      err_status_lost <= (err_event[0] & err_lost_any) | (err_status_lost & ~(write_err_status & write_strobe[1] & write_data[8]));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 6'd0;
      irq_enable_flush <= 1'b0;
    end else begin
      if (write_irq_enable & write_strobe[0]) begin
        irq_enable <= write_data[5:0];
      end
      if (write_irq_enable & write_strobe[2]) begin
        irq_enable_flush <= write_data[16];
      end
    end
  end

  assign irq_request = (|(err_status & irq_enable)) | (flush_done_status & irq_enable_flush);

  // first-error log, most severe class of the cycle
  wire [2:0] err_class;
  wire       log_clear;
  wire       log_load;
  assign err_class = err_event[0] ? 3'd0 :
                     err_event[1] ? 3'd1 :
                     err_event[2] ? 3'd2 :
                     err_event[3] ? 3'd3 :
                     err_event[4] ? 3'd4 : 3'd5;
  assign log_clear = write_err_log & write_strobe[0] & write_data[0];
  assign log_load = (|err_event) & (~log_valid | log_clear);

  always @(posedge clk) begin
    if (!rst_n | (log_clear & ~log_load)) begin
      log_valid <= 1'b0;
      log_class <= 3'd0;
      log_set <= 6'd0;
      log_way <= 3'd0;
      log_lost <= 1'b0;
      log_line <= 46'd0;
    end else if (log_load) begin
      log_valid <= 1'b1;
      log_class <= err_class;
      log_set <= err_set;
      log_way <= err_way;
      log_lost <= err_event[0] & err_lost;
      log_line <= err_line;
    end
  end

  // injection arming, a write wins over the used pulse
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_tag <= 2'd0;
      inject_data <= 2'd0;
    end else if (write_inject & write_strobe[0]) begin
      inject_tag <= write_data[1:0];
      inject_data <= write_data[5:4];
    end else begin
      if (inject_tag_used) begin
        inject_tag <= 2'd0;
      end
      if (inject_data_used) begin
        inject_data <= 2'd0;
      end
    end
  end

  // read mux
  always @(*) begin
    read_value = 32'd0;
    case (read_address)
      ID_WORD:           read_value = ID_VALUE;
      PARAMS_WORD:       read_value = PARAMS_VALUE;
      HOST_ENABLE_WORD:  read_value[7:0] = host_enable;
      FLUSH_CTRL_WORD:   read_value = {flush_busy, 22'd0, flush_mode, 5'd0, flush_host};
      FLUSH_STATUS_WORD: read_value[1:0] = {flush_busy, flush_done_status};
      ERR_STATUS_WORD:   read_value[8:0] = {err_status_lost, 2'd0, err_status};
      IRQ_ENABLE_WORD:   read_value[16:0] = {irq_enable_flush, 10'd0, irq_enable};
      ERR_LOG_WORD:      read_value[13:0] = {log_lost, log_way, log_set, log_class, log_valid};
      ERR_ADDR_LO_WORD:  read_value = log_line[31:0];
      ERR_ADDR_HI_WORD:  read_value[13:0] = log_line[45:32];
      INJECT_WORD:       read_value[5:0] = {inject_data, 2'd0, inject_tag};
      default: begin
        if (read_address[11:5] == WAY_MASK_BLOCK) begin
          read_value[7:0] = way_mask[8*read_address[4:2] +: 8];
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (read_fire) begin
      read_data <= read_value;
    end
  end

  always @(posedge clk) begin
    if (read_fire) begin
      read_error <= ~mapped(read_address);
    end else if (!rst_n) begin
      read_error <= 1'b0;
    end
  end

endmodule
