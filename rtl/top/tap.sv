// IEEE 1149.1 test access port with the memory BIST registers.
module tap (
  input  logic       tap_tck,
  input  logic       tck_reset,          // tap_trst_n inverted, asynchronous
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  // MEMORY BIST
  output logic [7:0] lane_bist_request,    // run and enable, tck domain
  input  logic [7:0] lane_bist_done,       // core domain levels
  input  logic [7:0] lane_bist_fail
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1A7001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Unlike the rest of the design, every TAP register that the reset clears
  // takes tap_trst_n asynchronously. IEEE 1149.1 asks for a reset without
  // tap_tck, and for the controller to follow TMS from the first rising edge
  // after the release.
  always_ff @(posedge tap_tck or posedge tck_reset) begin
    if (tck_reset) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tap_tck or posedge tck_reset) begin
    if (tck_reset) begin
      instruction <= IDCODE;
      instruction_shift <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      instruction_shift <= IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR:   instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        UPDATE_IR:  instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // STATUS FROM THE CORE
  logic [7:0] done_sync;
  logic [7:0] fail_sync;

  ipt_sync #(.WIDTH(16)) u_status_sync (
    .clk(tap_tck),
    .d  ({lane_bist_fail, lane_bist_done}),
    .q  ({fail_sync, done_sync})
  );

  // DATA REGISTERS
  // One shift register serves every instruction. Its length is that of the
  // selected register, so TDI enters at a different bit for each.
  logic [8:0]  control;
  logic [31:0] data_shift;
  logic        all_done;

  assign all_done = &(done_sync | ~control[8:1]);

  always_ff @(posedge tap_tck or posedge tck_reset) begin
    if (tck_reset) begin
      control <= '0;
      data_shift <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= '0;
      data_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IDCODE:       data_shift <= IDCODE_VALUE;
            MBIST_CTRL:   data_shift <= {23'd0, control};
            MBIST_STATUS: data_shift <= {15'd0, all_done, fail_sync, done_sync};
            default:      data_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IDCODE:       data_shift <= {tap_tdi, data_shift[31:1]};
            MBIST_CTRL:   data_shift[8:0] <= {tap_tdi, data_shift[8:1]};
            MBIST_STATUS: data_shift[16:0] <= {tap_tdi, data_shift[16:1]};
            default:      data_shift[0] <= tap_tdi;
          endcase
        end
        UPDATE_DR: begin
          if (instruction == MBIST_CTRL) begin
            control <= data_shift[8:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The request leaves from flops of its own, so that the core domain's
  // synchronisers never see the AND of two bits that change together.
  always_ff @(posedge tap_tck or posedge tck_reset) begin
    if (tck_reset) begin
      lane_bist_request <= '0;
    end else begin
      lane_bist_request <= {8{control[0]}} & control[8:1];
    end
  end

  // TDO
  always_ff @(negedge tap_tck or posedge tck_reset) begin
    if (tck_reset) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
