// Rollback error-count cases

function automatic mtgp_item lane0_item(int frame, int index);
    foreach (drivers[0].items[i])
        if (!drivers[0].items[i].is_load && drivers[0].items[i].frame == frame && drivers[0].items[i].sb_index == index)
            return drivers[0].items[i];
    return null;
endfunction

// Code one frame on lane 0 whose superblock 0 is rolled back, with an error word at the start
// of superblock 1 right behind it, and check that LANE_STATUS counts the error once
task automatic rollback_error_case(int frame, bit stray, int place, inout int counted);
    mtgp_item first = null;
    mtgp_item second = null;
    mtgp_tile_record record;
    logic [15:0] value = 0;
    int errors_before;
    int discarded_before;
    int tiles_before;
    string what;
    if (stray)
        what = $sformatf("data word without a header as word %0d of superblock 1", place);
    else
        what = $sformatf("alphabet of one as word %0d of superblock 1", place);

    // Build lane 0's superblocks ahead and place the error word
    open_frame(frame);
    while (second == null && drivers[0].generate_item())
        second = lane0_item(frame, 1);
    first = lane0_item(frame, 0);
    if (first == null || second == null) begin
        mtgp_log::fail($sformatf("bench: lane 0 has no superblocks for frame %0d", frame));
        return;
    end
    if (first.words.size() != 120 || second.words.size() != 4)
        mtgp_log::fail($sformatf("bench: superblocks of %0d and %0d words, expected 120 and 4", first.words.size(), second.words.size()));
    if (stray)
        second.words.insert(place, {2'b11, 30'h1555_2AAA});
    else
        second.words[place] = {2'b00, 12'd0, 3'b000, 7'(MTGP_SKIP_CTX), 4'd0, 4'd0};
    mtgp_log::note($sformatf("frame %0d: %s", frame, what));

    // Hold the first symbol until the frame before is taken, so that the counts are this frame's
    drivers[0].hold_first_symbol = 1;
    while (!drivers[0].at_symbol_gate) begin
        @(negedge clk);
        check_stall();
    end
    errors_before = models[0].symbol_errors + models[0].load_errors;
    discarded_before = models[0].discarded_words;
    tiles_before = stream.tiles_checked;

    // Mark superblock 0 one step coarse, so that its one retry resends it at the coarsest
    first.level = 1;
    drivers[0].hold_first_symbol = 0;
    run_to(frame);

    // Read the count once the ring copy has caught up
    wait_ring_cycles(100);
    reg_read(ADDR_LANE_STATUS, value);
    record = mtgp_tiles::find(frame, 0);
    require(record != null && record.retries == 1 && record.symbols.size() == 5,
        $sformatf("superblock 0 rolled back once, then one symbol and superblock 1 (%s)", what));
    require(models[0].discarded_words > discarded_before + place, $sformatf("the error word discarded behind the rollback (%s)", what));
    require(models[0].symbol_errors + models[0].load_errors == errors_before + 1, $sformatf("one error coded (%s)", what));
    require(stream.tiles_checked > tiles_before, $sformatf("the frame's tile checked (%s)", what));
    if (value[7:0] != 8'(counted + 1))
        mtgp_log::fail($sformatf("LANE_STATUS of lane 0 reads %0d errors after the %s, expected %0d", value[7:0], what, counted + 1));
    else
        mtgp_log::note($sformatf("LANE_STATUS of lane 0 counted the %s once", what));
    counted = value[7:0];
endtask

// Errors right behind a rolled-back superblock, on lane 0 with one tile a frame
task automatic added_rollback();
    mtgp_profile_t p = profile_base();
    int frame = mtgp_driver::frame_gate + 1;
    int counted = 0;
    logic [15:0] value = 0;
    reg_read(ADDR_LANE_STATUS, value);
    counted = value[7:0];

    // Let a short frame take the settings that are loaded, then load the new ones
    set_profile(frame, profile_tiny());
    open_frame(frame);
    settle_frame(frame + 1);
    write_frame_regs(1200, 0, 0, 2, 1, 1);
    write_budgets(100, 100, 100);

    // Superblock 0 of 120 symbols on the skip context's improbable value, then four more
    p.contexts = 1;
    p.ctx_base = MTGP_SKIP_CTX;
    p.ctx_span = 1;
    p.first_sb_symbols = 120;
    p.sb_min = 4;
    p.sb_max = 4;
    p.value_mode = MTGP_VALUE_TOP;
    p.adapt_percent = 0;
    p.reload_percent = 100;
    set_profile(frame + 1, p);

    // Each error word first and then second behind the rollback
    rollback_error_case(frame + 1, 0, 0, counted);
    rollback_error_case(frame + 2, 0, 1, counted);
    rollback_error_case(frame + 3, 1, 0, counted);
    rollback_error_case(frame + 4, 1, 1, counted);
    final_checks(16'h0000);
endtask
