// Two-port 1024x32 SRAM, behavioural model

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [9:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [9:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [9:0] B_ADDR;
    input [31:0] B_DIN;
    input B_DLY;
    output [31:0] B_DOUT;
    input [31:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [9:0] B_BIST_ADDR;
    input [31:0] B_BIST_DIN;
    input [31:0] B_BIST_BM;

    localparam FAULT_BIT = 13;

    reg [31:0] memory [0:1023];

    // Select functional or BIST pins
    wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

    reg [31:0] a_out;
    reg [31:0] b_out;

    // Hold one cell at 1 when +sram_fault=ADDR names its word, so that
    // both ports read it
    reg        fault_on;
    reg  [9:0] fault_address;

    initial begin
        fault_address = 10'd0;
        fault_on = $value$plusargs("sram_fault=%h", fault_address);
    end

    function [31:0] cells;
        input [9:0]  at;
        input [31:0] word;
        begin
            cells = word;
            if (fault_on && at == fault_address)
                cells[FAULT_BIT] = 1'b1;
        end
    endfunction

    // Last access of each kind on each port, for the conflict check
    realtime   a_read_time;
    realtime   a_write_time;
    reg  [9:0] a_read_address;
    reg  [9:0] a_write_address;
    realtime   b_read_time;
    realtime   b_write_time;
    reg  [9:0] b_read_address;
    reg  [9:0] b_write_address;

    // Output state, updated with the output data
    realtime   a_out_time;
    realtime   b_out_time;
    reg        a_out_scrambled;
    reg        b_out_scrambled;
    realtime   a_scrambles_b_time;
    realtime   b_scrambles_a_time;

    initial begin
        a_read_time        = -1.0;
        a_write_time       = -2.0;
        b_read_time        = -3.0;
        b_write_time       = -4.0;
        a_out_time         = -5.0;
        b_out_time         = -6.0;
        a_scrambles_b_time = -7.0;
        b_scrambles_a_time = -8.0;
        a_out_scrambled    = 1'b0;
        b_out_scrambled    = 1'b0;
    end

    // Scramble a read that meets a write on the other port at the same
    // address and edge. The datasheet defines no result for this case, so the
    // design must never depend on those bits. Whichever port's block runs
    // second at that edge detects the conflict, and every output change goes
    // through nonblocking assignments so that a register sampling DOUT at the
    // same edge still sees the previous read.
    assign A_DOUT = (a_out_scrambled || b_scrambles_a_time == a_out_time) ? ~a_out : a_out;
    assign B_DOUT = (b_out_scrambled || a_scrambles_b_time == b_out_time) ? ~b_out : b_out;

    // Port A
    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            a_write_time = $realtime;
            a_write_address = a_address;
            if (a_read) begin
                a_out <= cells(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
                a_out_time <= -9.0;
                a_out_scrambled <= 1'b0;
            end
            if (b_read_time == $realtime && b_read_address == a_address)
                a_scrambles_b_time <= $realtime;
        end else if (a_enable && a_read) begin
            a_out <= cells(a_address, memory[a_address]);
            a_read_time = $realtime;
            a_read_address = a_address;
            a_out_time <= $realtime;
            a_out_scrambled <= (b_write_time == $realtime && b_write_address == a_address);
        end
    end

    // Port B
    always @(posedge b_clock) begin
        if (b_enable && b_write) begin
            memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            b_write_time = $realtime;
            b_write_address = b_address;
            if (b_read) begin
                b_out <= cells(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
                b_out_time <= -10.0;
                b_out_scrambled <= 1'b0;
            end
            if (a_read_time == $realtime && a_read_address == b_address)
                b_scrambles_a_time <= $realtime;
        end else if (b_enable && b_read) begin
            b_out <= cells(b_address, memory[b_address]);
            b_read_time = $realtime;
            b_read_address = b_address;
            b_out_time <= $realtime;
            b_out_scrambled <= (a_write_time == $realtime && a_write_address == b_address);
        end
    end

    // With +sram_quiet_from_ns=T and +sram_quiet_ns=L, every enable pin must
    // stay low from T for L ns: the bench holds test_mode high around that
    // window, and in test mode every macro port is disabled (specification,
    // Scan). Checked at each clock edge and enable edge, and at the window's start.
    integer quiet_from_ns;
    integer quiet_ns;
    reg     quiet_on;
    wire    quiet_enables = A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN;

    initial begin
        quiet_from_ns = 0;
        quiet_ns = 0;
        quiet_on = $value$plusargs("sram_quiet_from_ns=%d", quiet_from_ns);
        if (quiet_on && !$value$plusargs("sram_quiet_ns=%d", quiet_ns))
            quiet_ns = 0;
        if (quiet_on) begin
            #(quiet_from_ns);
            quiet_check();
        end
    end

    task quiet_check;
        begin
            if (quiet_on && $realtime >= quiet_from_ns && $realtime <= quiet_from_ns + quiet_ns
                && quiet_enables !== 1'b0) begin
                $display("BENCH FAIL SRAM %m: enable pins %b%b%b%b (A_MEN A_BIST_MEN B_MEN B_BIST_MEN) at %0.1f ns in test mode",
                         A_MEN, A_BIST_MEN, B_MEN, B_BIST_MEN, $realtime);
                $error("SRAM enable in test mode");
            end
        end
    endtask

    always @(posedge A_CLK or posedge A_BIST_CLK or posedge B_CLK or posedge B_BIST_CLK or posedge quiet_enables)
        quiet_check();

endmodule
