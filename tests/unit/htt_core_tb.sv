// Core smoke testbench

`timescale 1ns/1ps

module htt_core_tb;

  localparam int FRAME = 2048;
  localparam int LATENCY = 4105;
  localparam int FRAMES = 10;

  logic        clk;
  logic        rst_n;
  logic [7:0]  rx_a;
  logic [7:0]  rx_b;
  logic        rx_frame;
  logic [15:0] tx_data;
  logic        tx_frame;
  logic        spi_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        scan_en;
  logic        test_mode;

  htt_core #(.K(8)) dut (.*);

  logic [31:0] sent [FRAMES][1024];
  bit          kept [FRAMES][1024];
  int          edge_count;
  int          lock_edge;
  int          relock_edge;
  int          end_edge;
  int          frame_start [FRAMES];
  bit          processed [FRAMES];
  bit          marked [FRAMES];
  int          errors;
  int          checked_words;
  int          checked_kept;
  int          frame_flags;
  int          open_halves;
  logic [31:0] value;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic logic [31:0] sample(input bit seed, input int row, input int pad, input int adc);
    return {seed, 6'(row), 8'(pad), 8'(pad + row), 9'(adc)};
  endfunction

  // Shift one SPI transfer, mode 0, 10 MHz, and keep what spi_miso returned
  task automatic spi_transfer(input bit write, input logic [14:0] addr, input logic [31:0] data, output logic [39:0] returned);
    logic [55:0] bits;
    bits = write ? {write, addr, data, 8'd0} : {write, addr, 40'd0};
    returned = '0;
    spi_cs_n = 1'b0;
    #50;
    for (int i = 55; i >= (write ? 8 : 0); i--) begin
      spi_mosi = bits[i];
      #50 spi_clk = 1'b1;
      if (i < 40) returned = {returned[38:0], spi_miso};
      #50 spi_clk = 1'b0;
    end
    #50 spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    logic [39:0] returned;
    spi_transfer(1'b1, addr, data, returned);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [31:0] data);
    logic [39:0] returned;
    spi_transfer(1'b0, addr, '0, returned);
    data = returned[31:0];
  endtask

  task automatic set_rows(input int first, input int last, input int offset, input int pitch, input int step, input int threshold);
    for (int row = first; row <= last; row++) begin
      spi_write(15'h100 + 15'(row), {4'd0, 12'(pitch), 16'(offset)});
      spi_write(15'h140 + 15'(row), {11'd0, 9'(threshold), 12'(step)});
    end
  endtask

  task automatic put(input int frame, input int slot, input logic [31:0] word, input bit keep);
    sent[frame][slot] = word;
    kept[frame][slot] = keep;
  endtask

  // Find the frame that the edge falls in, -1 before the first
  function automatic int frame_of(input int target);
    int frame;
    frame = -1;
    for (int f = 0; f < FRAMES; f++) begin
      if (frame_start[f] <= target) frame = f;
    end
    return frame;
  endfunction

  // Drive the lanes for the edge that follows
  task automatic drive(input int target);
    int frame;
    int relative;
    logic [31:0] word;
    frame = frame_of(target);
    relative = frame >= 0 ? target - frame_start[frame] : 1;
    word = frame >= 0 ? sent[frame][relative / 2] : 32'd0;
    rx_frame = frame >= 0 && relative == 0 && marked[frame];
    if (relative % 2 == 0) begin
      rx_a = word[31:24];
      rx_b = word[15:8];
    end else begin
      rx_a = word[23:16];
      rx_b = word[7:0];
    end
  endtask

  // Check every launched half against the word sent 4,105 edges earlier
  // A frame that started before the relock marker and leaves after it is
  // dropped, and the 8 edges after the marker are left open.
  always @(posedge clk) begin
    int frame;
    int relative;
    bit live;
    logic [31:0] expected;
    #1;
    if (end_edge > 0 && edge_count > frame_start[0] - FRAME) begin
      frame = frame_of(edge_count - LATENCY);
      relative = frame >= 0 ? edge_count - LATENCY - frame_start[frame] : 1;
      live = frame >= 0 && processed[frame] && !(frame_start[frame] < relock_edge && edge_count > relock_edge);
      expected = (live && kept[frame][relative / 2]) ? sent[frame][relative / 2] : 32'd0;
      if (frame >= 0 && relative % 2 == 0) begin
        checked_words++;
        if (expected != 0) checked_kept++;
      end
      if (edge_count > relock_edge && edge_count <= relock_edge + 8) begin
        if (tx_data !== 16'd0) open_halves++;
      end else if (tx_data !== (relative % 2 == 0 ? expected[31:16] : expected[15:0])) begin
        if (errors < 20) $display("FAIL edge %0d: frame %0d slot %0d half %0d tx_data %h, expected %h", edge_count, frame, relative / 2, relative % 2, tx_data, relative % 2 == 0 ? expected[31:16] : expected[15:0]);
        errors++;
      end
      if (tx_frame !== (live && relative == 0)) begin
        if (errors < 20) $display("FAIL edge %0d: tx_frame %b", edge_count, tx_frame);
        errors++;
      end
      if (tx_frame === 1'b1) frame_flags++;
    end
  end

  initial begin
    errors = 0;
    edge_count = 0;
    lock_edge = 0;
    relock_edge = 0;
    end_edge = 0;
    checked_words = 0;
    checked_kept = 0;
    frame_flags = 0;
    open_halves = 0;
    rst_n = 1'b0;
    rx_a = '0;
    rx_b = '0;
    rx_frame = 1'b0;
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    foreach (sent[f, s]) begin
      sent[f][s] = '0;
      kept[f][s] = 1'b0;
    end
    foreach (frame_start[f]) begin
      frame_start[f] = 1 << 30;
      processed[f] = 1'b0;
      marked[f] = 1'b0;
    end
    #52 rst_n = 1'b1;
    #100;

    $display("htt_core_tb: loading geometry");
    set_rows(0, 15, 6400, 64, 0, 200);
    set_rows(16, 31, 19200, 64, 64, 100);

    // Schedule entry 0 is the frame before the lock, so frame n is entry n + 1
    // Frame 0: a straight track at bin 110, found only in k = 0 because ties go to the lower k
    put(1, 0, sample(0, 40, 1, 5), 1);
    put(1, 10, sample(1, 0, 10, 50), 1);
    put(1, 11, sample(1, 4, 10, 50), 1);
    put(1, 12, sample(1, 8, 10, 50), 1);
    put(1, 13, sample(1, 12, 10, 50), 1);
    put(1, 20, sample(0, 1, 12, 30), 1);
    put(1, 21, sample(0, 2, 15, 30), 0);
    put(1, 22, sample(0, 2, 14, 30), 1);
    put(1, 23, sample(0, 3, 90, 250), 1);
    put(1, 24, sample(0, 3, 12, 0), 0);
    put(1, 25, sample(0, 3, 12, 200), 1);
    put(1, 1023, sample(0, 40, 2, 7), 1);

    // Frame 1: no track, so only the threshold keeps a word
    put(2, 0, sample(0, 1, 12, 30), 0);
    put(2, 5, sample(0, 3, 90, 250), 1);
    put(2, 7, sample(1, 0, 50, 0), 0);
    put(2, 8, sample(1, 16, 0, 10), 0);

    // Frame 2: a curved track at bin 313 + 2k in every bank, list 0 refilled
    put(3, 100, sample(1, 16, 20, 60), 1);
    put(3, 101, sample(1, 20, 20, 60), 1);
    put(3, 102, sample(1, 24, 20, 60), 1);
    put(3, 103, sample(1, 28, 20, 60), 1);
    put(3, 200, sample(0, 17, 25, 50), 0);
    put(3, 201, sample(0, 17, 24, 50), 1);
    put(3, 202, sample(0, 17, 16, 50), 1);
    put(3, 203, sample(0, 17, 15, 50), 0);
    put(3, 204, sample(0, 17, 100, 100), 1);
    put(3, 205, sample(0, 1, 12, 30), 0);

    // Frames 3 to 5 and the relock frame: a word in every slot, kept by the threshold
    for (int f = 4; f <= 7; f++) begin
      for (int slot = 0; slot < 1024; slot++) begin
        put(f, slot, {1'b0, 6'd3, 8'(slot), 8'(f), 9'd300}, 1);
      end
    end

    // After the relock: frame 0 again, now voted and filtered on page 1
    for (int slot = 0; slot < 1024; slot++) begin
      put(8, slot, sent[1][slot], kept[1][slot]);
    end

    // Schedule the frames, with a relock 700 cycles into frame 5
    @(negedge clk);
    lock_edge = edge_count + 100 + FRAME;
    for (int f = 0; f <= 6; f++) begin
      frame_start[f] = lock_edge + (f - 1) * FRAME;
      processed[f] = f >= 1;
      marked[f] = f <= 1 || f == 3;
    end
    relock_edge = frame_start[6] + 700;
    for (int f = 7; f < FRAMES; f++) begin
      frame_start[f] = relock_edge + (f - 7) * FRAME;
      processed[f] = f >= 8;
      marked[f] = f == 7;
    end
    end_edge = relock_edge + FRAME + LATENCY + FRAME + 10;

    $display("htt_core_tb: sending frames, relock at edge %0d", relock_edge);
    fork
      while (edge_count < end_edge) begin
        @(posedge clk);
        #1 drive(edge_count + 1);
        if (edge_count + 1 == relock_edge - FRAME) rx_frame = 1'b1;
        if (edge_count == lock_edge + 10 && dut.u_frame.locked !== 1'b1) begin
          $display("FAIL: not locked after the second marker");
          errors++;
        end
      end

      // Read list 0 between its fill for frame 2 and its clear in frame 4
      begin
        while (edge_count < lock_edge + 4 * FRAME + 10) @(posedge clk);
        $display("htt_core_tb: track list 0 holds the curved track");
        spi_read(15'h0008, value);
        if (value[5:0] !== 6'd8) begin
          $display("FAIL: TRACK_STATUS = %h", value);
          errors++;
        end
        for (int k = 0; k < 8; k += 7) begin
          spi_read(15'h200 + 15'(k), value);
          if (value !== {1'b1, 10'd0, 5'd4, 2'd0, 4'(k), 10'(313 + 2 * k)}) begin
            $display("FAIL: TRACK_LIST_0[%0d] = %h", k, value);
            errors++;
          end
        end
        if (edge_count > lock_edge + 4 * FRAME + 2057) begin
          $display("FAIL: track list read too late");
          errors++;
        end
      end
    join
    end_edge = 0;

    // Frames 0 to 3 leave before the relock, the two after it leave in full
    $display("htt_core_tb: %0d slots checked, %0d words kept, %0d frame flags, %0d halves left after the relock", checked_words, checked_kept, frame_flags, open_halves);
    if (frame_flags != 6) errors++;
    spi_read(15'h0007, value);
    if (value !== 32'd1) begin
      $display("FAIL: STRAY_MARKERS = %h", value);
      errors++;
    end

    $display("htt_core_tb: memory BIST passes under soft reset");
    spi_write(15'h0001, 32'd1);
    spi_write(15'h0002, 32'd1);
    repeat (42000) @(posedge clk);
    spi_read(15'h0003, value);
    if (value[6:2] !== 5'b10110) begin
      $display("FAIL: STATUS after BIST = %h", value);
      errors++;
    end

    $display("htt_core_tb: BIST finds a stuck bit in buffer 1");
    force dut.u_buffer.g_ram[1].dout[3] = 1'b0;
    spi_write(15'h0002, 32'd1);
    repeat (42000) @(posedge clk);
    release dut.u_buffer.g_ram[1].dout[3];
    spi_read(15'h0003, value);
    if (value[6:2] !== 5'b10010) begin
      $display("FAIL: STATUS after failing BIST = %h", value);
      errors++;
    end
    spi_read(15'h0004, value);
    if (value[16] !== 1'b1 || value[15:12] !== 4'd9 || value[10] !== 1'b0) begin
      $display("FAIL: BIST_RESULT = %h", value);
      errors++;
    end

    $display("htt_core_tb: output stays empty under soft reset");
    if (tx_data !== '0 || tx_frame !== 1'b0) begin
      $display("FAIL: tx_data %h tx_frame %b under soft reset", tx_data, tx_frame);
      errors++;
    end
    if (errors == 0) $display("PASS htt_core_tb");
    else $display("FAIL htt_core_tb: %0d errors", errors);
    $finish;
  end

endmodule
