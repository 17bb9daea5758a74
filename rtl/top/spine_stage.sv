// One column of the spine: registers between the head, the next column and the column's two lanes.
module spine_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,                  // root clock
  input  logic         scan_en,

  // FROM THE HEAD OR THE PREVIOUS COLUMN
  input  logic         up_active,            // traffic for this column or beyond may arrive
  input  logic         up_tone_present,      // column 0 only: a tone beat may be sent
  input  logic         up_soft_present,      // column 0 only: a soft word may be sent
  input  logic         up_reset,
  input  logic [7:0]   up_tone_valid,
  input  logic         up_tone_cfg,
  input  logic [255:0] up_tone_data,
  input  logic [7:0]   up_soft_wr_valid,
  input  logic [10:0]  up_soft_wr_addr,
  input  logic [127:0] up_soft_wr_data,
  input  logic [7:0]   up_soft_filled,
  input  logic [7:0]   up_soft_voided,
  input  logic [7:0]   up_metric_req,
  input  logic [7:0]   up_bist_run,

  // TO THE HEAD OR THE PREVIOUS COLUMN
  output logic [7:0]   up_tone_credit,
  output logic [7:0]   up_soft_wr_credit,
  output logic [7:0]   up_soft_freed,
  output logic         up_metric_valid,
  output logic [63:0]  up_metric_data,
  output logic [7:0]   up_bist_done,
  output logic [7:0]   up_bist_fail,
  output logic         active,               // this column's gate is open
  output logic         work,                 // registered: this column or one beyond has work

  // TO THE NEXT COLUMN AND THIS COLUMN'S LANES
  output logic         dn_active,            // traffic for the next column or beyond is held
  output logic         dn_reset,
  output logic [7:0]   dn_tone_valid,
  output logic         dn_tone_cfg,
  output logic [255:0] dn_tone_data,
  output logic [7:0]   dn_soft_wr_valid,
  output logic [10:0]  dn_soft_wr_addr,
  output logic [127:0] dn_soft_wr_data,
  output logic [7:0]   dn_soft_filled,
  output logic [7:0]   dn_soft_voided,
  output logic [7:0]   dn_metric_req,
  output logic [7:0]   dn_bist_run,

  // FROM THE NEXT COLUMN
  input  logic [7:0]   next_tone_credit,
  input  logic [7:0]   next_soft_wr_credit,
  input  logic [7:0]   next_soft_freed,
  input  logic         next_metric_valid,
  input  logic [63:0]  next_metric_data,
  input  logic [7:0]   next_bist_done,
  input  logic [7:0]   next_bist_fail,
  input  logic         next_active,
  input  logic         next_work,

  // FROM THIS COLUMN'S LANES (north 2c, south 2c+1)
  input  logic [1:0]   lane_tone_credit,
  input  logic [1:0]   lane_soft_wr_credit,
  input  logic [1:0]   lane_soft_freed,
  input  logic [1:0]   lane_metric_valid,
  input  logic [63:0]  lane_metric_data [2],
  input  logic [1:0]   lane_busy,
  input  logic [1:0]   lane_bist_done,
  input  logic [1:0]   lane_bist_fail
);

  localparam int FIRST = 2 * COLUMN;
  localparam logic [7:0] SERVED = 8'hff << FIRST;        // lanes of this column and beyond
  localparam logic [7:0] BEYOND = 8'hff << (FIRST + 2);  // lanes past this column

  // COLUMN GATE
  logic       stage_clk;
  logic       reset_q;
  logic       held;
  logic [1:0] busy_q;
  logic [2:0] linger_count;
  logic       next_active_q;
  logic       holding;              // this column or one beyond has work of its own

  // The next column's activity is taken from a register, so that the gate
  // enables do not form a chain along the whole spine. A return register of
  // the next column changes only in a cycle when that column is active, and
  // this column then catches it one cycle later with the gate held open.
  assign holding = held | next_active_q | (linger_count != 3'd0) | up_reset | reset_q;
  assign active = up_active | holding;

  ipt_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (active),
    .reset_active(up_reset | reset_q),
    .scan_en     (scan_en),
    .gated_clk   (stage_clk)
  );

  // RESET
  // The reset travels with the traffic, one register a column, and this
  // register has no reset of its own.
  always_ff @(posedge stage_clk) begin
    reset_q <= up_reset;
  end

  assign dn_reset = reset_q;

  // FORWARD CONTROL
  logic [7:0] fwd_tone_valid;
  logic [7:0] fwd_soft_wr_valid;
  logic [7:0] fwd_soft_filled;
  logic [7:0] fwd_soft_voided;
  logic [7:0] fwd_metric_req;
  logic [7:0] fwd_bist_run;

  for (genvar k = 0; k < 8; k++) begin : g_forward
    if (k >= FIRST) begin : g_kept
      always_ff @(posedge stage_clk) begin
        if (reset_q) begin
          fwd_tone_valid[k] <= 1'b0;
          fwd_soft_wr_valid[k] <= 1'b0;
          fwd_soft_filled[k] <= 1'b0;
          fwd_soft_voided[k] <= 1'b0;
          fwd_metric_req[k] <= 1'b0;
          fwd_bist_run[k] <= 1'b0;
        end else begin
          fwd_tone_valid[k] <= up_tone_valid[k];
          fwd_soft_wr_valid[k] <= up_soft_wr_valid[k];
          fwd_soft_filled[k] <= up_soft_filled[k];
          fwd_soft_voided[k] <= up_soft_voided[k];
          fwd_metric_req[k] <= up_metric_req[k];
          fwd_bist_run[k] <= up_bist_run[k];
        end
      end
    end else begin : g_dropped
      assign fwd_tone_valid[k] = 1'b0;
      assign fwd_soft_wr_valid[k] = 1'b0;
      assign fwd_soft_filled[k] = 1'b0;
      assign fwd_soft_voided[k] = 1'b0;
      assign fwd_metric_req[k] = 1'b0;
      assign fwd_bist_run[k] = 1'b0;
    end
  end

  assign dn_tone_valid = fwd_tone_valid;
  assign dn_soft_wr_valid = fwd_soft_wr_valid;
  assign dn_soft_filled = fwd_soft_filled;
  assign dn_soft_voided = fwd_soft_voided;
  assign dn_metric_req = fwd_metric_req;
  assign dn_bist_run = fwd_bist_run;

  // FORWARD DATA
  logic tone_load;
  logic soft_load;

  // Column 0 loads its data registers whenever the head holds a beat, since
  // the head's valid bits come from its decision logic and would otherwise
  // drive the enables of 395 flops. The other columns load on valid.
  if (COLUMN == 0) begin : g_head_load
    assign tone_load = up_tone_present;
    assign soft_load = up_soft_present;
  end else begin : g_valid_load
    assign tone_load = |(up_tone_valid & SERVED);
    assign soft_load = |(up_soft_wr_valid & SERVED);
  end

  always_ff @(posedge stage_clk) begin
    if (reset_q) begin
      dn_tone_cfg <= 1'b0;
    end else if (tone_load) begin
      dn_tone_cfg <= up_tone_cfg;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (tone_load) begin
      dn_tone_data <= up_tone_data;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (soft_load) begin
      dn_soft_wr_addr <= up_soft_wr_addr;
      dn_soft_wr_data <= up_soft_wr_data;
    end
  end

  // RETURN PULSES AND LEVELS
  logic [7:0] ret_tone_credit;
  logic [7:0] ret_soft_wr_credit;
  logic [7:0] ret_soft_freed;
  logic [7:0] ret_bist_done;
  logic [7:0] ret_bist_fail;

  for (genvar k = 0; k < 8; k++) begin : g_return
    if (k >= FIRST) begin : g_kept
      logic tone_credit_in;
      logic soft_wr_credit_in;
      logic soft_freed_in;
      logic bist_done_in;
      logic bist_fail_in;

      if (k < FIRST + 2) begin : g_own
        assign tone_credit_in = lane_tone_credit[k - FIRST];
        assign soft_wr_credit_in = lane_soft_wr_credit[k - FIRST];
        assign soft_freed_in = lane_soft_freed[k - FIRST];
        assign bist_done_in = lane_bist_done[k - FIRST];
        assign bist_fail_in = lane_bist_fail[k - FIRST];
      end else begin : g_next
        assign tone_credit_in = next_tone_credit[k];
        assign soft_wr_credit_in = next_soft_wr_credit[k];
        assign soft_freed_in = next_soft_freed[k];
        assign bist_done_in = next_bist_done[k];
        assign bist_fail_in = next_bist_fail[k];
      end

      always_ff @(posedge stage_clk) begin
        if (reset_q) begin
          ret_tone_credit[k] <= 1'b0;
          ret_soft_wr_credit[k] <= 1'b0;
          ret_soft_freed[k] <= 1'b0;
          ret_bist_done[k] <= 1'b0;
          ret_bist_fail[k] <= 1'b0;
        end else begin
          ret_tone_credit[k] <= tone_credit_in;
          ret_soft_wr_credit[k] <= soft_wr_credit_in;
          ret_soft_freed[k] <= soft_freed_in;
          ret_bist_done[k] <= bist_done_in;
          ret_bist_fail[k] <= bist_fail_in;
        end
      end
    end else begin : g_dropped
      assign ret_tone_credit[k] = 1'b0;
      assign ret_soft_wr_credit[k] = 1'b0;
      assign ret_soft_freed[k] = 1'b0;
      assign ret_bist_done[k] = 1'b0;
      assign ret_bist_fail[k] = 1'b0;
    end
  end

  assign up_tone_credit = ret_tone_credit;
  assign up_soft_wr_credit = ret_soft_wr_credit;
  assign up_soft_freed = ret_soft_freed;
  assign up_bist_done = ret_bist_done;
  assign up_bist_fail = ret_bist_fail;

  // METRIC RETURN
  // The selection asks one lane at a time, so the beats of the column and of
  // the columns beyond never meet and can be merged with an OR.
  logic        metric_in_valid;
  logic [63:0] metric_in_data;

  assign metric_in_valid = lane_metric_valid[0] | lane_metric_valid[1] | next_metric_valid;
  assign metric_in_data = ({64{lane_metric_valid[0]}} & lane_metric_data[0])
                        | ({64{lane_metric_valid[1]}} & lane_metric_data[1])
                        | ({64{next_metric_valid}} & next_metric_data);

  always_ff @(posedge stage_clk) begin
    if (reset_q) begin
      up_metric_valid <= 1'b0;
    end else begin
      up_metric_valid <= metric_in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (metric_in_valid) begin
      up_metric_data <= metric_in_data;
    end
  end

  // ACTIVITY
  if (BEYOND != 8'h00) begin : g_next_column
    always_ff @(posedge stage_clk) begin
      if (reset_q) begin
        next_active_q <= 1'b0;
      end else begin
        next_active_q <= next_active;
      end
    end
  end else begin : g_last_column
    assign next_active_q = 1'b0;
  end

  // A lane may pulse a few cycles after it drops lane_busy, so the gate
  // lingers for seven cycles after the registers last held anything.
  always_ff @(posedge stage_clk) begin
    if (reset_q) begin
      busy_q <= '0;
      linger_count <= '0;
    end else begin
      busy_q <= lane_busy;
      if (held) begin
        linger_count <= 3'd7;
      end else if (linger_count != 3'd0) begin
        linger_count <= linger_count - 3'd1;
      end
    end
  end

  assign held = (|fwd_tone_valid) | (|fwd_soft_wr_valid) | (|fwd_soft_filled) | (|fwd_soft_voided)
              | (|fwd_metric_req) | (|fwd_bist_run)
              | (|ret_tone_credit) | (|ret_soft_wr_credit) | (|ret_soft_freed)
              | (|ret_bist_done) | (|ret_bist_fail) | up_metric_valid | (|busy_q);

  // WORK SUMMARY
  // The root gate hears of work here and beyond through one register a
  // column, after the wide OR of this column's registers has a register of
  // its own. Both are on the root clock, so that they also fall while this
  // column's gate is closed. They need no reset, because reset_q is set
  // during a reset.
  logic held_q;

  always_ff @(posedge clk) begin
    held_q <= held;
    work <= held_q | next_active_q | (linger_count != 3'd0) | reset_q | next_work;
  end

  assign dn_active = (|((fwd_tone_valid | fwd_soft_wr_valid | fwd_soft_filled | fwd_soft_voided
                        | fwd_metric_req | fwd_bist_run) & BEYOND)) | reset_q;

endmodule
