// ============================================================================
// sdu_mbist.sv  March C- controller for a group of macro ports
// ============================================================================

module sdu_mbist #(
  parameter int   MACROS       = 13,
  parameter int   DRAIN        = 6,
  parameter int   QUIET        = 3,
  parameter logic FOLLOW_START = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // Synchronized controls
  input  logic              mode,
  input  logic              start,
  input  logic [MACROS-1:0] select,

  // Sequencing
  output logic              bist_en,
  output logic              func_block,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] selected,

  // Port operation
  output logic [MACROS-1:0] men,
  output logic              wen,
  output logic              ren,
  output logic [8:0]        addr,
  output logic              data,
  output logic              clear
);

  // ==========================================================================
  // Mode sequence: macro enables stay low for QUIET cycles around BIST_EN
  // ==========================================================================
  typedef enum logic [2:0] {
    OFF,
    ENTER,
    ON,
    LEAVE,
    SETTLE
  } mode_t;

  mode_t      mode_state;
  logic [1:0] quiet_count;
  logic       quiet_done;

  assign quiet_done = quiet_count == 2'(QUIET - 1);
  assign func_block = mode_state != OFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_state  <= OFF;
      quiet_count <= 2'd0;
      bist_en     <= 1'b0;
    end else begin
      quiet_count <= 2'd0;
      case (mode_state)
        OFF: begin
          if (mode) begin
            mode_state <= ENTER;
          end
        end
        ENTER: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_done) begin
            quiet_count <= 2'd0;
            bist_en     <= 1'b1;
            mode_state  <= ON;
          end
        end
        ON: begin
          if (!mode) begin
            mode_state <= LEAVE;
          end
        end
        LEAVE: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_done) begin
            quiet_count <= 2'd0;
            bist_en     <= 1'b0;
            mode_state  <= SETTLE;
          end
        end
        default: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_done) begin
            quiet_count <= 2'd0;
            mode_state  <= OFF;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       start_previous;
  logic       start_pending;
  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic [3:0] drain_count;
  logic       draining;
  logic       single_op;
  logic       down;
  logic       op_write;
  logic       op_data;
  logic       element_end;

  assign single_op   = element == 3'd0 || element == 3'd5;
  assign down        = element == 3'd3 || element == 3'd4;
  assign op_write    = element == 3'd0 || phase;
  assign element_end = down ? address == 9'd0 : address == 9'h1FF;

  always_comb begin
    case (element)
      3'd0:    op_data = 1'b0;
      3'd1:    op_data = phase;
      3'd2:    op_data = ~phase;
      3'd3:    op_data = phase;
      3'd4:    op_data = ~phase;
      default: op_data = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
      start_pending  <= 1'b0;
      running        <= 1'b0;
      draining       <= 1'b0;
      drain_count    <= 4'd0;
      element        <= 3'd0;
      phase          <= 1'b0;
      address        <= 9'd0;
      done           <= 1'b0;
      selected       <= '0;
      clear          <= 1'b0;
      men            <= '0;
      wen            <= 1'b0;
      ren            <= 1'b0;
      addr           <= 9'd0;
      data           <= 1'b0;
    end else begin
      start_previous <= start;
      clear          <= 1'b0;
      men            <= '0;
      wen            <= 1'b0;
      ren            <= 1'b0;

      if (start && !start_previous && mode) begin
        start_pending <= 1'b1;
      end
      if (FOLLOW_START && !start) begin
        done <= 1'b0;
      end

      if (mode_state != ON) begin
        running  <= 1'b0;
        draining <= 1'b0;
        if (!mode) begin
          start_pending <= 1'b0;
        end
      end else if (start_pending && !running && !draining) begin
        start_pending <= 1'b0;
        clear         <= 1'b1;
        selected      <= select;
        element       <= 3'd0;
        phase         <= 1'b0;
        address       <= 9'd0;
        done          <= select == '0;
        running       <= select != '0;
      end else if (running) begin
        men  <= selected;
        wen  <= op_write;
        ren  <= ~op_write;
        addr <= address;
        data <= op_data;
        if (single_op || phase) begin
          phase <= 1'b0;
          if (element_end) begin
            if (element == 3'd5) begin
              running     <= 1'b0;
              draining    <= 1'b1;
              drain_count <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'h1FF : 9'd0;
            end
          end else begin
            address <= down ? address - 9'd1 : address + 9'd1;
          end
        end else begin
          phase <= 1'b1;
        end
      end else if (draining) begin
        drain_count <= drain_count + 4'd1;
        if (drain_count == 4'(DRAIN - 1)) begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

  // Registered, since it crosses to the TAP through a synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= running | draining | start_pending;
    end
  end

endmodule
