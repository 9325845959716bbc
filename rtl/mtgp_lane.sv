// Coder lane

module mtgp_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [31:0] sym_data,
    output logic        retry_valid,
    input  logic        retry_ready,
    output logic [15:0] retry_data,

    input  logic        input_hold,
    input  logic        settings_valid,
    input  logic [10:0] tile_budget,
    input  logic [10:0] frame_mtu,
    input  logic [9:0]  frame_sb_per_tile,
    input  logic [3:0]  frame_sb_reserve,
    input  logic        frame_adapt,
    input  logic [6:0]  frame_lane_tiles,
    input  logic        frame_start,
    output logic        frame_done,

    output logic        tile_avail,
    output logic [10:0] tile_bytes,
    input  logic        tile_pop,
    output logic        open_active,
    output logic [10:0] open_committed,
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
    output logic [2:0]  bist_fail,

    output logic        lane_busy,
    output logic        retry_event,
    output logic        proto_error
);

    logic         input_open;
    logic         symbols_open;
    logic         rollback;
    logic         commit;
    logic         take;
    logic         head_symbol;
    logic         head_load;
    logic [3:0]   head_value;
    logic [3:0]   head_size;
    logic [6:0]   head_context;
    logic         head_adapt;
    logic         head_sb_last;
    logic         head_tile_last;
    logic         head_table;
    logic [6:0]   issue_context;
    logic [6:0]   load_context;
    logic [239:0] load_table;
    logic         word_accepted;
    logic         input_holding;

    logic         issue_symbol;
    logic         issue_load;
    logic         s1_valid;
    logic [6:0]   s1_context;
    logic         s2_valid;
    logic         s2_adapt;
    logic [3:0]   s2_value;
    logic [3:0]   s2_size;
    logic         s3_valid;
    logic [6:0]   s3_context;
    logic         s3_adapt;
    logic [3:0]   s3_value;
    logic [3:0]   s3_size;
    logic         s4_valid;
    logic [6:0]   s4_context;
    logic         s4_adapt;
    logic         s5_valid;

    logic [119:0] even_slots;
    logic [104:0] odd_slots;
    logic [5:0]   slot_count;
    logic [119:0] held_even;
    logic [104:0] held_odd;
    logic [5:0]   held_count;
    logic [119:0] adapted_even;
    logic [104:0] adapted_odd;
    logic [5:0]   adapted_count;

    logic [11:0]  total;
    logic [1:0]   next_bytes;
    logic [15:0]  range_state;
    logic [23:0]  low_state;
    logic [4:0]   count_state;
    logic [15:0]  restore_range;
    logic [23:0]  restore_low;
    logic [4:0]   restore_count;
    logic [11:0]  restore_total;
    logic         flush_start;
    logic         flush_stage;
    logic [1:0]   out_count;
    logic [8:0]   out_byte0;
    logic [8:0]   out_byte1;

    logic         push;
    logic         push_sb_first;
    logic         push_drop;
    logic         byte_accept_ok;
    logic         byte_flush_ok;
    logic         byte_idle;
    logic         word_valid;
    logic [7:0]   word_index;
    logic [63:0]  word_data;
    logic         tile_done;
    logic [10:0]  tile_size;
    logic [8:0]   room_words;
    logic         queue_full;
    logic         control_busy;
    logic         open_words_q;

    // close the input while the core decides on a BIST start
    assign symbols_open = input_open && !input_hold;

    // take words from mode decision
    mtgp_symbol_input u_symbol_input (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .input_open     (symbols_open),
        .rollback       (rollback),
        .tile_closed    (tile_done),
        .head_symbol    (head_symbol),
        .head_load      (head_load),
        .head_value     (head_value),
        .head_size      (head_size),
        .head_context   (head_context),
        .head_adapt     (head_adapt),
        .head_sb_last   (head_sb_last),
        .head_tile_last (head_tile_last),
        .head_table     (head_table),
        .take           (take),
        .load_context   (load_context),
        .load_table     (load_table),
        .word_accepted  (word_accepted),
        .holding        (input_holding),
        .proto_error    (proto_error)
    );

    // issue symbols and decide superblocks
    mtgp_superblock_control u_control (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .settings_valid    (settings_valid),
        .tile_budget       (tile_budget),
        .frame_mtu         (frame_mtu),
        .frame_sb_per_tile (frame_sb_per_tile),
        .frame_sb_reserve  (frame_sb_reserve),
        .frame_adapt       (frame_adapt),
        .frame_lane_tiles  (frame_lane_tiles),
        .frame_start       (frame_start),
        .frame_done        (frame_done),
        .head_symbol       (head_symbol),
        .head_load         (head_load),
        .head_value        (head_value),
        .head_size         (head_size),
        .head_context      (head_context),
        .head_adapt        (head_adapt),
        .head_sb_last      (head_sb_last),
        .head_tile_last    (head_tile_last),
        .take              (take),
        .input_open        (input_open),
        .issue_symbol      (issue_symbol),
        .issue_load        (issue_load),
        .s1_valid          (s1_valid),
        .s1_context        (s1_context),
        .s2_valid          (s2_valid),
        .s2_adapt          (s2_adapt),
        .s2_value          (s2_value),
        .s2_size           (s2_size),
        .s3_valid          (s3_valid),
        .s3_context        (s3_context),
        .s3_adapt          (s3_adapt),
        .s3_value          (s3_value),
        .s3_size           (s3_size),
        .s4_valid          (s4_valid),
        .s4_context        (s4_context),
        .s4_adapt          (s4_adapt),
        .s5_valid          (s5_valid),
        .commit            (commit),
        .rollback          (rollback),
        .total             (total),
        .next_bytes        (next_bytes),
        .s5_bytes          (out_count),
        .range_state       (range_state),
        .low_state         (low_state),
        .count_state       (count_state),
        .restore_range     (restore_range),
        .restore_low       (restore_low),
        .restore_count     (restore_count),
        .restore_total     (restore_total),
        .flush_start       (flush_start),
        .flush_stage       (flush_stage),
        .byte_accept_ok    (byte_accept_ok),
        .byte_flush_ok     (byte_flush_ok),
        .byte_idle         (byte_idle),
        .push              (push),
        .push_sb_first     (push_sb_first),
        .push_drop         (push_drop),
        .room_words        (room_words),
        .queue_full        (queue_full),
        .retry_valid       (retry_valid),
        .retry_ready       (retry_ready),
        .retry_data        (retry_data),
        .retry_event       (retry_event),
        .open_active       (open_active),
        .open_committed    (open_committed),
        .busy              (control_busy)
    );

    // Take the row's context by the head word's kind, which is known before the issue decision. It matters only
    // when a symbol or the last word of a load issues.
    assign issue_context = head_table ? load_context : head_context;

    // keep both copies of every table
    mtgp_cdf_store u_cdf_store (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .issue_symbol  (issue_symbol),
        .issue_load    (issue_load),
        .issue_table   (head_table),
        .issue_context (issue_context),
        .s1_valid      (s1_valid),
        .s1_context    (s1_context),
        .s2_valid      (s2_valid),
        .s2_adapt      (s2_adapt),
        .s3_valid      (s3_valid),
        .s3_context    (s3_context),
        .s3_adapt      (s3_adapt),
        .s4_valid      (s4_valid),
        .s4_context    (s4_context),
        .s4_adapt      (s4_adapt),
        .commit        (commit),
        .rollback      (rollback),
        .load_table    (load_table),
        .even_slots    (even_slots),
        .odd_slots     (odd_slots),
        .count         (slot_count),
        .held_even     (held_even),
        .held_odd      (held_odd),
        .held_count    (held_count),
        .adapted_even  (adapted_even),
        .adapted_odd   (adapted_odd),
        .adapted_count (adapted_count),
        .bist_mode     (bist_mode),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_background (bist_background),
        .bist_check    (bist_check),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[1:0])
    );

    // adapt the table read for each symbol
    mtgp_adapt u_adapt (
        .clk           (clk),
        .s2_valid      (s2_valid),
        .s2_adapt      (s2_adapt),
        .s2_value      (s2_value),
        .s2_size       (s2_size),
        .count         (slot_count),
        .held_even     (held_even),
        .held_odd      (held_odd),
        .held_count    (held_count),
        .adapted_even  (adapted_even),
        .adapted_odd   (adapted_odd),
        .adapted_count (adapted_count)
    );

    // code each symbol
    mtgp_range_coder u_range_coder (
        .clk           (clk),
        .rst           (rst),
        .s2_valid      (s2_valid),
        .s2_value      (s2_value),
        .s2_size       (s2_size),
        .even_slots    (even_slots),
        .odd_slots     (odd_slots),
        .s3_valid      (s3_valid),
        .s3_value      (s3_value),
        .s3_size       (s3_size),
        .s4_valid      (s4_valid),
        .s5_valid      (s5_valid),
        .flush_start   (flush_start),
        .flush_stage   (flush_stage),
        .restore       (rollback),
        .restore_range (restore_range),
        .restore_low   (restore_low),
        .restore_count (restore_count),
        .restore_total (restore_total),
        .range_state   (range_state),
        .low_state     (low_state),
        .count_state   (count_state),
        .total         (total),
        .next_bytes    (next_bytes),
        .out_count     (out_count),
        .out_byte0     (out_byte0),
        .out_byte1     (out_byte1)
    );

    // resolve carries into words
    mtgp_byte_output u_byte_output (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .push          (push),
        .push_sb_first (push_sb_first),
        .push_rollback (rollback),
        .push_tile_end (flush_stage),
        .push_count    (push_drop ? 2'd0 : out_count),
        .push_byte0    (out_byte0),
        .push_byte1    (out_byte1),
        .accept_ok     (byte_accept_ok),
        .flush_ok      (byte_flush_ok),
        .idle          (byte_idle),
        .word_valid    (word_valid),
        .word_index    (word_index),
        .word_data     (word_data),
        .tile_done     (tile_done),
        .tile_size     (tile_size)
    );

    // store tiles for the packetizer
    mtgp_tile_buffer u_tile_buffer (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .word_valid   (word_valid),
        .word_index   (word_index),
        .word_data    (word_data),
        .tile_done    (tile_done),
        .tile_size    (tile_size),
        .room_words   (room_words),
        .queue_full   (queue_full),
        .tile_avail   (tile_avail),
        .tile_bytes   (tile_bytes),
        .tile_pop     (tile_pop),
        .pkt_rd_req   (pkt_rd_req),
        .pkt_rd_addr  (pkt_rd_addr),
        .pkt_rd_gnt   (pkt_rd_gnt),
        .pkt_rd_valid (pkt_rd_valid),
        .pkt_rd_data  (pkt_rd_data),
        .bist_mode    (bist_mode),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_background (bist_background),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[2])
    );

    // A lane is busy from the first word of a tile, table loads included, until that tile has been sent. Words
    // taken since the last tile end belong to a tile that is still open; a finished tile waits in the tile
    // buffer's queue (tile_avail) until the packetizer pops it, however many tiles the queue holds. The input
    // takes no word from a tile's last symbol to its flush, so every word taken before a tile end belongs to that
    // tile or is discarded behind a rollback.
    always_ff @(posedge clk) begin
        if (rst)
            open_words_q <= 1'b0;
        else if (word_accepted)
            open_words_q <= 1'b1;
        else if (tile_done)
            open_words_q <= 1'b0;
    end

    assign lane_busy = open_words_q || input_holding || tile_avail || !byte_idle || control_busy;

endmodule
