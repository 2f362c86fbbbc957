// Frame control

module htt_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        bist_hold,
  input  logic        marker,
  output logic        dp_reset,
  output logic        relock,
  output logic        datapath_reset,
  output logic        locked,
  output logic [15:0] stray_count,
  output logic        sweep_valid,
  output logic [9:0]  sweep_addr,
  output logic        word_valid,
  output logic        word_first,
  output logic        page,
  output logic [2:0]  buffer_write,
  output logic [2:0]  buffer_read,
  output logic [9:0]  buffer_addr,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_page,
  output logic        scan_start,
  output logic        scan_page
);

  logic        hold_q;
  logic        dp_reset_q;
  logic        locked_q;
  logic [10:0] count_q;
  logic        candidate_q;
  logic [10:0] candidate_count_q;
  logic [15:0] stray_q;
  logic        sweep_q;
  logic [9:0]  sweep_addr_q;
  logic        page_q;
  logic [2:0]  buffer_q;
  logic [2:0]  processed_q;
  logic        word_valid_q;
  logic        word_first_q;
  logic [2:0]  buffer_write_q;
  logic [2:0]  buffer_read_q;
  logic [9:0]  buffer_addr_q;
  logic        read_valid_q;
  logic        read_first_q;
  logic        read_page_q;
  logic        scan_start_q;
  logic        scan_page_q;

  logic        hold;
  logic        at_phase;
  logic        repeat_marker;
  logic        lock_event;
  logic        relock_event;
  logic        stray;
  logic        start;
  logic        processed_now;
  logic        frame_processed;
  logic        odd_cycle;
  logic [2:0]  buffer_next;
  logic [2:0]  buffer_start;

  // Classify the registered marker
  assign hold = soft_reset | bist_hold;
  assign at_phase = locked_q & (count_q == '0);
  assign repeat_marker = marker & candidate_q & (candidate_count_q == '0);
  assign lock_event = repeat_marker & ~locked_q;
  assign relock_event = repeat_marker & locked_q & ~at_phase;
  assign stray = marker & locked_q & ~at_phase & ~relock_event;
  assign start = lock_event | relock_event | at_phase;

  // A frame is processed when it starts at the locked phase with the sweep done
  assign processed_now = (lock_event | at_phase) & ~sweep_q;
  assign frame_processed = start ? processed_now : processed_q[0];
  assign odd_cycle = ~start & count_q[0];
  assign buffer_next = {buffer_q[1:0], buffer_q[2]};
  assign buffer_start = lock_event ? 3'b001 : buffer_next;

  // Hold and flush the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q     <= 1'b1;
      dp_reset_q <= 1'b1;
    end else begin
      hold_q     <= hold;
      dp_reset_q <= hold;
    end
  end

  // Sweep both pages of every bank after each datapath reset and at a relock
  // The sweep takes port B ahead of the bank operations still in flight at a
  // relock, so their writes are lost and every address ends at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q      <= 1'b0;
      sweep_addr_q <= '0;
    end else if (hold) begin
      sweep_q      <= 1'b0;
      sweep_addr_q <= '0;
    end else if (dp_reset_q || relock_event) begin
      sweep_q      <= 1'b1;
      sweep_addr_q <= '0;
    end else if (sweep_q) begin
      sweep_q      <= (sweep_addr_q != 10'd1023);
      sweep_addr_q <= sweep_addr_q + 10'd1;
    end
  end

  // Lock to two markers 2,048 cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q          <= 1'b0;
      count_q           <= '0;
      candidate_q       <= 1'b0;
      candidate_count_q <= '0;
      stray_q           <= '0;
    end else if (hold_q) begin
      locked_q          <= 1'b0;
      count_q           <= '0;
      candidate_q       <= 1'b0;
      candidate_count_q <= '0;
      stray_q           <= '0;
    end else begin
      locked_q          <= locked_q | lock_event;
      count_q           <= (lock_event | relock_event) ? 11'd1 : count_q + 11'd1;
      candidate_count_q <= marker ? 11'd1 : candidate_count_q + 11'd1;
      // Every marker restarts the candidate phase, so a marker at the locked
      // phase in between also cancels a relock.
      if (marker) begin
        candidate_q <= ~repeat_marker;
      end else if (candidate_count_q == '0) begin
        candidate_q <= 1'b0;
      end
      if (stray && stray_q != 16'hffff) begin
        stray_q <= stray_q + 16'd1;
      end
    end
  end

  // Number the frames and keep which of the last three were processed, newest in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_q      <= 1'b0;
      buffer_q    <= 3'b001;
      processed_q <= '0;
    end else if (hold_q || relock_event) begin
      page_q      <= 1'b0;
      buffer_q    <= 3'b001;
      processed_q <= '0;
    end else if (lock_event) begin
      page_q      <= 1'b0;
      buffer_q    <= buffer_start;
      processed_q <= {2'b00, processed_now};
    end else if (at_phase) begin
      page_q      <= ~page_q;
      buffer_q    <= buffer_start;
      processed_q <= {processed_q[1:0], processed_now};
    end
  end

  // Drive the buffer, vote, readout and scan enables one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q   <= 1'b0;
      word_first_q   <= 1'b0;
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      buffer_addr_q  <= '0;
      read_valid_q   <= 1'b0;
      read_first_q   <= 1'b0;
      read_page_q    <= 1'b0;
      scan_start_q   <= 1'b0;
      scan_page_q    <= 1'b0;
    end else if (hold_q || relock_event) begin
      word_valid_q   <= 1'b0;
      word_first_q   <= 1'b0;
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      buffer_addr_q  <= '0;
      read_valid_q   <= 1'b0;
      read_first_q   <= 1'b0;
      read_page_q    <= 1'b0;
      scan_start_q   <= 1'b0;
      scan_page_q    <= 1'b0;
    end else begin
      word_valid_q   <= frame_processed & ~odd_cycle;
      word_first_q   <= start & processed_now;
      buffer_write_q <= (start ? buffer_start : buffer_q) & {3{frame_processed & ~odd_cycle}};
      buffer_read_q  <= buffer_next & {3{processed_q[2] & odd_cycle}};
      buffer_addr_q  <= start ? 10'd0 : count_q[10:1];
      read_valid_q   <= processed_q[2] & odd_cycle;
      read_first_q   <= processed_q[2] & odd_cycle & (count_q == 11'd1);
      read_page_q    <= page_q;
      scan_start_q   <= processed_q[1] & ~start & (count_q == 11'd2);
      scan_page_q    <= ~page_q;
    end
  end

  assign dp_reset = dp_reset_q;
  assign relock = relock_event;
  assign datapath_reset = hold_q;
  assign locked = locked_q;
  assign stray_count = stray_q;
  assign sweep_valid = sweep_q;
  assign sweep_addr = sweep_addr_q;
  assign word_valid = word_valid_q;
  assign word_first = word_first_q;
  assign page = page_q;
  assign buffer_write = buffer_write_q;
  assign buffer_read = buffer_read_q;
  assign buffer_addr = buffer_addr_q;
  assign read_valid = read_valid_q;
  assign read_first = read_first_q;
  assign read_page = read_page_q;
  assign scan_start = scan_start_q;
  assign scan_page = scan_page_q;

endmodule
