// ============================================================================
// sdu_tap.sv  IEEE 1149.1 TAP with scan and MBIST registers
// ============================================================================

module sdu_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Test controls
  output logic        scan_mode,
  output logic        mbist_mode,
  output logic        mbist_start,
  output logic [12:0] mbist_select,

  // MBIST results from the core and APB clocks
  input  logic        a_done,
  input  logic        a_busy,
  input  logic [12:0] a_fail,
  input  logic        b_done,
  input  logic        b_busy,
  input  logic [4:0]  b_fail
);

  import sdu_pkg::*;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_CTRL    = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  // ==========================================================================
  // Controller
  // ==========================================================================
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
  } tap_t;

  tap_t state;
  tap_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Status synchronization
  // ==========================================================================
  logic [12:0] a_fail_sync;
  logic [4:0]  b_fail_sync;
  logic        a_done_sync;
  logic        a_busy_sync;
  logic        b_done_sync;
  logic        b_busy_sync;

  sdu_sync #(.WIDTH(15)) u_sync_a (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({a_fail, a_done, a_busy}),
    .q     ({a_fail_sync, a_done_sync, a_busy_sync})
  );

  sdu_sync #(.WIDTH(7)) u_sync_b (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({b_fail, b_done, b_busy}),
    .q     ({b_fail_sync, b_done_sync, b_busy_sync})
  );

  // ==========================================================================
  // Instruction and data shift registers
  // ==========================================================================
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [12:0] fail_status;
  logic [15:0] status_word;
  logic [14:0] control_word;

  assign fail_status  = a_fail_sync | {b_fail_sync, 8'd0};
  assign status_word  = {fail_status, a_busy_sync | b_busy_sync, b_done_sync, a_done_sync};
  assign control_word = {mbist_select, mbist_start, mbist_mode};

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'd0;
      dr_shift <= 32'd0;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0101;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= IDCODE_VALUE;
            IR_SCAN_CTRL:    dr_shift <= {31'd0, scan_mode};
            IR_MBIST_CTRL:   dr_shift <= {17'd0, control_word};
            IR_MBIST_STATUS: dr_shift <= {16'd0, status_word};
            default:         dr_shift <= 32'd0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
            IR_MBIST_CTRL:   dr_shift <= {17'd0, tdi, dr_shift[14:1]};
            IR_MBIST_STATUS: dr_shift <= {16'd0, tdi, dr_shift[15:1]};
            default:         dr_shift <= {31'd0, tdi};
          endcase
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Update registers and TDO on the falling edge
  // ==========================================================================
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction  <= IR_IDCODE;
      scan_mode    <= 1'b0;
      mbist_mode   <= 1'b0;
      mbist_start  <= 1'b0;
      mbist_select <= 13'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction  <= IR_IDCODE;
      scan_mode    <= 1'b0;
      mbist_mode   <= 1'b0;
      mbist_start  <= 1'b0;
      mbist_select <= 13'd0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end else if (state == UPDATE_DR) begin
      if (instruction == IR_SCAN_CTRL) begin
        scan_mode <= dr_shift[0];
      end
      if (instruction == IR_MBIST_CTRL) begin
        mbist_mode   <= dr_shift[0];
        mbist_start  <= dr_shift[1];
        mbist_select <= dr_shift[14:2];
      end
    end
  end

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
