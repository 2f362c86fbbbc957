// Relock run

  int relock_cycle [8];
  int relock_phase [8];
  int relock_count;
  int stray_total;

  // Find the relocks of the case traffic by the lock rule, and count the
  // markers that STRAY_MARKERS must show
  task automatic find_relocks();
    bit locked;
    int phase;
    int candidate;
    relock_count = 0;
    stray_total = 0;
    locked = 1'b0;
    phase = 0;
    candidate = -1;
    for (int cycle = 0; cycle < case_length; cycle++) begin
      if (!stimulus[cycle][16])
        continue;
      if (locked && (cycle - phase) % FrameCycles == 0) begin
        candidate = cycle;
      end else if (candidate >= 0 && cycle - candidate == FrameCycles) begin
        if (locked && relock_count < 8) begin
          relock_phase[relock_count] = phase;
          relock_cycle[relock_count] = cycle;
          relock_count++;
        end
        locked = 1'b1;
        phase = cycle;
        candidate = -1;
      end else begin
        if (locked)
          stray_total++;
        candidate = cycle;
      end
    end
  endtask

  // List that the scan fills in the frame of a relock: the list of the frame before
  function automatic int scanned_list(input int index);
    return ((relock_cycle[index] - relock_phase[index]) / FrameCycles + 1) % 2;
  endfunction

  // Read a register with its request edge at a traffic cycle, or at once for
  // a cycle below 0, and fail if the request lands after the last cycle
  task automatic read_at(input string what, input int cycle, input int last_cycle,
                         input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    int         lead;
    if (cycle >= 0) begin
      lead = predict_request_edge(1'b0) - edge_count;
      if (edge_count + lead > case_start_edge + cycle + 1)
        fail($sformatf("%s: the read cannot reach cycle %0d", what, cycle));
      wait_for_edge(case_start_edge + cycle - lead);
    end
    spi_read(address, status, data);
    if (spi_request_edge - case_start_edge > last_cycle)
      fail($sformatf("%s: request at cycle %0d, after cycle %0d", what, spi_request_edge - case_start_edge,
                     last_cycle));
    expect_equal({what, ", status byte"}, {24'h0, status}, 32'h80);
  endtask

  task automatic run_relock(input string name);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] data;
    logic [31:0] mask;
    logic [15:0] list_base;
    int          relock;
    int          list;
    int          count;
    int          block;
    int          window;
    int          kept_until;

    power_up();
    load_case(name);
    find_launches();
    find_relocks();
    note($sformatf("case %s: relocks at cycles %0d and %0d, %0d in all, %0d stray markers",
                   name, relock_cycle[0], relock_cycle[1], relock_count, stray_total));
    if (relock_count < 2) begin
      fail($sformatf("case %s holds %0d relocks, the run needs two", name, relock_count));
      return;
    end
    start_case(name, 1'b1);

    // Relock A in the middle of a scan. The case leaves the bins around the
    // relock empty, so the list stands still from 150 cycles before it.
    relock = relock_cycle[0];
    list = scanned_list(0);
    list_base = list ? RegTrackList1 : RegTrackList0;
    kept_until = relock + FrameCycles + 2052;
    read_at("relock A: TRACK_STATUS before the relock", relock - 150, relock - 10, RegTrackStatus,
            status_before);
    count = list ? int'(status_before[13:8]) : int'(status_before[5:0]);
    note($sformatf("relock A at cycle %0d: TRACK_STATUS 0x%08h, list %0d part-filled with %0d entries",
                   relock, status_before, list, count));
    if (count == 0 || count >= 32)
      fail($sformatf("relock A: list %0d holds %0d entries before the relock, so the scan is not in mid-list",
                     list, count));
    read_at("relock A: TRACK_STATUS 1,500 cycles after the relock", relock + 1500, kept_until, RegTrackStatus,
            status_after);
    expect_equal("relock A: TRACK_STATUS 1,500 cycles after the relock", status_after, status_before);
    read_at("relock A: entry beyond the count", relock + 2100, kept_until, list_base + 16'(count), data);
    expect_equal($sformatf("relock A: TRACK_LIST_%0d[%0d] after the relock", list, count), data, 32'h0);
    read_at("relock A: TRACK_STATUS 2,700 cycles after the relock", relock + 2700, kept_until, RegTrackStatus,
            status_after);
    expect_equal("relock A: TRACK_STATUS 2,700 cycles after the relock", status_after, status_before);
    note($sformatf("relock A: lists kept, %0d errors so far", error_count));

    // Relock B just ahead of a list clear. The list of the frame before the
    // dropped one is complete, and the model gives its entries.
    relock = relock_cycle[1];
    list = scanned_list(1);
    list_base = list ? RegTrackList1 : RegTrackList0;
    mask = list ? 32'hFF00_3F00 : 32'h00FF_003F;
    block = -1;
    for (int j = 0; j < launch_count; j++)
      if (launch_cycle[j] < relock)
        block = j;
    if (block < 0) begin
      fail("relock B: no frame leaves before the relock");
      return;
    end
    window = launch_cycle[block];
    count = list ? int'(tracks[33 * block][13:8]) : int'(tracks[33 * block][5:0]);
    note($sformatf("relock B at cycle %0d: list %0d holds the %0d entries of the frame that leaves at cycle %0d",
                   relock, list, count, window));
    read_at("relock B: TRACK_STATUS of the complete list", window + 10, relock - 200, RegTrackStatus, data);
    expect_equal("relock B: TRACK_STATUS of the complete list", data & mask, tracks[33 * block][31:0] & mask);
    read_at("relock B: first entry", window + 600, relock - 200, list_base, data);
    expect_equal($sformatf("relock B: TRACK_LIST_%0d[0] before the relock", list), data,
                 tracks[33 * block + 1][31:0]);
    read_at("relock B: last entry", window + 1200, relock - 200, list_base + 16'(count - 1), data);
    expect_equal($sformatf("relock B: TRACK_LIST_%0d[%0d] before the relock", list, count - 1), data,
                 tracks[33 * block + count][31:0]);

    // Read the status in the last cycles ahead of the relock, with both lists complete
    read_at("relock B: TRACK_STATUS before the relock", relock - 40, relock - 5, RegTrackStatus,
            status_before);
    expect_equal("relock B: TRACK_STATUS before the relock", status_before & mask,
                 tracks[33 * block][31:0] & mask);
    note($sformatf("relock B: TRACK_STATUS 0x%08h before the relock", status_before));

    // The relocks that follow come before any scan starts, so both lists
    // stay until the first scan after the last of them
    kept_until = relock_cycle[relock_count - 1] + FrameCycles + 2052;
    read_at("relock B: TRACK_STATUS 600 cycles after the relock", relock + 600, kept_until, RegTrackStatus,
            status_after);
    expect_equal("relock B: TRACK_STATUS 600 cycles after the relock", status_after, status_before);
    for (int entry = 0; entry <= count && entry < 32; entry++) begin
      read_at("relock B: entry after the relock", -1, kept_until, list_base + 16'(entry), data);
      expect_equal($sformatf("relock B: TRACK_LIST_%0d[%0d] after the relock", list, entry), data,
                   tracks[33 * block + 1 + entry][31:0]);
    end
    read_at("relock B: TRACK_STATUS after the entries", -1, kept_until, RegTrackStatus, status_after);
    expect_equal("relock B: TRACK_STATUS after the entries", status_after, status_before);
    read_at("STRAY_MARKERS after the relocks", -1, case_length, RegStray, data);
    expect_equal("STRAY_MARKERS after the relocks", data, 32'(stray_total));
    note($sformatf("relock B: %0d entries of list %0d read back, %0d errors so far",
                   count + 1, list, error_count));

    finish_case(name);
  endtask

  // Play each relock case from its own chip reset
  task automatic run_relock_list(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_relock(list.substr(start, i - 1));
        start = i + 1;
      end
  endtask
