// ============================================================================
// sdu_locator.sv  Chain-integrity locator channels of one slice
// ============================================================================

module sdu_locator #(
  parameter int SLICE      = 0,
  parameter int CHANNELS   = 8,
  parameter int PASS_WIDTH = 2,
  parameter int WORD_WIDTH = $clog2(2 * CHANNELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Strobe at the compare stage
  input  logic [31:0]           response,
  input  logic                  taken,
  input  logic [11:0]           index,

  // Control
  input  logic                  enable,
  input  logic                  clear,
  input  logic [PASS_WIDTH-1:0] pass,

  // Readout
  input  logic [WORD_WIDTH-1:0] read_word,
  output logic [31:0]           read_data
);

  localparam logic [11:0] NONE = 12'hFFF;

  logic        update;
  logic        gated_clk;
  logic [31:0] words [2*CHANNELS];

  assign update = (taken & enable) | clear;

  sdu_clock_gate u_gate (
    .clk     (clk),
    .enable  (update),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [7:0]  chain_local;
    logic        used;
    logic        sample;
    logic        previous;
    logic        toggle;
    logic [11:0] first;
    logic [11:0] last;
    logic [11:0] count;
    logic [6:0]  chain;

    assign chain_local = 8'(channel) + 8'(pass) * 8'(CHANNELS);
    assign used        = chain_local < 8'd32;
    assign sample      = response[chain_local[4:0]];
    assign toggle      = used & (index != 12'd0) & (sample != previous);
    assign chain       = used ? 7'(32 * SLICE + 32'(chain_local)) : 7'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous <= 1'b0;
        first    <= NONE;
        last     <= NONE;
        count    <= 12'd0;
      end else if (clear) begin
        previous <= 1'b0;
        first    <= NONE;
        last     <= NONE;
        count    <= 12'd0;
      end else if (taken & enable & used) begin
        previous <= sample;
        if (toggle) begin
          last <= index;
          if (first == NONE) begin
            first <= index;
          end
          if (count != 12'hFFF) begin
            count <= count + 12'd1;
          end
        end
      end
    end

    assign words[2*channel]   = {4'd0, last, 4'd0, first};
    assign words[2*channel+1] = {~used, 8'd0, chain, 4'd0, count};
  end

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------
  always_comb begin
    read_data = 32'd0;
    for (int word = 0; word < 2 * CHANNELS; word++) begin
      if (read_word == WORD_WIDTH'(word)) begin
        read_data = words[word];
      end
    end
  end

endmodule
