module pwc_mem_if #(
  parameter HAZARD_ENTRIES = 16,
  parameter RETURN_SLOTS = 4,
  parameter WB_ENTRIES = 4
) (
  input             clk,
  input             rst_n,

  output reg        mreq_valid,
  output reg        mreq_write,
  output reg [51:6] mreq_addr,
  output reg [4:0]  mreq_id,
  output reg        mreq_poison,
  input             mreq_credit,
  input             mrd_valid,
  input      [4:0]  mrd_id,
  output reg        mrd_credit,

  // data path
  output            mrd_load,
  input             mrd_poison_q,
  output            slot_fill,
  output     [1:0]  slot_fill_index,
  output            mreq_load,
  output            mreq_from_wb,
  output     [1:0]  mreq_wb_index,
  input             mreq_poison_data,

  // hazard table
  output     [4:0]  lookup_index,
  input      [51:6] lookup_line,
  output     [4:0]  return_index,
  input      [1:0]  return_slot,
  input             return_fill,
  output            release_read,
  output     [4:0]  release_read_index,
  output            release_write,
  output     [4:0]  release_write_index,

  // allocation from stage T
  output            slot_free_any,
  output reg [1:0]  slot_free_index,
  input             slot_alloc,
  input      [4:0]  slot_alloc_entry,
  input      [2:0]  slot_alloc_host,
  input      [7:0]  slot_alloc_mask,
  input      [15:0] slot_alloc_tag,
  input      [51:6] slot_alloc_line,
  input             slot_release,
  input      [1:0]  slot_release_index,
  output            wb_free_any,
  output reg [1:0]  wb_free_index,
  input             wb_alloc,
  input             push_valid,
  input             push_write,
  input      [4:0]  push_id,
  input      [1:0]  push_wb,

  // fills waiting for the I slot
  output reg        fill_valid,
  output     [51:6] fill_line,
  output     [1:0]  fill_slot,
  output     [4:0]  fill_entry,
  output     [2:0]  fill_host,
  output     [7:0]  fill_mask,
  output            fill_replay,
  input             fill_go,
  input             fill_held,
  input             fill_held_replay,
  input      [1:0]  fill_feedback_slot,

  // read-miss responses
  output reg [3:0]  slot_request,
  input      [3:0]  slot_taken,
  output     [63:0] slot_response_tag,
  output     [11:0] slot_response_host,
  output     [3:0]  slot_response_poison,

  output            poison_event,
  output     [51:6] poison_line,
  output            freed,
  output reg [7:0]  host_busy
);

  // every queued request holds a hazard entry, so the queue never overflows
  localparam QUEUE_BITS = $clog2(HAZARD_ENTRIES);
  localparam QUEUE = 1 << QUEUE_BITS;

  integer s;

  // return slots
  reg [3:0]  slot_busy;
  reg [3:0]  fill_pending;
  reg [3:0]  slot_replay;
  reg [3:0]  slot_poison;
  reg [4:0]  slot_entry [0:3];
  reg [2:0]  slot_host [0:3];
  reg [7:0]  slot_mask [0:3];
  reg [15:0] slot_tag [0:3];
  reg [51:6] slot_line [0:3];
  reg [3:0]  taken_seen;

  wire [3:0] slot_consumed = slot_taken ^ taken_seen;

  assign slot_free_any = ~&slot_busy;

  always @(*) begin
    slot_free_index = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (!slot_busy[s]) begin
        slot_free_index = s[1:0];
      end
    end
  end

  // read returns: the input registers load with mrd_valid, the slot the cycle after
  reg       return_valid;
  reg [4:0] return_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= mrd_valid;
    end
  end

  always @(posedge clk) begin
    return_id <= mrd_id;
  end

  assign mrd_load = mrd_valid;
  assign return_index = return_id;
  assign slot_fill = return_valid;
  assign slot_fill_index = return_slot;
  // a read miss keeps its hazard entry until its response is loaded, so a
  // later write to the line, which waits on the entry, completes after it
  reg [1:0] consumed_index;
  always @(*) begin
    consumed_index = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (slot_consumed[s]) begin
        consumed_index = s[1:0];
      end
    end
  end

  assign release_read = |slot_consumed;
  assign release_read_index = slot_entry[consumed_index];
  assign poison_event = return_valid & mrd_poison_q;
  assign poison_line = slot_line[return_slot];

  reg [3:0] slot_release_vector;
  always @(*) begin
    slot_release_vector = slot_consumed;
    if (slot_release) begin
      slot_release_vector[slot_release_index] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      fill_pending <= 4'd0;
      slot_request <= 4'd0;
      taken_seen <= 4'd0;
    end
    else begin
      taken_seen <= slot_taken;
      for (s = 0; s < 4; s = s + 1) begin
        if (slot_release_vector[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (slot_alloc) begin
        slot_busy[slot_free_index] <= 1'b1;
        slot_replay[slot_free_index] <= 1'b0;
      end
      if (return_valid) begin
        slot_poison[return_slot] <= mrd_poison_q;
        if (return_fill) begin
          fill_pending[return_slot] <= 1'b1;
        end
        else begin
          slot_request[return_slot] <= ~slot_request[return_slot];
        end
      end
      if (fill_go) begin
        fill_pending[fill_slot] <= 1'b0;
      end
      if (fill_held) begin
        fill_pending[fill_feedback_slot] <= 1'b1;
        slot_replay[fill_feedback_slot] <= fill_held_replay;
      end
    end
  end

  always @(posedge clk) begin
    if (slot_alloc) begin
      slot_entry[slot_free_index] <= slot_alloc_entry;
      slot_host[slot_free_index] <= slot_alloc_host;
      slot_mask[slot_free_index] <= slot_alloc_mask;
      slot_tag[slot_free_index] <= slot_alloc_tag;
      slot_line[slot_free_index] <= slot_alloc_line;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : response
      assign slot_response_tag[16 * g +: 16] = slot_tag[g];
      assign slot_response_host[3 * g +: 3] = slot_host[g];
    end
  endgenerate

  assign slot_response_poison = slot_poison;

  // fill candidate for the next cycle
  reg [1:0] fill_index;
  reg [3:0] next_pending;
  reg [1:0] next_fill;
  always @(*) begin
    next_pending = fill_pending;
    if (fill_go) begin
      next_pending[fill_index] = 1'b0;
    end
    next_fill = 2'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (next_pending[s]) begin
        next_fill = s[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= 2'd0;
    end
    else begin
      fill_valid <= |next_pending;
      fill_index <= next_fill;
    end
  end

  assign fill_slot = fill_index;
  assign fill_line = slot_line[fill_index];
  assign fill_entry = slot_entry[fill_index];
  assign fill_host = slot_host[fill_index];
  assign fill_mask = slot_mask[fill_index];
  assign fill_replay = slot_replay[fill_index];

  // write-back entries
  reg [WB_ENTRIES-1:0] wb_busy;
  assign wb_free_any = ~&wb_busy;

  always @(*) begin
    wb_free_index = 2'd0;
    for (s = WB_ENTRIES - 1; s >= 0; s = s - 1) begin
      if (!wb_busy[s]) begin
        wb_free_index = s[1:0];
      end
    end
  end

  // memory request queue
  reg [QUEUE-1:0] queue_write;
  reg [4:0] queue_id [0:QUEUE-1];
  reg [1:0] queue_wb [0:QUEUE-1];
  reg [QUEUE_BITS:0] queue_head;
  reg [QUEUE_BITS:0] queue_tail;
  reg [5:0] credits;
  reg       credit_sample;

  wire queue_empty = (queue_head == queue_tail);
  wire send = ~queue_empty & (credits != 6'd0);
  wire [QUEUE_BITS-1:0] head = queue_head[QUEUE_BITS-1:0];
  wire [QUEUE_BITS-1:0] tail = queue_tail[QUEUE_BITS-1:0];

  assign lookup_index = queue_id[head];
  assign mreq_load = send;
  assign mreq_from_wb = queue_write[head];
  assign mreq_wb_index = queue_wb[head];
  assign release_write = send & queue_write[head];
  assign release_write_index = queue_id[head];

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_sample <= 1'b0;
    end
    else begin
      credit_sample <= mreq_credit;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= {(QUEUE_BITS+1){1'b0}};
      queue_tail <= {(QUEUE_BITS+1){1'b0}};
      credits <= 6'd0;
      wb_busy <= {WB_ENTRIES{1'b0}};
      mreq_valid <= 1'b0;
    end
    else begin
      if (push_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (send) begin
        queue_head <= queue_head + 1'b1;
      end
      credits <= credits + {5'd0, credit_sample} - {5'd0, send};
      if (send && queue_write[head]) begin
        wb_busy[queue_wb[head]] <= 1'b0;
      end
      if (wb_alloc) begin
        wb_busy[wb_free_index] <= 1'b1;
      end
      mreq_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (push_valid) begin
      queue_write[tail] <= push_write;
      queue_id[tail] <= push_id;
      queue_wb[tail] <= push_wb;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mreq_write <= 1'b0;
      mreq_addr <= 46'd0;
      mreq_id <= 5'd0;
      mreq_poison <= 1'b0;
    end
    else if (send) begin
      mreq_write <= queue_write[head];
      mreq_addr <= lookup_line;
      mreq_id <= queue_id[head];
      mreq_poison <= queue_write[head] & mreq_poison_data;
    end
  end

  // read-return credits: RETURN_SLOTS after reset, then one per freed slot
  reg [2:0] credits_owed;
  wire [1:0] slots_freed = {1'b0, slot_release} + {1'b0, |slot_consumed};

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= RETURN_SLOTS[2:0];
      mrd_credit <= 1'b0;
    end
    else begin
      credits_owed <= credits_owed - {2'd0, credits_owed != 3'd0} + {1'b0, slots_freed};
      mrd_credit <= (credits_owed != 3'd0);
    end
  end

  assign freed = (|slot_release_vector) | (send & queue_write[head]);

  // hosts with fills or read data still in a slot
  always @(*) begin
    host_busy = 8'd0;
    for (s = 0; s < 4; s = s + 1) begin
      if (slot_busy[s]) begin
        host_busy[slot_host[s]] = 1'b1;
      end
    end
  end

endmodule
