// CDF banks, copy select and forwarding

module mtgp_cdf_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         issue_symbol,
    input  logic         issue_load,
    input  logic         issue_table,
    input  logic [6:0]   issue_context,

    input  logic         s1_valid,
    input  logic [6:0]   s1_context,
    input  logic         s2_valid,
    input  logic         s2_adapt,
    input  logic         s3_valid,
    input  logic [6:0]   s3_context,
    input  logic         s3_adapt,
    input  logic         s4_valid,
    input  logic [6:0]   s4_context,
    input  logic         s4_adapt,

    input  logic         commit,
    input  logic         rollback,

    input  logic [239:0] load_table,

    output logic [119:0] even_slots,
    output logic [104:0] odd_slots,
    output logic [5:0]   count,
    output logic [119:0] held_even,
    output logic [104:0] held_odd,
    output logic [5:0]   held_count,
    input  logic [119:0] adapted_even,
    input  logic [104:0] adapted_odd,
    input  logic [5:0]   adapted_count,

    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic [2:0]   bist_background,
    input  logic         bist_check,
    input  logic         bist_expect,
    input  logic         bist_clear,
    output logic [1:0]   bist_fail
);

    logic [127:0] sel_q;
    logic [127:0] dirty_q;
    logic         pending_write;
    logic         row_copy;

    logic         access_q;
    logic         load_q;
    logic [7:0]   row_q;
    logic         forward_q;

    logic         write_back;
    logic [7:0]   write_row;

    logic [119:0] adapted_even_q;
    logic [104:0] adapted_odd_q;
    logic [5:0]   adapted_count_q;
    logic         adapting_q;
    logic         adapted_clk;

    logic         even_ce;
    logic         even_we;
    logic [7:0]   even_addr;
    logic [127:0] even_wdata;
    logic [127:0] even_rdata;
    logic         odd_ce;
    logic         odd_we;
    logic [7:0]   odd_addr;
    logic [127:0] odd_wdata;
    logic [127:0] odd_rdata;

    logic [127:0] load_even;
    logic [127:0] load_odd;
    logic [127:0] back_even;
    logic [127:0] back_odd;

    // choose the row at issue
    // A same-context write-back four cycles ahead lands before this read, so it counts as dirty.
    assign pending_write = s4_valid && s4_adapt && s4_context == issue_context;
    assign row_copy      = issue_table ? sel_q[issue_context]
                                       : sel_q[issue_context] ^ (dirty_q[issue_context] || pending_write);

    always_ff @(posedge clk) begin
        if (rst) begin
            access_q <= 1'b0;
            load_q   <= 1'b0;
        end else begin
            access_q <= issue_symbol || issue_load;
            load_q   <= issue_load;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_symbol || issue_load)
            row_q <= {row_copy, issue_context};
    end

    // forward the adapted table to the same context two cycles behind
    always_ff @(posedge clk) begin
        if (rst)
            forward_q <= 1'b0;
        else
            forward_q <= s1_valid && s3_valid && s3_adapt && s1_context == s3_context;
    end

    // write back into the working row, reading sel in the write cycle
    assign write_back = s4_valid && s4_adapt;
    assign write_row  = {~sel_q[s4_context], s4_context};

    // update copy select and dirty bits
    always_ff @(posedge clk) begin
        if (rst) begin
            sel_q   <= '0;
            dirty_q <= '0;
        end else if (commit) begin
            sel_q   <= sel_q ^ dirty_q;
            dirty_q <= '0;
        end else if (rollback) begin
            dirty_q <= '0;
        end else begin
            for (int i = 0; i < 128; i++) begin
                if (write_back && s4_context == 7'(i))
                    dirty_q[i] <= 1'b1;
                else if (issue_load && issue_context == 7'(i))
                    dirty_q[i] <= 1'b0;
            end
        end
    end

    // hold the table read for an adapting symbol, then its update, for write-back and forwarding
    // The update runs in the cycle after the read, from this register, because the macro's clock-to-output leaves
    // too little of the read cycle for the adders. The symbol two cycles behind still finds the update here.
    always_ff @(posedge clk) begin
        if (rst)
            adapting_q <= 1'b0;
        else
            adapting_q <= s2_valid && s2_adapt;
    end

    mtgp_clock_gate u_adapted_gate (
        .clk       (clk),
        .enable    ((s2_valid && s2_adapt) || adapting_q),
        .scan_en   (scan_en),
        .gated_clk (adapted_clk)
    );

    always_ff @(posedge adapted_clk) begin
        if (adapting_q) begin
            adapted_even_q  <= adapted_even;
            adapted_odd_q   <= adapted_odd;
            adapted_count_q <= adapted_count;
        end else begin
            adapted_even_q  <= even_slots;
            adapted_odd_q   <= odd_slots;
            adapted_count_q <= count;
        end
    end

    assign held_even  = adapted_even_q;
    assign held_odd   = adapted_odd_q;
    assign held_count = adapted_count_q;

    // pack 16-bit slots with the count in odd slot 7
    for (genvar j = 0; j < 8; j++) begin : g_pack
        assign load_even[16*j +: 16] = {1'b0, load_table[30*j +: 15]};
        assign back_even[16*j +: 16] = {1'b0, adapted_even_q[15*j +: 15]};
        if (j < 7) begin : g_odd
            assign load_odd[16*j +: 16] = {1'b0, load_table[30*j + 15 +: 15]};
            assign back_odd[16*j +: 16] = {1'b0, adapted_odd_q[15*j +: 15]};
        end else begin : g_count
            assign load_odd[16*j +: 16] = {10'd0, load_table[30*j + 15 +: 6]};
            assign back_odd[16*j +: 16] = {10'd0, adapted_count_q};
        end
    end

    // drive both banks, reading or loading one cycle after issue and writing back four cycles after it
    assign even_ce    = access_q || write_back;
    assign even_we    = load_q || write_back;
    assign even_addr  = write_back ? write_row : row_q;
    assign even_wdata = write_back ? back_even : load_even;
    assign odd_ce     = even_ce;
    assign odd_we     = even_we;
    assign odd_addr   = even_addr;
    assign odd_wdata  = write_back ? back_odd : load_odd;

    mtgp_sram_256x128 cdf_even (
        .clk         (clk),
        .ce          (even_ce),
        .we          (even_we),
        .addr        (even_addr),
        .wdata       (even_wdata),
        .rdata       (even_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_background (bist_background),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[0])
    );

    mtgp_sram_256x128 cdf_odd (
        .clk         (clk),
        .ce          (odd_ce),
        .we          (odd_we),
        .addr        (odd_addr),
        .wdata       (odd_wdata),
        .rdata       (odd_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_background (bist_background),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[1])
    );

    // select the newest table, each bank on its own side
    for (genvar j = 0; j < 8; j++) begin : g_unpack
        assign even_slots[15*j +: 15] = forward_q ? adapted_even_q[15*j +: 15] : even_rdata[16*j +: 15];
        if (j < 7) begin : g_odd
            assign odd_slots[15*j +: 15] = forward_q ? adapted_odd_q[15*j +: 15] : odd_rdata[16*j +: 15];
        end
    end

    assign count = forward_q ? adapted_count_q : odd_rdata[117:112];

endmodule
