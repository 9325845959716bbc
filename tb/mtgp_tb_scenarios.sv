// Testbench scenarios, one task per run

function automatic void open_gates(int frame);
    gate_frame(frame);
endfunction

function automatic mtgp_profile_t profile_tiny();
    mtgp_profile_t p = profile_base();
    p.contexts = 2;
    p.sb_min = 1;
    p.sb_max = 2;
    p.value_mode = MTGP_VALUE_CHEAP;
    p.reload_percent = 100;
    return p;
endfunction

// Sustained peak: every lane, 16-symbol alphabets, alternating contexts
task automatic run_workload();
    mtgp_profile_t p = profile_base();
    int base = next_epoch_frame;
    int frames = 3;
    real start_ns;
    real end_ns;
    real lane_rate = 1.0e9;
    real tile_rate = 1.0e9;
    ring_up();
    write_frame_regs(1500, 3, 0, 16, 4, 1);
    write_budgets(1500, 1500, 1500);
    p.contexts = 8;
    p.ctx_base = 0;
    p.ctx_span = 48;
    p.pattern = MTGP_PATTERN_ALTERNATE;
    p.sb_min = 32;
    p.sb_max = 32;
    p.adapt_percent = 100;
    p.reload_percent = 100;
    set_profile(base, p);
    core_up();
    start_ns = $realtime;
    run_to(base + frames - 1);
    end_ns = $realtime;

    // Rates over each tile, and from one tile's end to the next with loads and flush
    for (int k = 0; k < LANES; k++) begin
        longint symbols = 0;
        longint tile_cycles = 0;
        longint next_symbols = 0;
        longint between_cycles = 0;
        for (int f = base; f < base + frames; f++) begin
            mtgp_tile_record previous = null;
            for (int t = k; t < 8; t += LANES) begin
                mtgp_tile_record record = mtgp_tiles::find(f, t);
                if (record == null) begin
                    mtgp_log::fail($sformatf("workload tile %0d of frame %0d missing", t, f));
                    continue;
                end
                symbols += record.symbols.size();
                tile_cycles += record.last_symbol_cycle - record.first_symbol_cycle + 2;
                if (previous != null) begin
                    next_symbols += record.symbols.size();
                    between_cycles += record.last_symbol_cycle - previous.last_symbol_cycle;
                end
                previous = record;
            end
        end
        if (tile_cycles > 0 && real'(symbols) / real'(tile_cycles) < lane_rate)
            lane_rate = real'(symbols) / real'(tile_cycles);
        if (between_cycles > 0 && real'(next_symbols) / real'(between_cycles) < tile_rate)
            tile_rate = real'(next_symbols) / real'(between_cycles);
        $display("bench: lane %0d coded %0d symbols in %0d cycles from first to last symbol, %0d in %0d cycles from tile end to tile end",
            k, symbols, tile_cycles, next_symbols, between_cycles);
    end
    $display("FIGURE lane_symbols_per_cycle %0.4f", lane_rate);
    $display("FIGURE tile_symbols_per_cycle %0.4f", tile_rate);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (lane_rate < 0.5)
        mtgp_log::fail($sformatf("lane_symbols_per_cycle %0.4f is below 0.5", lane_rate));
    require(sum_models(0) == 0, "a commit every superblock");
    final_checks(16'h0000);
endtask

// Random settings within the supported range
task automatic random_settings(mtgp_random rnd);
    int cols = rnd.below(4);
    int rows = rnd.below(2);
    int per_tile = rnd.between(2, 12);
    int reserve = rnd.between(1, 6);
    int floor_bytes;
    int mtu;
    if (cols + rows > 3)
        rows = 0;
    floor_bytes = reserve * per_tile + 64;
    mtu = rnd.percent(15) ? rnd.between(1901, 2047) : rnd.between(floor_bytes + 27, 1500);
    if (cols == 3 && rows == 0 && rnd.percent(50))
        cols = rnd.between(4, 7);

    // Set bits above the stored fields, which the registers drop
    reg_write(ADDR_MTU, mtu);
    reg_write(ADDR_TILE_LAYOUT, (rnd.below(1024) << 6) | (rows << 3) | cols);
    reg_write(ADDR_SB_PER_TILE, (rnd.below(64) << 10) | per_tile);
    reg_write(ADDR_SB_RESERVE, (rnd.below(4096) << 4) | reserve);
    reg_write(ADDR_ADAPT, (rnd.below(32768) << 1) | rnd.percent(80));
    for (int k = 0; k < LANES; k++)
        reg_write(ADDR_TILE_BUDGET + k, (rnd.below(32) << 11) | (rnd.percent(10) ? 2047 : rnd.percent(70) ? rnd.between(floor_bytes, floor_bytes + 120) : rnd.between(floor_bytes, 1300)));
endtask

function automatic void random_profiles(mtgp_random rnd, int frame);
    for (int k = 0; k < LANES; k++) begin
        mtgp_profile_t p = profile_base();
        p.contexts = rnd.between(2, 10);
        p.ctx_base = rnd.below(100);
        p.ctx_span = rnd.between(p.contexts, 127 - p.ctx_base);
        p.pattern = rnd.below(4);
        p.sb_min = rnd.between(1, 20);
        p.sb_max = rnd.between(p.sb_min, 120);
        p.big_sb_percent = rnd.percent(40) ? 8 : 0;
        p.big_sb_symbols = rnd.between(100, 400);
        p.value_mode = rnd.below(3);
        p.table_mode = rnd.below(2);
        p.adapt_percent = rnd.between(40, 100);
        p.reload_percent = rnd.between(0, 100);
        p.lone_tile_last_percent = 30;
        drivers[k].profiles[frame] = p;
        drivers[k].idle_percent = rnd.below(25);
    end
endfunction

// Random traffic and settings with back-pressure
task automatic run_random();
    mtgp_random rnd = new(0);
    int base = next_epoch_frame;
    int frames = 12;
    rnd.reseed(mtgp_mix(seed, 31));
    max_cycles = 200000;
    ring_up();
    random_settings(rnd);
    random_profiles(rnd, base);
    axis_ready_percent = 70;
    axis_stall_percent = 3;
    retry_ready_percent = 40;
    core_up();
    for (int f = 1; f < frames; f++) begin
        settle_frame(base + f);
        random_settings(rnd);
        random_profiles(rnd, base + f);
        open_frame(base + f);
    end
    run_to(base + frames - 1);
    require(sum_models(0) > 0, "rollbacks");
    final_checks(16'h0000);
endtask

// Rollback storms, first superblocks, one-symbol superblocks and a superblock larger than the buffer
task automatic run_rollback();
    mtgp_profile_t p = profile_base();
    mtgp_profile_t q;
    int base = next_epoch_frame;
    ring_up();
    write_frame_regs(1200, 2, 0, 8, 2, 1);
    write_budgets(200, 200, 200);
    p.sb_min = 20;
    p.sb_max = 60;
    p.first_sb_symbols = 600;
    set_profile(base, p);
    axis_ready_percent = 80;
    retry_ready_percent = 30;
    core_up();

    // One-symbol superblocks against a tight limit, in eight tiles for more near-full ones
    settle_frame(base + 1);
    write_frame_regs(1200, 3, 0, 24, 1, 1);
    write_budgets(88, 88, 88);
    q = profile_base();
    q.sb_min = 1;
    q.sb_max = 1;
    q.big_sb_percent = 25;
    q.big_sb_symbols = 30;
    q.ctx_span = 48;
    q.table_mode = 2;
    q.value_mode = MTGP_VALUE_COSTLY;
    q.adapt_percent = 0;
    set_profile(base + 1, q);
    open_frame(base + 1);

    // A first superblock on every lane that would overrun the tile buffer
    settle_frame(base + 2);
    write_frame_regs(1200, 2, 0, 4, 2, 1);
    write_budgets(1000, 200, 200);
    p.first_sb_symbols = 0;
    set_profile(base + 2, p);
    q = profile_base();
    q.first_sb_symbols = 2000;
    q.sb_min = 20;
    q.sb_max = 60;
    q.table_mode = 1;
    q.value_mode = MTGP_VALUE_COSTLY;
    q.adapt_percent = 0;
    set_profile(base + 2, q);
    open_frame(base + 2);

    // Nearly full tiles at the smallest supported budget
    settle_frame(base + 3);
    write_frame_regs(1200, 2, 0, 16, 6, 1);
    write_budgets(120, 120, 120);
    q = profile_base();
    q.contexts = 4;
    q.ctx_span = 48;
    q.sb_min = 10;
    q.sb_max = 40;
    set_profile(base + 3, q);
    open_frame(base + 3);

    run_to(base + 3);
    require(sum_models(0) >= 20, "a rollback storm");
    require(sum_models(1) >= 2, "first superblocks rolled back");
    require(sum_models(2) >= 1, "a one-symbol superblock rolled back");
    require(sum_models(4) >= 1, "a superblock rolled back twice");
    final_checks(16'h0000);
endtask

// Same-context forwarding, and rollbacks on contexts that the superblock before adapted and on others
task automatic run_forward();
    int base = next_epoch_frame;
    int patterns[3] = '{MTGP_PATTERN_SAME, MTGP_PATTERN_ABA, MTGP_PATTERN_RANDOM};
    ring_up();
    write_frame_regs(1200, 1, 1, 24, 2, 1);
    write_budgets(112, 112, 112);
    for (int f = 0; f < 3; f++) begin
        for (int k = 0; k < LANES; k++) begin
            mtgp_profile_t p = profile_base();
            p.pattern = patterns[(k + f) % 3];
            p.contexts = (p.pattern == MTGP_PATTERN_ABA) ? 3 : 2;
            p.ctx_span = 48;
            p.sb_min = 1;
            p.sb_max = 3;
            p.big_sb_percent = 15;
            p.big_sb_symbols = 60;
            p.adapt_percent = 100;
            p.reload_percent = 50;
            drivers[k].profiles[base + f] = p;
        end
    end
    retry_ready_percent = 60;
    core_up();
    run_to(base + 2);
    require(sum_models(7) > 0, "the same context two cycles apart");
    require(sum_models(8) > 0, "the same context four cycles apart");
    require(sum_models(5) > 0, "a rollback on a context that the previous superblock adapted");
    require(sum_models(0) > sum_models(5), "a rollback on contexts of its own");
    final_checks(16'h0000);
endtask

// Table loads right behind a tile, loads behind a retried superblock, broken loads
task automatic run_loads();
    mtgp_profile_t p = profile_base();
    int base = next_epoch_frame;
    ring_up();
    write_frame_regs(1200, 3, 0, 6, 3, 1);
    write_budgets(100, 100, 100);
    p.contexts = 4;
    p.ctx_span = 8;
    p.sb_min = 15;
    p.sb_max = 45;
    p.adapt_percent = 100;
    p.reload_percent = 100;
    set_profile(base, p);
    p.error_percent = 8;
    p.partial_load_percent = 60;
    p.stray_data_percent = 30;
    p.lone_tile_last_percent = 50;
    p.kind1_percent = 30;
    set_profile(base + 3, p);
    core_up();
    open_gates(base + 2);

    // Protocol errors and plain resend words only where nothing can roll back
    settle_frame(base + 3);
    write_frame_regs(1900, 3, 0, 6, 1, 1);
    write_budgets(2047, 2047, 2047);
    open_frame(base + 3);

    run_to(base + 4);
    require(sum_models(3) > 0, "a tile-last superblock rolled back");
    require(sum_models(6) > 0, "table loads discarded behind a rollback");
    require(sum_models(9) > 0, "symbol protocol errors");
    require(sum_models(10) > 0, "broken table loads");
    require(sum_models(11) > 0, "a resend symbol word with no retry outstanding");
    final_checks(16'h0000);
endtask

// MTU edges, a large tile before small ones, MTU written mid-frame, clamping
task automatic run_mtu();
    mtgp_profile_t big = profile_base();
    mtgp_profile_t mixed = profile_base();
    mtgp_profile_t replay = profile_base();
    int base = next_epoch_frame;
    int exact;
    mtgp_tile_record first;
    mtgp_tile_record second;
    ring_up();

    // One tile per frame, MTU above the clamp
    write_frame_regs(2000, 0, 0, 8, 2, 1);
    write_budgets(2047, 2047, 2047);
    big.contexts = 8;
    big.ctx_span = 48;
    big.sb_min = 480;
    big.sb_max = 520;
    big.adapt_percent = 60;
    big.reload_percent = 100;
    set_profile(base, big);
    core_up();

    // One large tile followed by small ones
    settle_frame(base + 1);
    write_frame_regs(1200, 2, 0, 16, 2, 1);
    write_budgets(1100, 1200, 1200);
    big.sb_min = 140;
    big.sb_max = 160;
    drivers[0].profiles[base + 1] = big;
    drivers[1].profiles[base + 1] = profile_tiny();
    drivers[2].profiles[base + 1] = profile_tiny();
    open_frame(base + 1);

    // MTU lowered while large tiles are open
    settle_frame(base + 2);
    write_frame_regs(576, 2, 0, 4, 1, 1);
    write_budgets(2047, 2047, 2047);
    replay.contexts = 6;
    replay.ctx_span = 48;
    replay.sb_min = 40;
    replay.sb_max = 80;
    replay.reload_percent = 100;
    set_profile(base + 2, replay);
    set_profile(base + 3, profile_tiny());
    open_frame(base + 2);
    open_gates(base + 3);

    // Tiles 0 and 1 of frame base + 2 again, filling an OBU exactly
    settle_frame(base + 4, 1);
    first = mtgp_tiles::find(base + 2, 0);
    second = mtgp_tiles::find(base + 2, 1);
    exact = 3 + 1 + first.bytes.size() + 2 + second.bytes.size();
    reg_write(ADDR_MTU, exact);
    for (int k = 0; k < LANES; k++) begin
        drivers[k].content_of[base + 4] = base + 2;
        drivers[k].content_of[base + 6] = base + 2;
    end
    set_profile(base + 4, replay);
    set_profile(base + 5, profile_tiny());
    open_frame(base + 4);
    open_gates(base + 5);

    // The same tiles with one byte less
    settle_frame(base + 6, 1);
    reg_write(ADDR_MTU, exact - 1);
    set_profile(base + 6, replay);
    open_frame(base + 6);

    // The smallest supported MTU and a new layout, written while no OBU of the frame has left
    settle_frame(base + 7, 1);
    reg_write(ADDR_MTU, 1 * 4 + 71);
    reg_write(ADDR_TILE_LAYOUT, 1);
    set_profile(base + 7, profile_tiny());
    open_frame(base + 7);

    // The largest layout, 64 tiles with two-byte tile-group headers
    settle_frame(base + 8);
    reg_write(ADDR_MTU, 1200);
    reg_write(ADDR_TILE_LAYOUT, (3 << 3) | 3);
    reg_write(ADDR_SB_PER_TILE, 2);
    set_profile(base + 8, profile_tiny());
    open_frame(base + 8);

    run_to(base + 8);
    require(mtgp_tiles::find(base + 8, 63) != null, "a frame of 64 tiles");
    require(mtgp_tiles::find(base, 0).bytes.size() > 1800, "a tile above 1,800 bytes under the clamped MTU");
    require(stream.full_obus > 0, "an OBU of exactly the MTU");
    require(stream.exact_fit_obus > 0, "a group closed one byte short of the next tile");
    require(stream.multi_tile_obus > 0, "OBUs of several tiles");
    final_checks(16'h0000);
endtask

// Every register, foreign frames, answered frames and broken frames
task automatic ring_background();
    mtgp_random rnd = new(0);
    logic [15:0] value;
    int choice;
    rnd.reseed(mtgp_mix(seed, 77));
    while (!ring_background_stop) begin
        choice = rnd.below(6);
        case (choice)
            0: begin
                int k = rnd.below(LANES);
                reg_read(ADDR_RETRY_COUNT + k, value);
                if (value > models[k].retries)
                    mtgp_log::fail($sformatf("RETRY_COUNT of lane %0d reads %0d, more than the %0d rollbacks so far", k, value, models[k].retries));
            end
            1: begin
                reg_read(ADDR_OBU_COUNT, value);
                if (value > stream.obu_count + 1)
                    mtgp_log::fail($sformatf("OBU_COUNT reads %0d, more than the %0d OBUs so far", value, stream.obu_count));
            end
            2: begin
                ring_push(1, ring_header(1, ADDR_MTU, NODE_ID, 0), -1);
                ring_push(0, 16'h0000, -1);
            end
            3: begin
                logic [15:0] reply;
                ring_frame(ring_header(1, ADDR_MTU, NODE_ID, 1), 16'(rnd.next()), reply);
            end
            4: begin
                logic [15:0] reply;
                ring_frame(ring_header(rnd.below(2), rnd.below(256), 4'(NODE_ID + 1 + rnd.below(15)), 0), 16'(rnd.next()), reply);
            end
            default: begin
                reg_read(rnd.below(256), value);
            end
        endcase
        wait_ring_cycles(rnd.below(6));
    end
endtask

task automatic run_ring();
    mtgp_random rnd = new(0);
    logic [15:0] value;
    logic [15:0] reply;
    int base = next_epoch_frame;
    int read_only[10] = '{8'h00, 8'h02, 8'h03, 8'h13, 8'h20, 8'h28, 8'h30, 8'h31, 8'h7F, 8'hFF};
    rnd.reseed(mtgp_mix(seed, 55));
    ring_up();

    // Read every address
    for (int a = 0; a < 256; a++)
        reg_read(a, value);

    // Write every setting and read it back
    for (int round = 0; round < 3; round++) begin
        for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
            reg_write(a, rnd.next());
        for (int k = 0; k < LANES; k++)
            reg_write(ADDR_TILE_BUDGET + k, rnd.next());
        for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
            reg_expect(a, 16'hFFFF, regs[a], "read back");
        for (int k = 0; k < LANES; k++)
            reg_expect(ADDR_TILE_BUDGET + k, 16'hFFFF, regs[ADDR_TILE_BUDGET + k], "read back");
    end

    // Writes to read-only and unlisted addresses
    foreach (read_only[i]) begin
        reg_write(read_only[i], rnd.next());
        reg_read(read_only[i], value);
    end
    reg_write(ADDR_CONTROL, 2);
    reg_expect(ADDR_CONTROL, 16'hFFFF, 16'h0000, "CONTROL");

    // Frames for other nodes and frames already answered
    for (int node = 0; node < 16; node++) begin
        if (node == NODE_ID)
            continue;
        ring_frame(ring_header(1, ADDR_MTU, 4'(node), 0), 16'(rnd.next()), reply);
        ring_frame(ring_header(0, ADDR_ADAPT, 4'(node), 0), 16'(rnd.next()), reply);
    end
    ring_frame(ring_header(1, ADDR_MTU, NODE_ID, 1), 16'd99, reply);
    ring_frame(ring_header(0, ADDR_MTU, NODE_ID, 1), 16'd98, reply);

    // A lone header, and three words in a row
    ring_push(1, ring_header(1, ADDR_MTU, NODE_ID, 0), -1);
    ring_push(0, 16'h0000, -1);
    ring_push(1, ring_header(1, ADDR_ADAPT, NODE_ID, 0), -1);
    ring_push(1, 16'h0000, -1);
    ring_push(1, ring_header(1, ADDR_MTU, NODE_ID, 0), -1);
    ring_push(0, 16'h0000, -1);
    wait_ring_cycles(10);
    for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
        reg_expect(a, 16'hFFFF, regs[a], "after broken frames");

    // Settings for traffic, then traffic with ring frames alongside
    write_frame_regs(1200, 1, 1, 8, 3, 1);
    write_budgets(500, 600, 700);
    axis_ready_percent = 80;
    core_up();
    fork
        ring_background();
    join_none
    run_to(base + 2);
    ring_background_stop = 1;
    wait_ring_cycles(50);
    final_checks(16'h0000);
endtask

// BIST requests that the core must refuse
task automatic run_bist_refused();
    mtgp_profile_t p = profile_base();
    int base = next_epoch_frame;
    ring_up();
    write_frame_regs(1200, 1, 1, 16, 3, 1);
    write_budgets(400, 400, 400);
    set_profile(base, p);
    p.reload_percent = 100;
    set_profile(base + 2, p);
    core_up();
    open_gates(base + 1);

    // A request in mid-traffic
    while (models[0].commits < 6) begin
        @(negedge clk);
        check_stall();
    end
    reg_write(ADDR_CONTROL, 1);
    wait_ring_cycles(100);
    reg_expect(ADDR_STATUS, 16'h000F, 16'h0008, "BIST requested in mid-traffic");
    reg_write(ADDR_CONTROL, 2);
    wait_ring_cycles(100);
    reg_expect(ADDR_STATUS, 16'h000F, 16'h0000, "refusal cleared");
    reg_write(ADDR_CONTROL, 3);
    wait_ring_cycles(100);
    reg_expect(ADDR_STATUS, 16'h000F, 16'h0008, "cleared and refused again");
    run_to(base + 1);

    // A request after table loads, before the first symbol
    for (int k = 0; k < LANES; k++)
        drivers[k].hold_first_symbol = 1;
    open_gates(base + 2);
    while (!drivers[0].at_symbol_gate) begin
        @(negedge clk);
        check_stall();
    end
    wait_cycles(100);
    reg_write(ADDR_CONTROL, 1);
    wait_ring_cycles(100);
    reg_expect(ADDR_STATUS, 16'h000F, 16'h0008, "BIST requested after table loads");
    for (int k = 0; k < LANES; k++)
        drivers[k].hold_first_symbol = 0;
    run_to(base + 2);

    // The same with one lane alone holding table loads, since any busy lane must refuse
    for (int k = 0; k < LANES; k++) begin
        set_profile(base + 3 + k, p);
        for (int j = 0; j < LANES; j++) begin
            drivers[j].hold = (j != k);
            drivers[j].hold_first_symbol = (j == k);
        end
        open_gates(base + 3 + k);
        while (!drivers[k].at_symbol_gate) begin
            @(negedge clk);
            check_stall();
        end
        wait_cycles(100);
        reg_write(ADDR_CONTROL, 2);
        wait_ring_cycles(100);
        reg_expect(ADDR_STATUS, 16'h000F, 16'h0000, $sformatf("refusal cleared before lane %0d alone", k));
        reg_write(ADDR_CONTROL, 1);
        wait_ring_cycles(100);
        reg_expect(ADDR_STATUS, 16'h000F, 16'h0008, $sformatf("BIST requested with table loads on lane %0d alone", k));
        for (int j = 0; j < LANES; j++) begin
            drivers[j].hold = 0;
            drivers[j].hold_first_symbol = 0;
        end
        run_to(base + 3 + k);
    end
    final_checks(16'h0008);
endtask

// Each reset alone in mid-traffic, the core's and then the ring's, with an access in
// the first cycle after each one ends
task automatic run_resets();
    mtgp_profile_t p = profile_base();
    int base = next_epoch_frame;
    int restart;
    int waited = 0;
    logic [15:0] reply;
    ring_up();
    write_frame_regs(800, 2, 0, 10, 3, 1);
    write_budgets(150, 160, 170);
    p.sb_min = 20;
    p.sb_max = 60;
    set_profile(base, p);
    axis_ready_percent = 60;
    axis_stall_percent = 2;
    retry_ready_percent = 50;
    core_up();
    open_gates(base + 3);

    // Reset the core while an OBU is partly out and lane 0 is inside a tile
    while (!(stream.obu.size() > 0 && models[0].tile_open && models[0].sb_index >= 2) && waited < 40000) begin
        @(negedge clk);
        waited++;
    end
    axis_hold = 1;
    require(stream.obu.size() > 0 && models[0].tile_open, "a core reset inside an OBU and inside a tile");
    require(sum_models(0) > 0, "retries counted before the core reset");
    mtgp_log::note("core reset asserted");
    rst_n = 1'b0;
    core_hold = 1'b1;
    wait_ring_cycles(75);
    reg_expect(ADDR_STATUS, 16'h0010, 16'h0010, "core in reset");
    for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
        reg_expect(a, 16'hFFFF, regs[a], "settings kept over a core reset");
    for (int k = 0; k < LANES; k++)
        reg_expect(ADDR_TILE_BUDGET + k, 16'hFFFF, regs[ADDR_TILE_BUDGET + k], "budgets kept over a core reset");
    begin_epoch();
    restart = epoch_frame;
    set_profile(restart, p);

    // Release with a symbol word waiting and a ring read in the first cycles
    @(negedge ring_clk);
    fork
        reg_expect(ADDR_MTU, 16'hFFFF, regs[ADDR_MTU], "first ring read after the core reset");
    join_none
    @(negedge clk);
    rst_n = 1'b1;
    core_hold = 1'b0;
    axis_hold = 0;
    last_progress = cycle;
    mtgp_log::note("core reset released");

    // Change every setting from its reset value for the frame after
    settle_frame(restart + 1);
    write_frame_regs(900, 1, 0, 8, 3, 0);
    write_budgets(600, 700, 800);
    axis_ready_percent = 90;
    axis_stall_percent = 0;
    open_frame(restart + 1);

    // Reset the ring while that frame is open; the frame after takes the reset values
    settle_frame(restart + 2);
    ring_reset_pulse(1);
    ring_push(1, ring_header(1, ADDR_MTU, NODE_ID, 0), -1);
    ring_push(1, 16'd333, -1);
    ring_push(0, 16'h0000, -1);
    wait_ring_cycles(6);
    reg_expect(ADDR_MTU, 16'hFFFF, 16'd1200, "a data word after a header in reset");

    // A second pulse: the frame whose header comes first after reset is served
    ring_reset_pulse(0);
    ring_frame(ring_header(1, ADDR_SB_PER_TILE, NODE_ID, 0), 16'd16, reply);
    for (int a = ADDR_MTU; a <= ADDR_ADAPT; a++)
        reg_expect(a, 16'hFFFF, regs[a], "settings after a ring reset");
    for (int k = 0; k < LANES; k++)
        reg_expect(ADDR_TILE_BUDGET + k, 16'hFFFF, regs[ADDR_TILE_BUDGET + k], "budgets after a ring reset");
    if (regs[ADDR_MTU] != 1200 || regs[ADDR_SB_PER_TILE] != 16)
        mtgp_log::fail("bench: ring reset values not as planned");
    open_frame(restart + 2);
    run_to(restart + 3);
    final_checks(16'h0000);
endtask

// Pulse the ring reset with words in flight; the word at the second edge after the
// release is still in reset, and with a header there the next word is dropped as well
task automatic ring_reset_pulse(bit header_at_release);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    mtgp_log::note("ring reset asserted");
    wait_ring_cycles(4);
    ring_push(1, ring_header(1, ADDR_MTU, NODE_ID, 0), -1);
    ring_push(1, 16'd100, -1);
    ring_push(1, ring_header(0, ADDR_ID, NODE_ID, 0), -1);
    ring_push(1, 16'h1234, -1);
    wait_ring_cycles(8);
    @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_push(header_at_release, ring_header(1, ADDR_ADAPT, NODE_ID, 0), -1);
endtask

function automatic bit text_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
            return 1;
    return 0;
endfunction

// The macro whose model +fault_macro makes faulty, as its BIST_FAIL bit, or -1
function automatic int faulty_macro();
    string target = "";
    string banks[3] = '{"cdf_even", "cdf_odd", "tile_buf"};
    if (!$value$plusargs("fault_macro=%s", target))
        return -1;
    for (int k = 0; k < LANES; k++)
        for (int b = 0; b < 3; b++)
            if (text_contains(target, $sformatf("g_lane[%0d].", k)) && text_contains(target, banks[b]))
                return 3 * k + b;
    mtgp_log::fail($sformatf("bench: fault_macro=%s names none of the %0d macros", target, 3 * LANES));
    return -1;
endfunction

// BIST on an idle core, then coding from fresh tables. With a faulty macro model,
// BIST must fail on that macro alone.
task automatic run_bist();
    mtgp_profile_t p = profile_base();
    int base = next_epoch_frame;
    int restart;
    int faulty = faulty_macro();
    int fault_word = 37;
    logic [15:0] status;
    logic [15:0] status_expected = 16'h0002;
    bit seen_running = 0;
    int rollbacks_before = 0;
    int tiles_before = 0;
    longint requested;
    longint longest = 0;
    ring_up();
    write_frame_regs(1200, 1, 1, 12, 3, 1);
    write_budgets(130, 130, 130);
    p.sb_min = 10;
    p.sb_max = 40;

    // Keep the traffic off both rows of the faulty word's context. The models place the
    // fault at word 37 unless +fault_word moves it.
    if (faulty >= 0) begin
        void'($value$plusargs("fault_word=%d", fault_word));
        if (faulty % 3 == 2 || fault_word % 128 == MTGP_SKIP_CTX)
            mtgp_log::fail($sformatf("bench: traffic cannot avoid word %0d of macro %0d", fault_word, faulty));
        p.ctx_base = (fault_word % 128 < 64) ? 64 : 0;
        p.ctx_span = 63;
        status_expected = 16'h0006;
        bist_fail_expected = 16'(1 << faulty);
        mtgp_log::note($sformatf("expecting BIST_FAIL %03h from the faulty model", bist_fail_expected));
    end
    set_profile(base, p);
    core_up();
    run_to(base + 1);
    wait_cycles(200);

    // Start BIST and watch it run
    for (int k = 0; k < LANES; k++) begin
        ready_low_run[k] = 0;
        longest_ready_low[k] = 0;
    end
    reg_write(ADDR_CONTROL, 1);
    requested = cycle;
    status = 16'h0000;
    while (!(seen_running && status[1]) && cycle - requested < 3 * BIST_CYCLES_MAX + 2000) begin
        reg_read(ADDR_STATUS, status);
        if (status[0])
            seen_running = 1;
        wait_ring_cycles(8);
    end
    require(seen_running, "STATUS showing BIST running");
    if (!status[1])
        mtgp_log::fail("BIST did not report done");
    wait_cycles(2000);
    for (int k = 0; k < LANES; k++)
        if (longest_ready_low[k] > longest)
            longest = longest_ready_low[k];
    mtgp_log::note($sformatf("sym_ready low for %0d cycles around BIST", longest));
    if (longest < 8 * 10 * 256 || longest > BIST_CYCLES_MAX + 1500)
        mtgp_log::fail($sformatf("sym_ready was low for %0d cycles around BIST, expected %0d to %0d", longest, 8 * 10 * 256, BIST_CYCLES_MAX + 1500));
    reg_expect(ADDR_STATUS, 16'h0007, status_expected, "BIST result");
    reg_expect(ADDR_BIST_FAIL, 16'h01FF, bist_fail_expected, "macros failed");

    // The core starts over: every table is loaded again and tile counts restart at zero,
    // while RETRY_COUNT, LANE_STATUS and OBU_COUNT count on from before BIST
    write_budgets(120, 120, 120);
    wait_ring_cycles(40);
    rollbacks_before = sum_models(0);
    for (int k = 0; k < LANES; k++) begin
        retry_base[k] += models[k].retries;
        error_base[k] += models[k].symbol_errors + models[k].load_errors;
        tiles_before += models[k].tiles_finished;
    end
    obu_base += stream.obu_count;
    begin_epoch();
    restart = epoch_frame;
    set_profile(restart, p);
    run_to(restart + 1);
    require(rollbacks_before > 0, "rollbacks before BIST");
    require(sum_models(0) > 0, "rollbacks after BIST");
    require(tiles_before % 64 != 0, "tile counts before BIST that differ from a restart");
    final_checks(status_expected);
endtask

function automatic int longest_ff_run(int frame);
    int longest = 0;
    mtgp_frame_cfg_t cfg = mtgp_config::get(frame);
    for (int t = 0; t < mtgp_config::num_tiles(cfg); t++) begin
        mtgp_tile_record record = mtgp_tiles::find(frame, t);
        int run = 0;
        if (record == null)
            continue;
        foreach (record.bytes[i]) begin
            run = (record.bytes[i] == 8'hFF) ? run + 1 : 0;
            if (run > longest)
                longest = run;
        end
    end
    return longest;
endfunction

// Tiles of one lane in which a run of 0xFF bytes of at least the given length ends
// before the last eight bytes
function automatic int runs_inside(int frame, int lane, int length);
    int tiles = 0;
    mtgp_frame_cfg_t cfg = mtgp_config::get(frame);
    for (int t = lane; t < mtgp_config::num_tiles(cfg); t += LANES) begin
        mtgp_tile_record record = mtgp_tiles::find(frame, t);
        int run = 0;
        bit found = 0;
        if (record == null)
            continue;
        foreach (record.bytes[i]) begin
            run = (record.bytes[i] == 8'hFF) ? run + 1 : 0;
            if (run >= length && i + 8 < record.bytes.size())
                found = 1;
        end
        if (found)
            tiles++;
    end
    return tiles;
endfunction

// The reference model's golden vectors, then ADAPT written in mid-frame, symbols without
// adaptation and a full byte output queue
task automatic run_adapt();
    mtgp_profile_t p = profile_base();
    mtgp_profile_t top;
    int base = next_epoch_frame;
    int own;
    int layout;
    int per_tile;
    ring_up();
    golden_setup();
    p.contexts = 3;
    p.ctx_base = 40;
    p.ctx_span = 30;
    p.sb_min = 10;
    p.sb_max = 40;
    p.adapt_percent = 60;
    p.reload_percent = 20;
    set_profile(base, p);
    core_up();

    // Golden frames first, then the drivers
    own = base + golden_frames;
    for (int k = 0; k < LANES; k++)
        drivers[k].reset(own);
    gate_frame(own);
    golden_active = 1;
    while (golden_left > 0) begin
        @(negedge clk);
        check_stall();
    end
    golden_active = 0;
    mtgp_log::note("golden symbols sent");

    // Code the top symbol of tables that give it the least probability, in the frame
    // without adaptation, which gives a run of 0xFF bytes as long as the tile. Each tile
    // ends with nine costly symbols that arrive while the byte output writes the run out.
    // They fill its eight-entry queue as the tile's last symbol arrives, so the flush
    // waits for room and is queued a cycle off the symbol rhythm in about half the tiles.
    top = p;
    top.ctx_base = 16;
    top.ctx_span = 32;
    top.big_sb_symbols = 140;
    top.burst_symbols = 9;
    top.table_mode = 2;
    top.reload_percent = 100;
    top.value_mode = MTGP_VALUE_BURST;
    set_profile(own + 1, top);
    set_profile(own + 2, p);
    layout = regs[ADDR_TILE_LAYOUT];
    per_tile = regs[ADDR_SB_PER_TILE];
    for (int f = own + 1; f < own + 4; f++) begin
        settle_frame(f);
        reg_write(ADDR_ADAPT, (f - own) % 2 == 1 ? 0 : 1);
        if (f == own + 1) begin
            reg_write(ADDR_TILE_LAYOUT, (3 << 3) | 3);
            reg_write(ADDR_SB_PER_TILE, 1);
        end else if (f == own + 2) begin
            reg_write(ADDR_TILE_LAYOUT, layout);
            reg_write(ADDR_SB_PER_TILE, per_tile);
        end
        open_frame(f);
    end
    run_to(own + 3);
    if (golden_expect.size() > 0)
        mtgp_log::fail($sformatf("%0d golden output words never arrived", golden_expect.size()));
    mtgp_log::note($sformatf("%0d output words matched the golden stream", golden_words_checked));
    require(sum_models(12) > 0, "an adaptation count reaching 32");
    require(longest_ff_run(own + 1) >= 24, "a run of 24 0xFF bytes in a tile");
    for (int k = 0; k < LANES; k++) begin
        int tiles = runs_inside(own + 1, k, 128);
        mtgp_log::note($sformatf("lane %0d: %0d tiles with 128 0xFF bytes or more before their last 8 bytes", k, tiles));
        require(tiles >= 16, $sformatf("16 tiles on lane %0d with a long run of 0xFF bytes before their end", k));
    end
    final_checks(16'h0000);
endtask
