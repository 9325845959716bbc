// Mahogany-TGP top-level testbench
`timescale 1ns/1ps

`include "mtgp_tb_coder.sv"
`include "mtgp_tb_model.sv"
`include "mtgp_tb_stream.sv"
`include "mtgp_tb_driver.sv"

module mahogany_tgp_tb;
    localparam int LANES = 3;
    localparam logic [3:0] NODE_ID = 4'h5;
    localparam int ADDR_ID = 8'h00;
    localparam int ADDR_CONTROL = 8'h01;
    localparam int ADDR_STATUS = 8'h02;
    localparam int ADDR_BIST_FAIL = 8'h03;
    localparam int ADDR_MTU = 8'h04;
    localparam int ADDR_TILE_LAYOUT = 8'h05;
    localparam int ADDR_SB_PER_TILE = 8'h06;
    localparam int ADDR_SB_RESERVE = 8'h07;
    localparam int ADDR_ADAPT = 8'h08;
    localparam int ADDR_TILE_BUDGET = 8'h10;
    localparam int ADDR_RETRY_COUNT = 8'h20;
    localparam int ADDR_LANE_STATUS = 8'h28;
    localparam int ADDR_OBU_COUNT = 8'h30;
    localparam int BIST_CYCLES_MAX = 8 * (10 * 256 + 4) + 16;

    // Clocks
    real period_ns = 1.111;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts at an odd offset so that its edges walk across the core clock.
    initial begin
        #3.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Ports
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [LANES-1:0] sym_valid = '0;
    logic [LANES-1:0] sym_ready;
    logic [32*LANES-1:0] sym_data = '0;
    logic [LANES-1:0] retry_valid;
    logic [LANES-1:0] retry_ready = '0;
    logic [16*LANES-1:0] retry_data;
    logic axis_tvalid;
    logic axis_tready = 1'b0;
    logic [63:0] axis_tdata;
    logic [7:0] axis_tkeep;
    logic axis_tlast;
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic [3:0] ring_node_id = NODE_ID;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    mahogany_tgp dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .retry_valid    (retry_valid),
        .retry_ready    (retry_ready),
        .retry_data     (retry_data),
        .axis_tvalid    (axis_tvalid),
        .axis_tready    (axis_tready),
        .axis_tdata     (axis_tdata),
        .axis_tkeep     (axis_tkeep),
        .axis_tlast     (axis_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (ring_node_id),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench state
    string test = "workload";
    int unsigned seed = 1;
    longint cycle = 0;
    longint ring_cycle = 0;
    longint max_cycles = 120000;
    mtgp_lane_model models[LANES];
    mtgp_driver drivers[LANES];
    mtgp_stream_checker stream;
    int epoch_frame = 0;
    int next_epoch_frame = 0;
    int retry_base[LANES] = '{default: 0};
    int error_base[LANES] = '{default: 0};
    int obu_base = 0;
    logic [15:0] bist_fail_expected = 16'h0000;

    // Reset domains as the bench sees them
    logic core_sync1 = 1'b0;
    logic core_sync2 = 1'b0;
    logic core_edge_reset = 1'b1;
    int core_low_edges = 0;
    logic ring_sync1 = 1'b0;
    logic ring_sync2 = 1'b0;
    logic ring_edge_reset = 1'b1;
    int ring_low_edges = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_sync1 <= 1'b0;
            core_sync2 <= 1'b0;
        end else begin
            core_sync1 <= 1'b1;
            core_sync2 <= core_sync1;
        end
    end

    always @(posedge clk) begin
        core_edge_reset <= !core_sync2;
        core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_sync1 <= 1'b0;
            ring_sync2 <= 1'b0;
        end else begin
            ring_sync1 <= 1'b1;
            ring_sync2 <= ring_sync1;
        end
    end

    always @(posedge ring_clk) begin
        ring_edge_reset <= !ring_sync2;
        ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    end

    // Golden vectors from the reference model
    logic [39:0] golden_symbols[16384];
    logic [79:0] golden_stream[4096];
    int unsigned golden_words[LANES][8192];
    int golden_count[LANES] = '{default: 0};
    int golden_position[LANES] = '{default: 0};
    logic [79:0] golden_expect[$];
    bit golden_active = 0;
    int golden_frames = 0;
    int golden_left = 0;
    int golden_words_checked = 0;

    // Port policies set by the runs
    bit core_hold = 1'b1;
    bit axis_hold = 0;
    int axis_ready_percent = 100;
    int axis_stall_percent = 0;
    int axis_stall_left = 0;
    int retry_ready_percent = 100;
    mtgp_random port_random;

    // Last cycle's handshakes
    bit [LANES-1:0] sym_taken = 0;
    bit [LANES-1:0] last_retry_valid = 0;
    bit [LANES-1:0] last_retry_ready = 0;
    logic [16*LANES-1:0] last_retry_data = 0;
    bit last_tvalid = 0;
    bit last_tready = 0;
    logic [63:0] last_tdata = 0;
    logic [7:0] last_tkeep = 0;
    bit last_tlast = 0;
    longint last_progress = 0;
    int words_ahead[LANES] = '{default: 0};
    longint ready_low_run[LANES] = '{default: 0};
    longint longest_ready_low[LANES] = '{default: 0};

    // Output checks, drive and transfers, once per core cycle
    always @(negedge clk) begin
        logic [LANES-1:0] ready_before;
        bit check_reset;
        cycle++;
        mtgp_log::cycle = cycle;
        ready_before = sym_ready;

        // Check the outputs while the core is in reset
        check_reset = core_edge_reset && (rst_n || core_low_edges >= 3);
        if (check_reset) begin
            if (sym_ready != '0)
                mtgp_log::fail($sformatf("sym_ready %b while the core is in reset", sym_ready));
            if (retry_valid != '0)
                mtgp_log::fail($sformatf("retry_valid %b while the core is in reset", retry_valid));
            if (axis_tvalid)
                mtgp_log::fail("axis_tvalid while the core is in reset");
        end

        // Check held words on the retry and output ports
        if (!core_hold) begin
            for (int k = 0; k < LANES; k++) begin
                if (last_retry_valid[k] && !last_retry_ready[k]) begin
                    if (!retry_valid[k])
                        mtgp_log::fail($sformatf("lane %0d withdrew retry word %04h", k, last_retry_data[16*k +: 16]));
                    else if (retry_data[16*k +: 16] != last_retry_data[16*k +: 16])
                        mtgp_log::fail($sformatf("lane %0d changed a held retry word from %04h to %04h", k, last_retry_data[16*k +: 16], retry_data[16*k +: 16]));
                end
                if (retry_valid[k] && sym_ready[k])
                    mtgp_log::fail($sformatf("lane %0d sym_ready is high while its retry word waits", k));
            end
            if (last_tvalid && !last_tready) begin
                if (!axis_tvalid)
                    mtgp_log::fail("axis_tvalid withdrawn before the word moved");
                else if (axis_tdata != last_tdata || axis_tkeep != last_tkeep || axis_tlast != last_tlast)
                    mtgp_log::fail($sformatf("held output word changed: %016h/%02h/%0d to %016h/%02h/%0d", last_tdata, last_tkeep, last_tlast, axis_tdata, axis_tkeep, axis_tlast));
            end
        end

        // Drive the symbol, retry and output ports
        for (int k = 0; k < LANES; k++) begin
            if (core_hold) begin
                sym_valid[k] = 1'b0;
                retry_ready[k] = 1'b0;
            end else if (golden_active) begin
                if (sym_taken[k]) begin
                    golden_position[k]++;
                    golden_left--;
                end
                sym_valid[k] = golden_position[k] < golden_count[k];
                sym_data[32*k +: 32] = sym_valid[k] ? golden_words[k][golden_position[k]] : port_random.next();
                retry_ready[k] = 1'b1;
            end else begin
                drivers[k].step(sym_taken[k]);
                sym_valid[k] = drivers[k].valid;
                sym_data[32*k +: 32] = drivers[k].valid ? drivers[k].data : port_random.next();
                retry_ready[k] = port_random.percent(retry_ready_percent);
            end
        end
        if (core_hold || axis_hold) begin
            axis_tready = 1'b0;
        end else if (axis_stall_left > 0) begin
            axis_stall_left--;
            axis_tready = 1'b0;
        end else if (axis_stall_percent > 0 && port_random.below(1000) < axis_stall_percent) begin
            axis_stall_left = port_random.between(20, 400);
            axis_tready = 1'b0;
        end else begin
            axis_tready = port_random.percent(axis_ready_percent);
        end

        // Settle, then check that ready did not follow the inputs
        #(period_ns / 4.0);
        if (sym_ready != ready_before)
            mtgp_log::fail($sformatf("sym_ready changed from %b to %b with the bench inputs alone", ready_before, sym_ready));

        // Take the transfers of the coming edge
        for (int k = 0; k < LANES; k++) begin
            sym_taken[k] = sym_valid[k] && sym_ready[k];
            if (sym_taken[k]) begin
                if (!core_sync2)
                    mtgp_log::fail($sformatf("lane %0d accepted a word while the core is in reset", k));
                models[k].accept(sym_data[32*k +: 32], cycle);
                check_frame_wait(k);
                last_progress = cycle;
            end
            if (retry_valid[k] && !core_hold) begin
                if (models[k].expected_retries.size() == 0)
                    mtgp_log::fail($sformatf("lane %0d offers retry word %04h but the model committed every superblock", k, retry_data[16*k +: 16]));
                else if (models[k].expected_retries[0] != retry_data[16*k +: 16])
                    mtgp_log::fail($sformatf("lane %0d retry word %04h, expected %04h", k, retry_data[16*k +: 16], models[k].expected_retries[0]));
                if (retry_ready[k]) begin
                    if (models[k].expected_retries.size() > 0)
                        void'(models[k].expected_retries.pop_front());
                    drivers[k].take_retry(retry_data[16*k +: 16]);
                    last_progress = cycle;
                end
            end
            if (sym_ready[k]) begin
                ready_low_run[k] = 0;
            end else begin
                ready_low_run[k]++;
                if (ready_low_run[k] > longest_ready_low[k])
                    longest_ready_low[k] = ready_low_run[k];
            end
        end
        if (axis_tvalid && axis_tready && !core_hold) begin
            if (golden_expect.size() > 0) begin
                if ({7'd0, axis_tlast, axis_tkeep, axis_tdata} != golden_expect[0])
                    mtgp_log::fail($sformatf("output word %0d is %0d/%02h/%016h, the reference model's golden stream has %0d/%02h/%016h",
                        golden_words_checked, axis_tlast, axis_tkeep, axis_tdata, golden_expect[0][72], golden_expect[0][71:64], golden_expect[0][63:0]));
                void'(golden_expect.pop_front());
                golden_words_checked++;
            end
            stream.take(axis_tdata, axis_tkeep, axis_tlast);
            last_progress = cycle;
        end
        last_retry_valid = retry_valid;
        last_retry_ready = retry_ready;
        last_retry_data = retry_data;
        last_tvalid = axis_tvalid;
        last_tready = axis_tready;
        last_tdata = axis_tdata;
        last_tkeep = axis_tkeep;
        last_tlast = axis_tlast;
        if (core_hold)
            sym_taken = '0;

        if (mtgp_log::errors >= mtgp_log::error_limit) begin
            $display("bench: stopping after %0d errors", mtgp_log::errors);
            dump_state();
            finish_run();
        end
        if (cycle >= max_cycles) begin
            mtgp_log::fail($sformatf("watchdog: run did not finish in %0d cycles", max_cycles));
            finish_run();
        end
    end

    // Ring node as the specification describes it
    typedef struct {
        bit valid;
        logic [15:0] data;
        int tag;
    } ring_word_t;

    ring_word_t ring_tx[$];
    ring_word_t ring_driven;
    logic [15:0] regs[256] = '{default: 0};
    logic [15:0] ring_reply[int];
    int ring_next_tag = 0;
    bit node_expect_data = 0;
    bit node_drop_data = 0;
    logic [15:0] node_header = 0;
    bit node_served = 0;

    function automatic bit reg_is_core_copy(int address);
        if (address == ADDR_STATUS || address == ADDR_BIST_FAIL || address == ADDR_OBU_COUNT)
            return 1;
        if (address >= ADDR_RETRY_COUNT && address < ADDR_RETRY_COUNT + LANES)
            return 1;
        if (address >= ADDR_LANE_STATUS && address < ADDR_LANE_STATUS + LANES)
            return 1;
        return 0;
    endfunction

    function automatic bit reg_is_rw(int address);
        if (address >= ADDR_MTU && address <= ADDR_ADAPT)
            return 1;
        return address >= ADDR_TILE_BUDGET && address < ADDR_TILE_BUDGET + LANES;
    endfunction

    function automatic logic [15:0] reg_mask(int address);
        case (address)
            ADDR_MTU: return 16'hFFFF;
            ADDR_TILE_LAYOUT: return 16'h003F;
            ADDR_SB_PER_TILE: return 16'h03FF;
            ADDR_SB_RESERVE: return 16'h000F;
            ADDR_ADAPT: return 16'h0001;
            default: return 16'h07FF;
        endcase
    endfunction

    function automatic logic [15:0] reg_expected(int address);
        if (address == ADDR_ID)
            return 16'h4D30 + LANES;
        if (reg_is_rw(address))
            return regs[address];
        return 16'h0000;
    endfunction

    function automatic void reg_defaults();
        for (int a = 0; a < 256; a++)
            regs[a] = 16'h0000;
        regs[ADDR_MTU] = 16'd1200;
        regs[ADDR_TILE_LAYOUT] = 16'h0009;
        regs[ADDR_SB_PER_TILE] = 16'd64;
        regs[ADDR_SB_RESERVE] = 16'd4;
        regs[ADDR_ADAPT] = 16'd1;
        for (int k = 0; k < LANES; k++)
            regs[ADDR_TILE_BUDGET + k] = 16'd1200;
    endfunction

    always @(negedge ring_rst_n) begin
        reg_defaults();
        node_expect_data = 0;
        node_drop_data = 0;
    end

    always @(negedge ring_clk) begin
        bit expect_valid;
        bit known;
        logic [15:0] expect_data;
        ring_cycle++;
        if (!ring_edge_reset && ring_rst_n) begin
            expect_valid = ring_driven.valid;
            known = 1;
            expect_data = ring_driven.data;
            if (!ring_driven.valid) begin
                node_expect_data = 0;
            end else if (node_drop_data) begin
                expect_valid = 0;
            end else if (!node_expect_data) begin
                node_header = ring_driven.data;
                node_expect_data = 1;
                node_served = ring_driven.data[11:8] == NODE_ID && !ring_driven.data[15];
                if (node_served)
                    expect_data[15] = 1'b1;
            end else begin
                node_expect_data = 0;
                if (node_served) begin
                    if (node_header[12]) begin
                        if (reg_is_rw(node_header[7:0]))
                            regs[node_header[7:0]] = ring_driven.data & reg_mask(node_header[7:0]);
                    end else begin
                        known = !reg_is_core_copy(node_header[7:0]);
                        expect_data = reg_expected(node_header[7:0]);
                    end
                end
                if (ring_driven.tag >= 0)
                    ring_reply[ring_driven.tag] = ring_out_data;
            end
            if (ring_out_valid != expect_valid)
                mtgp_log::fail($sformatf("ring cycle %0d: ring_out_valid %0d, expected %0d", ring_cycle, ring_out_valid, expect_valid));
            else if (expect_valid && known && ring_out_data != expect_data)
                mtgp_log::fail($sformatf("ring cycle %0d: ring_out_data %04h, expected %04h", ring_cycle, ring_out_data, expect_data));
            node_drop_data = 0;
        end else begin
            // Frame the words that arrive in reset, since the data word after a header
            // that arrived in reset is dropped too
            node_drop_data = ring_driven.valid && !node_drop_data;
            node_expect_data = 0;
            if ((ring_rst_n || ring_low_edges >= 3) && ring_out_valid)
                mtgp_log::fail($sformatf("ring cycle %0d: ring_out_valid while the ring domain is in reset", ring_cycle));
        end

        // Drive the next ring word, with junk data while idle
        if (ring_tx.size() > 0) begin
            ring_driven = ring_tx.pop_front();
        end else begin
            ring_driven.valid = 0;
            ring_driven.data = port_random.next();
            ring_driven.tag = -1;
        end
        ring_in_valid = ring_driven.valid;
        ring_in_data = ring_driven.data;
    end

    `include "mtgp_tb_runs.sv"
endmodule
