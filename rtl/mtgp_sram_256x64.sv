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
    logic [15:0]  stripe_low;
    logic [3:0]   stripe_high;
    logic [63:0]  test_word;
    logic [63:0]  difference;
    logic         mismatch;
    logic [3:0]   any_q;
    logic [3:0]   all_q;
    logic         invert_q;
    logic         check_q;
    logic         fail_q;

    // Background k > 0 inverts the March value in each bit whose index has bit
    // k-1 set, so that every two bits of a word are written apart in at least
    // one background. The low four index bits and the high ones never select
    // together, so each bit of the word takes a single XOR of the two parts.
    always_comb begin
        for (int low = 0; low < 16; low++)
            stripe_low[low] = bist_data ^ ((bist_background >= 3'd1) && (bist_background <= 3'd4)
                                           && low[bist_background - 3'd1]);
        for (int high = 0; high < 4; high++)
            stripe_high[high] = (bist_background >= 3'd5) && high[bist_background - 3'd5];
        for (int i = 0; i < 64; i++)
            test_word[i] = stripe_low[i % 16] ^ stripe_high[i / 16];
    end

    // select the test port
    assign macro_ce    = bist_mode ? bist_ce : ce;
    assign macro_we    = bist_mode ? bist_we : we;
    assign macro_addr  = bist_mode ? bist_addr : addr;
    assign macro_wdata = bist_mode ? test_word : wdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // Compare the read data with the wrapper's own test word, taken ahead of the
    // write-port select, so that a fault on the select's test leg is seen and the
    // functional write data have no path into the fail flag. Where the March value
    // on the data line differs from the one expected back, every bit of the
    // comparison is inverted.
    assign difference = rdata ^ test_word;

    // Reduce the comparison in groups of 16 bits, and finish it in the next cycle.
    // The test word reaches the nine wrappers from one controller across the die,
    // so the compare takes two cycles. The drain after each background's last read
    // still covers the flag's later update.
    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            any_q[g] <= |difference[16*g +: 16];
            all_q[g] <= &difference[16*g +: 16];
        end
        invert_q <= bist_data ^ bist_expect;
        check_q  <= bist_check;
    end

    assign mismatch = invert_q ? ~&all_q : |any_q;

    // The flag has no reset so that it survives the lane reset held during a run.
    always_ff @(posedge clk) begin
        if (bist_clear)
            fail_q <= 1'b0;
        else if (check_q && mismatch)
            fail_q <= 1'b1;
    end

    assign bist_fail = fail_q;

endmodule
