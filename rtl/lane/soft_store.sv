// Soft-symbol store of one lane: six SRAMs, the scatter write buffer and the cancel read port.
module soft_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,   // BIST owns the SRAMs

  // SCATTER WRITES
  input  logic         write_valid,
  input  logic [10:0]  write_addr,
  input  logic [127:0] write_data,
  output logic         write_credit,
  output logic         write_pending,
  output logic         write_drained,

  // CANCEL READ
  input  logic         read_request,
  input  logic [10:0]  read_addr,
  output logic         read_word_valid,
  output logic [127:0] read_word,

  // BIST
  input  logic         bist_sel,
  input  logic [5:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wd,
  output logic [127:0] bist_rd [6]
);

  // WRITE BUFFER
  localparam int DEPTH = 4;

  logic [138:0] buffer [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         drain;
  logic [2:0]   count_up;
  logic [2:0]   count_down;
  logic [10:0]  drain_addr;
  logic [127:0] drain_data;

  assign drain_addr = buffer[read_pointer][138:128];

  // Each entry has a clock gate in place of a hold multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic         entry_clk;
    logic [138:0] entry;

    ipt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 2'(i)),
      .reset_active(rst),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {write_addr, write_data};
    end

    assign buffer[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      write_credit <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 2'd1;
      end
      case ({write_valid, drain})
        2'b10: count <= count_up;
        2'b01: count <= count_down;
        default: count <= count;
      endcase
      write_credit <= drain;
    end
  end

  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  // PORT ARBITRATION
  // The cancel read always goes first. The buffered write waits only when it
  // falls on the SRAM being read. Both are decided a cycle ahead of the SRAM
  // access, so the macro pins come straight from flops. A read requested
  // while the BIST holds the SRAMs waits for the hold to end. The sequencer
  // keeps the head, and with it read_addr, until the word comes.
  logic [2:0] read_sram;
  logic [2:0] drain_sram;
  logic       read_waiting;
  logic       reading;

  always_ff @(posedge clk) begin
    if (rst || !hold) begin
      read_waiting <= 1'b0;
    end else if (read_request) begin
      read_waiting <= 1'b1;
    end
  end

  assign reading = (read_request | read_waiting) & ~hold;
  assign read_sram = read_addr[10:8];
  assign drain_sram = drain_addr[10:8];
  assign drain = (count != 3'd0) & ~hold & ~(reading & (read_sram == drain_sram));

  // SRAMS
  logic [5:0]   sram_ce;
  logic [5:0]   sram_we;
  logic [7:0]   sram_addr [6];
  logic [1:0]   drain_slot;   // buffer entry that the write takes
  logic [127:0] sram_rd [6];
  logic [5:0]   read_last;
  logic         read_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        sram_ce[i] <= (reading && read_sram == 3'(i)) || (drain && drain_sram == 3'(i));
        sram_we[i] <= drain && drain_sram == 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (reading && read_sram == 3'(i)) begin
        sram_addr[i] <= read_addr[7:0];
      end else if (drain && drain_sram == 3'(i)) begin
        sram_addr[i] <= drain_addr[7:0];
      end
    end
    if (drain) begin
      drain_slot <= read_pointer;
    end
  end

  // The credit leaves with the decision, a cycle before the write. The entry
  // still holds its word at that write, because a new beat against the
  // credit can reach the buffer two cycles later at the earliest.
  assign drain_data = buffer[drain_slot][127:0];
  assign write_pending = (count != 3'd0) || (sram_ce != 6'd0);
  assign write_drained = (sram_we != 6'd0);

  for (genvar i = 0; i < 6; i++) begin : g_sram
    ipt_sram_256x128 u_sram (
      .clk      (clk),
      .rst      (rst),
      .ce       (sram_ce[i]),
      .we       (sram_we[i]),
      .addr     (sram_addr[i]),
      .wd       (drain_data),
      .rd_used  (read_used & read_last[i]),
      .rd       (sram_rd[i]),
      .bist_sel (bist_sel),
      .bist_ce  (bist_ce[i]),
      .bist_we  (bist_we),
      .bist_addr(bist_addr),
      .bist_wd  (bist_wd)
    );
    assign bist_rd[i] = sram_rd[i];
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_last <= sram_ce & ~sram_we;
      read_word_valid <= read_used;
    end
  end

  assign read_used = (read_last != 6'd0);

  logic read_clk;

  ipt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_used),
    .reset_active(rst),
    .scan_en     (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_rd[read_last[0] ? 0 :
                         read_last[1] ? 1 :
                         read_last[2] ? 2 :
                         read_last[3] ? 3 :
                         read_last[4] ? 4 : 5];
  end

endmodule
