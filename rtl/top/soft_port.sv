// Soft-symbol port on the decoder clock and its asynchronous FIFO into the core clock.
module soft_port (
  // DECODER SIDE
  input  logic         dec_clk,
  input  logic         dec_reset,
  input  logic         dec_core_reset,   // core reset seen in the decoder domain
  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic         soft_first,
  input  logic         soft_last,
  input  logic [7:0]   soft_slot,
  input  logic [127:0] soft_data,

  // CORE SIDE
  input  logic         core_clk,         // ungated, for the pointer synchroniser
  input  logic         clk,              // root clock
  input  logic         core_reset,
  input  logic         scan_en,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [7:0]   out_slot,
  output logic [127:0] out_data,
  input  logic         out_take,
  output logic         flush,            // pulse: the decoder side was reset
  output logic         pending
);

  localparam int DEPTH = 8;
  localparam int WORD_WIDTH = 138;

  // Pointers are one bit wider than the index. Only the core reset clears
  // them, because a decoder reset alone would leave the two sides disagreeing.
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_dec;
  logic [3:0] write_gray_core;

  logic [WORD_WIDTH-1:0] entry [DEPTH];

  // DECODER INPUT REGISTER
  logic                  in_valid;
  logic [WORD_WIDTH-1:0] in_word;
  logic                  dec_any_reset;

  assign dec_any_reset = dec_reset | dec_core_reset;

  always_ff @(posedge dec_clk) begin
    if (dec_any_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= soft_valid & soft_ready;
    end
  end

  always_ff @(posedge dec_clk) begin
    in_word <= {soft_first, soft_last, soft_slot, soft_data};
  end

  // DECODER FIFO WRITE
  logic       push;
  logic       entry_clk;
  logic [3:0] read_binary_dec;
  logic [3:0] used_dec;

  assign push = in_valid & ~dec_any_reset;

  ipt_clock_gate u_entry_gate (
    .clk         (dec_clk),
    .enable      (push),
    .reset_active(dec_any_reset),
    .scan_en     (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry[write_binary[2:0]] <= in_word;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (dec_core_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  ipt_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(dec_clk),
    .d  (read_gray),
    .q  (read_gray_dec)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_binary_dec[i] = ^(read_gray_dec >> i);
    end
  end

  assign used_dec = write_binary - read_binary_dec;

  // FLUSH REQUEST AND READY
  // A decoder reset asks the core side to drop what the FIFO holds. soft_ready
  // stays low until the four-phase handshake is complete and the FIFO is seen
  // empty, which also covers the end of a core reset.
  logic flush_request;
  logic flush_ack_dec;
  logic settle;

  always_ff @(posedge dec_clk) begin
    if (dec_core_reset) begin
      flush_request <= 1'b0;
    end else if (dec_reset) begin
      flush_request <= 1'b1;
    end else if (flush_ack_dec) begin
      flush_request <= 1'b0;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (dec_any_reset) begin
      settle <= 1'b1;
    end else if (!flush_request && !flush_ack_dec && used_dec == 4'd0) begin
      settle <= 1'b0;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (dec_any_reset || settle || flush_request) begin
      soft_ready <= 1'b0;
    end else begin
      soft_ready <= {1'b0, used_dec} + {4'b0, in_valid} + {4'b0, soft_ready} + 5'd1 <= 5'(DEPTH);
    end
  end

  // CORE SIDE SYNCHRONISERS
  logic flush_request_core;
  logic flush_ack;

  ipt_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  ipt_sync u_flush_request_sync (
    .clk(core_clk),
    .d  (flush_request),
    .q  (flush_request_core)
  );

  ipt_sync u_flush_ack_sync (
    .clk(dec_clk),
    .d  (flush_ack),
    .q  (flush_ack_dec)
  );

  logic [3:0] write_binary_core;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_binary_core[i] = ^(write_gray_core >> i);
    end
  end

  // FLUSH
  // The read pointer is moved only after a few cycles, so that the write
  // pointer, whose last change precedes the request, has settled through its
  // own synchroniser.
  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_WAIT, FLUSH_ACK} flush_state_t;

  flush_state_t flush_state;
  logic [1:0]   flush_wait;
  logic         nonempty;
  logic         nonempty_q;
  logic         load;

  assign nonempty = write_gray_core != read_gray;

  // The output register refills only when empty, so that the scatter's
  // decision reaches one flop rather than the enables of 138. The soft stream
  // needs far less than a beat every two cycles. Because of that gap the
  // registered copy of nonempty is always current when a load is possible.
  assign load = nonempty_q && !out_valid && flush_state == FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      nonempty_q <= 1'b0;
    end else begin
      nonempty_q <= nonempty && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_state <= FLUSH_IDLE;
      flush_wait <= '0;
      flush_ack <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request_core) begin
            flush_state <= FLUSH_WAIT;
            flush_wait <= 2'd3;
          end
        end
        FLUSH_WAIT: begin
          if (flush_wait != 2'd0) begin
            flush_wait <= flush_wait - 2'd1;
          end else begin
            flush_state <= FLUSH_ACK;
            flush_ack <= 1'b1;
            flush <= 1'b1;
          end
        end
        default: begin
          if (!flush_request_core) begin
            flush_state <= FLUSH_IDLE;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // CORE FIFO READ
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else if (flush_state == FLUSH_WAIT && flush_wait == 2'd0) begin
      read_binary <= write_binary_core;
      read_gray <= write_gray_core;
      out_valid <= 1'b0;
    end else if (load) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
      out_valid <= 1'b1;
    end else if (out_take || flush_state != FLUSH_IDLE) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {out_first, out_last, out_slot, out_data} <= entry[read_binary[2:0]];
    end
  end

  assign pending = nonempty | out_valid | flush_request_core | (flush_state != FLUSH_IDLE);

endmodule
