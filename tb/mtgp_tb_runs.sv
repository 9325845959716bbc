// Testbench runs, included in the top-level bench module

task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
endtask

task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
endtask

bit ring_background_stop;

// Ring access
function automatic logic [15:0] ring_header(bit write, int address, logic [3:0] node, bit answered);
    return {answered, 2'b00, write, node, 8'(address)};
endfunction

function automatic void ring_push(bit valid, logic [15:0] data, int tag);
    ring_word_t word;
    word.valid = valid;
    word.data = data;
    word.tag = tag;
    ring_tx.push_back(word);
endfunction

task automatic ring_frame(logic [15:0] header, logic [15:0] data, output logic [15:0] reply);
    int tag = 0;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_push(1, header, -1);
    ring_push(1, data, tag);
    for (int i = 0; i < 2000 && !ring_reply.exists(tag); i++)
        @(negedge ring_clk);
    if (!ring_reply.exists(tag)) begin
        mtgp_log::fail($sformatf("ring frame %04h %04h never came back", header, data));
        reply = 16'h0000;
    end else begin
        reply = ring_reply[tag];
        ring_reply.delete(tag);
    end
endtask

task automatic reg_write(int address, int value);
    logic [15:0] reply = 0;
    ring_frame(ring_header(1, address, NODE_ID, 0), 16'(value), reply);
endtask

task automatic reg_read(int address, output logic [15:0] value);
    ring_frame(ring_header(0, address, NODE_ID, 0), 16'(port_random.next()), value);
endtask

task automatic reg_expect(int address, logic [15:0] mask, logic [15:0] expected, string what);
    logic [15:0] value = 0;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
        mtgp_log::fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, value, expected, mask));
endtask

// Settings written as one step
task automatic write_frame_regs(int mtu, int cols, int rows, int per_tile, int reserve, bit adapt);
    reg_write(ADDR_MTU, mtu);
    reg_write(ADDR_TILE_LAYOUT, (rows << 3) | cols);
    reg_write(ADDR_SB_PER_TILE, per_tile);
    reg_write(ADDR_SB_RESERVE, reserve);
    reg_write(ADDR_ADAPT, adapt);
endtask

task automatic write_budgets(int budget0, int budget1, int budget2);
    reg_write(ADDR_TILE_BUDGET + 0, budget0);
    reg_write(ADDR_TILE_BUDGET + 1, budget1);
    reg_write(ADDR_TILE_BUDGET + 2, budget2);
endtask

function automatic mtgp_frame_cfg_t cfg_from_regs();
    mtgp_frame_cfg_t cfg;
    cfg.mtu = regs[ADDR_MTU];
    cfg.cols_log2 = regs[ADDR_TILE_LAYOUT][2:0] > 3 ? 3 : regs[ADDR_TILE_LAYOUT][2:0];
    cfg.rows_log2 = regs[ADDR_TILE_LAYOUT][5:3] > 3 ? 3 : regs[ADDR_TILE_LAYOUT][5:3];
    cfg.sb_per_tile = regs[ADDR_SB_PER_TILE];
    cfg.sb_reserve = regs[ADDR_SB_RESERVE];
    cfg.adapt = regs[ADDR_ADAPT][0];
    for (int k = 0; k < 8; k++)
        cfg.budget[k] = (k < LANES) ? int'(regs[ADDR_TILE_BUDGET + k]) : 0;
    return cfg;
endfunction

// Read the reference model's vectors and write their settings
task automatic golden_setup();
    int writes = 0;
    bit ended = 0;
    for (int i = 0; i < 16384; i++)
        golden_symbols[i] = {8'hFF, 32'd0};
    for (int i = 0; i < 4096; i++)
        golden_stream[i] = {8'h80, 72'd0};
    $readmemh("tests/cases/golden_symbols.hex", golden_symbols);
    $readmemh("tests/cases/golden_stream.hex", golden_stream);
    for (int i = 0; i < 16384 && !ended; i++) begin
        case (golden_symbols[i][39:32])
            8'h80: begin
                reg_write(golden_symbols[i][23:16], golden_symbols[i][15:0]);
                writes++;
            end
            8'h81: golden_frames = golden_symbols[i][31:0];
            8'hFF: ended = 1;
            default: begin
                if (golden_symbols[i][39:32] < LANES && golden_count[golden_symbols[i][39:32]] < 8192) begin
                    golden_words[golden_symbols[i][39:32]][golden_count[golden_symbols[i][39:32]]] = golden_symbols[i][31:0];
                    golden_count[golden_symbols[i][39:32]]++;
                    golden_left++;
                end
                else
                    mtgp_log::fail($sformatf("golden symbol entry %0d has tag %02h", i, golden_symbols[i][39:32]));
            end
        endcase
    end
    for (int i = 0; i < 4096 && golden_stream[i][79:72] != 8'h80; i++)
        golden_expect.push_back(golden_stream[i]);
    if (writes == 0 || golden_frames == 0 || golden_expect.size() == 0 || golden_count[0] == 0)
        mtgp_log::fail("golden vectors missing or empty in tests/cases");
    mtgp_log::note($sformatf("golden vectors: %0d frames, %0d + %0d + %0d words, %0d output words",
        golden_frames, golden_count[0], golden_count[1], golden_count[2], golden_expect.size()));
endtask

// Profiles of mode decision's traffic
function automatic mtgp_profile_t profile_base();
    mtgp_profile_t p;
    p.contexts = 6;
    p.ctx_base = 0;
    p.ctx_span = 127;
    p.pattern = MTGP_PATTERN_RANDOM;
    p.sb_min = 4;
    p.sb_max = 24;
    p.first_sb_symbols = 0;
    p.big_sb_percent = 0;
    p.big_sb_symbols = 0;
    p.value_mode = MTGP_VALUE_UNIFORM;
    p.adapt_percent = 80;
    p.reload_percent = 30;
    p.table_mode = 0;
    p.error_percent = 0;
    p.partial_load_percent = 0;
    p.stray_data_percent = 0;
    p.lone_tile_last_percent = 0;
    p.kind1_percent = 0;
    p.burst_symbols = 0;
    return p;
endfunction

function automatic void set_profile(int frame, mtgp_profile_t p);
    for (int k = 0; k < LANES; k++)
        drivers[k].profiles[frame] = p;
endfunction

// Hold only the lane that owns the frame's last tile, so that the frame cannot end
// while every earlier tile can still be sent
function automatic void gate_frame(int frame);
    mtgp_frame_cfg_t cfg = mtgp_config::get(frame);
    int last_lane = (mtgp_config::num_tiles(cfg) - 1) % LANES;
    mtgp_driver::frame_gate = frame;
    for (int k = 0; k < LANES; k++)
        drivers[k].last_word_gate = (k == last_lane) ? frame : 1 << 30;
endfunction

// Start a new core epoch: frame numbers move on and every model starts empty
function automatic void begin_epoch();
    epoch_frame = next_epoch_frame;
    next_epoch_frame = epoch_frame + 100;
    mtgp_config::frames[epoch_frame] = cfg_from_regs();
    for (int k = 0; k < LANES; k++) begin
        models[k].reset(epoch_frame);
        drivers[k].reset(epoch_frame);
    end
    stream.reset(epoch_frame);
    gate_frame(epoch_frame);
endfunction

// Bring up the ring, program it, and release the core
task automatic ring_up();
    wait_ring_cycles(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    reg_expect(ADDR_ID, 16'hFFFF, 16'h4D30 + LANES, "identity");
endtask

task automatic core_up();
    logic [15:0] status = 0;
    wait_ring_cycles(70);
    reg_read(ADDR_STATUS, status);
    if (!status[4])
        mtgp_log::fail($sformatf("STATUS %04h during core reset does not show bit 4", status));
    begin_epoch();
    @(negedge clk);
    rst_n = 1'b1;
    core_hold = 1'b0;
    last_progress = cycle;
    mtgp_log::note("core reset released");
endtask

// Wait until every tile of the previous frame has started, with its last word held back.
// Holding every lane keeps all of the frame's OBUs back, which only small tiles allow.
task automatic settle_frame(int frame, bit hold_all = 0);
    mtgp_frame_cfg_t previous = mtgp_config::get(frame - 1);
    int last_lane = (mtgp_config::num_tiles(previous) - 1) % LANES;
    int short_tiles = 0;
    gate_frame(frame - 1);
    if (hold_all)
        for (int k = 0; k < LANES; k++)
            drivers[k].last_word_gate = frame - 1;
    for (int k = 0; k < LANES; k++) begin
        int tiles = mtgp_config::lane_tiles(previous, k);
        if (tiles == 0)
            continue;
        if (models[k].frame > frame - 1 && k == last_lane)
            mtgp_log::fail($sformatf("bench: lane %0d left frame %0d before its settings step", k, frame - 1));
        if (k == last_lane || hold_all) begin
            // The gate flag of the frame before stays up until the driver steps again
            while (!(drivers[k].at_gate && drivers[k].gated_frame == frame - 1)) begin
                @(negedge clk);
                check_stall();
            end
            if (models[k].tile_symbols < 5)
                short_tiles++;
        end else begin
            while (models[k].frame < frame - 1 || (models[k].frame == frame - 1
                    && !(models[k].tile_open && models[k].tile_ordinal == tiles - 1 && models[k].tile_symbols >= 12))) begin
                @(negedge clk);
                check_stall();
            end
        end
    end
    wait_cycles(64);

    // Give a short last tile time to issue its first symbol from the input buffer
    if (short_tiles > 0)
        wait_cycles(400);
endtask

// Make the written settings those of the frame and let the lanes go on
task automatic open_frame(int frame);
    wait_ring_cycles(40);
    mtgp_config::frames[frame] = cfg_from_regs();
    gate_frame(frame);
    mtgp_log::note($sformatf("frame %0d settings: MTU %0d, layout %0d x %0d, %0d superblocks, reserve %0d, adapt %0d, budgets %0d %0d %0d",
        frame, regs[ADDR_MTU], regs[ADDR_TILE_LAYOUT][2:0], regs[ADDR_TILE_LAYOUT][5:3], regs[ADDR_SB_PER_TILE],
        regs[ADDR_SB_RESERVE], regs[ADDR_ADAPT], regs[ADDR_TILE_BUDGET], regs[ADDR_TILE_BUDGET + 1], regs[ADDR_TILE_BUDGET + 2]));
endtask

function automatic bit all_idle(int last_frame);
    if (stream.frame <= last_frame)
        return 0;
    for (int k = 0; k < LANES; k++)
        if (!drivers[k].finished() || !models[k].idle())
            return 0;
    return 1;
endfunction

task automatic run_to(int last_frame);
    mtgp_driver::frame_gate = last_frame;
    for (int k = 0; k < LANES; k++)
        drivers[k].last_word_gate = 1 << 30;
    while (!all_idle(last_frame)) begin
        @(negedge clk);
        check_stall();
    end
    wait_cycles(100);
    if (axis_tvalid)
        mtgp_log::fail("axis_tvalid high after the last frame was sent");
    if (retry_valid != '0)
        mtgp_log::fail("retry_valid high after the last frame was sent");
endtask

function automatic void dump_state();
    for (int k = 0; k < LANES; k++) begin
        mtgp_driver d = drivers[k];
        mtgp_lane_model m = models[k];
        string position = "end";
        if (d.item_pos < d.items.size())
            position = $sformatf("frame %0d tile %0d %s %0d level %0d word %0d", d.items[d.item_pos].frame, d.items[d.item_pos].tile,
                d.items[d.item_pos].is_load ? "loads" : "superblock", d.items[d.item_pos].sb_index, d.items[d.item_pos].level, d.word_pos);
        $display("  lane %0d: driver at %s, valid %0d, gate %0d/%0d, sym_ready %0d; model frame %0d tile open %0d superblock %0d discard %0d retries waiting %0d; retry_valid %0d",
            k, position, d.valid, d.at_gate, d.at_symbol_gate, sym_ready[k], m.frame, m.tile_open, m.sb_index, m.discard, m.expected_retries.size(), retry_valid[k]);
    end
    $display("  stream: frame %0d next tile %0d, %0d bytes of an open OBU, %0d OBUs; axis_tvalid %0d axis_tready %0d; frame gate %0d",
        stream.frame, stream.next_tile, stream.obu.size(), stream.obu_count, axis_tvalid, axis_tready, mtgp_driver::frame_gate);
endfunction

task automatic check_stall();
    if (cycle - last_progress > BIST_CYCLES_MAX + 8000) begin
        mtgp_log::fail($sformatf("no transfer on any port for %0d cycles", cycle - last_progress));
        dump_state();
        finish_run();
    end
endtask

// A lane that has finished its tiles of a frame takes no more words until the frame is sent,
// apart from the few that its input buffer held before it saw the end of its last tile
function automatic int first_frame_with_tiles(int lane);
    int frame = models[lane].frame;
    while (frame <= mtgp_driver::frame_gate && mtgp_config::lane_tiles(mtgp_config::get(frame), lane) == 0)
        frame++;
    return frame;
endfunction

function automatic void check_frame_wait(int lane);
    int lowest = stream.sending_frame();
    for (int k = 0; k < LANES; k++) begin
        int frame = first_frame_with_tiles(k);
        if (frame < lowest)
            lowest = frame;
    end
    if (models[lane].frame > lowest && !models[lane].discard)
        words_ahead[lane]++;
    else
        words_ahead[lane] = 0;
    if (words_ahead[lane] == 9)
        mtgp_log::fail($sformatf("lane %0d accepted 9 words of frame %0d before frame %0d was sent", lane, models[lane].frame, lowest));
endfunction

// Counters and status once the ring copies have caught up
task automatic final_checks(logic [15:0] status_expected);
    logic [15:0] value = 0;
    int errors = 0;
    wait_ring_cycles(100);
    for (int k = 0; k < LANES; k++) begin
        reg_read(ADDR_RETRY_COUNT + k, value);
        if (value != retry_base[k] + models[k].retries)
            mtgp_log::fail($sformatf("RETRY_COUNT of lane %0d reads %0d, expected %0d", k, value, retry_base[k] + models[k].retries));
        reg_read(ADDR_LANE_STATUS + k, value);
        errors = error_base[k] + models[k].symbol_errors + models[k].load_errors;
        if (errors > 255)
            errors = 255;
        if (value[7:0] != errors)
            mtgp_log::fail($sformatf("LANE_STATUS of lane %0d reads %0d errors, expected %0d (%0d symbol words, %0d in loads)", k, value[7:0], errors, models[k].symbol_errors, models[k].load_errors));
    end
    reg_read(ADDR_OBU_COUNT, value);
    if (value != 16'(obu_base + stream.obu_count))
        mtgp_log::fail($sformatf("OBU_COUNT reads %0d, expected %0d", value, 16'(obu_base + stream.obu_count)));
    reg_expect(ADDR_STATUS, 16'h001F, status_expected, "final status");
    reg_expect(ADDR_BIST_FAIL, 16'h01FF, bist_fail_expected, "final BIST result");
    for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
        reg_expect(a, 16'hFFFF, regs[a], "final settings");
    for (int k = 0; k < LANES; k++)
        reg_expect(ADDR_TILE_BUDGET + k, 16'hFFFF, regs[ADDR_TILE_BUDGET + k], "final budgets");
endtask

function automatic void report_coverage();
    int rollbacks = 0;
    int symbols = 0;
    for (int k = 0; k < LANES; k++) begin
        mtgp_lane_model m = models[k];
        $display("bench: lane %0d: %0d commits, %0d rollbacks (%0d first, %0d one-symbol, %0d tile-last, %0d repeated, %0d common context), %0d discarded words (%0d load words), %0d loads, %0d errors, %0d broken loads, same context at 2/4 cycles %0d/%0d",
            k, m.commits, m.rollbacks, m.first_sb_rollbacks, m.single_symbol_rollbacks, m.tile_last_rollbacks, m.repeated_rollbacks,
            m.common_ctx_rollbacks, m.discarded_words, m.discarded_loads, m.loads_applied, m.symbol_errors, m.load_errors, m.same_ctx_two, m.same_ctx_four);
    end
    $display("bench: stream: %0d OBUs, %0d tiles checked, %0d symbols decoded, %0d multi-tile, %0d at the MTU exactly, %0d closes checked, %0d tightest closes, OBU sizes %0d to %0d",
        stream.obu_count, stream.tiles_checked, stream.symbols_decoded, stream.multi_tile_obus, stream.full_obus, stream.mtu_closes,
        stream.exact_fit_obus, stream.smallest_obu, stream.largest_obu);
    $display("bench: stream: %0d groups closed at one tile from each lane", stream.lane_closes);
endfunction

// A run must reach the cases that it is there for
function automatic void require(bit condition, string what);
    if (!condition)
        mtgp_log::fail($sformatf("run did not reach its case: %s", what));
endfunction

function automatic int sum_models(int which);
    int total = 0;
    for (int k = 0; k < LANES; k++) begin
        case (which)
            0: total += models[k].rollbacks;
            1: total += models[k].first_sb_rollbacks;
            2: total += models[k].single_symbol_rollbacks;
            3: total += models[k].tile_last_rollbacks;
            4: total += models[k].repeated_rollbacks;
            5: total += models[k].common_ctx_rollbacks;
            6: total += models[k].discarded_loads;
            7: total += models[k].same_ctx_two;
            8: total += models[k].same_ctx_four;
            9: total += models[k].symbol_errors;
            10: total += models[k].load_errors;
            11: total += models[k].ordinary_kind1;
            12: total += models[k].saturated_counts;
            default: total += models[k].commits;
        endcase
    end
    return total;
endfunction

function automatic void finish_run();
    report_coverage();
    if (mtgp_log::errors == 0 && stream.tiles_checked == 0)
        mtgp_log::fail("no tile was checked");
    if (mtgp_log::errors == 0) begin
        $display("bench: %s passed at cycle %0d", test, cycle);
        $display("BENCH PASS");
    end else begin
        $display("bench: %s failed with %0d errors", test, mtgp_log::errors);
        $display("BENCH FAIL");
    end
    $finish;
endfunction

`include "mtgp_tb_scenarios.sv"

// Directed cases that a run adds after its scenario, kept in a file of their own
`include "mtgp_tb_added.sv"

initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    mtgp_log::test = test;
    mtgp_config::lanes = LANES;
    port_random = new(0);
    port_random.reseed(mtgp_mix(seed, 7));
    stream = new;
    stream.trace = $test$plusargs("trace");
    mtgp_log::trace = $test$plusargs("trace");
    for (int k = 0; k < LANES; k++) begin
        models[k] = new(k);
        drivers[k] = new(k, 0);
        drivers[k].rebase(mtgp_mix(seed, 1000));
        drivers[k].profiles[0] = profile_base();
    end
    reg_defaults();
    next_epoch_frame = 0;
    $display("bench: run %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    case (test)
        "workload": run_workload();
        "random": run_random();
        "rollback": run_rollback();
        "forward": run_forward();
        "loads": run_loads();
        "mtu": run_mtu();
        "ring": run_ring();
        "bist_refused": run_bist_refused();
        "resets": run_resets();
        "bist": run_bist();
        "adapt": run_adapt();
        default: mtgp_log::fail($sformatf("unknown run %s", test));
    endcase
    run_added(test);
    finish_run();
end
