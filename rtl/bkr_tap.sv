// Test access port
module bkr_tap (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,

  output logic             bist_start,
  output logic [4:0]       bist_mask,
  input  logic [4:0][13:0] bist_status,
  output logic [4:0]       bist_seen,
  input  logic [7:0]       errors
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_ERR_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h1B4C0001;
  localparam int DR_BITS = 70;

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
  } state_t;

  state_t state;
  state_t state_next;

  // Controller state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Load the instruction on the falling edge in Update-IR, as the standard asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (~trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Bring status into the tck domain
  // Errors are sticky bits, each synchronised alone. The top holds a controller's fields from
  // its done until the synchronised done, sent back as bist_seen, has fallen. A field is read
  // only after done has been sampled high at three edges in a row, so a done that a reset drops
  // within two tck periods of its rise, which bist_seen may never show, is not read.
  logic [7:0] errors_sync;
  logic [4:0] done_sync;
  logic [4:0] done_held;
  logic [4:0] done_steady;

  for (genvar i = 0; i < 8; i++) begin : g_error_sync
    bkr_sync u_sync (
      .clk(tck),
      .d  (errors[i]),
      .q  (errors_sync[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_done_sync
    bkr_sync u_sync (
      .clk(tck),
      .d  (bist_status[i][0]),
      .q  (done_sync[i])
    );
  end

  logic [4:0] done_last;

  always_ff @(posedge tck) begin
    done_last <= done_sync;
    done_held <= done_last;
  end

  assign done_steady = done_sync & done_last & done_held;
  assign bist_seen = done_sync;

  // Data registers share one shift register
  logic [DR_BITS-1:0] dr;
  logic [DR_BITS-1:0] captured;
  logic [DR_BITS-1:0] shifted;

  always_comb begin
    captured = '0;
    case (ir)
      IR_IDCODE: begin
        captured[31:0] = IDCODE;
      end
      IR_BIST_CTRL: begin
        captured[5:0] = {bist_mask, bist_start};
      end
      IR_BIST_STATUS: begin
        for (int i = 0; i < 5; i++) begin
          captured[14 * i +: 14] = done_steady[i] ? {bist_status[i][13:1], 1'b1} : 14'd0;
        end
      end
      IR_ERR_STATUS: begin
        captured[7:0] = errors_sync;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    shifted = {1'b0, dr[DR_BITS-1:1]};
    case (ir)
      IR_IDCODE: shifted[31] = tdi;
      IR_BIST_CTRL: shifted[5] = tdi;
      IR_BIST_STATUS: shifted[69] = tdi;
      IR_ERR_STATUS: shifted[7] = tdi;
      default: shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= captured;
    end else if (state == SHIFT_DR) begin
      dr <= shifted;
    end
  end

  // BIST control
  // trst_n and the reset state clear the start bit and keep the mask. Both load on the falling
  // edge in Update-DR, and the mask only while the start bit is 0, so it holds while the clk
  // domain can grant a run.
  always_ff @(negedge tck or negedge trst_n) begin
    if (~trst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if ((state == UPDATE_DR) && (ir == IR_BIST_CTRL)) begin
      bist_start <= dr[0];
    end
  end

  always_ff @(negedge tck) begin
    if ((state == UPDATE_DR) && (ir == IR_BIST_CTRL) && ~bist_start) begin
      bist_mask <= dr[5:1];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (~trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
