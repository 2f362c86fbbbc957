// Hough track-seed tagger testbench

`timescale 1ns/1ps

module htt_tb;

  // Sizes
  localparam int FrameCycles = 2048;
  localparam int Latency     = 4105;
  localparam int MaxCycles   = 65536;
  localparam int MaxConfig   = 2048;
  localparam int MaxEvents   = 1024;
  localparam int MaxFrames   = 32;
  localparam int History     = 16384;
  localparam int MaxErrors   = 20;

  // Register map
  localparam logic [15:0] RegId          = 16'h0000;
  localparam logic [15:0] RegControl     = 16'h0001;
  localparam logic [15:0] RegBistControl = 16'h0002;
  localparam logic [15:0] RegStatus      = 16'h0003;
  localparam logic [15:0] RegBistResult  = 16'h0004;
  localparam logic [15:0] RegPeakMin     = 16'h0005;
  localparam logic [15:0] RegCorridor    = 16'h0006;
  localparam logic [15:0] RegStray       = 16'h0007;
  localparam logic [15:0] RegTrackStatus = 16'h0008;
  localparam logic [15:0] RegBistFailMap = 16'h0009;
  localparam logic [15:0] RegGeometryA   = 16'h0100;
  localparam logic [15:0] RegGeometryB   = 16'h0140;
  localparam logic [15:0] RegTrackList0  = 16'h0200;
  localparam logic [15:0] RegTrackList1  = 16'h0220;

  // STATUS bits
  localparam int StatusLocked        = 0;
  localparam int StatusSweepBusy     = 1;
  localparam int StatusBistBusy      = 2;
  localparam int StatusBistDone      = 3;
  localparam int StatusBistPass      = 4;
  localparam int StatusBistRefused   = 5;
  localparam int StatusDatapathReset = 6;

  // Event kinds in the case files
  localparam logic [7:0] EventWrite = 8'h01;
  localparam logic [7:0] EventRead  = 8'h02;
  localparam logic [7:0] EventReset = 8'h03;

  // Chip pins
  logic        rx_clk;
  logic [7:0]  rx_a;
  logic [7:0]  rx_b;
  logic        rx_frame;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_frame;
  logic        spi_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;

  htt_chip dut (
    .rx_clk   (rx_clk),
    .rx_a     (rx_a),
    .rx_b     (rx_b),
    .rx_frame (rx_frame),
    .tx_clk   (tx_clk),
    .tx_data  (tx_data),
    .tx_frame (tx_frame),
    .spi_clk  (spi_clk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode)
  );

  // Run state
  string test_name;
  string run_label;
  string case_directory;
  real   period_ns;
  real   drive_delay_ns;
  real   sample_delay_ns;
  bit    clock_running;
  int    edge_count;
  int    error_count;
  int    check_count;
  real   deadline_ns;
  int    spi_skew_index;
  int    curvature_bins;

  // Input source and output check
  typedef enum int {SourceIdle, SourceRandom, SourceCase, SourceEcho} source_t;
  typedef enum int {CheckOff, CheckCase, CheckEcho} check_t;

  source_t source_mode;
  check_t  check_mode;
  int      check_from_edge;

  // Case traffic
  logic [23:0] stimulus [MaxCycles];
  logic [23:0] expected [MaxCycles];
  logic [48:0] config_writes [MaxConfig];
  logic [88:0] events [MaxEvents];
  logic [32:0] tracks [33 * MaxFrames];
  logic [16:0] observed [MaxCycles];
  int          case_length;
  int          config_length;
  int          event_length;
  int          track_frames;
  int          case_start_edge;
  realtime     case_start_time;
  bit          track_sweep;
  int          track_next [2];
  bit          track_seen [2][32];

  // Echo traffic: with the reset geometry every threshold is 0, so every
  // word with a nonzero ADC value leaves unchanged and the output follows from
  // the input alone
  logic [16:0] history [History];
  int          echo_phase;
  bit          echo_markers;
  logic [31:0] echo_word;
  int          echo_first_frame;
  int          echo_old_first_frame;
  int          echo_stop_edge;
  int          echo_seed_percent;
  int          pause_from_edge;
  int          pause_to_edge;

  // Chip reset release, as counted in rx_clk edges
  int          release_edge;

  // Progress and failure reporting
  task automatic note(input string text);
    $display("[%0d ns] %s: %s", $time, run_label, text);
  endtask

  task automatic fail(input string text);
    error_count++;
    $display("BENCH FAIL %s: %s", run_label, text);
    if (error_count >= MaxErrors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", run_label, error_count);
      $finish;
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    check_count++;
    if (got !== want)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, got, want));
  endtask

  // Clock
  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      if (rx_clk)
        rx_clk = 1'b0;
      else if (clock_running)
        rx_clk = 1'b1;
    end
  endtask

  always @(posedge rx_clk)
    edge_count = edge_count + 1;

  task automatic wait_for_edge(input int target);
    while (edge_count < target) begin
      @(posedge rx_clk);
      #0.1;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    wait_for_edge(edge_count + cycles);
  endtask

  task automatic stop_clock();
    clock_running = 1'b0;
    #(period_ns);
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
    @(posedge rx_clk);
    #0.1;
  endtask

  // Watchdog
  task automatic run_watchdog();
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL %s: watchdog at %0d ns", run_label, $time);
        $finish;
      end
    end
  endtask

  task automatic extend_deadline(input real nanoseconds);
    deadline_ns = $realtime + nanoseconds;
  endtask

  // Input drive, inside the receive window after each edge
  function automatic int frame_position(input int target_edge);
    int offset;
    offset = (target_edge - echo_phase) % FrameCycles;
    if (offset < 0)
      offset += FrameCycles;
    return offset;
  endfunction

  task automatic apply_inputs(input int target_edge);
    logic [16:0] value;
    int          position;
    int          index;
    value = '0;
    case (source_mode)
      SourceRandom:
        value = 17'($urandom);
      SourceCase: begin
        index = target_edge - case_start_edge;
        if (index >= 0 && index < case_length)
          value = stimulus[index][16:0];
      end
      SourceEcho: begin
        position = frame_position(target_edge);
        if (position % 2 == 0) begin
          echo_word = $urandom;
          echo_word[31] = ($urandom % 100) < echo_seed_percent;
          if ($urandom % 8 == 0)
            echo_word[8:0] = '0;
          value = {1'b0, echo_word[31:24], echo_word[15:8]};
        end else begin
          value = {1'b0, echo_word[23:16], echo_word[7:0]};
        end
        value[16] = echo_markers && position == 0;
      end
      default:
        value = '0;
    endcase
    history[target_edge % History] = value;
    rx_frame = value[16];
    rx_a     = value[15:8];
    rx_b     = value[7:0];
  endtask

  always @(posedge rx_clk) begin
    #(drive_delay_ns);
    apply_inputs(edge_count + 1);
  end

  // Output check, after the output window of each edge
  function automatic logic [16:0] echo_expected(input int launch_edge);
    int          first_frame;
    int          offset;
    int          position;
    int          start;
    logic [16:0] first;
    logic [16:0] second;
    logic [31:0] word;
    first_frame = (launch_edge < echo_stop_edge) ? echo_old_first_frame : echo_first_frame;
    offset = launch_edge - Latency - first_frame;
    if (first_frame < 0 || offset < 0)
      return '0;
    position = offset % FrameCycles;
    start = launch_edge - Latency - (position % 2);
    first = history[start % History];
    second = history[(start + 1) % History];
    word = {first[15:8], second[15:8], first[7:0], second[7:0]};
    if (word[8:0] == 0)
      return {position == 0, 16'h0000};
    return {position == 0, (position % 2) ? word[15:0] : word[31:16]};
  endfunction

  task automatic check_outputs(input int launch_edge);
    logic [16:0] got;
    logic [16:0] want;
    logic [23:0] line;
    int          index;
    bit          compare;
    got = {tx_frame, tx_data};
    compare = 1'b0;
    want = '0;
    if (launch_edge < check_from_edge)
      return;
    if (launch_edge >= pause_from_edge && launch_edge < pause_to_edge)
      return;
    case (check_mode)
      CheckCase: begin
        index = launch_edge - case_start_edge;
        if (index >= 0 && index < case_length) begin
          observed[index] = got;
          line = expected[index];
          compare = !line[17];
          want = line[16:0];
        end
      end
      CheckEcho: begin
        compare = 1'b1;
        want = echo_expected(launch_edge);
      end
      default:
        compare = 1'b0;
    endcase
    if (!compare)
      return;
    check_count++;
    if (got !== want) begin
      if (check_mode == CheckCase)
        fail($sformatf("cycle %0d: tx_frame %b tx_data %04h, expected tx_frame %b tx_data %04h",
                       launch_edge - case_start_edge, got[16], got[15:0], want[16], want[15:0]));
      else
        fail($sformatf("edge %0d: tx_frame %b tx_data %04h, expected tx_frame %b tx_data %04h",
                       launch_edge, got[16], got[15:0], want[16], want[15:0]));
    end
  endtask

  always @(posedge rx_clk) begin
    #(sample_delay_ns);
    check_outputs(edge_count);
  end

  // SPI master, mode 0. Every transfer starts at a different phase to rx_clk.
  localparam real SpiHalfNs = 50.0;
  localparam real SpiGapNs  = 100.0;
  real spi_skew_ns [8] = '{3.3, 6.1, 7.7, 1.4, 4.6, 8.3, 0.7, 5.6};
  int  spi_request_edge;

  // Edge count at the request edge of the next transfer if it starts now
  function automatic int predict_request_edge(input bit write);
    real delay;
    delay = 0.1 + spi_skew_ns[spi_skew_index % 8] + SpiHalfNs * real'(write ? 95 : 31);
    return edge_count + int'($floor(delay / period_ns));
  endfunction

  task automatic spi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [31:0] read_data,
                              input int last_edge = 0, input real hold_ns = 0.0);
    int          edges;
    logic [47:0] command;
    logic [39:0] received;
    command = {write, address[14:0], data};
    edges = write ? 48 : 56;
    if (last_edge > 0)
      edges = last_edge;
    received = '0;
    if (deadline_ns < $realtime + 20000.0)
      deadline_ns = $realtime + 20000.0;
    #(spi_skew_ns[spi_skew_index % 8]);
    spi_skew_index++;
    spi_clk  = 1'b0;
    spi_mosi = command[47];
    spi_cs_n = 1'b0;
    for (int bit_edge = 1; bit_edge <= edges; bit_edge++) begin
      #(SpiHalfNs);
      if (bit_edge >= 17 && bit_edge <= 56)
        received = {received[38:0], spi_miso};
      if (!spi_cs_n && write && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b at edge %0d of a write", spi_miso, bit_edge));
      if (!spi_cs_n && !write && bit_edge <= 16 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b at edge %0d of a read", spi_miso, bit_edge));
      spi_clk = 1'b1;
      if ((write && bit_edge == 48) || (!write && bit_edge == 16))
        spi_request_edge = edge_count;
      if (bit_edge == edges && hold_ns > 0.0) begin
        #(hold_ns);
        spi_cs_n = 1'b1;
        #(SpiHalfNs - hold_ns);
        spi_clk = 1'b0;
      end else begin
        #(SpiHalfNs);
        spi_clk = 1'b0;
        spi_mosi = (bit_edge < 48) ? command[47 - bit_edge] : 1'b0;
      end
    end
    if (spi_cs_n == 1'b0) begin
      #(SpiHalfNs / 2.0);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    status = received[39:32];
    read_data = received[31:0];
    #(SpiGapNs);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] unused;
    spi_transfer(1'b1, address, data, status, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    spi_transfer(1'b0, address, 32'h0, status, data);
  endtask

  // Read a register and compare data and status byte
  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] want,
                            input logic [31:0] mask = 32'hFFFF_FFFF,
                            input bit want_ready = 1'b1, input bit want_error = 1'b0);
    logic [7:0]  status;
    logic [31:0] data;
    spi_read(address, status, data);
    expect_equal({what, " data"}, data & mask, want & mask);
    expect_equal({what, " status byte"}, {24'h0, status}, {24'h0, want_ready, want_error, 6'b0});
  endtask

  task automatic read_status(output logic [31:0] status_word);
    logic [7:0] status;
    spi_read(RegStatus, status, status_word);
    if (status !== 8'h80)
      fail($sformatf("STATUS read returned status byte 0x%02h", status));
  endtask

  // Chip reset of the given length, with spi_cs_n high
  task automatic chip_reset(input real length_ns);
    spi_cs_n = 1'b1;
    spi_clk = 1'b0;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    release_edge = edge_count + 3;
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {case_directory, name};
    foreach (stimulus[i])
      stimulus[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    foreach (config_writes[i])
      config_writes[i] = '1;
    foreach (events[i])
      events[i] = '1;
    foreach (tracks[i])
      tracks[i] = '1;
    foreach (observed[i])
      observed[i] = '0;
    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".expect.hex"}) ||
        !file_exists({base, ".config.hex"}) || !file_exists({base, ".tracks.hex"})) begin
      $display("BENCH FAIL %s: case files of %s missing under %s", run_label, name, case_directory);
      $finish;
    end
    $readmemh({base, ".stim.hex"}, stimulus);
    $readmemh({base, ".expect.hex"}, expected);
    $readmemh({base, ".config.hex"}, config_writes);
    $readmemh({base, ".tracks.hex"}, tracks);
    if (file_exists({base, ".events.hex"}))
      $readmemh({base, ".events.hex"}, events);
    case_length = 0;
    while (case_length < MaxCycles && stimulus[case_length] !== '1)
      case_length++;
    config_length = 0;
    while (config_length < MaxConfig && config_writes[config_length] !== '1)
      config_length++;
    event_length = 0;
    while (event_length < MaxEvents && events[event_length] !== '1)
      event_length++;
    track_frames = 0;
    while (track_frames < MaxFrames && tracks[33 * track_frames] !== '1)
      track_frames++;
    for (int i = 0; i < case_length; i++)
      if (expected[i] === '1) begin
        $display("BENCH FAIL %s: %s.expect.hex is shorter than its stimulus", run_label, name);
        $finish;
      end
    note($sformatf("case %s: %0d cycles, %0d configuration writes, %0d events, %0d track lists",
                   name, case_length, config_length, event_length, track_frames));
  endtask

  // Apply the configuration writes, all or up to a count
  task automatic apply_config(input int count);
    note($sformatf("applying %0d configuration writes", count));
    for (int i = 0; i < count; i++)
      spi_write(config_writes[i][47:32], config_writes[i][31:0]);
  endtask

  // Frames that leave, from tx_frame in the expected output. Track list j
  // belongs to the j-th of them and is list j mod 2.
  int launch_cycle [MaxFrames];
  int launch_count;

  task automatic find_launches();
    launch_count = 0;
    for (int i = 0; i < case_length; i++)
      if (expected[i][16] && launch_count < MaxFrames) begin
        launch_cycle[launch_count] = i;
        launch_count++;
      end
  endtask

  // A marker off the frame's phase may relock and flush the lists
  function automatic bit window_has_stray_marker(input int window_start);
    int frame_start;
    frame_start = window_start - Latency;
    for (int i = frame_start; i < window_start + FrameCycles && i < case_length; i++)
      if (i >= 0 && stimulus[i][16] && (i - frame_start) % FrameCycles != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Track list reads inside the window in which list n mod 2 is stable
  task automatic check_tracks(input int frame_index, input int window_start, input int reads);
    int          list;
    int          base;
    int          entries;
    int          entry;
    logic [31:0] want;
    logic [31:0] mask;
    logic [7:0]  status;
    logic [31:0] data;
    list = frame_index % 2;
    base = 33 * frame_index;
    mask = list ? 32'hFF00_3F00 : 32'h00FF_003F;
    wait_for_edge(case_start_edge + window_start);
    spi_read(RegTrackStatus, status, data);
    want = tracks[base][31:0];
    expect_equal($sformatf("frame %0d TRACK_STATUS", frame_index), data & mask, want & mask);
    expect_equal($sformatf("frame %0d TRACK_STATUS status byte", frame_index), {24'h0, status}, 32'h80);
    entries = list ? int'(want[13:8]) : int'(want[5:0]);
    for (int read = 1; read < reads; read++) begin
      // Keep the request edge of every read inside the window
      if (edge_count - case_start_edge + 200 > window_start + FrameCycles) begin
        note($sformatf("frame %0d: %0d of %0d track reads fitted the window", frame_index, read, reads));
        break;
      end
      if (entries == 0)
        entry = (frame_index + read) % 32;
      else if (read == 1)
        entry = 0;
      else if (read == 2)
        entry = entries - 1;
      else
        entry = (frame_index * 7 + read * 5) % 32;
      spi_read((list ? RegTrackList1 : RegTrackList0) + 16'(entry), status, data);
      if (spi_request_edge - case_start_edge >= window_start + FrameCycles)
        fail($sformatf("frame %0d: track read served after the stable window", frame_index));
      expect_equal($sformatf("frame %0d TRACK_LIST_%0d[%0d]", frame_index, list, entry),
                   data, tracks[base + 1 + entry][31:0]);
    end
  endtask

  // Read the entries of one list in turn, as many as its stable window
  // holds. The first read starts early, so that its request edge opens the
  // window, and the last must be served 16 cycles before it closes.
  task automatic sweep_tracks(input int frame_index, input int window_start);
    int          list;
    int          entry;
    int          first_edge;
    int          last_edge;
    int          reads;
    logic [7:0]  status;
    logic [31:0] data;
    list = frame_index % 2;
    first_edge = case_start_edge + window_start;
    last_edge = first_edge + FrameCycles - 16;
    wait_for_edge(first_edge - (predict_request_edge(1'b0) - edge_count) + 1);
    reads = 0;
    while (predict_request_edge(1'b0) <= last_edge - 2) begin
      entry = track_next[list];
      spi_read((list ? RegTrackList1 : RegTrackList0) + 16'(entry), status, data);
      if (spi_request_edge < first_edge || spi_request_edge > last_edge)
        fail($sformatf("frame %0d: TRACK_LIST_%0d[%0d] read at cycle %0d, outside the stable window",
                       frame_index, list, entry, spi_request_edge - case_start_edge));
      expect_equal($sformatf("frame %0d TRACK_LIST_%0d[%0d]", frame_index, list, entry),
                   data, tracks[33 * frame_index + 1 + entry][31:0]);
      expect_equal($sformatf("frame %0d TRACK_LIST_%0d[%0d] status byte", frame_index, list, entry),
                   {24'h0, status}, 32'h80);
      track_seen[list][entry] = 1'b1;
      track_next[list] = (entry + 1) % 32;
      reads++;
    end
    note($sformatf("frame %0d: %0d entries of TRACK_LIST_%0d read, next is %0d",
                   frame_index, reads, list, track_next[list]));
  endtask

  // Every entry of both lists must have been read once
  task automatic check_sweep_complete(input string name);
    int missed;
    missed = 0;
    for (int list = 0; list < 2; list++)
      for (int entry = 0; entry < 32; entry++)
        if (!track_seen[list][entry]) begin
          missed++;
          if (missed <= 4)
            fail($sformatf("%s: TRACK_LIST_%0d[%0d] was never read in a stable window", name, list, entry));
        end
    if (missed == 0)
      note($sformatf("%s: all 64 track-list entries read in stable windows", name));
  endtask

  // Timed actions from the events file
  task automatic run_event(input int index);
    logic [87:0] action;
    logic [7:0]  status;
    logic [31:0] data;
    int          cycle;
    action = events[index];
    cycle = int'(action[87:56]);
    if (edge_count >= case_start_edge + cycle)
      fail($sformatf("event at cycle %0d could only start at cycle %0d", cycle, edge_count - case_start_edge + 1));
    wait_for_edge(case_start_edge + cycle - 1);
    case (action[55:48])
      EventWrite: begin
        note($sformatf("event at cycle %0d: write 0x%08h to 0x%04h", cycle, action[31:0], action[47:32]));
        spi_write(action[47:32], action[31:0]);
      end
      EventRead: begin
        note($sformatf("event at cycle %0d: read 0x%04h", cycle, action[47:32]));
        spi_read(action[47:32], status, data);
        expect_equal($sformatf("event read of 0x%04h at cycle %0d", action[47:32], cycle), data, action[31:0]);
      end
      EventReset: begin
        note($sformatf("event at cycle %0d: rst_n low for %0d ns", cycle, action[31:0]));
        #(drive_delay_ns);
        chip_reset(real'(action[31:0]));
      end
      default:
        fail($sformatf("unknown event kind 0x%02h at cycle %0d", action[55:48], cycle));
    endcase
  endtask

  // Configure the chip for a loaded case, wait for the sweep, start its traffic
  task automatic start_case(input string name, input bit configure);
    if (configure) begin
      // Reset first, because the configuration leaves out words that are 0
      chip_reset(20.0);
      wait_cycles(4);
      apply_config(config_length);
      wait_for_edge(edge_count + 1);
    end
    begin
      logic [7:0]  status;
      logic [31:0] word;
      int          sweep_end;
      sweep_end = edge_count + 1200;
      spi_read(RegStatus, status, word);
      expect_equal("STATUS status byte after configuration", {24'h0, status}, 32'h80);
      expect_equal("STATUS.datapath_reset after configuration", {31'h0, word[StatusDatapathReset]}, 32'h0);
      wait_for_edge(sweep_end);
    end
    extend_deadline(real'(case_length + 4000) * period_ns + 200000.0);
    case_start_edge = edge_count + 1;
    case_start_time = $realtime + period_ns - 0.1;
    source_mode = SourceCase;
    check_mode = CheckCase;
    check_from_edge = case_start_edge;
    note($sformatf("traffic of %s starts", name));
  endtask

  // Run the traffic of a case to its end and stop comparing
  task automatic finish_case(input string name);
    wait_for_edge(case_start_edge + case_length);
    wait_cycles(2);
    source_mode = SourceIdle;
    check_mode = CheckOff;
    note($sformatf("traffic of %s done, %0d cycles compared, %0d errors", name, case_length, error_count));
  endtask

  // Play one case: configuration, sweep wait, traffic with its checks
  task automatic play_case(input string name, input bit workload, input int track_reads, input bit configure = 1'b1);
    int next_event;
    int next_frame;
    int window_start;
    int window_end;
    int event_cycle;
    load_case(name);
    find_launches();
    note($sformatf("case %s: %0d frames leave", name, launch_count));

    // Walk through the lists of a case whose frames repeat the same seeds
    track_sweep = (name == "lists");
    track_next = '{0, 0};
    foreach (track_seen[list, entry])
      track_seen[list][entry] = 1'b0;
    start_case(name, configure);
    next_event = 0;
    next_frame = 0;
    while (next_event < event_length || next_frame < launch_count) begin
      window_start = (next_frame < launch_count) ? launch_cycle[next_frame] : MaxCycles * 2;
      window_end = window_start + FrameCycles;
      event_cycle = (next_event < event_length) ? int'(events[next_event][87:56]) : MaxCycles * 2;

      // Run events that end before the next stable window
      if (event_cycle < window_start - 650) begin
        run_event(next_event);
        next_event++;
        continue;
      end

      // Skip the track reads of a window that an event needs or that a
      // stray marker may flush
      if (event_cycle < window_end + 50 || window_has_stray_marker(window_start)) begin
        note($sformatf("frame %0d of %s: track reads skipped, the window holds an event or a stray marker",
                       next_frame, name));
        next_frame++;
        continue;
      end

      if (window_end > case_length) begin
        next_frame++;
        continue;
      end
      if (next_frame >= track_frames) begin
        fail($sformatf("%s.tracks.hex holds %0d lists, frame %0d has none", name, track_frames, next_frame));
        next_frame = launch_count;
        continue;
      end
      if (track_sweep)
        sweep_tracks(next_frame, window_start);
      else
        check_tracks(next_frame, window_start, track_reads);
      note($sformatf("frame %0d of %s: track list checked, %0d errors so far", next_frame, name, error_count));
      next_frame++;
    end
    finish_case(name);
    if (track_sweep)
      check_sweep_complete(name);
    if (workload)
      workload_figures();
  endtask

  // Workload figures: latency of every word, rate and steady-state window
  task automatic workload_figures();
    int          word_edge [logic [31:0]];
    int          latency_seen;
    int          latency_words;
    int          words_out;
    int          words_lost;
    int          first_output;
    int          last_output;
    int          start;
    int          index;
    logic [31:0] word;
    latency_seen = -1;
    latency_words = 0;
    words_lost = 0;
    for (int frame = 0; frame < launch_count; frame++)
      for (int slot = 0; slot < FrameCycles / 2; slot++) begin
        start = launch_cycle[frame] - Latency + 2 * slot;
        if (start < 0 || start + 1 >= case_length)
          continue;
        word = {stimulus[start][15:8], stimulus[start + 1][15:8], stimulus[start][7:0], stimulus[start + 1][7:0]};
        if (word[8:0] != 0)
          word_edge[word] = start;
      end
    first_output = -1;
    last_output = -1;
    for (int i = 0; i < case_length; i++)
      if (observed[i][16]) begin
        if (first_output < 0)
          first_output = i;
        if (i + FrameCycles <= case_length)
          last_output = i + FrameCycles;
      end
    if (first_output < 0 || last_output <= first_output) begin
      fail("workload: no complete output frame observed");
      return;
    end
    words_out = 0;
    for (int i = first_output; i < last_output; i += 2) begin
      word = {observed[i][15:0], observed[i + 1][15:0]};
      if (word == 0)
        continue;
      words_out++;
      if (!word_edge.exists(word)) begin
        fail($sformatf("workload: word %08h at cycle %0d matches no input word", word, i));
        continue;
      end
      if (latency_seen < 0)
        latency_seen = i - word_edge[word];
      else if (i - word_edge[word] != latency_seen)
        fail($sformatf("workload: word %08h left after %0d cycles, others after %0d",
                       word, i - word_edge[word], latency_seen));
      latency_words++;
      word_edge.delete(word);
    end
    foreach (word_edge[key]) begin
      index = word_edge[key] + latency_seen;
      if (latency_seen >= 0 && index >= first_output && index + 1 < last_output) begin
        words_lost++;
        if (words_lost <= 4)
          fail($sformatf("workload: word %08h registered at cycle %0d never left", key, word_edge[key]));
      end
    end
    if (words_lost > 0)
      fail($sformatf("workload: %0d words lost", words_lost));
    note($sformatf("workload: %0d words out between cycles %0d and %0d, %0d matched",
                   words_out, first_output, last_output, latency_words));
    $display("FIGURE words_per_kcycle %0d", (words_out * 1000) / (last_output - first_output));
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE power_from_ns %0d", longint'(case_start_time + real'(first_output) * period_ns));
    $display("FIGURE power_to_ns %0d", longint'(case_start_time + real'(launch_cycle[launch_count - 1] - Latency + FrameCycles) * period_ns));
  endtask

  // Echo traffic and its lock, from the rules of the specification
  task automatic start_echo(input int first_marker);
    echo_phase = first_marker;
    echo_markers = 1'b1;
    echo_first_frame = -1;
    source_mode = SourceEcho;
  endtask

  // Next marker edge at or after an edge
  function automatic int next_marker(input int from_edge);
    return from_edge + (FrameCycles - frame_position(from_edge)) % FrameCycles;
  endfunction

  // Runs
  task automatic run_case_list(input string list, input bit workload, input int track_reads);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        play_case(name, workload, track_reads);
        start = i + 1;
      end
  endtask

  // Start with rst_n high and spi_cs_n low, so that the reset brings an edge
  // to every asynchronous reset, including the SPI transfer reset that
  // spi_cs_n high holds. A simulation from random state needs that edge.
  task automatic power_up();
    spi_cs_n = 1'b0;
    #(period_ns);
    note("chip reset");
    chip_reset(100.0);
    wait_cycles(4);
    begin
      logic [7:0]  status;
      logic [31:0] id;
      spi_read(RegId, status, id);
      curvature_bins = int'(id[7:0]);
      note($sformatf("ID 0x%08h, K = %0d", id, curvature_bins));
      expect_equal("ID after reset", id & 32'hFFFF_FF00, 32'h4854_0100);
      expect_equal("ID after reset: status byte", {24'h0, status}, 32'h80);
      if (curvature_bins < 6 || curvature_bins > 10)
        fail($sformatf("ID reports K = %0d, outside 6 to 10", curvature_bins));
    end
  endtask

  `include "htt_tb_resets.svh"
  `include "htt_tb_spi.svh"
  `include "htt_tb_bist.svh"
  `include "htt_tb_quiet.svh"
  `include "htt_tb_relock.svh"

  // Main sequence
  initial begin : main
    string case_list;
    rx_clk = 1'b0;
    rx_a = '0;
    rx_b = '0;
    rx_frame = 1'b0;
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    clock_running = 1'b1;
    edge_count = 0;
    error_count = 0;
    check_count = 0;
    spi_skew_index = 0;
    source_mode = SourceIdle;
    check_mode = CheckOff;
    check_from_edge = 0;
    echo_first_frame = -1;
    echo_markers = 1'b0;
    echo_phase = 0;
    echo_seed_percent = 10;
    echo_word = '0;
    release_edge = 0;
    curvature_bins = 0;
    track_sweep = 1'b0;
    foreach (history[i])
      history[i] = '0;
    period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    drive_delay_ns = 2.0;
    sample_delay_ns = period_ns - 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_directory))
      case_directory = "tests/cases/";
    if (!$value$plusargs("case=%s", case_list))
      case_list = "";
    run_label = (case_list == "") ? test_name : {test_name, " ", case_list};
    deadline_ns = 200000.0;
    note($sformatf("rx_clk period %0.2f ns", period_ns));

    fork
      run_clock();
      run_watchdog();
    join_none

    case (test_name)
      "workload": begin
        power_up();
        run_case_list((case_list == "") ? "workload" : case_list, 1'b1, 3);
      end
      "random", "tables", "markers", "cases":
        begin
          power_up();
          run_case_list(case_list, 1'b0, 3);
        end
      "edges": begin
        power_up();
        run_case_list((case_list == "") ? "edges,conflict" : case_list, 1'b0, 3);
      end
      "peaks": begin
        power_up();
        run_case_list((case_list == "") ? "peaks" : case_list, 1'b0, 4);
      end
      "resets": begin
        run_resets();
        source_mode = SourceIdle;
        check_mode = CheckOff;
        wait_cycles(Latency + FrameCycles);
        run_case_list((case_list == "") ? "resets" : case_list, 1'b0, 3);
      end
      "spi":
        run_spi();
      "bist":
        run_bist((case_list == "") ? "lists" : case_list);
      "bist_fault":
        run_bist_fault();
      "quiet":
        run_quiet(1'b0);
      "quiet_bist":
        run_quiet(1'b1);
      "relock":
        run_relock_list((case_list == "") ? "relock,relock_edge" : case_list);
      default:
        fail({"unknown test ", test_name});
    endcase

    if (check_count == 0)
      fail("nothing was checked");
    note($sformatf("%0d checks, %0d errors", check_count, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", run_label, error_count);
    $finish;
  end

endmodule
