// Peak finder and track lists

module htt_peak #(
  parameter int K = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dp_reset,
  input  logic                 relock,
  input  logic                 scan_en,
  input  logic                 scan_start,
  input  logic                 scan_page,
  input  logic [4:0]           min_count,
  output logic                 scan_valid,
  output logic [9:0]           scan_addr,
  output logic                 scan_page_out,
  input  logic [K-1:0]         count_valid,
  input  logic [K-1:0][4:0]    count,
  input  logic                 readout_list,
  output logic [31:0]          track_valid,
  output logic [31:0][9:0]     track_bin,
  output logic [31:0][3:0]     track_k,
  input  logic                 reg_list,
  input  logic [4:0]           reg_entry,
  output logic [31:0]          reg_entry_data,
  output logic [31:0]          track_status
);

  // At most one peak in each pair of neighboring curvature bins
  localparam int PAIRS = (K + 1) / 2;

  // Scan the closed page, one bin every second cycle
  // A relock drops the frame being scanned: the scan and the count pipeline
  // behind it stop, and the entry counts, overflow counts and entries stay.
  logic       scan_active_q;
  logic       scan_valid_q;
  logic [9:0] scan_addr_q;
  logic       scan_page_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active_q <= 1'b0;
      scan_valid_q  <= 1'b0;
      scan_addr_q   <= '0;
      scan_page_q   <= 1'b0;
    end else if (dp_reset) begin
      scan_active_q <= 1'b0;
      scan_valid_q  <= 1'b0;
      scan_addr_q   <= '0;
      scan_page_q   <= 1'b0;
    end else if (relock) begin
      scan_active_q <= 1'b0;
      scan_valid_q  <= 1'b0;
    end else if (scan_start) begin
      scan_active_q <= 1'b1;
      scan_valid_q  <= 1'b1;
      scan_addr_q   <= '0;
      scan_page_q   <= scan_page;
    end else if (scan_valid_q) begin
      scan_valid_q <= 1'b0;
      if (scan_addr_q == 10'd1023) begin
        scan_active_q <= 1'b0;
      end
    end else if (scan_active_q) begin
      scan_valid_q <= 1'b1;
      scan_addr_q  <= scan_addr_q + 10'd1;
    end
  end

  assign scan_valid = scan_valid_q;
  assign scan_addr = scan_addr_q;
  assign scan_page_out = scan_page_q;

  // Follow each scan read to the cycle in which its counts are valid
  logic [2:0] phase_q;
  logic [2:0] first_q;
  logic [2:0] last_q;
  logic       count_phase;
  logic       count_first;
  logic       count_last;
  logic       last_pending_q;
  logic       clear_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= '0;
      first_q         <= '0;
      last_q          <= '0;
      last_pending_q  <= 1'b0;
      clear_pending_q <= 1'b0;
    end else if (dp_reset || relock) begin
      phase_q         <= '0;
      first_q         <= '0;
      last_q          <= '0;
      last_pending_q  <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      phase_q         <= {phase_q[1:0], scan_valid_q};
      first_q         <= {first_q[1:0], scan_addr_q == 10'd0};
      last_q          <= {last_q[1:0], scan_addr_q == 10'd1023};
      last_pending_q  <= count_phase & count_last;
      clear_pending_q <= count_phase & count_first;
    end
  end

  assign count_phase = phase_q[2];
  assign count_first = first_q[2];
  assign count_last = last_q[2];

  // Compare each new count with every neighbor except the next angle bin
  logic [K-1:0][4:0] current_q;
  logic [K-1:0]      early_q;
  logic [9:0]        current_bin_q;
  logic [K-1:0]      early;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      logic [4:0] lower;
      logic [4:0] left;
      logic [4:0] right;
      lower = count_first ? 5'd0 : current_q[k];
      // Wrap the neighbor index so that the arm not taken at k = 0 or K - 1 stays in range
      left = (k > 0) ? count[(k + K - 1) % K] : 5'd0;
      right = (k < K - 1) ? count[(k + 1) % K] : 5'd0;
      // A count above its left neighbor is never zero, so min_count = 0 acts as 1
      early[k] = (count[k] >= min_count)
               & (count[k] > lower)
               & (count[k] > left)
               & (count[k] >= right);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q     <= '0;
      early_q       <= '0;
      current_bin_q <= '0;
    end else if (dp_reset) begin
      current_q     <= '0;
      early_q       <= '0;
      current_bin_q <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        if (count_valid[k]) begin
          current_q[k] <= count[k];
          early_q[k]   <= early[k];
        end
      end
      if (count_phase) begin
        current_bin_q <= count_first ? 10'd0 : current_bin_q + 10'd1;
      end
    end
  end

  // Decide the current bin once the next one is counted
  // Bin 1,023 has no upper neighbor and is decided in the cycle after its count.
  logic               decide;
  logic [K-1:0]       not_below;
  logic [PAIRS-1:0]   pair_valid;
  logic [PAIRS-1:0][3:0] pair_k;
  logic [PAIRS-1:0][4:0] pair_count;

  assign decide = (count_phase & ~count_first) | last_pending_q;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      not_below[k] = last_pending_q | (current_q[k] >= count[k]);
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      if (2 * j + 1 < K) begin
        pair_valid[j] = decide
                      & ((early_q[2 * j] & not_below[2 * j])
                       | (early_q[(2 * j + 1) % K] & not_below[(2 * j + 1) % K]));
        pair_k[j] = 4'(2 * j) | {3'd0, early_q[(2 * j + 1) % K]};
        pair_count[j] = early_q[(2 * j + 1) % K] ? current_q[(2 * j + 1) % K] : current_q[2 * j];
      end else begin
        pair_valid[j] = decide & early_q[2 * j] & not_below[2 * j];
        pair_k[j] = 4'(2 * j);
        pair_count[j] = current_q[2 * j];
      end
    end
  end

  // Compact the peaks into slots in curvature order
  logic [PAIRS-1:0][3:0] slot_k;
  logic [PAIRS-1:0][4:0] slot_count;
  logic [2:0]            peaks;

  always_comb begin
    for (int s = 0; s < PAIRS; s++) begin
      slot_k[s] = '0;
      slot_count[s] = '0;
    end
    peaks = '0;
    for (int j = 0; j < PAIRS; j++) begin
      for (int s = 0; s < PAIRS; s++) begin
        if (pair_valid[j] && (peaks == 3'(s))) begin
          slot_k[s] = slot_k[s] | pair_k[j];
          slot_count[s] = slot_count[s] | pair_count[j];
        end
      end
      peaks = peaks + 3'(pair_valid[j]);
    end
  end

  // Place slot s at the entry that follows the filled ones by s
  // Entry e loads from lane e mod PAIRS, and the slots are rotated onto the
  // lanes, so that every entry has a single source.
  logic        fill_page_q;
  logic [1:0][5:0] entries_q;
  logic [1:0][7:0] overflow_q;
  logic [5:0]  filled;
  logic [31:0] fill_onehot;
  logic [PAIRS-1:0] rotation;
  logic [PAIRS-1:0][3:0] lane_k;
  logic [PAIRS-1:0][4:0] lane_count;
  logic [31:0] entry_write;

  assign filled = entries_q[fill_page_q];

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      fill_onehot[e] = (filled == 6'(e));
    end
    for (int r = 0; r < PAIRS; r++) begin
      rotation[r] = (filled % 6'(PAIRS)) == 6'(r);
    end
  end

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      lane_k[lane] = '0;
      lane_count[lane] = '0;
      for (int s = 0; s < PAIRS; s++) begin
        if (rotation[(lane + PAIRS - s) % PAIRS]) begin
          lane_k[lane] = lane_k[lane] | slot_k[s];
          lane_count[lane] = lane_count[lane] | slot_count[s];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_write[e] = 1'b0;
      for (int s = 0; s < PAIRS; s++) begin
        if (e >= s) begin
          entry_write[e] = entry_write[e] | (fill_onehot[(e + 32 - s) % 32] & (peaks > 3'(s)));
        end
      end
    end
  end

  // Count the entries and the peaks beyond 32
  logic [6:0] fill_sum;
  logic [5:0] fill_next;
  logic [8:0] overflow_sum;
  logic [7:0] overflow_next;

  assign fill_sum = {1'b0, filled} + 7'(peaks);
  assign fill_next = (fill_sum > 7'd32) ? 6'd32 : fill_sum[5:0];
  assign overflow_sum = {1'b0, overflow_q[fill_page_q]} + 9'(fill_sum - 7'(fill_next));
  assign overflow_next = overflow_sum[8] ? 8'd255 : overflow_sum[7:0];

  // Keep the counts of the list that a clear empties
  // A relock marker registered at the edge of the clear cannot stop it, so the
  // relock puts the counts back and blocks that cycle's entry writes.
  logic       cleared_q;
  logic       saved_page_q;
  logic [5:0] saved_entries_q;
  logic [7:0] saved_overflow_q;
  logic       restore;

  assign restore = relock & cleared_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_q        <= 1'b0;
      saved_page_q     <= 1'b0;
      saved_entries_q  <= '0;
      saved_overflow_q <= '0;
    end else if (dp_reset) begin
      cleared_q        <= 1'b0;
    end else begin
      cleared_q <= clear_pending_q & ~relock;
      if (clear_pending_q) begin
        saved_page_q     <= fill_page_q;
        saved_entries_q  <= entries_q[scan_page_q];
        saved_overflow_q <= overflow_q[scan_page_q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_page_q <= 1'b0;
      entries_q   <= '0;
      overflow_q  <= '0;
    end else if (dp_reset) begin
      fill_page_q <= 1'b0;
      entries_q   <= '0;
      overflow_q  <= '0;
    end else if (relock) begin
      // Keep the lists as they stand before the relock: a clear or a count of
      // the dropped frame's scan in this cycle is not taken, a clear at the
      // marker's own edge is undone, and an entry written in this cycle lies
      // beyond the count.
      if (cleared_q) begin
        fill_page_q             <= saved_page_q;
        entries_q[fill_page_q]  <= saved_entries_q;
        overflow_q[fill_page_q] <= saved_overflow_q;
      end
    end else if (clear_pending_q) begin
      fill_page_q             <= scan_page_q;
      entries_q[scan_page_q]  <= '0;
      overflow_q[scan_page_q] <= '0;
    end else if (decide) begin
      entries_q[fill_page_q]  <= fill_next;
      overflow_q[fill_page_q] <= overflow_next;
    end
  end

  // Hold each list entry behind its own clock gate
  logic [1:0][31:0][9:0] list_bin;
  logic [1:0][31:0][3:0] list_k;
  logic [1:0][31:0][4:0] list_count;

  for (genvar list = 0; list < 2; list++) begin : g_list
    for (genvar e = 0; e < 32; e++) begin : g_entry
      logic       entry_clk;
      logic [9:0] bin_q;
      logic [3:0] k_q;
      logic [4:0] count_q;

      // Keep the gate open during reset, because an event-driven simulation applies
      // an asynchronous reset only on a clock or reset edge
      htt_clock_gate u_gate (
        .clk        (clk),
        .enable     ((entry_write[e] & (fill_page_q == 1'(list)) & ~restore) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_q   <= '0;
          k_q     <= '0;
          count_q <= '0;
        end else begin
          bin_q   <= current_bin_q;
          k_q     <= lane_k[e % PAIRS];
          count_q <= lane_count[e % PAIRS];
        end
      end

      assign list_bin[list][e] = bin_q;
      assign list_k[list][e] = k_q;
      assign list_count[list][e] = count_q;
    end
  end

  // Show the list that the corridor filter reads
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      track_valid[e] = 6'(e) < entries_q[readout_list];
    end
  end

  assign track_bin = list_bin[readout_list];
  assign track_k = list_k[readout_list];

  // Read one entry for the registers, zero beyond the filled ones
  logic        entry_valid;
  logic [18:0] entry_fields;

  assign entry_valid = {1'b0, reg_entry} < entries_q[reg_list];

  // Select the entry by a decoded AND-OR, which maps to fewer cells than a tree
  logic [63:0][18:0] entry_table;

  for (genvar e = 0; e < 64; e++) begin : g_table
    assign entry_table[e] = {list_count[e / 32][e % 32], list_k[e / 32][e % 32], list_bin[e / 32][e % 32]};
  end

  always_comb begin
    entry_fields = '0;
    for (int e = 0; e < 64; e++) begin
      if ({reg_list, reg_entry} == 6'(e)) begin
        entry_fields = entry_fields | entry_table[e];
      end
    end
  end

  logic [18:0] shown_fields;

  assign shown_fields = entry_fields & {19{entry_valid}};
  assign reg_entry_data = {entry_valid, 10'd0, shown_fields[18:14], 2'd0, shown_fields[13:0]};

  assign track_status = {overflow_q[1], overflow_q[0], 2'b00, entries_q[1], 2'b00, entries_q[0]};

endmodule
