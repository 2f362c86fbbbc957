// Corridor filter

module htt_corridor #(
  parameter int K = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dp_reset,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic                 read_first,
  input  logic                 read_page,
  input  logic [31:0]          readout_word,
  output logic [5:0]           readout_row,
  input  logic [48:0]          readout_geometry,
  input  logic [5:0]           corridor_width,
  output logic                 readout_list,
  input  logic [31:0]          track_valid,
  input  logic [31:0][9:0]     track_bin,
  input  logic [31:0][3:0]     track_k,
  output logic                 half_valid,
  output logic                 half_first,
  output logic                 keep,
  output logic [31:0]          kept_word
);

  logic               request_valid_q;
  logic               request_first_q;
  logic               request_page_q;
  logic [4:0]         valid_q;
  logic [4:0]         first_q;
  logic [3:0]         page_q;

  logic               gated_clk;
  logic [31:0]        word_1_q;
  logic [15:0]        offset_1_q;
  logic [11:0]        pitch_1_q;
  logic [11:0]        step_1_q;
  logic [8:0]         threshold_1_q;
  logic [31:0]        word_2_q;
  logic [20:0]        azimuth_2_q;
  logic [11:0]        step_2_q;
  logic               nonzero_2_q;
  logic               at_threshold_2_q;
  logic [31:0]        word_3_q;
  logic [K-1:0][9:0]  bin_3_q;
  logic [K-1:0]       in_range_3_q;
  logic               nonzero_3_q;
  logic               at_threshold_3_q;
  logic [31:0]        match_4_q;
  logic               nonzero_4_q;
  logic               at_threshold_4_q;
  logic [31:0]        word_4_q;

  logic [20:0]        azimuth;
  logic [20:0]        step_ext;
  logic [K-1:0][9:0]  bin;
  logic [K-1:0]       in_range;
  logic [31:0]        match;

  // Carry the slot flags alongside the data, stage 0 being the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_first_q <= 1'b0;
      request_page_q  <= 1'b0;
      valid_q         <= '0;
      first_q         <= '0;
      page_q          <= '0;
    end else if (dp_reset) begin
      request_valid_q <= 1'b0;
      request_first_q <= 1'b0;
      request_page_q  <= 1'b0;
      valid_q         <= '0;
      first_q         <= '0;
      page_q          <= '0;
    end else begin
      request_valid_q <= read_valid;
      request_first_q <= read_first;
      request_page_q  <= read_page;
      valid_q         <= {valid_q[3:0], request_valid_q};
      first_q         <= {first_q[3:0], request_first_q};
      page_q          <= {page_q[2:0], request_page_q};
    end
  end

  // Clock the data stages only while a readout is in flight
  // and during reset, because an event-driven simulation applies an
  // asynchronous reset only on a clock or reset edge
  htt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((|valid_q[2:0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Read the row's geometry
  assign readout_row = readout_word[30:25];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_1_q      <= '0;
      offset_1_q    <= '0;
      pitch_1_q     <= '0;
      step_1_q      <= '0;
      threshold_1_q <= '0;
    end else begin
      word_1_q      <= readout_word;
      offset_1_q    <= readout_geometry[15:0];
      pitch_1_q     <= readout_geometry[27:16];
      step_1_q      <= readout_geometry[39:28];
      threshold_1_q <= readout_geometry[48:40];
    end
  end

  // Compute the azimuth and the threshold test
  assign azimuth = 21'(offset_1_q) + 21'(word_1_q[24:17]) * 21'(pitch_1_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_2_q         <= '0;
      azimuth_2_q      <= '0;
      step_2_q         <= '0;
      nonzero_2_q      <= 1'b0;
      at_threshold_2_q <= 1'b0;
    end else begin
      word_2_q         <= word_1_q;
      azimuth_2_q      <= azimuth;
      step_2_q         <= step_1_q;
      nonzero_2_q      <= word_1_q[8:0] != '0;
      at_threshold_2_q <= word_1_q[8:0] >= threshold_1_q;
    end
  end

  // Add the curvature term, a constant multiple of step built from two shifted copies
  // Angles lie between -18,432 and 2^21, so 21 bits are enough. A negative angle
  // wraps to a value with bits 20:16 set and fails the range check like a large one.
  assign step_ext = 21'(signed'(step_2_q));

  for (genvar k = 0; k < K; k++) begin : g_bin
    localparam int MULTIPLE = 2 * k - (K - 1);
    localparam bit NEGATIVE = MULTIPLE < 0;
    localparam int MAGNITUDE = NEGATIVE ? -MULTIPLE : MULTIPLE;
    localparam int HIGH_SHIFT = MAGNITUDE >= 7 ? 3 : MAGNITUDE >= 4 ? 2 : MAGNITUDE >= 2 ? 1 : 0;
    localparam int LOW = MAGNITUDE == 0 ? 0 : MAGNITUDE - (1 << HIGH_SHIFT);
    localparam int LOW_SHIFT = LOW == 2 ? 1 : 0;
    localparam bit HIGH_SUBTRACT = NEGATIVE && MAGNITUDE != 0;
    localparam bit LOW_SUBTRACT = LOW != 0 && ((LOW < 0) != NEGATIVE);
    localparam int CARRY = int'(HIGH_SUBTRACT) + int'(LOW_SUBTRACT);

    logic [20:0] high_term;
    logic [20:0] low_term;
    // Bits 5:0 are the fraction of a bin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] angle;
    /* verilator lint_on UNUSEDSIGNAL */

    // Subtract a term by inverting it and adding one through CARRY
    assign high_term = MAGNITUDE == 0 ? '0 : HIGH_SUBTRACT ? ~(step_ext << HIGH_SHIFT) : step_ext << HIGH_SHIFT;
    assign low_term = LOW == 0 ? '0 : LOW_SUBTRACT ? ~(step_ext << LOW_SHIFT) : step_ext << LOW_SHIFT;
    assign angle = azimuth_2_q + high_term + low_term + 21'(CARRY);

    assign in_range[k] = angle[20:16] == '0;
    assign bin[k] = angle[15:6];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_3_q         <= '0;
      bin_3_q          <= '0;
      in_range_3_q     <= '0;
      nonzero_3_q      <= 1'b0;
      at_threshold_3_q <= 1'b0;
    end else begin
      word_3_q         <= word_2_q;
      bin_3_q          <= bin;
      in_range_3_q     <= in_range;
      nonzero_3_q      <= nonzero_2_q;
      at_threshold_3_q <= at_threshold_2_q;
    end
  end

  // Compare with every entry of the frame's track list
  assign readout_list = page_q[3];

  // A bin within 63 of the entry leaves bits 10:6 of the difference all equal,
  // so a six-bit compare on either side decides the corridor.
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [9:0]  own_bin;
      logic        own_valid;
      logic [10:0] distance;
      logic        higher;
      logic        lower;
      own_bin = '0;
      own_valid = 1'b0;
      for (int k = 0; k < K; k++) begin
        own_bin = own_bin | (bin_3_q[k] & {10{track_k[e] == 4'(k)}});
        own_valid = own_valid | (in_range_3_q[k] & (track_k[e] == 4'(k)));
      end
      distance = {1'b0, own_bin} - {1'b0, track_bin[e]};
      higher = (distance[10:6] == '0) & (distance[5:0] <= corridor_width);
      lower = (distance[10:6] == '1) & (~distance[5:0] < corridor_width);
      match[e] = track_valid[e] & own_valid & (higher | lower);
    end
  end

  // Register the entries' matches and the word, since the transmit unit lies across the core
  // from the compare. The decision is formed after the registers, in the same cycle as the
  // word, so that the 32-way OR is not in series with the compare (slack check at slow:
  // the list select through the compare and the OR to a registered decision missed by 0.33 ns).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_4_q        <= '0;
      nonzero_4_q      <= 1'b0;
      at_threshold_4_q <= 1'b0;
      word_4_q         <= '0;
    end else begin
      match_4_q        <= match;
      nonzero_4_q      <= nonzero_3_q;
      at_threshold_4_q <= at_threshold_3_q;
      word_4_q         <= word_3_q;
    end
  end

  assign keep = nonzero_4_q & (at_threshold_4_q | (|match_4_q));
  assign kept_word = word_4_q;
  assign half_valid = valid_q[4];
  assign half_first = first_q[4];

endmodule
