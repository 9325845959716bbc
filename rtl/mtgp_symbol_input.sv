// Lane symbol input

module mtgp_symbol_input (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         sym_valid,
    output logic         sym_ready,
    input  logic [31:0]  sym_data,

    input  logic         input_open,
    input  logic         rollback,
    input  logic         tile_closed,

    output logic         head_symbol,
    output logic         head_load,
    output logic [3:0]   head_value,
    output logic [3:0]   head_size,
    output logic [6:0]   head_context,
    output logic         head_adapt,
    output logic         head_sb_last,
    output logic         head_tile_last,
    output logic         head_table,
    input  logic         take,

    output logic [6:0]   load_context,
    output logic [239:0] load_table,

    output logic         word_accepted,
    output logic         holding,
    output logic         proto_error
);

    localparam int DEPTH = 4;

    localparam logic [1:0] KIND_RESEND = 2'd1;
    localparam logic [1:0] KIND_HEADER = 2'd2;
    localparam logic [1:0] KIND_DATA   = 2'd3;

    logic [31:0] entry [DEPTH];
    logic [1:0]  write_ptr_q;
    logic [1:0]  read_ptr_q;
    logic [2:0]  count_q;
    logic [2:0]  count_next;
    logic        ready_q;
    logic        push;
    logic        coded_tile_last;
    logic        tile_hold_q;
    logic        resend_seen_q;
    logic        pop;

    logic [31:0] head;
    logic [1:0]  kind;
    logic        present;
    logic        discard_q;
    logic        load_active_q;
    logic [2:0]  load_index_q;
    logic [6:0]  load_context_q;

    logic        bad_symbol;
    logic        stray_data;
    logic        cut_load;
    logic        store_data;
    logic        error_now;
    logic [4:0]  error_q;

    // accept words
    assign push = sym_valid && ready_q;
    assign sym_ready = ready_q;
    assign word_accepted = push;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        mtgp_clock_gate u_gate (
            .clk       (clk),
            .enable    (push && write_ptr_q == 2'(i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [31:0] word_q;

        always_ff @(posedge entry_clk) begin
            word_q <= sym_data;
        end

        assign entry[i] = word_q;
    end

    // Hold input from a tile's last symbol until the tile is flushed, so that the flush never stalls a tile
    // whose first words were already taken. Words that a rollback will discard do not count.
    assign coded_tile_last = push && !sym_data[31] && sym_data[17]
                             && (!discard_q || resend_seen_q || sym_data[30]);

    always_ff @(posedge clk) begin
        if (rst || rollback) begin
            tile_hold_q   <= 1'b0;
            resend_seen_q <= 1'b0;
        end else begin
            if (coded_tile_last)
                tile_hold_q <= 1'b1;
            else if (tile_closed)
                tile_hold_q <= 1'b0;
            if (push && sym_data[31:30] == KIND_RESEND)
                resend_seen_q <= 1'b1;
        end
    end

    // Ready is a flop so that the port sees no logic from outside the lane.
    assign count_next = rollback ? 3'd0 : count_q + 3'(push) - 3'(pop);

    always_ff @(posedge clk) begin
        if (rst || rollback) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            count_q     <= '0;
            ready_q     <= 1'b0;
        end else begin
            write_ptr_q <= write_ptr_q + 2'(push);
            read_ptr_q  <= read_ptr_q + 2'(pop);
            count_q     <= count_next;
            ready_q     <= input_open && !coded_tile_last && !(tile_hold_q && !tile_closed)
                           && count_next != 3'(DEPTH);
        end
    end

    // decode the head word
    assign head    = entry[read_ptr_q];
    assign kind    = head[31:30];
    assign present = count_q != 3'd0;

    assign head_symbol = present && !discard_q && !load_active_q && !kind[1];
    assign head_load   = present && !discard_q && load_active_q && kind == KIND_DATA && load_index_q == 3'd7;

    // An alphabet of one or a value past the alphabet is coded as a binary zero.
    assign bad_symbol     = head[7:4] == 4'd0 || head[3:0] > head[7:4];
    assign head_value     = bad_symbol ? 4'd0 : head[3:0];
    assign head_size      = bad_symbol ? 4'd1 : head[7:4];
    assign head_context   = head[14:8];
    assign head_adapt     = head[15];
    assign head_sb_last   = head[16] || head[17];
    assign head_tile_last = head[17];
    assign head_table     = kind[1];

    // pop headers, data words and discarded words at once, and symbols and last data words on take
    always_comb begin
        pop = 1'b0;
        if (present) begin
            if (discard_q)
                pop = kind != KIND_RESEND;
            else if (kind == KIND_HEADER)
                pop = 1'b1;
            else if (kind == KIND_DATA)
                pop = !load_active_q || load_index_q != 3'd7 || take;
            else
                pop = take;
        end
    end

    assign stray_data = present && !discard_q && kind == KIND_DATA && !load_active_q;
    assign cut_load   = present && !discard_q && load_active_q && kind != KIND_DATA;
    assign store_data = pop && !discard_q && kind == KIND_DATA && load_active_q;

    // track the table load
    always_ff @(posedge clk) begin
        if (rst || rollback) begin
            load_active_q <= 1'b0;
            load_index_q  <= '0;
        end else if (present && !discard_q && kind == KIND_HEADER) begin
            load_active_q <= 1'b1;
            load_index_q  <= '0;
        end else if (cut_load) begin
            load_active_q <= 1'b0;
        end else if (store_data) begin
            load_active_q <= load_index_q != 3'd7;
            load_index_q  <= load_index_q + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (present && !discard_q && kind == KIND_HEADER)
            load_context_q <= head[6:0];
    end

    for (genvar i = 0; i < 8; i++) begin : g_load_word
        logic word_clk;

        mtgp_clock_gate u_gate (
            .clk       (clk),
            .enable    (store_data && load_index_q == 3'(i)),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        logic [29:0] slots_q;

        always_ff @(posedge word_clk) begin
            slots_q <= head[29:0];
        end

        assign load_table[30*i +: 30] = slots_q;
    end

    assign load_context = load_context_q;

    // discard after a rollback up to the next resend word
    always_ff @(posedge clk) begin
        if (rst)
            discard_q <= 1'b0;
        else if (rollback)
            discard_q <= 1'b1;
        else if (present && kind == KIND_RESEND)
            discard_q <= 1'b0;
    end

    // Only one error can arise per cycle, since a symbol is presented only once a cut load is cleared.
    assign error_now = (present && !discard_q && kind == KIND_HEADER && load_active_q)
                       || stray_data || cut_load || (take && head_symbol && bad_symbol);

    // Hold each error for the five cycles from a symbol's issue to its superblock decision in
    // mtgp_superblock_control. A rollback in that time discards the word, so its error is dropped.
    always_ff @(posedge clk) begin
        if (rst || rollback)
            error_q <= '0;
        else
            error_q <= {error_q[3:0], error_now};
    end

    assign proto_error = error_q[4];

    // Report a held error as input still held, so that a BIST start cannot reset it away uncounted.
    assign holding = present || load_active_q || error_q != '0;

endmodule
