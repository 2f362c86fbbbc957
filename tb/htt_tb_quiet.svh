// Test-mode runs: in test mode every macro port is disabled (specification, Scan).
// The SRAM models read the same window from +sram_quiet_from_ns and +sram_quiet_ns
// and fail on any enable pin that is high inside it; the bench holds test_mode high
// from two cycles before the window to two cycles after it.

  task automatic run_quiet(input bit bist);
    int          from_ns;
    int          length_ns;
    int          start_edge;
    int          window_end_edge;
    logic [31:0] word;
    bit          done;

    if (!$value$plusargs("sram_quiet_from_ns=%d", from_ns) ||
        !$value$plusargs("sram_quiet_ns=%d", length_ns)) begin
      fail("quiet runs need +sram_quiet_from_ns and +sram_quiet_ns for the SRAM models");
      return;
    end
    extend_deadline(real'(from_ns + length_ns) + real'(BistCycles + 10000) * period_ns);
    power_up();

    if (bist) begin
      // BIST under soft reset; the window covers part of the port A and port B passes
      spi_write(RegControl, 32'h1);
      spi_write(RegBistControl, 32'h1);
      start_edge = spi_request_edge;
      read_status(word);
      expect_equal("BIST running before test mode: STATUS", word & 32'h7C, 32'h44);
    end else begin
      // Echo traffic with seeds, so that every bank and buffer is written and read
      start_echo(next_marker(edge_count + 20));
      expect_recovery("quiet run traffic", edge_count, edge_count + 1);
      wait_for_edge(echo_first_frame + 100);
    end
    if ($realtime > real'(from_ns) - 2.0 * period_ns) begin
      fail($sformatf("the run reached %0t ns before test mode could rise ahead of %0d ns", $realtime, from_ns));
      return;
    end

    // Test mode around the window; outputs are not compared from here on
    #(real'(from_ns) - 2.0 * period_ns - $realtime);
    check_mode = CheckOff;
    test_mode = 1'b1;
    note($sformatf("test_mode high, SRAM enables must stay low from %0d ns for %0d ns", from_ns, length_ns));
    #(real'(length_ns) + 4.0 * period_ns);
    test_mode = 1'b0;
    note("test_mode low");
    window_end_edge = edge_count;
    wait_cycles(20);

    if (bist) begin
      // The run ends, and fails, since its reads in the window found the macros disabled
      done = 1'b0;
      while (!done && edge_count < start_edge + BistCycles + 6000) begin
        wait_cycles(1000);
        read_status(word);
        done = word[StatusBistDone];
      end
      expect_equal("BIST after a test-mode window: STATUS.bist_done", {31'h0, done}, 32'h1);
      expect_equal("BIST after a test-mode window: STATUS.bist_pass", {31'h0, word[StatusBistPass]}, 32'h0);
    end else begin
      // The register port still answers
      read_check("ID after a test-mode window", RegId, 32'h4854_0100, 32'hFFFF_FF00);
    end
    note($sformatf("test-mode window ended at edge %0d", window_end_edge));
  endtask
