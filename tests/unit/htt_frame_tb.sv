// Frame control testbench

`timescale 1ns/1ps

module htt_frame_tb;

  logic        clk;
  logic        rst_n;
  logic        soft_reset;
  logic        bist_hold;
  logic        marker;
  logic        dp_reset;
  logic        relock;
  logic        datapath_reset;
  logic        locked;
  logic [15:0] stray_count;
  logic        sweep_valid;
  logic [9:0]  sweep_addr;
  logic        word_valid;
  logic        word_first;
  logic        page;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [9:0]  buffer_addr;
  logic        read_valid;
  logic        read_first;
  logic        read_page;
  logic        scan_start;
  logic        scan_page;

  int cycle;
  int errors;
  int sweep_cycles;
  int sweep_first;
  int dp_reset_cycles;
  int writes;
  int reads;

  htt_frame dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Count cycles, cycle c being the one after rising edge c
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (sweep_valid) begin
      if (sweep_cycles == 0) sweep_first = cycle;
      if (sweep_addr != 10'(sweep_cycles)) begin
        $display("FAIL cycle %0d: sweep address %0d, expected %0d", cycle, sweep_addr, sweep_cycles);
        errors++;
      end
      sweep_cycles++;
    end
    if (dp_reset && rst_n) dp_reset_cycles++;
  end

  task automatic check(input string name, input logic [15:0] actual, input logic [15:0] expected);
    if (actual !== expected) begin
      $display("FAIL cycle %0d: %s = %0h, expected %0h", cycle, name, actual, expected);
      errors++;
    end
  endtask

  // Wait until the middle of cycle c
  task automatic at(input int c);
    while (cycle < c) @(negedge clk);
  endtask

  // Raise the registered marker in cycle c
  task automatic mark(input int c);
    while (cycle < c - 1) @(negedge clk);
    @(posedge clk);
    #1 marker = 1'b1;
    @(posedge clk);
    #1 marker = 1'b0;
  endtask

  task automatic check_write_slot(input int frame_start, input int slot, input logic [2:0] buffer, input logic frame_page);
    at(frame_start + 2 * slot + 1);
    check("word_valid", 16'(word_valid), 16'd1);
    check("word_first", 16'(word_first), 16'(slot == 0));
    check("buffer_write", 16'(buffer_write), 16'(buffer));
    check("buffer_addr", 16'(buffer_addr), 16'(slot));
    check("page", 16'(page), 16'(frame_page));
    at(frame_start + 2 * slot + 2);
    check("word_valid (even cycle)", 16'(word_valid), 16'd0);
    check("buffer_write (even cycle)", 16'(buffer_write), 16'd0);
  endtask

  task automatic check_read_slot(input int frame_start, input int slot, input logic [2:0] buffer, input logic frame_page);
    at(frame_start + 2 * slot + 2);
    check("read_valid", 16'(read_valid), 16'd1);
    check("read_first", 16'(read_first), 16'(slot == 0));
    check("buffer_read", 16'(buffer_read), 16'(buffer));
    check("buffer_addr", 16'(buffer_addr), 16'(slot));
    check("read_page", 16'(read_page), 16'(frame_page));
  endtask

  // Count the buffer operations from now to the end of the frame
  task automatic count_operations(input int frame_start, output int writes, output int reads);
    writes = 0;
    reads = 0;
    while (cycle < frame_start + 2048) begin
      writes += int'(word_valid) + int'(|buffer_write);
      reads += int'(read_valid) + int'(|buffer_read);
      @(negedge clk);
    end
  endtask

  int lock_start;
  int relock_start;

  initial begin
    errors = 0;
    cycle = 0;
    sweep_cycles = 0;
    dp_reset_cycles = 0;
    rst_n = 1'b0;
    soft_reset = 1'b0;
    bist_hold = 1'b0;
    marker = 1'b0;
    #23 rst_n = 1'b1;

    $display("htt_frame_tb: sweep after reset");
    at(1100);
    check("sweep cycles", 16'(sweep_cycles), 16'd1024);
    check("sweep start cycle", 16'(sweep_first), 16'd3);
    check("locked before markers", 16'(locked), 16'd0);

    $display("htt_frame_tb: lock on two markers 2,048 cycles apart");
    mark(1200);
    mark(2000);
    at(2010);
    check("locked after markers 800 apart", 16'(locked), 16'd0);
    lock_start = 2000 + 2048;
    mark(lock_start);
    at(lock_start + 1);
    check("locked", 16'(locked), 16'd1);
    check_write_slot(lock_start, 0, 3'b001, 1'b0);
    check_write_slot(lock_start, 1, 3'b001, 1'b0);
    check_write_slot(lock_start, 1023, 3'b001, 1'b0);

    $display("htt_frame_tb: frames follow without markers");
    check_write_slot(lock_start + 2048, 0, 3'b010, 1'b1);
    at(lock_start + 2048 + 2);
    check("scan_start early", 16'(scan_start), 16'd0);
    at(lock_start + 2048 + 3);
    check("scan_start", 16'(scan_start), 16'd1);
    check("scan_page", 16'(scan_page), 16'd0);
    at(lock_start + 2048 + 4);
    check("scan_start late", 16'(scan_start), 16'd0);
    check_write_slot(lock_start + 2048, 1023, 3'b010, 1'b1);

    $display("htt_frame_tb: readout two frames later");
    at(lock_start + 4096 + 1);
    check("read_valid before slot 0", 16'(read_valid), 16'd0);
    check_read_slot(lock_start + 4096, 0, 3'b001, 1'b0);
    check_read_slot(lock_start + 4096, 511, 3'b001, 1'b0);
    check_write_slot(lock_start + 4096, 512, 3'b100, 1'b0);
    check_read_slot(lock_start + 4096, 1023, 3'b001, 1'b0);
    check_write_slot(lock_start + 6144, 0, 3'b001, 1'b1);
    check_read_slot(lock_start + 6144, 0, 3'b010, 1'b1);

    $display("htt_frame_tb: stray markers are counted and ignored");
    mark(lock_start + 4 * 2048 + 100);
    mark(lock_start + 5 * 2048);
    mark(lock_start + 5 * 2048 + 100);
    at(lock_start + 5 * 2048 + 200);
    check("stray_count", stray_count, 16'd2);
    check("locked", 16'(locked), 16'd1);
    check_write_slot(lock_start + 5 * 2048, 150, 3'b100, 1'b1);

    $display("htt_frame_tb: relock after two markers at a new phase");
    relock_start = lock_start + 6 * 2048 + 700;
    mark(relock_start - 2048);
    dp_reset_cycles = 0;
    sweep_cycles = 0;
    mark(relock_start);
    check("dp_reset at relock", 16'(dp_reset), 16'd0);
    check("sweep_valid at relock", 16'(sweep_valid), 16'd1);
    check("word_valid at relock", 16'(word_valid), 16'd0);
    check("read_valid at relock", 16'(read_valid), 16'd0);
    check("stray_count", stray_count, 16'd3);
    count_operations(relock_start, writes, reads);
    check("writes in the relock frame", 16'(writes), 16'd0);
    check("reads in the relock frame", 16'(reads), 16'd0);
    check("relock sweep start", 16'(sweep_first), 16'(relock_start + 1));
    check("relock sweep cycles", 16'(sweep_cycles), 16'd1024);
    check("relock dp_reset cycles", 16'(dp_reset_cycles), 16'd0);
    check_write_slot(relock_start + 2048, 0, 3'b010, 1'b1);
    count_operations(relock_start + 2048, writes, reads);
    check("reads in the first frame after relock", 16'(reads), 16'd0);
    count_operations(relock_start + 2 * 2048, writes, reads);
    check("reads in the second frame after relock", 16'(reads), 16'd0);
    check("writes in the second frame after relock", 16'(writes), 16'd2048);
    check_read_slot(relock_start + 3 * 2048, 0, 3'b010, 1'b1);

    $display("htt_frame_tb: a marker at the locked phase cancels a relock");
    mark(relock_start + 4 * 2048 + 5);
    mark(relock_start + 5 * 2048);
    mark(relock_start + 5 * 2048 + 5);
    at(relock_start + 5 * 2048 + 10);
    check("sweep_valid", 16'(sweep_valid), 16'd0);
    check("stray_count", stray_count, 16'd5);
    check_write_slot(relock_start + 5 * 2048, 10, 3'b100, 1'b1);

    $display("htt_frame_tb: soft reset clears the lock");
    at(relock_start + 6 * 2048);
    soft_reset = 1'b1;
    at(relock_start + 6 * 2048 + 10);
    check("datapath_reset", 16'(datapath_reset), 16'd1);
    check("dp_reset", 16'(dp_reset), 16'd1);
    check("locked", 16'(locked), 16'd0);
    check("stray_count", stray_count, 16'd0);
    check("word_valid", 16'(word_valid), 16'd0);
    check("sweep_valid", 16'(sweep_valid), 16'd0);
    soft_reset = 1'b0;
    sweep_cycles = 0;
    at(relock_start + 6 * 2048 + 1200);
    check("sweep after soft reset", 16'(sweep_cycles), 16'd1024);

    if (errors == 0) $display("PASS htt_frame_tb");
    else $display("FAIL htt_frame_tb: %0d errors", errors);
    $finish;
  end

endmodule
