// Unit testbench for htt_regs

`timescale 1ns / 1ps

module htt_regs_tb;

  localparam int K = 8;
  localparam real SPI_HALF = 50.0;

  logic        clk = 1'b0;
  logic        clk_run = 1'b1;
  logic        chip_rst_n = 1'b1;
  logic        rst_n;
  logic [1:0]  reset_sync_q;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_clk = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        soft_reset;
  logic        bist_start;
  logic [4:0]  min_count;
  logic [5:0]  corridor_width;
  logic [5:0]  vote_row = '0;
  logic [48:0] vote_geometry;
  logic [5:0]  readout_row = '0;
  logic [48:0] readout_geometry;
  logic        locked = 1'b1;
  logic        sweep_busy = 1'b0;
  logic        datapath_reset = 1'b1;
  logic [5:0]  bist_status = 6'b100101;
  logic [3:0]  bist_fail_macro = 4'd9;
  logic [9:0]  bist_fail_addr = 10'h2a5;
  logic [2*K+2:0] bist_fail_map = 19'h5_a5c3;
  logic [15:0] stray_count = 16'h1234;
  logic        reg_list;
  logic [4:0]  reg_entry;
  logic [31:0] reg_entry_data;
  logic [31:0] track_status = 32'h0301_2005;

  int          errors = 0;
  int          start_pulses = 0;
  int          start_length = 0;
  logic [27:0] model_a [64];
  logic [20:0] model_b [64];

  // Clocks and the core reset synchronizer
  always #5 if (clk_run) clk = ~clk;

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      reset_sync_q <= 2'b00;
    end else begin
      reset_sync_q <= {reset_sync_q[0], 1'b1};
    end
  end

  assign rst_n = reset_sync_q[1];

  // Track list stand-in
  assign reg_entry_data = {1'b1, 10'd0, reg_list, 15'd0, reg_entry};

  htt_regs #(
    .K(K)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chip_rst_n      (chip_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_clk         (spi_clk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .soft_reset      (soft_reset),
    .bist_start      (bist_start),
    .min_count       (min_count),
    .corridor_width  (corridor_width),
    .vote_row        (vote_row),
    .vote_geometry   (vote_geometry),
    .readout_row     (readout_row),
    .readout_geometry(readout_geometry),
    .locked          (locked),
    .sweep_busy      (sweep_busy),
    .datapath_reset  (datapath_reset),
    .bist_status     (bist_status),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .bist_fail_map   (bist_fail_map),
    .stray_count     (stray_count),
    .reg_list        (reg_list),
    .reg_entry       (reg_entry),
    .reg_entry_data  (reg_entry_data),
    .track_status    (track_status)
  );

  // Count BIST start pulses and their length
  always @(posedge clk) begin
    if (bist_start) begin
      start_length++;
    end else if (start_length != 0) begin
      start_pulses++;
      if (start_length != 1) begin
        $display("FAIL: bist_start high for %0d cycles", start_length);
        errors++;
      end
      start_length = 0;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL: %s: read 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  // One SPI transfer in mode 0
  // The access starts after offset idle edges, release_edge > 0 raises rst_n
  // just before that rising edge, and early_end raises spi_cs_n 10 ns after
  // the last rising edge.
  task automatic transfer(input logic write, input logic [14:0] addr, input logic [31:0] data,
                          input int edges, input int offset, input int release_edge, input logic early_end,
                          output logic [7:0] status, output logic [31:0] read_data);
    logic [47:0] out_bits;
    int          access_edge;
    out_bits = {write, addr, data};
    status = '0;
    read_data = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int number = 1; number <= edges; number++) begin
      access_edge = number - offset;
      spi_mosi = access_edge >= 1 && access_edge <= 48 ? out_bits[48 - access_edge] : 1'b0;
      if (number == release_edge) begin
        chip_rst_n = 1'b1;
      end
      #(SPI_HALF);
      spi_clk = 1'b1;
      if (!write && access_edge >= 17 && access_edge <= 24) begin
        status[24 - access_edge] = spi_miso;
      end else if (!write && access_edge >= 25 && access_edge <= 56) begin
        read_data[56 - access_edge] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        $display("FAIL: MISO not low at edge %0d", number);
        errors++;
      end
      if (number == edges && early_end) begin
        #10;
        spi_cs_n = 1'b1;
      end
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #1;
    if (spi_miso !== 1'b0) begin
      $display("FAIL: MISO not low after the transfer");
      errors++;
    end
    #150;
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] read_data;
    transfer(1'b1, addr, data, 48, 0, 0, 1'b0, status, read_data);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [7:0] status, output logic [31:0] read_data);
    transfer(1'b0, addr, 32'd0, 56, 0, 0, 1'b0, status, read_data);
  endtask

  task automatic read_check(input string what, input logic [14:0] addr, input logic [31:0] expected);
    logic [7:0]  status;
    logic [31:0] read_data;
    spi_read(addr, status, read_data);
    check({what, " status"}, {24'd0, status}, 32'h0000_0080);
    check(what, read_data, expected);
  endtask

  initial begin
    logic [7:0]  status;
    logic [31:0] read_data;
    logic [31:0] word;

    // Reset, then access in the first transfer after it
    // Leave spi_cs_n unknown until the reset so that every SPI flop sees its reset edge
    #1;
    chip_rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #94;
    chip_rst_n = 1'b1;
    $display("htt_regs_tb: first read after reset");
    read_check("ID", 15'h0000, 32'h4854_0108);

    $display("htt_regs_tb: register reset values and read-write registers");
    read_check("CONTROL reset", 15'h0001, 32'h0);
    read_check("PEAK_MIN_COUNT reset", 15'h0005, 32'h3);
    read_check("CORRIDOR_WIDTH reset", 15'h0006, 32'h4);
    spi_write(15'h0001, 32'hffff_ffff);
    read_check("CONTROL", 15'h0001, 32'h1);
    check("soft_reset output", {31'd0, soft_reset}, 32'h1);
    spi_write(15'h0005, 32'hffff_ffea);
    read_check("PEAK_MIN_COUNT", 15'h0005, 32'h0a);
    check("min_count output", {27'd0, min_count}, 32'h0a);
    spi_write(15'h0006, 32'h0000_00d7);
    read_check("CORRIDOR_WIDTH", 15'h0006, 32'h17);
    check("corridor_width output", {26'd0, corridor_width}, 32'h17);

    $display("htt_regs_tb: BIST start pulse");
    spi_write(15'h0002, 32'h0000_0001);
    spi_write(15'h0002, 32'h0000_0000);
    read_check("BIST_CONTROL", 15'h0002, 32'h0);
    check("start pulses", start_pulses, 1);

    $display("htt_regs_tb: read-only registers");
    read_check("STATUS", 15'h0003, 32'h0000_0055);
    read_check("BIST_RESULT", 15'h0004, 32'h0000_96a5);
    read_check("STRAY_MARKERS", 15'h0007, 32'h0000_1234);
    read_check("TRACK_STATUS", 15'h0008, 32'h0301_2005);
    read_check("BIST_FAIL_MAP", 15'h0009, 32'h0005_a5c3);
    spi_write(15'h0000, 32'h0);
    spi_write(15'h0003, 32'hffff_ffff);
    read_check("ID after write", 15'h0000, 32'h4854_0108);

    $display("htt_regs_tb: unmapped addresses");
    spi_write(15'h4001, 32'h0);
    spi_write(15'h0185, 32'hffff_ffff);
    spi_write(15'h0115 | 15'h0400, 32'hffff_ffff);
    read_check("CONTROL after aliased write", 15'h0001, 32'h1);
    read_check("GEOMETRY_A[21] after aliased write", 15'h0115, 32'h0);
    read_check("unmapped 0x000a", 15'h000a, 32'h0);
    read_check("unmapped 0x0185", 15'h0185, 32'h0);
    read_check("unmapped 0x0240", 15'h0240, 32'h0);
    read_check("unmapped 0x7fff", 15'h7fff, 32'h0);

    $display("htt_regs_tb: geometry tables");
    for (int row = 0; row < 64; row++) begin
      model_a[row] = '0;
      model_b[row] = '0;
    end
    for (int row = 0; row < 64; row += 5) begin
      model_a[row] = 28'(row * 32'h0123_4567 + 32'h89ab_cdef);
      model_b[row + 3] = 21'(row * 32'h0765_4321 + 32'h0001_2345);
      spi_write(15'h0100 + 15'(row), {4'hf, model_a[row]});
      spi_write(15'h0140 + 15'(row + 3), {11'h7ff, model_b[row + 3]});
    end
    model_a[63] = 28'h5a5_a5a5;
    spi_write(15'h013f, {4'hf, model_a[63]});
    for (int row = 0; row < 64; row += 7) begin
      read_check($sformatf("GEOMETRY_A[%0d]", row), 15'h0100 + 15'(row), {4'd0, model_a[row]});
      read_check($sformatf("GEOMETRY_B[%0d]", row), 15'h0140 + 15'(row), {11'd0, model_b[row]});
    end

    // Check every word through the two table read ports
    for (int row = 0; row < 64; row++) begin
      vote_row = 6'(row);
      readout_row = 6'(63 - row);
      #1;
      if (vote_geometry !== {model_b[row], model_a[row]}) begin
        $display("FAIL: vote_geometry of row %0d", row);
        errors++;
      end
      if (readout_geometry !== {model_b[63 - row], model_a[63 - row]}) begin
        $display("FAIL: readout_geometry of row %0d", 63 - row);
        errors++;
      end
    end

    $display("htt_regs_tb: track lists");
    read_check("TRACK_LIST_0[3]", 15'h0203, 32'h8000_0003);
    read_check("TRACK_LIST_1[31]", 15'h023f, 32'h8010_001f);

    $display("htt_regs_tb: rx_clk stopped");
    @(negedge clk);
    clk_run = 1'b0;
    spi_write(15'h0006, 32'h0000_0011);
    spi_write(15'h0005, 32'h0000_0007);
    spi_read(15'h0000, status, read_data);
    check("status while stopped", {24'd0, status}, 32'h0000_0040);
    check("data while stopped", read_data, 32'h0);
    spi_read(15'h0000, status, read_data);
    check("status while stopped, error kept", {24'd0, status}, 32'h0000_0040);
    clk_run = 1'b1;
    #100;
    spi_read(15'h0005, status, read_data);
    check("status after restart", {24'd0, status}, 32'h0000_00c0);
    check("refused write", read_data, 32'h0a);
    read_check("write held over the stop", 15'h0006, 32'h11);

    $display("htt_regs_tb: rx_clk stopped after a read request");
    fork
      spi_read(15'h0000, status, read_data);
      begin
        repeat (16) @(posedge spi_clk);
        clk_run = 1'b0;
      end
    join
    check("status of the unanswered read", {24'd0, status}, 32'h0000_0080);
    check("data of the unanswered read", read_data, 32'h0);
    clk_run = 1'b1;
    #100;
    spi_read(15'h0000, status, read_data);
    check("status after the unanswered read", {24'd0, status}, 32'h0000_00c0);
    check("data after the unanswered read", read_data, 32'h4854_0108);

    $display("htt_regs_tb: writes during the core reset");
    @(negedge clk);
    clk_run = 1'b0;
    chip_rst_n = 1'b0;
    #100;
    chip_rst_n = 1'b1;
    #200;
    spi_write(15'h0140, 32'h0001_5555);
    spi_read(15'h0140, status, read_data);
    check("status in core reset", {24'd0, status}, 32'h0000_0040);
    check("data in core reset", read_data, 32'h0);
    clk_run = 1'b1;
    #100;
    spi_read(15'h0140, status, read_data);
    check("status after core reset", {24'd0, status}, 32'h0000_00c0);
    check("table after refused write", read_data, 32'h0);
    read_check("error cleared", 15'h0006, 32'h4);

    $display("htt_regs_tb: rst_n released during a transfer");
    chip_rst_n = 1'b0;
    #100;
    transfer(1'b1, 15'h0001, 32'h1, 57, 9, 10, 1'b0, status, read_data);
    read_check("CONTROL after ignored write", 15'h0001, 32'h0);
    chip_rst_n = 1'b0;
    #100;
    transfer(1'b0, 15'h0000, 32'h0, 58, 2, 3, 1'b0, status, read_data);
    check("ignored read status", {24'd0, status}, 32'h0);
    check("ignored read data", read_data, 32'h0);
    read_check("no error after ignored read", 15'h0000, 32'h4854_0108);

    $display("htt_regs_tb: spi_cs_n raised after edge 48");
    transfer(1'b1, 15'h0006, 32'h25, 48, 0, 0, 1'b1, status, read_data);
    read_check("write ended at edge 48", 15'h0006, 32'h25);

    $display("htt_regs_tb: transfers cut short");
    transfer(1'b1, 15'h0006, 32'h33, 47, 0, 0, 1'b0, status, read_data);
    transfer(1'b0, 15'h0006, 32'h0, 20, 0, 0, 1'b0, status, read_data);
    read_check("write cut at edge 47", 15'h0006, 32'h25);

    if (errors == 0) begin
      $display("PASS htt_regs_tb");
    end else begin
      $display("FAIL htt_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2_000_000;
    $display("FAIL htt_regs_tb: watchdog");
    $finish;
  end

endmodule
