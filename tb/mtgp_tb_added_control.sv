// BIST start and core reset cases

// Count the words that lane 0 takes over some cycles
task automatic control_count_taken(int cycles, output int taken);
    taken = 0;
    repeat (cycles) begin
        @(negedge clk);
        if (sym_taken[0])
            taken++;
    end
endtask

// Offer lane 0's first words of a frame at each offset from a write of CONTROL = 1, from
// 15 cycles on, until the core starts BIST. Each start must be refused with the words kept,
// or run with no word taken.
task automatic added_bist_refused();
    mtgp_profile_t p = profile_tiny();
    logic [15:0] status = 0;
    int refusals = 0;
    int started_at = 0;
    int flush;
    max_cycles = cycle + 80000;
    mtgp_log::note("added: BIST start against lane 0's first words");

    // Send one frame under the old settings, so that the next one has one tile, on lane 0
    reg_write(ADDR_CONTROL, 2);
    write_frame_regs(1200, 0, 0, 2, 1, 1);
    wait_ring_cycles(20);
    flush = stream.frame;
    set_profile(flush, p);
    mtgp_config::frames[flush + 1] = cfg_from_regs();
    run_to(flush);

    for (int offset = 15; offset <= 45 && started_at == 0; offset++) begin
        int frame = stream.frame;
        int taken = 0;
        longint served;

        // Keep lane 0's words back, with its input open
        drivers[0].hold = 1;
        mtgp_driver::frame_gate = frame;
        while (!sym_ready[0]) begin
            @(negedge clk);
            check_stall();
        end
        wait_cycles(20);

        // Request BIST and offer the table-load header at the offset
        reg_write(ADDR_CONTROL, 1);
        served = cycle;
        while (cycle < served + offset - 1)
            @(negedge clk);
        drivers[0].hold = 0;
        control_count_taken(60, taken);
        wait_ring_cycles(70);
        reg_read(ADDR_STATUS, status);

        // Code the words of a refused start
        if (taken > 0) begin
            if (status[3:0] != 4'b1000) begin
                mtgp_log::fail($sformatf("header offered %0d cycles from the BIST start: lane 0 took %0d words, and STATUS reads %04h, not refused (0008)",
                    offset, taken, status));
                dump_state();
                finish_run();
            end
            refusals++;
            run_to(frame);
            reg_write(ADDR_CONTROL, 2);
            continue;
        end

        // Check a start that runs
        mtgp_log::note($sformatf("header offered %0d cycles from the BIST start: no word taken, BIST runs, %0d refusals before", offset, refusals));
        started_at = offset;
        if (status[3:0] != 4'b0001) begin
            mtgp_log::fail($sformatf("header offered %0d cycles from the BIST start: no word taken, and STATUS reads %04h, not running (0001)", offset, status));
            dump_state();
            finish_run();
        end
    end
    require(refusals > 0, "a start refused behind lane 0's first words");
    require(started_at > 0, "a start that runs before lane 0 takes a word");
    if (started_at == 0)
        return;

    // Start a new epoch while BIST runs, so that the held header is taken after it
    for (int k = 0; k < LANES; k++) begin
        retry_base[k] += models[k].retries;
        error_base[k] += models[k].symbol_errors + models[k].load_errors;
    end
    obu_base += stream.obu_count;
    begin_epoch();
    while (!status[1]) begin
        wait_ring_cycles(50);
        reg_read(ADDR_STATUS, status);
        check_stall();
    end
    reg_expect(ADDR_STATUS, 16'h000F, 16'h0002, "BIST at the last offset");
    run_to(epoch_frame);
    final_checks(16'h0002);
endtask

// A lane that has finished a tile and taken the table loads of its next tile stays busy
// after the packetizer pops the finished tile. Four tiles on three lanes give lane 0
// tiles 0 and 3: lane 0 codes tile 0 and takes tile 3's loads while lanes 1 and 2 are
// held, so tile 0 waits in its queue; lanes 1 and 2 then send tiles 1 and 2, the group
// of tiles 0 to 2 leaves and tile 0 is popped, with tile 3's first symbol still held.
// A start at each offset after that OBU must be refused with nothing else changed, and
// tile 3 must then be coded on the table loaded for it.
task automatic added_bist_next_tile();
    mtgp_profile_t p = profile_base();
    int offsets[3] = '{10, 100, 300};
    logic [15:0] status_before = 0;
    logic [15:0] status = 0;
    int flush;
    int frame;
    int obus;
    int gate_item;
    max_cycles = cycle + 40000;
    mtgp_log::note("added: BIST start after a pop, with the next tile's loads taken");

    // Four tiles of one superblock of 10 to 60 symbols, each tile with its own loads
    reg_write(ADDR_CONTROL, 2);
    write_frame_regs(1900, 2, 0, 1, 1, 1);
    write_budgets(2047, 2047, 2047);
    p.contexts = 2;
    p.sb_min = 10;
    p.sb_max = 60;
    p.reload_percent = 100;
    wait_ring_cycles(20);
    flush = stream.frame;
    frame = flush + 1;
    set_profile(flush, profile_tiny());
    set_profile(frame, p);
    mtgp_config::frames[frame] = cfg_from_regs();
    run_to(flush);
    obus = stream.obu_count;
    require(mtgp_config::num_tiles(mtgp_config::get(frame)) == 4 && mtgp_config::lane_tiles(mtgp_config::get(frame), 0) == 2,
        "four tiles, two of them on lane 0");

    // Lane 0 alone: tile 0, then tile 3's loads up to its first symbol
    drivers[1].hold = 1;
    drivers[2].hold = 1;
    mtgp_driver::frame_gate = frame;
    while (!(models[0].frame == frame && models[0].tile_open && models[0].tile_symbols > 0)) begin
        @(negedge clk);
        check_stall();
    end
    drivers[0].hold_first_symbol = 1;
    while (!drivers[0].at_symbol_gate) begin
        @(negedge clk);
        check_stall();
    end
    gate_item = drivers[0].item_pos;
    require(drivers[0].items[gate_item].frame == frame && drivers[0].items[gate_item].tile == 3
        && gate_item > 0 && drivers[0].items[gate_item - 1].is_load && drivers[0].items[gate_item - 1].tile == 3,
        "lane 0 held at tile 3's first symbol with tile 3's loads taken");
    wait_cycles(200);
    require(stream.frame == frame && stream.obu_count == obus && models[0].tile_ordinal == 1,
        "tile 0 finished and waiting while lanes 1 and 2 are held");

    // Lanes 1 and 2 send their tiles; the group of tiles 0 to 2 leaves
    drivers[1].hold = 0;
    drivers[2].hold = 0;
    while (stream.obu_count == obus) begin
        @(negedge clk);
        check_stall();
    end
    reg_read(ADDR_STATUS, status_before);

    // Starts from 10 to 300 cycles after the OBU left
    foreach (offsets[i]) begin
        int since = (i == 0) ? 0 : offsets[i - 1];
        wait_cycles(offsets[i] - since);
        reg_write(ADDR_CONTROL, 1);
        wait_ring_cycles(100);
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != (status_before[3:0] | 4'b1000)) begin
            mtgp_log::fail($sformatf("BIST start %0d cycles after tiles 0 to 2 left, with tile 3's loads taken on lane 0: STATUS reads %04h, expected %04h (refused)",
                offsets[i], status, status_before | 16'h0008));
            dump_state();
            finish_run();
        end
        require(drivers[0].at_symbol_gate, "lane 0 still held at tile 3's first symbol");
        reg_write(ADDR_CONTROL, 2);
        wait_ring_cycles(40);
    end

    // Tile 3 goes on, on the table loaded for it
    drivers[0].hold_first_symbol = 0;
    run_to(frame);
    final_checks(status_before);
endtask

// Pulse rst_n around a ring write that the node serves at a known ring edge. The reset
// falls and rises at the first core cycles at or past the given offsets, in core cycles
// from the serve, and the bench starts a new epoch while it is low.
task automatic control_reset_around_write(int address, int value, int fall, int rise);
    real start;
    real serve;
    int lead = 0;
    bit pushed = 0;
    bit fallen = 0;

    // Queue the frame after the second falling ring edge from the start. Its header goes
    // out on the third and its data word on the fourth, which the node takes 5 ns later.
    if (-fall * period_ns > 40.0)
        lead = $rtoi((-fall * period_ns - 40.0) / 10.0) + 1;
    @(negedge ring_clk);
    start = $realtime;
    serve = start + 45.0 + 10.0 * lead;
    while (!(fallen && rst_n)) begin
        @(negedge clk);
        if (!pushed && $realtime > start + 20.5 + 10.0 * lead) begin
            ring_push(1, ring_header(1, address, NODE_ID, 0), -1);
            ring_push(1, 16'(value), -1);
            pushed = 1;
        end
        if (!fallen && $realtime >= serve + fall * period_ns) begin
            rst_n = 1'b0;
            core_hold = 1'b1;
            fallen = 1;
            begin_epoch();
        end else if (fallen && $realtime >= serve + rise * period_ns) begin
            rst_n = 1'b1;
            core_hold = 1'b0;
            last_progress = cycle;
        end
    end
    wait_ring_cycles(2);
    if (reg_is_rw(address) && regs[address] != (16'(value) & reg_mask(address)))
        mtgp_log::fail($sformatf("bench: register %02h was not written around the core reset", address));
endtask

// Write MTU = 500 during a short core reset; the first frame must use it
task automatic control_settings_trial(int early, int late);
    mtgp_tile_record first;
    mtgp_tile_record second;
    int expected;
    control_reset_around_write(ADDR_MTU, 500, -early, late);
    mtgp_config::frames[epoch_frame] = cfg_from_regs();
    run_to(epoch_frame);
    first = mtgp_tiles::find(epoch_frame, 0);
    second = mtgp_tiles::find(epoch_frame, 1);
    if (first == null || second == null) begin
        mtgp_log::fail($sformatf("core reset from %0d cycles before to %0d after the MTU write: a tile of the first frame is missing", early, late));
    end else begin
        expected = (3 + 1 + 2 + first.bytes.size() + second.bytes.size() <= 500) ? 1 : 2;
        require(expected == 2, "two tiles that do not fit one OBU of 500 bytes");
        if (stream.obu_count != expected)
            mtgp_log::fail($sformatf("core reset from %0d cycles before to %0d after the MTU write: the first frame (tiles of %0d and %0d bytes) left as %0d OBUs, expected %0d under an MTU of 500",
                early, late, first.bytes.size(), second.bytes.size(), stream.obu_count, expected));
    end
    reg_write(ADDR_MTU, 1900);
    wait_ring_cycles(20);
endtask

// Serve CONTROL = 1 around a short core reset; the reset must cancel the start
task automatic control_start_trial(int fall, int rise);
    logic [15:0] status = 0;
    int waited = 0;
    control_reset_around_write(ADDR_CONTROL, 1, fall, rise);
    while (!sym_ready[0] && waited < 1000) begin
        @(negedge clk);
        waited++;
    end
    wait_ring_cycles(70);
    reg_read(ADDR_STATUS, status);
    if (waited >= 1000 || status[4:0] != 5'b00000 || !sym_ready[0])
        mtgp_log::fail($sformatf("core reset from cycle %0d to cycle %0d of the serve of CONTROL = 1: STATUS reads %04h and sym_ready of lane 0 is %0d, %0s; expected no BIST (0000) and sym_ready high",
            fall, rise, status, sym_ready[0], waited >= 1000 ? "not high within 1000 cycles of the release" : $sformatf("first high %0d cycles after the release", waited)));
endtask

// Short core resets against a settings write and a BIST start
task automatic added_resets();
    mtgp_profile_t p = profile_base();
    int late = 2;
    int lengths[3] = '{3, 6, 10};
    max_cycles = cycle + 80000;
    mtgp_log::note("added: MTU written during a short core reset");

    // Use two tiles, each of two superblocks of 300 symbols on one 16-symbol context
    write_frame_regs(1900, 1, 0, 2, 1, 1);
    write_budgets(450, 450, 450);
    p.contexts = 1;
    p.ctx_base = 0;
    p.ctx_span = 48;
    p.sb_min = 300;
    p.sb_max = 300;
    set_profile(next_epoch_frame, p);
    wait_ring_cycles(20);

    // Sweep the reset's start over more than a ring cycle, with the release 2 to 8 cycles after the serve
    control_settings_trial(1, 2);
    for (int early = 3; early <= 35; early += 4) begin
        control_settings_trial(early, late);
        late = (late == 8) ? 2 : late + 1;
    end

    // Serve CONTROL = 1 during a short reset, then just before one
    mtgp_log::note("added: BIST start around a short core reset");
    for (int k = 0; k < LANES; k++)
        drivers[k].hold = 1;
    control_start_trial(-3, 2);
    control_start_trial(-12, 4);
    control_start_trial(-24, 6);
    control_start_trial(-36, 8);
    control_start_trial(-100, 8);
    for (int delay = 0; delay <= 10; delay += 5)
        foreach (lengths[i])
            control_start_trial(delay, delay + lengths[i]);

    // Stop a BIST that has started with a reset 70 cycles after the serve
    control_start_trial(70, 80);

    // Code a frame after the last reset
    for (int k = 0; k < LANES; k++)
        drivers[k].hold = 0;
    run_to(epoch_frame);
    final_checks(16'h0000);
endtask
