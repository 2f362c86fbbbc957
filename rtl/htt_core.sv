// Tagger core

module htt_core #(
  parameter int K = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rx_a,
  input  logic [7:0]  rx_b,
  input  logic        rx_frame,
  output logic [15:0] tx_data,
  output logic        tx_frame,
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic                synced_rst_n;
  logic                core_rst_n;

  logic                soft_reset;
  logic                bist_start;
  logic [4:0]          min_count;
  logic [5:0]          corridor_width;
  logic [5:0]          vote_row;
  logic [48:0]         vote_geometry;
  logic [5:0]          readout_row;
  logic [48:0]         readout_geometry;
  logic                reg_list;
  logic [4:0]          reg_entry;
  logic [31:0]         reg_entry_data;
  logic [31:0]         track_status;

  logic                dp_reset;
  logic                relock;
  logic                datapath_reset;
  logic                locked;
  logic [15:0]         stray_count;
  logic                sweep_valid;
  logic [9:0]          sweep_addr;
  logic                word_valid;
  logic                word_first;
  logic                page;
  logic [2:0]          buffer_write;
  logic [2:0]          buffer_read;
  logic [9:0]          buffer_addr;
  logic                read_valid;
  logic                read_first;
  logic                read_page;
  logic                scan_start;
  logic                scan_page;

  logic                marker;
  logic [5:0]          row;
  logic [31:0]         word;

  logic [K-1:0]        vote_valid;
  logic [K-1:0][9:0]   vote_addr;
  logic                vote_page;
  logic [3:0]          vote_group;
  logic                vote_first;

  logic                scan_valid;
  logic [9:0]          scan_addr;
  logic                scan_page_out;
  logic [K-1:0]        count_valid;
  logic [K-1:0][4:0]   count;
  logic                readout_list;
  logic [31:0]         track_valid;
  logic [31:0][9:0]    track_bin;
  logic [31:0][3:0]    track_k;

  logic [31:0]         readout_word;
  logic                half_valid;
  logic                half_first;
  logic                keep;
  logic [31:0]         kept_word;

  logic                bist_en;
  logic                bist_men;
  logic                bist_port;
  logic                bist_wen;
  logic                bist_ren;
  logic [9:0]          bist_addr;
  logic [31:0]         bist_data;
  logic [2*K+2:0]      bist_fail;
  logic                bist_hold;
  logic                bist_busy;
  logic                bist_done;
  logic                bist_pass;
  logic                bist_refused;
  logic                bist_fail_valid;
  logic [3:0]          bist_fail_macro;
  logic                bist_fail_port;
  logic [9:0]          bist_fail_addr;
  logic [2*K+2:0]      bist_fail_map;

  // Release the core reset through a synchronizer, bypassed for scan
  htt_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_rst_n)
  );

  assign core_rst_n = test_mode ? rst_n : synced_rst_n;

  htt_regs #(
    .K(K)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .chip_rst_n       (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .spi_clk          (spi_clk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .soft_reset       (soft_reset),
    .bist_start       (bist_start),
    .min_count        (min_count),
    .corridor_width   (corridor_width),
    .vote_row         (vote_row),
    .vote_geometry    (vote_geometry),
    .readout_row      (readout_row),
    .readout_geometry (readout_geometry),
    .locked           (locked),
    .sweep_busy       (sweep_valid),
    .datapath_reset   (datapath_reset),
    .bist_status      ({bist_fail_port, bist_fail_valid, bist_refused, bist_pass, bist_done, bist_busy}),
    .bist_fail_macro  (bist_fail_macro),
    .bist_fail_addr   (bist_fail_addr),
    .bist_fail_map    (bist_fail_map),
    .stray_count      (stray_count),
    .reg_list         (reg_list),
    .reg_entry        (reg_entry),
    .reg_entry_data   (reg_entry_data),
    .track_status     (track_status)
  );

  htt_frame u_frame (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .soft_reset     (soft_reset),
    .bist_hold      (bist_hold),
    .marker         (marker),
    .dp_reset       (dp_reset),
    .relock         (relock),
    .datapath_reset (datapath_reset),
    .locked         (locked),
    .stray_count    (stray_count),
    .sweep_valid    (sweep_valid),
    .sweep_addr     (sweep_addr),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .page           (page),
    .buffer_write   (buffer_write),
    .buffer_read    (buffer_read),
    .buffer_addr    (buffer_addr),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_page      (read_page),
    .scan_start     (scan_start),
    .scan_page      (scan_page)
  );

  htt_rx u_rx (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rx_a     (rx_a),
    .rx_b     (rx_b),
    .rx_frame (rx_frame),
    .marker   (marker),
    .row      (row),
    .word     (word)
  );

  htt_vote #(
    .K(K)
  ) u_vote (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dp_reset      (dp_reset),
    .row           (row),
    .word          (word),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .page          (page),
    .vote_row      (vote_row),
    .vote_geometry (vote_geometry),
    .vote_valid    (vote_valid),
    .vote_addr     (vote_addr),
    .vote_page     (vote_page),
    .vote_group    (vote_group),
    .vote_first    (vote_first)
  );

  // Curvature banks
  for (genvar k = 0; k < K; k++) begin : g_bank
    htt_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .dp_reset    (dp_reset),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .vote_valid  (vote_valid[k]),
      .vote_addr   (vote_addr[k]),
      .vote_page   (vote_page),
      .vote_group  (vote_group),
      .vote_first  (vote_first),
      .scan_valid  (scan_valid),
      .scan_addr   (scan_addr),
      .scan_page   (scan_page_out),
      .sweep_valid (sweep_valid),
      .sweep_addr  (sweep_addr),
      .count_valid (count_valid[k]),
      .count       (count[k]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_port   (bist_port),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fail_a (bist_fail[2*k]),
      .bist_fail_b (bist_fail[2*k+1])
    );
  end

  htt_peak #(
    .K(K)
  ) u_peak (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .dp_reset       (dp_reset),
    .relock         (relock),
    .scan_en        (scan_en),
    .scan_start     (scan_start),
    .scan_page      (scan_page),
    .min_count      (min_count),
    .scan_valid     (scan_valid),
    .scan_addr      (scan_addr),
    .scan_page_out  (scan_page_out),
    .count_valid    (count_valid),
    .count          (count),
    .readout_list   (readout_list),
    .track_valid    (track_valid),
    .track_bin      (track_bin),
    .track_k        (track_k),
    .reg_list       (reg_list),
    .reg_entry      (reg_entry),
    .reg_entry_data (reg_entry_data),
    .track_status   (track_status)
  );

  htt_buffer u_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dp_reset     (dp_reset),
    .test_mode    (test_mode),
    .word         (word),
    .buffer_write (buffer_write),
    .buffer_read  (buffer_read),
    .buffer_addr  (buffer_addr),
    .readout_word (readout_word),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_port    (bist_port),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail[2*K+2:2*K])
  );

  htt_corridor #(
    .K(K)
  ) u_corridor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dp_reset         (dp_reset),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_page        (read_page),
    .readout_word     (readout_word),
    .readout_row      (readout_row),
    .readout_geometry (readout_geometry),
    .corridor_width   (corridor_width),
    .readout_list     (readout_list),
    .track_valid      (track_valid),
    .track_bin        (track_bin),
    .track_k          (track_k),
    .half_valid       (half_valid),
    .half_first       (half_first),
    .keep             (keep),
    .kept_word        (kept_word)
  );

  htt_tx u_tx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dp_reset   (dp_reset),
    .half_valid (half_valid),
    .half_first (half_first),
    .keep       (keep),
    .kept_word  (kept_word),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame)
  );

  htt_mbist #(
    .K(K)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .soft_reset (soft_reset),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_port  (bist_port),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .fail       (bist_fail),
    .bist_hold  (bist_hold),
    .busy       (bist_busy),
    .done       (bist_done),
    .pass       (bist_pass),
    .refused    (bist_refused),
    .fail_valid (bist_fail_valid),
    .fail_macro (bist_fail_macro),
    .fail_port  (bist_fail_port),
    .fail_addr  (bist_fail_addr),
    .fail_map   (bist_fail_map)
  );

endmodule
