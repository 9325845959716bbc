// Circular tile buffer and finished-tile queue

module mtgp_tile_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        word_valid,
    input  logic [7:0]  word_index,
    input  logic [63:0] word_data,
    input  logic        tile_done,
    input  logic [10:0] tile_size,

    output logic [8:0]  room_words,
    output logic        queue_full,

    output logic        tile_avail,
    output logic [10:0] tile_bytes,
    input  logic        tile_pop,

    input  logic        pkt_rd_req,
    input  logic [7:0]  pkt_rd_addr,
    output logic        pkt_rd_gnt,
    output logic        pkt_rd_valid,
    output logic [63:0] pkt_rd_data,

    input  logic        bist_mode,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,
    input  logic [2:0]  bist_background,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        write_q;
    logic [7:0]  write_addr_q;
    logic [63:0] write_data_q;
    logic        write_clk;

    logic [8:0]  tile_start_q;
    logic [8:0]  free_q;
    logic [8:0]  used;

    logic [10:0] size_q [4];
    logic [1:0]  queue_write_q;
    logic [1:0]  queue_read_q;
    logic [2:0]  queue_count_q;

    logic        read_q;
    logic        data_valid_q;
    logic [63:0] data_q;
    logic        data_clk;

    logic        pop;
    logic        macro_ce;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [63:0] macro_rdata;

    // register each word for a write in the next cycle
    always_ff @(posedge clk) begin
        if (rst)
            write_q <= 1'b0;
        else
            write_q <= word_valid;
    end

    mtgp_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_addr_q <= tile_start_q[7:0] + word_index;
        write_data_q <= word_data;
    end

    // Writes own the port in their cycle, so a grant depends only on the write flop.
    assign pkt_rd_gnt = pkt_rd_req && !write_q;

    assign macro_ce   = write_q || pkt_rd_gnt;
    assign macro_we   = write_q;
    assign macro_addr = write_q ? write_addr_q : pkt_rd_addr;

    mtgp_sram_256x64 tile_buf (
        .clk         (clk),
        .ce          (macro_ce),
        .we          (macro_we),
        .addr        (macro_addr),
        .wdata       (write_data_q),
        .rdata       (macro_rdata),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_background (bist_background),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    // return read data two cycles after the grant
    always_ff @(posedge clk) begin
        if (rst) begin
            read_q       <= 1'b0;
            data_valid_q <= 1'b0;
        end else begin
            read_q       <= pkt_rd_gnt;
            data_valid_q <= read_q;
        end
    end

    mtgp_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (read_q),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_q <= macro_rdata;
    end

    assign pkt_rd_valid = data_valid_q;
    assign pkt_rd_data  = data_q;

    // advance the tile start past each finished tile and free popped tiles
    always_ff @(posedge clk) begin
        if (rst) begin
            tile_start_q <= '0;
            free_q       <= '0;
        end else begin
            if (tile_done)
                tile_start_q <= tile_start_q + 9'((tile_size + 11'd7) >> 3);
            if (pop)
                free_q <= free_q + 9'((tile_bytes + 11'd7) >> 3);
        end
    end

    assign used       = tile_start_q - free_q;
    assign room_words = 9'd256 - used;

    // queue finished tile sizes for the packetizer
    assign pop = tile_pop && tile_avail;

    always_ff @(posedge clk) begin
        if (tile_done)
            size_q[queue_write_q] <= tile_size;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write_q <= '0;
            queue_read_q  <= '0;
            queue_count_q <= '0;
        end else begin
            queue_write_q <= queue_write_q + 2'(tile_done);
            queue_read_q  <= queue_read_q + 2'(pop);
            queue_count_q <= queue_count_q + 3'(tile_done) - 3'(pop);
        end
    end

    assign tile_avail = queue_count_q != 3'd0;
    assign tile_bytes = size_q[queue_read_q];
    assign queue_full = queue_count_q == 3'd4;

endmodule
