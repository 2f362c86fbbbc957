// Single-port 1024x32 SRAM, behavioural model

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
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
    A_BIST_BM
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

    localparam FAULT_BIT = 13;

    reg [31:0] memory [0:1023];
    reg [31:0] out;

    // Select functional or BIST pins
    wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    // Hold one cell at 1 when +sram_fault=ADDR names its word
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

    assign A_DOUT = out;

    // Write with bit mask, read, or write through
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
            if (read)
                out <= cells(address, (memory[address] & ~mask) | (data & mask));
        end else if (enable && read) begin
            out <= cells(address, memory[address]);
        end
    end

    // With +sram_quiet_from_ns=T and +sram_quiet_ns=L, every enable pin must
    // stay low from T for L ns: the bench holds test_mode high around that
    // window, and in test mode every macro port is disabled (specification,
    // Scan). Checked at each clock edge and enable edge, and at the window's start.
    integer quiet_from_ns;
    integer quiet_ns;
    reg     quiet_on;
    wire    quiet_enables = A_MEN | A_BIST_MEN;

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
                $display("BENCH FAIL SRAM %m: enable pins %b%b (A_MEN A_BIST_MEN) at %0.1f ns in test mode",
                         A_MEN, A_BIST_MEN, $realtime);
                $error("SRAM enable in test mode");
            end
        end
    endtask

    always @(posedge A_CLK or posedge A_BIST_CLK or posedge quiet_enables)
        quiet_check();

endmodule
