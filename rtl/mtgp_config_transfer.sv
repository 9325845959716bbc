// Configuration and status transfer

module mtgp_config_transfer #(
    parameter int LANES = 3
) (
    // ring domain
    input  logic                 ring_clk,
    input  logic                 ring_rst,
    input  logic [15:0]          reg_mtu,
    input  logic [5:0]           reg_tile_layout,
    input  logic [9:0]           reg_sb_per_tile,
    input  logic [3:0]           reg_sb_reserve,
    input  logic                 reg_adapt,
    input  logic [11*LANES-1:0]  reg_tile_budget,
    input  logic                 settings_write,
    input  logic                 bist_start_write,
    input  logic                 refused_clear_write,
    output logic                 status_running,
    output logic                 status_done,
    output logic                 status_failed,
    output logic                 status_refused,
    output logic                 status_loading,
    output logic [3*LANES-1:0]   status_bist_fail,
    output logic [16*LANES-1:0]  status_retry_count,
    output logic [8*LANES-1:0]   status_lane_status,
    output logic [15:0]          status_obu_count,
    // core domain
    input  logic                 clk,
    input  logic                 core_rst,
    output logic                 settings_valid,
    output logic [11*LANES-1:0]  tile_budget,
    output logic [10:0]          frame_mtu,
    output logic [2:0]           frame_cols_log2,
    output logic [2:0]           frame_rows_log2,
    output logic [9:0]           frame_sb_per_tile,
    output logic [3:0]           frame_sb_reserve,
    output logic                 frame_adapt,
    output logic [7*LANES-1:0]   frame_lane_tiles,
    output logic                 frame_start,
    input  logic [LANES-1:0]     frame_done,
    input  logic                 frame_sent,
    input  logic [LANES-1:0]     lane_busy,
    input  logic                 packetizer_empty,
    input  logic [LANES-1:0]     retry_event,
    input  logic [LANES-1:0]     proto_error,
    input  logic                 obu_event,
    output logic                 bist_start,
    output logic                 input_hold,
    input  logic                 bist_running,
    input  logic                 bist_done,
    input  logic                 bist_failed,
    input  logic [3*LANES-1:0]   bist_fail
);

    localparam int BUNDLE = 11 + 2 + 2 + 10 + 4 + 1 + 11 * LANES + 2;
    localparam int STATUS = 4 + 3 * LANES + 16 * LANES + 8 * LANES + 16;

    typedef enum logic [2:0] {
        FRAME_LOAD,
        FRAME_START,
        FRAME_RUN,
        FRAME_WAIT,
        FRAME_BIST
    } frame_state_t;

    logic                   dirty_q;
    logic                   start_pending_q;
    logic                   clear_pending_q;
    logic                   loaded_q;
    logic                   send_req_q;
    logic                   send_ack_ring;
    logic                   loading_ring;
    logic                   valid_ring;
    logic                   send_load;
    logic [10:0]            mtu_clamped;
    logic [1:0]             cols_clamped;
    logic [1:0]             rows_clamped;
    logic [BUNDLE-1:0]      send_hold_q;
    logic                   send_req_core;
    logic                   send_ack_core_q;
    logic                   capture;
    logic                   command_start;
    logic                   command_clear;
    logic [10:0]            pending_mtu_q;
    logic [1:0]             pending_cols_q;
    logic [1:0]             pending_rows_q;
    logic [9:0]             pending_sb_per_tile_q;
    logic [3:0]             pending_sb_reserve_q;
    logic                   pending_adapt_q;
    logic                   refused_q;
    logic                   idle;
    logic                   bist_accept;
    logic                   bist_start_q;
    logic [1:0]             start_wait_q;
    logic                   decide;
    logic                   input_hold_q;
    logic                   fresh_q;
    logic                   commands_q;
    logic                   request;
    logic [2:0]             tile_bits;
    frame_state_t           frame_state_q;
    logic [15:0]            retry_count_q [LANES];
    logic [7:0]             error_count_q [LANES];
    logic [16*LANES-1:0]    retry_counts;
    logic [8*LANES-1:0]     error_counts;
    logic [15:0]            obu_count_q;
    logic                   status_ack_core;
    logic                   status_req_q;
    logic [5:0]             status_gap_q;
    logic [STATUS-1:0]      status_hold_q;
    logic                   status_req_ring;
    logic                   status_ack_ring_q;

    // clamp the frame settings
    always_comb begin
        if (reg_mtu < 16'd64)
            mtu_clamped = 11'd64;
        else if (reg_mtu > 16'd1900)
            mtu_clamped = 11'd1900;
        else
            mtu_clamped = reg_mtu[10:0];
        cols_clamped = (reg_tile_layout[2:0] > 3'd3) ? 2'd3 : reg_tile_layout[1:0];
        rows_clamped = (reg_tile_layout[5:3] > 3'd3) ? 2'd3 : reg_tile_layout[4:3];
    end

    mtgp_sync #(.WIDTH(2)) u_sync_to_ring (
        .clk (ring_clk),
        .d   ({send_ack_core_q, settings_valid}),
        .q   ({send_ack_ring, valid_ring})
    );

    assign loading_ring = ~valid_ring;

    // Load the bundle one cycle before raising the request, and only while the core has
    // dropped its acknowledge, so that the bundle never changes while the core may sample it.
    assign send_load = ~send_req_q & ~send_ack_ring & ~loaded_q &
                       (dirty_q | start_pending_q | clear_pending_q | loading_ring);

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            dirty_q         <= 1'b1;
            start_pending_q <= 1'b0;
            clear_pending_q <= 1'b0;
            loaded_q        <= 1'b0;
            send_req_q      <= 1'b0;
        end else begin
            dirty_q         <= settings_write | (dirty_q & ~send_load);
            start_pending_q <= bist_start_write | (start_pending_q & ~send_load);
            clear_pending_q <= refused_clear_write | (clear_pending_q & ~send_load);
            loaded_q        <= send_load;
            if (loaded_q)
                send_req_q <= 1'b1;
            else if (send_ack_ring)
                send_req_q <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (send_load)
            send_hold_q <= {mtu_clamped, cols_clamped, rows_clamped, reg_sb_per_tile, reg_sb_reserve,
                            reg_adapt, reg_tile_budget, start_pending_q, clear_pending_q};
    end

    // synchronize the request
    mtgp_sync #(.WIDTH(1)) u_sync_to_core (
        .clk (clk),
        .d   (send_req_q),
        .q   (send_req_core)
    );

    // take a bundle behind the synchronized request
    assign request       = send_req_core & ~send_ack_core_q;
    assign capture       = request & fresh_q;
    assign command_start = capture & commands_q & send_hold_q[1];
    assign command_clear = capture & commands_q & send_hold_q[0];

    // Acknowledge, but do not take, the first request after a core reset. Its bundle can
    // predate a write served during the reset and still arrive after the release. The ring
    // side then sends a fresh bundle, because settings_valid is low. Ignore the BIST start
    // and clear of that one too, so that no request served before the release acts after it.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            fresh_q    <= 1'b0;
            commands_q <= 1'b0;
        end else if (request) begin
            fresh_q    <= 1'b1;
            commands_q <= fresh_q;
        end
    end

    // acknowledge until the request drops
    always_ff @(posedge clk) begin
        if (core_rst)
            send_ack_core_q <= 1'b0;
        else if (request)
            send_ack_core_q <= 1'b1;
        else if (!send_req_core)
            send_ack_core_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            pending_mtu_q         <= send_hold_q[BUNDLE-1 -: 11];
            pending_cols_q        <= send_hold_q[BUNDLE-12 -: 2];
            pending_rows_q        <= send_hold_q[BUNDLE-14 -: 2];
            pending_sb_per_tile_q <= send_hold_q[BUNDLE-16 -: 10];
            pending_sb_reserve_q  <= send_hold_q[BUNDLE-26 -: 4];
            pending_adapt_q       <= send_hold_q[BUNDLE-30];
            tile_budget           <= send_hold_q[2 +: 11*LANES];
        end
    end

    // mark the settings loaded
    always_ff @(posedge clk) begin
        if (core_rst)
            settings_valid <= 1'b0;
        else if (capture)
            settings_valid <= 1'b1;
    end

    // Close every lane's input when a start arrives, and decide two cycles later, once
    // lane_busy shows every word taken before sym_ready fell. At a refusal the inputs open
    // again. Otherwise they stay closed for the cycle after the decision, and from the next
    // one bist_running holds the lanes in reset.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            start_wait_q <= 2'b00;
            input_hold_q <= 1'b0;
        end else begin
            start_wait_q <= {start_wait_q[0], command_start};
            input_hold_q <= command_start | start_wait_q[0] | bist_accept;
        end
    end

    assign decide     = start_wait_q[1];
    assign input_hold = input_hold_q;

    // decide on a BIST start
    assign idle        = ~|lane_busy & packetizer_empty & ~bist_running & ~bist_start_q;
    assign bist_accept = decide & idle;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            refused_q    <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            refused_q    <= (refused_q & ~command_clear) | (decide & ~idle);
            bist_start_q <= bist_accept;
        end
    end

    assign bist_start = bist_start_q;

    // sequence the frames
    always_ff @(posedge clk) begin
        if (core_rst) begin
            frame_state_q <= FRAME_LOAD;
            frame_start   <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            if (bist_accept) begin
                frame_state_q <= FRAME_BIST;
            end else begin
                case (frame_state_q)
                    FRAME_LOAD:
                        if (capture)
                            frame_state_q <= FRAME_START;
                    FRAME_START: begin
                        frame_start   <= 1'b1;
                        frame_state_q <= FRAME_RUN;
                    end
                    FRAME_RUN:
                        if (frame_sent)
                            frame_state_q <= FRAME_WAIT;
                    FRAME_WAIT:
                        if (&frame_done)
                            frame_state_q <= FRAME_START;
                    FRAME_BIST:
                        if (!bist_running && !bist_start_q)
                            frame_state_q <= FRAME_START;
                    default:
                        frame_state_q <= FRAME_LOAD;
                endcase
            end
        end
    end

    // apply the frame settings
    assign tile_bits = {1'b0, pending_cols_q} + {1'b0, pending_rows_q};

    always_ff @(posedge clk) begin
        if (frame_state_q == FRAME_START) begin
            frame_mtu         <= pending_mtu_q;
            frame_cols_log2   <= {1'b0, pending_cols_q};
            frame_rows_log2   <= {1'b0, pending_rows_q};
            frame_sb_per_tile <= pending_sb_per_tile_q;
            frame_sb_reserve  <= pending_sb_reserve_q;
            frame_adapt       <= pending_adapt_q;
            for (int k = 0; k < LANES; k++) begin
                for (int b = 0; b <= 6; b++) begin
                    if (tile_bits == 3'(b))
                        frame_lane_tiles[7*k +: 7] <= 7'(((1 << b) + LANES - 1 - k) / LANES);
                end
            end
        end
    end

    // count events
    for (genvar k = 0; k < LANES; k++) begin : g_count
        always_ff @(posedge clk) begin
            if (core_rst) begin
                retry_count_q[k] <= 16'd0;
                error_count_q[k] <= 8'd0;
            end else begin
                if (retry_event[k] && retry_count_q[k] != 16'hFFFF)
                    retry_count_q[k] <= retry_count_q[k] + 16'd1;
                if (proto_error[k] && error_count_q[k] != 8'hFF)
                    error_count_q[k] <= error_count_q[k] + 8'd1;
            end
        end

        assign retry_counts[16*k +: 16] = retry_count_q[k];
        assign error_counts[8*k +: 8]   = error_count_q[k];
    end

    always_ff @(posedge clk) begin
        if (core_rst)
            obu_count_q <= 16'd0;
        else if (obu_event)
            obu_count_q <= obu_count_q + 16'd1;
    end

    mtgp_sync #(.WIDTH(1)) u_sync_status_ack (
        .clk (clk),
        .d   (status_ack_ring_q),
        .q   (status_ack_core)
    );

    // A core reset can drop the request while the ring still samples the bundle, so hold
    // the bundle for 64 cycles after every handshake before loading it again.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            status_req_q <= 1'b0;
            status_gap_q <= 6'd0;
        end else if (status_req_q) begin
            if (status_ack_core)
                status_req_q <= 1'b0;
        end else if (status_ack_core) begin
            status_gap_q <= 6'd0;
        end else begin
            status_gap_q <= status_gap_q + 6'd1;
            if (status_gap_q == 6'd63)
                status_req_q <= 1'b1;
        end
    end

    // load the status bundle
    always_ff @(posedge clk) begin
        if (!status_req_q && status_gap_q == 6'd62)
            status_hold_q <= {bist_running, bist_done, bist_failed, refused_q, bist_fail,
                              retry_counts, error_counts, obu_count_q};
    end

    // copy the status into the ring domain
    mtgp_sync #(.WIDTH(1)) u_sync_status_req (
        .clk (ring_clk),
        .d   (status_req_q),
        .q   (status_req_ring)
    );

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            status_ack_ring_q  <= 1'b0;
            status_running     <= 1'b0;
            status_done        <= 1'b0;
            status_failed      <= 1'b0;
            status_refused     <= 1'b0;
            status_bist_fail   <= '0;
            status_retry_count <= '0;
            status_lane_status <= '0;
            status_obu_count   <= 16'd0;
        end else if (status_req_ring && !status_ack_ring_q) begin
            status_ack_ring_q <= 1'b1;
            {status_running, status_done, status_failed, status_refused, status_bist_fail,
             status_retry_count, status_lane_status, status_obu_count} <= status_hold_q;
        end else if (!status_req_ring) begin
            status_ack_ring_q <= 1'b0;
        end
    end

    assign status_loading = loading_ring;

endmodule
