module pwc_flush_walker (
  input            clk,
  input            rst_n,

  input            flush_start,
  input      [2:0] flush_host,
  input            flush_mode,
  output           flush_busy,
  output           flush_done,

  output           fence_valid,
  output reg [2:0] fence_host,

  input      [7:0] place_busy,
  input      [7:0] pipe_busy,
  input      [7:0] hazard_busy,
  input      [7:0] slot_busy,
  input            walker_busy,

  output           walk_valid,
  output reg [5:0] walk_set,
  output     [2:0] walk_host,
  output reg       walk_mode,
  output reg       walk_replay,
  input            walk_go,
  input            walk_result,
  input            walk_advance,
  input            walk_result_replay
);

  localparam IDLE  = 2'd0;
  localparam WAIT  = 2'd1;
  localparam WALK  = 2'd2;
  localparam DRAIN = 2'd3;

  reg [1:0] state;
  reg       pending;

  wire [7:0] busy = place_busy | pipe_busy | hazard_busy | slot_busy;

  assign flush_busy = (state != IDLE);
  assign fence_valid = (state != IDLE);
  assign walk_valid = (state == WALK) & pending;
  assign walk_host = fence_host;

  // done reaches the status register at the edge that drops busy, so a read never sees neither
  assign flush_done = (state == DRAIN) & ~walker_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      fence_host <= 3'd0;
      walk_set <= 6'd0;
      walk_mode <= 1'b0;
      walk_replay <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (flush_start) begin
            state <= WAIT;
            fence_host <= flush_host;
            walk_mode <= flush_mode;
          end
        end

        // the host is fenced; wait for its own operations to leave
        WAIT: begin
          if (!busy[fence_host]) begin
            state <= WALK;
            walk_set <= 6'd0;
            walk_replay <= 1'b0;
            pending <= 1'b1;
          end
        end

        WALK: begin
          if (walk_go) begin
            pending <= 1'b0;
          end
          if (walk_result) begin
            if (walk_advance) begin
              walk_replay <= 1'b0;
              if (walk_set == 6'd63) begin
                state <= DRAIN;
              end
              else begin
                walk_set <= walk_set + 6'd1;
                pending <= 1'b1;
              end
            end
            else begin
              walk_replay <= walk_result_replay;
              pending <= 1'b1;
            end
          end
        end

        // done once the last write-back has left on mreq
        default: begin
          if (flush_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
