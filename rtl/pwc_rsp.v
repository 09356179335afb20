module pwc_rsp #(
  parameter RSP_ENTRIES = 8
) (
  input             clk,
  input             rst_n,

  output reg        rsp_valid,
  input             rsp_ready,
  output reg        rsp_opcode,
  output reg [1:0]  rsp_status,
  output reg [15:0] rsp_tag,
  output reg [2:0]  rsp_host,

  output            rsp_load,
  output            rsp_src_c,
  output            rsp_src_slot,
  output     [3:0]  rsp_src_index,

  input             c_response,
  input             c_response_write,
  input      [1:0]  c_response_status,
  input      [15:0] c_response_tag,
  input      [2:0]  c_response_host,

  input      [3:0]  slot_request,
  output reg [3:0]  slot_taken,
  input      [63:0] slot_response_tag,
  input      [11:0] slot_response_host,
  input      [3:0]  slot_response_poison,

  output reg [3:0]  released_count
);

  localparam INDEX = $clog2(RSP_ENTRIES);

  integer s;

  reg             entry_write [0:RSP_ENTRIES-1];
  reg [1:0]       entry_status [0:RSP_ENTRIES-1];
  reg [15:0]      entry_tag [0:RSP_ENTRIES-1];
  reg [2:0]       entry_host [0:RSP_ENTRIES-1];
  reg [INDEX:0]   head;
  reg [INDEX:0]   written;
  reg             prefer_slot;

  // completions and read-hit responses, in the order they pass C
  always @(posedge clk) begin
    if (!rst_n) begin
      written <= {(INDEX+1){1'b0}};
    end
    else if (c_response) begin
      written <= written + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (c_response) begin
      entry_write[written[INDEX-1:0]] <= c_response_write;
      entry_status[written[INDEX-1:0]] <= c_response_status;
      entry_tag[written[INDEX-1:0]] <= c_response_tag;
      entry_host[written[INDEX-1:0]] <= c_response_host;
    end
  end

  wire queue_empty = (head == written);
  wire queue_ready = ~queue_empty | c_response;

  wire        head_write = queue_empty ? c_response_write : entry_write[head[INDEX-1:0]];
  wire [1:0]  head_status = queue_empty ? c_response_status : entry_status[head[INDEX-1:0]];
  wire [15:0] head_tag = queue_empty ? c_response_tag : entry_tag[head[INDEX-1:0]];
  wire [2:0]  head_host = queue_empty ? c_response_host : entry_host[head[INDEX-1:0]];

  // read-miss data waiting in return slots
  wire [3:0] slot_pending = slot_request ^ slot_taken;
  reg  [1:0] slot_pick;
  always @(*) begin
    slot_pick = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (slot_pending[s]) begin
        slot_pick = s[1:0];
      end
    end
  end

  wire slot_ready = |slot_pending;
  wire take_slot = slot_ready & (prefer_slot | ~queue_ready);
  wire take_queue = queue_ready & ~take_slot;

  // completions and denied reads carry zero data, which index 15 selects in the lanes
  wire head_data = ~head_write & ~head_status[1];

  // rsp_ready reaches these flops through the load enable alone
  assign rsp_load = rsp_ready | ~rsp_valid;
  assign rsp_src_c = take_queue & queue_empty & head_data;
  assign rsp_src_slot = take_slot;
  assign rsp_src_index = take_slot ? {2'b00, slot_pick} : (head_data ? {{(4-INDEX){1'b0}}, head[INDEX-1:0]} : 4'd15);

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      head <= {(INDEX+1){1'b0}};
      slot_taken <= 4'd0;
      prefer_slot <= 1'b0;
      released_count <= 4'd0;
    end
    else if (rsp_load) begin
      rsp_valid <= take_slot | take_queue;
      if (take_queue) begin
        head <= head + 1'b1;
      end
      if (take_slot) begin
        slot_taken[slot_pick] <= ~slot_taken[slot_pick];
      end
      prefer_slot <= take_queue;
      released_count <= released_count + {3'd0, rsp_valid};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_opcode <= 1'b0;
      rsp_status <= 2'd0;
      rsp_tag <= 16'd0;
      rsp_host <= 3'd0;
    end
    else if (rsp_load) begin
      if (take_slot) begin
        rsp_opcode <= 1'b0;
        rsp_status <= {1'b0, slot_response_poison[slot_pick]};
        rsp_tag <= slot_response_tag[16 * slot_pick +: 16];
        rsp_host <= slot_response_host[3 * slot_pick +: 3];
      end
      else if (take_queue) begin
        rsp_opcode <= head_write;
        rsp_status <= head_status;
        rsp_tag <= head_tag;
        rsp_host <= head_host;
      end
    end
  end

endmodule
