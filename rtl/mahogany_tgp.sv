// Mahogany-TGP top level

module mahogany_tgp #(
    parameter int LANES = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic [LANES-1:0]    sym_valid,
    output logic [LANES-1:0]    sym_ready,
    input  logic [32*LANES-1:0] sym_data,
    output logic [LANES-1:0]    retry_valid,
    input  logic [LANES-1:0]    retry_ready,
    output logic [16*LANES-1:0] retry_data,
    output logic                axis_tvalid,
    input  logic                axis_tready,
    output logic [63:0]         axis_tdata,
    output logic [7:0]          axis_tkeep,
    output logic                axis_tlast,
    input  logic                ring_in_valid,
    input  logic [15:0]         ring_in_data,
    output logic                ring_out_valid,
    output logic [15:0]         ring_out_data,
    input  logic [3:0]          ring_node_id,
    input  logic                test_mode,
    input  logic                scan_en,
    input  logic [7:0]          scan_in,
    output logic [7:0]          scan_out
);

    // resets
    logic                core_rst;
    logic                ring_rst;
    logic                unit_rst;

    // ring registers and status
    logic [15:0]         reg_mtu;
    logic [5:0]          reg_tile_layout;
    logic [9:0]          reg_sb_per_tile;
    logic [3:0]          reg_sb_reserve;
    logic                reg_adapt;
    logic [11*LANES-1:0] reg_tile_budget;
    logic                settings_write;
    logic                bist_start_write;
    logic                refused_clear_write;
    logic                status_running;
    logic                status_done;
    logic                status_failed;
    logic                status_refused;
    logic                status_loading;
    logic [3*LANES-1:0]  status_bist_fail;
    logic [16*LANES-1:0] status_retry_count;
    logic [8*LANES-1:0]  status_lane_status;
    logic [15:0]         status_obu_count;

    // core settings
    logic                settings_valid;
    logic [11*LANES-1:0] tile_budget;
    logic [10:0]         frame_mtu;
    logic [2:0]          frame_cols_log2;
    logic [2:0]          frame_rows_log2;
    logic [9:0]          frame_sb_per_tile;
    logic [3:0]          frame_sb_reserve;
    logic                frame_adapt;
    logic [7*LANES-1:0]  frame_lane_tiles;
    logic                frame_start;
    logic [LANES-1:0]    frame_done;
    logic                frame_sent;

    // lane to packetizer
    logic [LANES-1:0]    tile_avail;
    logic [11*LANES-1:0] tile_bytes;
    logic [LANES-1:0]    tile_pop;
    logic [LANES-1:0]    open_active;
    logic [11*LANES-1:0] open_committed;
    logic [LANES-1:0]    pkt_rd_req;
    logic [8*LANES-1:0]  pkt_rd_addr;
    logic [LANES-1:0]    pkt_rd_gnt;
    logic [LANES-1:0]    pkt_rd_valid;
    logic [64*LANES-1:0] pkt_rd_data;
    logic                obu_event;
    logic                packetizer_empty;

    // status events
    logic [LANES-1:0]    lane_busy;
    logic [LANES-1:0]    retry_event;
    logic [LANES-1:0]    proto_error;

    // memory BIST
    logic                bist_start;
    logic                input_hold;
    logic                bist_running;
    logic                bist_done;
    logic                bist_failed;
    logic [3*LANES-1:0]  bist_result;
    logic [3*LANES-1:0]  bist_fail;
    logic                bist_mode;
    logic                bist_ce;
    logic                bist_we;
    logic [7:0]          bist_addr;
    logic                bist_data;
    logic [2:0]          bist_background;
    logic                bist_check;
    logic                bist_expect;
    logic                bist_clear;

    // synchronize the resets
    mtgp_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    mtgp_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // Hold the lanes and the packetizer in reset while BIST owns the macros.
    assign unit_rst = core_rst | bist_running;

    mtgp_ring_node #(.LANES(LANES)) u_ring_node (
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .node_id             (ring_node_id),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .reg_mtu             (reg_mtu),
        .reg_tile_layout     (reg_tile_layout),
        .reg_sb_per_tile     (reg_sb_per_tile),
        .reg_sb_reserve      (reg_sb_reserve),
        .reg_adapt           (reg_adapt),
        .reg_tile_budget     (reg_tile_budget),
        .settings_write      (settings_write),
        .bist_start_write    (bist_start_write),
        .refused_clear_write (refused_clear_write),
        .status_running      (status_running),
        .status_done         (status_done),
        .status_failed       (status_failed),
        .status_refused      (status_refused),
        .status_loading      (status_loading),
        .status_bist_fail    (status_bist_fail),
        .status_retry_count  (status_retry_count),
        .status_lane_status  (status_lane_status),
        .status_obu_count    (status_obu_count)
    );

    mtgp_config_transfer #(.LANES(LANES)) u_config (
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .reg_mtu             (reg_mtu),
        .reg_tile_layout     (reg_tile_layout),
        .reg_sb_per_tile     (reg_sb_per_tile),
        .reg_sb_reserve      (reg_sb_reserve),
        .reg_adapt           (reg_adapt),
        .reg_tile_budget     (reg_tile_budget),
        .settings_write      (settings_write),
        .bist_start_write    (bist_start_write),
        .refused_clear_write (refused_clear_write),
        .status_running      (status_running),
        .status_done         (status_done),
        .status_failed       (status_failed),
        .status_refused      (status_refused),
        .status_loading      (status_loading),
        .status_bist_fail    (status_bist_fail),
        .status_retry_count  (status_retry_count),
        .status_lane_status  (status_lane_status),
        .status_obu_count    (status_obu_count),
        .clk                 (clk),
        .core_rst            (core_rst),
        .settings_valid      (settings_valid),
        .tile_budget         (tile_budget),
        .frame_mtu           (frame_mtu),
        .frame_cols_log2     (frame_cols_log2),
        .frame_rows_log2     (frame_rows_log2),
        .frame_sb_per_tile   (frame_sb_per_tile),
        .frame_sb_reserve    (frame_sb_reserve),
        .frame_adapt         (frame_adapt),
        .frame_lane_tiles    (frame_lane_tiles),
        .frame_start         (frame_start),
        .frame_done          (frame_done),
        .frame_sent          (frame_sent),
        .lane_busy           (lane_busy),
        .packetizer_empty    (packetizer_empty),
        .retry_event         (retry_event),
        .proto_error         (proto_error),
        .obu_event           (obu_event),
        .bist_start          (bist_start),
        .input_hold          (input_hold),
        .bist_running        (bist_running),
        .bist_done           (bist_done),
        .bist_failed         (bist_failed),
        .bist_fail           (bist_result)
    );

    mtgp_bist #(.MACROS(3 * LANES)) u_bist (
        .clk         (clk),
        .rst         (core_rst),
        .start       (bist_start),
        .running     (bist_running),
        .done        (bist_done),
        .failed      (bist_failed),
        .fail_result (bist_result),
        .bist_mode   (bist_mode),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_background (bist_background),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .macro_fail  (bist_fail)
    );

    // coder lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        mtgp_lane u_lane (
            .clk               (clk),
            .rst               (unit_rst),
            .scan_en           (scan_en),
            .sym_valid         (sym_valid[k]),
            .sym_ready         (sym_ready[k]),
            .sym_data          (sym_data[32*k +: 32]),
            .retry_valid       (retry_valid[k]),
            .retry_ready       (retry_ready[k]),
            .retry_data        (retry_data[16*k +: 16]),
            .input_hold        (input_hold),
            .settings_valid    (settings_valid),
            .tile_budget       (tile_budget[11*k +: 11]),
            .frame_mtu         (frame_mtu),
            .frame_sb_per_tile (frame_sb_per_tile),
            .frame_sb_reserve  (frame_sb_reserve),
            .frame_adapt       (frame_adapt),
            .frame_lane_tiles  (frame_lane_tiles[7*k +: 7]),
            .frame_start       (frame_start),
            .frame_done        (frame_done[k]),
            .tile_avail        (tile_avail[k]),
            .tile_bytes        (tile_bytes[11*k +: 11]),
            .tile_pop          (tile_pop[k]),
            .open_active       (open_active[k]),
            .open_committed    (open_committed[11*k +: 11]),
            .pkt_rd_req        (pkt_rd_req[k]),
            .pkt_rd_addr       (pkt_rd_addr[8*k +: 8]),
            .pkt_rd_gnt        (pkt_rd_gnt[k]),
            .pkt_rd_valid      (pkt_rd_valid[k]),
            .pkt_rd_data       (pkt_rd_data[64*k +: 64]),
            .bist_mode         (bist_mode),
            .bist_ce           (bist_ce),
            .bist_we           (bist_we),
            .bist_addr         (bist_addr),
            .bist_data         (bist_data),
            .bist_background   (bist_background),
            .bist_check        (bist_check),
            .bist_expect       (bist_expect),
            .bist_clear        (bist_clear),
            .bist_fail         (bist_fail[3*k +: 3]),
            .lane_busy         (lane_busy[k]),
            .retry_event       (retry_event[k]),
            .proto_error       (proto_error[k])
        );
    end

    mtgp_packetizer #(.LANES(LANES)) u_packetizer (
        .clk             (clk),
        .rst             (unit_rst),
        .frame_mtu       (frame_mtu),
        .frame_cols_log2 (frame_cols_log2),
        .frame_rows_log2 (frame_rows_log2),
        .frame_start     (frame_start),
        .frame_sent      (frame_sent),
        .tile_avail      (tile_avail),
        .tile_bytes      (tile_bytes),
        .tile_pop        (tile_pop),
        .open_active     (open_active),
        .open_committed  (open_committed),
        .pkt_rd_req      (pkt_rd_req),
        .pkt_rd_addr     (pkt_rd_addr),
        .pkt_rd_gnt      (pkt_rd_gnt),
        .pkt_rd_valid    (pkt_rd_valid),
        .pkt_rd_data     (pkt_rd_data),
        .obu_event       (obu_event),
        .empty           (packetizer_empty),
        .axis_tvalid     (axis_tvalid),
        .axis_tready     (axis_tready),
        .axis_tdata      (axis_tdata),
        .axis_tkeep      (axis_tkeep),
        .axis_tlast      (axis_tlast)
    );

    // The flow stitches the scan chains, so scan_in has no load here and scan_out is tied low.
    assign scan_out = 8'h00;

endmodule
