// March C- memory test over the ten SRAMs of one lane, one SRAM at a time.
module lane_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  output logic         done,
  output logic         fail,
  output logic         bist_end,   // the run finished or was stopped
  output logic         busy,
  output logic         hold,       // function keeps off the SRAMs

  // SRAM PORTS
  output logic         sel,
  output logic [9:0]   ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic [127:0] wd,
  input  logic [127:0] rd [10]
);

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic       active;
  logic       run_last;
  logic [3:0] sram;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;   // second operation of a read-write element
  logic [1:0] drain;    // compare pipeline after the last read
  logic       op_read;
  logic       op_value;
  logic       two_ops;
  logic       down;
  logic       last_address;
  logic       last_op;

  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_op = two_ops ? second : 1'b1;
  assign op_read = (element != 3'd0) && !second;

  always_comb begin
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second;
      3'd2: op_value = ~second;
      3'd3: op_value = second;
      3'd4: op_value = ~second;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      bist_end <= 1'b0;
      sram <= '0;
      element <= '0;
      second <= 1'b0;
      drain <= '0;
    end else begin
      run_last <= run;
      bist_end <= 1'b0;
      if (!run) begin
        active <= 1'b0;
        done <= 1'b0;
        drain <= '0;
        if (run_last && !done) begin
          bist_end <= 1'b1;
        end
      end else if (!run_last) begin
        active <= 1'b1;
        sram <= '0;
        element <= '0;
        second <= 1'b0;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          done <= 1'b1;
          bist_end <= 1'b1;
        end
      end else if (active) begin
        if (!last_op) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (last_address) begin
            if (element != 3'd5) begin
              element <= element + 3'd1;
            end else if (sram != 4'd9) begin
              sram <= sram + 4'd1;
              element <= '0;
            end else begin
              active <= 1'b0;
              drain <= 2'd3;
            end
          end
        end
      end
    end
  end

  // ADDRESS
  // The next address is worked out without the run flop, which has a wide
  // fan-out, and run only picks it in the last multiplexer.
  logic [7:0] address_step;
  logic       address_move;

  always_comb begin
    if (!last_address) begin
      address_step = down ? address - 8'd1 : address + 8'd1;
    end else if (element != 3'd5) begin
      address_step = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else if (sram != 4'd9) begin
      address_step = '0;
    end else begin
      address_step = address;
    end
  end

  assign address_move = active && drain == 2'd0 && last_op;

  always_ff @(posedge clk) begin
    if (rst || (run && !run_last)) begin
      address <= '0;
    end else if (run && address_move) begin
      address <= address_step;
    end
  end

  assign busy = active | run_last | (drain != 2'd0) | done | fail | bist_end;

  // SRAM PORTS
  assign sel = run;
  assign hold = run | run_last;
  assign we = !op_read;
  assign addr = address;
  assign wd = {128{op_value}};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      ce[i] = active && run && run_last && sram == 4'(i);
    end
  end

  // COMPARE
  // The read word is folded to sixteen mismatch bits before its register,
  // which keeps the 128-bit compare out of the flops.
  logic         read_last;
  logic [3:0]   sram_last;
  logic         expect_last;
  logic         compare_valid;
  logic [127:0] word_read;
  logic [15:0]  mismatch_part;
  logic [15:0]  mismatch;

  always_comb begin
    word_read = rd[0];
    for (int i = 1; i < 10; i++) begin
      if (sram_last == 4'(i)) begin
        word_read = rd[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      mismatch_part[i] = |(word_read[8 * i +: 8] ^ {8{expect_last}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_last <= active && run && run_last && op_read;
      compare_valid <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    sram_last <= sram;
    expect_last <= op_value;
    if (read_last) begin
      mismatch <= mismatch_part;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      fail <= 1'b0;
    end else if (compare_valid && mismatch != 16'd0) begin
      fail <= 1'b1;
    end
  end

endmodule
