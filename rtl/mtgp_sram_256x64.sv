// Tile buffer macro wrapper

module mtgp_sram_256x64 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [63:0]  wdata,
    output logic [63:0]  rdata,
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic [2:0]   bist_background,
    input  logic         bist_check,
    input  logic         bist_expect,
    input  logic         bist_clear,
    output logic         bist_fail
);

    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [63:0]  macro_wdata;
    logic [63:0]  stripe;
    logic         mismatch;
    logic         fail_q;

    // Background k > 0 holds bit k-1 of each bit's index, so that every two bits of a
    // word are written apart in at least one background.
    always_comb
        for (int i = 0; i < 64; i++)
            stripe[i] = (bist_background != 3'd0) && i[bist_background - 3'd1];

    // select the test port
    assign macro_ce    = bist_mode ? bist_ce : ce;
    assign macro_we    = bist_mode ? bist_we : we;
    assign macro_addr  = bist_mode ? bist_addr : addr;
    assign macro_wdata = bist_mode ? ({64{bist_data}} ^ stripe) : wdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // compare read data
    assign mismatch = |(rdata ^ {64{bist_expect}} ^ stripe);

    // The flag has no reset so that it survives the lane reset held during a run.
    always_ff @(posedge clk) begin
        if (bist_clear)
            fail_q <= 1'b0;
        else if (bist_check && mismatch)
            fail_q <= 1'b1;
    end

    assign bist_fail = fail_q;

endmodule
