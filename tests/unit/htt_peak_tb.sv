// Peak finder testbench

`timescale 1ns/1ps

module htt_peak_tb #(
  parameter int K = 8
);

  localparam int PAIRS = (K + 1) / 2;
  localparam int MAX_PEAKS = 1024 * PAIRS;

  logic                 clk;
  logic                 rst_n;
  logic                 dp_reset;
  logic                 relock;
  logic                 scan_start;
  logic                 scan_page;
  logic [4:0]           min_count;
  logic                 scan_valid;
  logic [9:0]           scan_addr;
  logic                 scan_page_out;
  logic [K-1:0]         count_valid;
  logic [K-1:0][4:0]    count;
  logic                 readout_list;
  logic [31:0]          track_valid;
  logic [31:0][9:0]     track_bin;
  logic [31:0][3:0]     track_k;
  logic                 reg_list;
  logic [4:0]           reg_entry;
  logic [31:0]          reg_entry_data;
  logic [31:0]          track_status;

  htt_peak #(
    .K(K)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dp_reset      (dp_reset),
    .relock        (relock),
    .scan_en       (1'b0),
    .scan_start    (scan_start),
    .scan_page     (scan_page),
    .min_count     (min_count),
    .scan_valid    (scan_valid),
    .scan_addr     (scan_addr),
    .scan_page_out (scan_page_out),
    .count_valid   (count_valid),
    .count         (count),
    .readout_list  (readout_list),
    .track_valid   (track_valid),
    .track_bin     (track_bin),
    .track_k       (track_k),
    .reg_list      (reg_list),
    .reg_entry     (reg_entry),
    .reg_entry_data(reg_entry_data),
    .track_status  (track_status)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int edge_number;
  int errors;

  initial edge_number = 0;
  always @(posedge clk) edge_number = edge_number + 1;

  // Counts of each page, as the banks would find them
  logic [4:0] counts [2][1024][K];

  // Answer every scan read with its counts two edges later, garbage otherwise
  logic       stage_1_valid;
  logic [9:0] stage_1_addr;
  logic       stage_1_page;
  logic       stage_2_valid;
  logic [9:0] stage_2_addr;
  logic       stage_2_page;

  always @(posedge clk) begin
    stage_1_valid <= scan_valid;
    stage_1_addr  <= scan_addr;
    stage_1_page  <= scan_page_out;
    stage_2_valid <= stage_1_valid;
    stage_2_addr  <= stage_1_addr;
    stage_2_page  <= stage_1_page;
    for (int k = 0; k < K; k++) begin
      count_valid[k] <= stage_2_valid;
      count[k]       <= stage_2_valid ? counts[stage_2_page][stage_2_addr][k] : 5'($urandom);
    end
  end

  // Reference lists, updated at the edges at which the list should change
  logic [9:0] expect_bin [2][32];
  logic [3:0] expect_k [2][32];
  logic [4:0] expect_count [2][32];
  int         expect_entries [2];
  int         expect_overflow [2];
  int         clear_edge [2];
  int         peak_total [2];
  int         peak_next [2];
  int         peak_edge [2][MAX_PEAKS];
  logic [9:0] peak_bin [2][MAX_PEAKS];
  logic [3:0] peak_k [2][MAX_PEAKS];
  logic [4:0] peak_count [2][MAX_PEAKS];
  int         scan_edge;
  logic       scan_page_now;

  function automatic int neighbor(input int page, input int bin, input int k);
    if (bin < 0 || bin > 1023 || k < 0 || k >= K) return 0;
    return int'(counts[page][bin][k]);
  endfunction

  // Find the peaks of a page by the rules and schedule their list writes
  task automatic plan_scan(input int page, input int start_edge);
    int c;
    int floor_count;
    int total;
    floor_count = (min_count == 0) ? 1 : int'(min_count);
    total = 0;
    for (int a = 0; a < 1024; a++) begin
      for (int k = 0; k < K; k++) begin
        c = int'(counts[page][a][k]);
        if (c >= floor_count
            && c > neighbor(page, a - 1, k)
            && c >= neighbor(page, a + 1, k)
            && c > neighbor(page, a, k - 1)
            && c >= neighbor(page, a, k + 1)) begin
          peak_edge[page][total]  = (a == 1023) ? start_edge + 2051 : start_edge + 6 + 2 * a;
          peak_bin[page][total]   = 10'(a);
          peak_k[page][total]     = 4'(k);
          peak_count[page][total] = 5'(c);
          total++;
        end
      end
    end
    clear_edge[page] = start_edge + 5;
    peak_total[page] = total;
    peak_next[page] = 0;
    $display("peak: page %0d holds %0d peaks", page, total);
  endtask

  always @(posedge clk) begin
    #1;
    for (int list = 0; list < 2; list++) begin
      if (edge_number == clear_edge[list]) begin
        expect_entries[list] = 0;
        expect_overflow[list] = 0;
      end
      while (peak_next[list] < peak_total[list] && peak_edge[list][peak_next[list]] == edge_number) begin
        if (expect_entries[list] < 32) begin
          expect_bin[list][expect_entries[list]]   = peak_bin[list][peak_next[list]];
          expect_k[list][expect_entries[list]]     = peak_k[list][peak_next[list]];
          expect_count[list][expect_entries[list]] = peak_count[list][peak_next[list]];
          expect_entries[list]++;
        end else if (expect_overflow[list] < 255) begin
          expect_overflow[list]++;
        end
        peak_next[list]++;
      end
    end
  end

  // Compare the status, the readout port and the register port after every edge
  logic [31:0] expect_word;
  logic [31:0] expect_status;

  always @(negedge clk) begin
    if (rst_n && !dp_reset) begin
      expect_status = {8'(expect_overflow[1]), 8'(expect_overflow[0]), 2'b00, 6'(expect_entries[1]),
                       2'b00, 6'(expect_entries[0])};
      if (track_status !== expect_status) begin
        $display("FAIL edge %0d: track_status %h, expected %h", edge_number, track_status, expect_status);
        errors++;
      end
      for (int e = 0; e < 32; e++) begin
        if (track_valid[e] !== (e < expect_entries[readout_list])) begin
          $display("FAIL edge %0d: list %0d entry %0d valid %b", edge_number, readout_list, e, track_valid[e]);
          errors++;
        end else if (track_valid[e] && (track_bin[e] !== expect_bin[readout_list][e]
                                        || track_k[e] !== expect_k[readout_list][e])) begin
          $display("FAIL edge %0d: list %0d entry %0d holds bin %0d k %0d, expected bin %0d k %0d", edge_number,
                   readout_list, e, track_bin[e], track_k[e], expect_bin[readout_list][e], expect_k[readout_list][e]);
          errors++;
        end
      end
      if (reg_entry < expect_entries[reg_list]) begin
        expect_word = {1'b1, 10'd0, expect_count[reg_list][reg_entry], 2'b00, expect_k[reg_list][reg_entry],
                       expect_bin[reg_list][reg_entry]};
      end else begin
        expect_word = '0;
      end
      if (reg_entry_data !== expect_word) begin
        $display("FAIL edge %0d: list %0d entry %0d reads %h, expected %h", edge_number, reg_list, reg_entry,
                 reg_entry_data, expect_word);
        errors++;
      end
      if (scan_edge >= 0) begin
        if (scan_valid !== (edge_number >= scan_edge && edge_number <= scan_edge + 2046
                            && (edge_number - scan_edge) % 2 == 0)) begin
          $display("FAIL edge %0d: scan_valid %b", edge_number, scan_valid);
          errors++;
        end else if (scan_valid && (scan_addr !== 10'((edge_number - scan_edge) / 2)
                                    || scan_page_out !== scan_page_now)) begin
          $display("FAIL edge %0d: scan of bin %0d page %b", edge_number, scan_addr, scan_page_out);
          errors++;
        end
      end
      readout_list = 1'($urandom);
      reg_list     = 1'($urandom);
      reg_entry    = 5'($urandom);
    end
  end

  // Count patterns
  task automatic fill_zero(input int page);
    for (int a = 0; a < 1024; a++) begin
      for (int k = 0; k < K; k++) counts[page][a][k] = 5'd0;
    end
  endtask

  task automatic fill_checkerboard(input int page, input int first_bin, input int last_bin);
    for (int a = first_bin; a <= last_bin; a++) begin
      for (int k = 0; k < K; k++) counts[page][a][k] = ((a + k) % 2 == 0) ? 5'd9 : 5'd4;
    end
  endtask

  task automatic fill_ties(input int page);
    fill_zero(page);
    // Equal neighbors in angle: the lower bin wins
    counts[page][10][3] = 5'd7;
    counts[page][11][3] = 5'd7;
    // Equal neighbors in curvature: the lower k wins
    counts[page][20][2] = 5'd6;
    counts[page][20][3] = 5'd6;
    // A block of four equal counts: only its first bin and k
    counts[page][30][4] = 5'd5;
    counts[page][30][5] = 5'd5;
    counts[page][31][4] = 5'd5;
    counts[page][31][5] = 5'd5;
    // Diagonal neighbors do not compete
    counts[page][40][0] = 5'd8;
    counts[page][41][1] = 5'd8;
    // A higher upper neighbor in angle and in curvature
    counts[page][50][6] = 5'd4;
    counts[page][51][6] = 5'd5;
    counts[page][60][0] = 5'd4;
    counts[page][60][1] = 5'd5;
    // Edges of the range count zero outside
    counts[page][0][0] = 5'd3;
    counts[page][1023][K - 1] = 5'd16;
    counts[page][0][K - 1] = 5'd2;
    counts[page][1023][0] = 5'd1;
  endtask

  task automatic fill_random(input int page, input int density);
    for (int a = 0; a < 1024; a++) begin
      for (int k = 0; k < K; k++) begin
        counts[page][a][k] = ($urandom_range(0, 99) < density) ? 5'($urandom_range(0, 16)) : 5'd0;
      end
    end
  endtask

  // Start a scan at the next edge and plan the lists
  task automatic start_scan(input logic page);
    @(negedge clk);
    scan_start = 1'b1;
    scan_page  = page;
    plan_scan(int'(page), edge_number + 1);
    scan_edge = edge_number + 1;
    scan_page_now = page;
    @(negedge clk);
    scan_start = 1'b0;
    scan_page  = 1'($urandom);
  endtask

  // Wait for the edge at which a scan that started at start_edge is complete
  task automatic wait_edge(input int target);
    while (edge_number < target) @(negedge clk);
  endtask

  int start;

  initial begin
    errors = 0;
    scan_edge = -1;
    scan_page_now = 1'b0;
    for (int list = 0; list < 2; list++) begin
      expect_entries[list] = 0;
      expect_overflow[list] = 0;
      clear_edge[list] = -1;
      peak_total[list] = 0;
      peak_next[list] = 0;
    end
    rst_n = 1'b0;
    dp_reset = 1'b0;
    relock = 1'b0;
    scan_start = 1'b0;
    scan_page = 1'b0;
    min_count = 5'd3;
    readout_list = 1'b0;
    reg_list = 1'b0;
    reg_entry = '0;
    fill_zero(0);
    fill_zero(1);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("peak: K = %0d, ties and range edges", K);
    min_count = 5'd1;
    fill_ties(0);
    start_scan(1'b0);
    start = scan_edge;

    // The next page starts 2,048 edges later while the last bins are still decided
    $display("peak: ceil(K/2) peaks in one bin, peaks in bins 1,022 and 1,023");
    fill_zero(1);
    for (int k = 0; k < K; k++) counts[1][500][k] = (k % 2 == 0) ? 5'd12 : 5'd2;
    fill_checkerboard(1, 1022, 1023);
    wait_edge(start + 2047);
    start_scan(1'b1);
    start = scan_edge;

    $display("peak: more than 32 peaks, overflow saturates");
    fill_checkerboard(0, 0, 1023);
    wait_edge(start + 2047);
    start_scan(1'b0);
    start = scan_edge;

    $display("peak: list fills up within one bin");
    fill_zero(1);
    counts[1][50][0] = 5'd9;
    for (int a = 0; a < 10; a++) begin
      for (int k = 0; k < K; k++) counts[1][100 + 4 * a][k] = (k % 2 == 0) ? 5'd6 : 5'd1;
    end
    wait_edge(start + 2047);
    start_scan(1'b1);
    start = scan_edge;

    $display("peak: minimum count 0 acts as 1");
    min_count = 5'd0;
    fill_random(0, 5);
    wait_edge(start + 2047);
    start_scan(1'b0);
    start = scan_edge;
    wait_edge(start + 2060);

    for (int run = 0; run < 4; run++) begin
      min_count = 5'($urandom_range(1, 8));
      $display("peak: random counts, minimum count %0d", min_count);
      fill_random(run % 2, 10 + 10 * run);
      start_scan(1'(run % 2));
      start = scan_edge;
      wait_edge(start + 2060);
    end

    $display("peak: minimum count above 16 finds nothing");
    min_count = 5'd17;
    fill_random(1, 50);
    start_scan(1'b1);
    start = scan_edge;
    wait_edge(start + 2060);

    // Datapath reset in mid-scan clears the lists and stops the scan
    $display("peak: datapath reset");
    min_count = 5'd2;
    fill_random(0, 30);
    start_scan(1'b0);
    start = scan_edge;
    wait_edge(start + 700);
    @(negedge clk);
    dp_reset = 1'b1;
    @(negedge clk);
    dp_reset = 1'b0;
    scan_edge = -1;
    peak_total[0] = 0;
    peak_total[1] = 0;
    clear_edge[0] = -1;
    clear_edge[1] = -1;
    expect_entries[0] = 0;
    expect_entries[1] = 0;
    expect_overflow[0] = 0;
    expect_overflow[1] = 0;
    repeat (20) @(negedge clk);
    if (scan_valid !== 1'b0 || track_status !== 32'd0) begin
      $display("FAIL: scan or lists still active after the datapath reset");
      errors++;
    end
    fill_ties(1);
    min_count = 5'd1;
    start_scan(1'b1);
    start = scan_edge;
    wait_edge(start + 2060);

    if (errors == 0) $display("PASS htt_peak_tb");
    else $display("FAIL htt_peak_tb: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(40000 * 10);
    $display("FAIL htt_peak_tb: watchdog");
    $finish;
  end

endmodule
