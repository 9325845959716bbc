// Testbench mode-decision driver
`ifndef MTGP_TB_DRIVER_SV
`define MTGP_TB_DRIVER_SV

class mtgp_random;
    int unsigned state = 0;

    function new(int unsigned start);
        reseed(start);
    endfunction

    // Constructor arguments that are function calls arrive as zero in Verilator 5.046, so
    // callers construct first and reseed.
    function void reseed(int unsigned start);
        state = (start == 0) ? 32'h9E3779B9 : start;
    endfunction

    function int unsigned next();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function int below(int limit);
        if (limit <= 1)
            return 0;
        return int'(next() % limit);
    endfunction

    function int between(int low, int high);
        return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
        return below(100) < chance;
    endfunction
endclass

function automatic int unsigned mtgp_mix(int unsigned a, int unsigned b);
    int unsigned h = 0;
    h = (a * 32'h9E3779B1) ^ (b + 32'h7F4A7C15 + (a << 6) + (a >> 2));
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h;
endfunction

// What mode decision sends in the tiles of a frame
typedef struct {
    int contexts;
    int ctx_base;
    int ctx_span;
    int pattern;
    int sb_min;
    int sb_max;
    int first_sb_symbols;
    int big_sb_percent;
    int big_sb_symbols;
    int value_mode;
    int adapt_percent;
    int reload_percent;
    int table_mode;
    int error_percent;
    int partial_load_percent;
    int stray_data_percent;
    int lone_tile_last_percent;
    int kind1_percent;
    int burst_symbols;
} mtgp_profile_t;

localparam int MTGP_PATTERN_RANDOM = 0;
localparam int MTGP_PATTERN_ALTERNATE = 1;
localparam int MTGP_PATTERN_SAME = 2;
localparam int MTGP_PATTERN_ABA = 3;

localparam int MTGP_VALUE_UNIFORM = 0;
localparam int MTGP_VALUE_CHEAP = 1;
localparam int MTGP_VALUE_COSTLY = 2;
localparam int MTGP_VALUE_TOP = 3;
localparam int MTGP_VALUE_BURST = 4;

localparam int MTGP_SKIP_CTX = 127;

// One block of words: the loads of a tile, or one superblock
class mtgp_item;
    bit is_load = 0;
    int frame = 0;
    int tile = 0;
    int tile_seq = 0;
    int sb_index = 0;
    bit tile_last = 0;
    bit last_of_frame = 0;
    int level = 0;
    int unsigned tile_seed = 0;
    int ctx_list[$];
    mtgp_profile_t profile;
    int unsigned words[$];
endclass

class mtgp_driver;
    static int frame_gate = 1 << 30;
    int last_word_gate = 1 << 30;

    int lane = 0;
    int unsigned seed = 0;
    mtgp_random runtime;
    mtgp_profile_t profiles[int];
    int content_of[int];
    int idle_percent = 0;
    bit hold_first_symbol = 0;
    bit hold = 0;
    int stale_percent = 30;
    int stale_left = 0;

    mtgp_item items[$];
    int item_pos = 0;
    int word_pos = 0;
    bit rewind_pending = 0;
    int rewind_item = 0;
    bit valid = 0;
    int unsigned data = 0;
    bit at_gate = 0;
    int gated_frame = -1;
    bit at_symbol_gate = 0;

    int gen_frame = 0;
    int gen_ordinal = 0;
    int gen_sb = 0;
    bit gen_tile_open = 0;
    int gen_tile_seq = 0;
    int unsigned gen_tile_seed = 0;
    int gen_ctx_list[$];
    mtgp_profile_t gen_profile;
    mtgp_frame_cfg_t gen_cfg;
    bit loaded[128] = '{default: 0};


    function new(int lane_index, int unsigned base_seed);
        lane = lane_index;
        seed = mtgp_mix(base_seed, lane_index + 17);
        runtime = new(0);
        runtime.reseed(mtgp_mix(seed, 99));
        reset(0);
    endfunction

    function void rebase(int unsigned base_seed);
        seed = mtgp_mix(base_seed, lane + 17);
        runtime.reseed(mtgp_mix(seed, 99));
    endfunction

    function void reset(int first_frame);
        items.delete();
        item_pos = 0;
        word_pos = 0;
        rewind_pending = 0;
        valid = 0;
        at_gate = 0;
        at_symbol_gate = 0;
        gen_frame = first_frame;
        gen_ordinal = 0;
        gen_sb = 0;
        gen_tile_open = 0;
        gen_tile_seq = 0;
        for (int c = 0; c < 128; c++)
            loaded[c] = 0;
    endfunction

    function mtgp_profile_t profile(int frame);
        int key = frame;
        while (!profiles.exists(key) && key > 0)
            key--;
        return profiles[key];
    endfunction

    // Table values that mode decision loads
    function mtgp_table make_table(int ctx, int unsigned table_seed, int mode);
        mtgp_table t = new;
        mtgp_random rnd = new(table_seed);
        int n = mtgp_ctx_size(ctx);
        int unsigned cut[$];
        if (ctx == MTGP_SKIP_CTX) begin
            t.slot[0] = 64;
            return t;
        end
        if (mode == 1) begin
            for (int i = 0; i < n - 1; i++)
                t.slot[i] = 64 * (n - 1 - i);
            t.slot[15] = rnd.below(32);
            return t;
        end
        if (mode == 2)
            return t;
        for (int i = 0; i < n - 1; i++)
            cut.push_back(rnd.between(1, 32767));
        cut.rsort();
        for (int i = 0; i < n - 1; i++)
            t.slot[i] = cut[i];
        t.slot[15] = rnd.below(33);
        return t;
    endfunction

    function void add_load(mtgp_item item, int ctx, mtgp_table t, int data_words);
        item.words.push_back({2'b10, 23'd0, 7'(ctx)});
        for (int i = 0; i < data_words; i++)
            item.words.push_back({2'b11, 15'(t.slot[2 * i + 1]), 15'(t.slot[2 * i])});
    endfunction

    // Start the next tile: pick its contexts and build its loads
    function bit open_tile();
        int content;
        mtgp_random rnd;
        mtgp_item item;
        if (gen_frame > frame_gate)
            return 0;
        gen_cfg = mtgp_config::get(gen_frame);
        while (mtgp_config::lane_tiles(gen_cfg, lane) == 0) begin
            gen_frame++;
            gen_ordinal = 0;
            if (gen_frame > frame_gate)
                return 0;
            gen_cfg = mtgp_config::get(gen_frame);
        end
        gen_profile = profile(gen_frame);
        content = content_of.exists(gen_frame) ? content_of[gen_frame] : gen_frame;
        gen_tile_seed = mtgp_mix(seed, mtgp_mix(content, gen_ordinal));
        rnd = new(gen_tile_seed);
        gen_ctx_list.delete();
        while (gen_ctx_list.size() < gen_profile.contexts) begin
            int ctx = gen_profile.ctx_base + rnd.below(gen_profile.ctx_span);
            bit seen = 0;
            foreach (gen_ctx_list[i])
                if (gen_ctx_list[i] == ctx)
                    seen = 1;
            if (!seen)
                gen_ctx_list.push_back(ctx);
        end
        item = new;
        item.is_load = 1;
        item.frame = gen_frame;
        item.tile = lane + mtgp_config::lanes * gen_ordinal;
        item.tile_seq = gen_tile_seq;
        if (!loaded[MTGP_SKIP_CTX]) begin
            add_load(item, MTGP_SKIP_CTX, make_table(MTGP_SKIP_CTX, 0, 0), 8);
            loaded[MTGP_SKIP_CTX] = 1;
        end
        foreach (gen_ctx_list[i]) begin
            int ctx = gen_ctx_list[i];
            if (!loaded[ctx] || rnd.percent(gen_profile.reload_percent)) begin
                add_load(item, ctx, make_table(ctx, mtgp_mix(gen_tile_seed, 1000 + ctx), gen_profile.table_mode), 8);
                loaded[ctx] = 1;
            end
        end
        if (item.words.size() > 0 && rnd.percent(gen_profile.stray_data_percent))
            item.words.push_back({2'b11, 30'(rnd.next())});
        if (rnd.percent(gen_profile.partial_load_percent)) begin
            int ctx = gen_ctx_list[rnd.below(gen_ctx_list.size())];
            add_load(item, ctx, make_table(ctx, mtgp_mix(gen_tile_seed, 5000 + ctx), 0), 1 + rnd.below(7));
        end
        gen_tile_open = 1;
        gen_sb = 0;
        if (item.words.size() > 0)
            items.push_back(item);
        return 1;
    endfunction

    // Build the words of a superblock at its coarseness level
    function void build_superblock(mtgp_item item);
        mtgp_random rnd = new(0);
        mtgp_profile_t p = item.profile;
        int count;
        int k = item.ctx_list.size();
        int burst = 0;
        int unsigned symbols[$];
        rnd.reseed(mtgp_mix(item.tile_seed, item.sb_index + 1));
        if (item.sb_index == 0 && p.first_sb_symbols > 0)
            count = p.first_sb_symbols;
        else if (p.value_mode == MTGP_VALUE_BURST && item.tile_last)
            count = p.big_sb_symbols + rnd.below(32);
        else if (rnd.percent(p.big_sb_percent))
            count = p.big_sb_symbols;
        else
            count = rnd.between(p.sb_min, p.sb_max);

        // End a tile's last superblock with costly symbols behind its top ones
        if (p.value_mode == MTGP_VALUE_BURST && item.tile_last)
            burst = p.burst_symbols;
        for (int i = 0; i < count; i++) begin
            int ctx;
            int n;
            int s;
            bit adapt;
            int unsigned word;
            case (p.pattern)
                MTGP_PATTERN_ALTERNATE: ctx = item.ctx_list[(2 * (item.sb_index % ((k + 1) / 2)) + (i % 2)) % k];
                MTGP_PATTERN_SAME: ctx = item.ctx_list[item.sb_index % k];
                MTGP_PATTERN_ABA: ctx = (i % 2 == 0) ? item.ctx_list[0] : item.ctx_list[1 + ((i / 2) % ((k > 1) ? k - 1 : 1)) % k];
                default: ctx = item.ctx_list[rnd.below(k)];
            endcase
            n = mtgp_ctx_size(ctx);
            case (p.value_mode)
                MTGP_VALUE_CHEAP: s = rnd.percent(80) ? 0 : rnd.below(n);
                MTGP_VALUE_COSTLY: s = 1 + rnd.below(n - 1);
                MTGP_VALUE_TOP: s = n - 1;
                MTGP_VALUE_BURST: s = (i < count - burst || n < 3) ? n - 1 : 1 + rnd.below(n - 2);
                default: s = rnd.below(n);
            endcase
            adapt = rnd.percent(p.adapt_percent);
            word = {2'b00, 12'd0, 1'b0, 1'b0, adapt, 7'(ctx), 4'(n - 1), 4'(s)};
            if (rnd.percent(p.error_percent)) begin
                if (rnd.percent(50))
                    word = {2'b00, 12'd0, 1'b0, 1'b0, 1'b0, 7'(MTGP_SKIP_CTX), 4'd0, 4'(rnd.below(16))};
                else
                    word = {2'b00, 12'd0, 1'b0, 1'b0, 1'b0, 7'(MTGP_SKIP_CTX), 4'(rnd.between(1, 14)), 4'd15};
            end
            symbols.push_back(word);
        end
        if (item.level == 1) begin
            int keep = count / 4;
            if (keep < 1)
                keep = 1;
            while (symbols.size() > keep)
                void'(symbols.pop_back());
        end else if (item.level >= 2) begin
            symbols.delete();
            symbols.push_back({2'b00, 12'd0, 1'b0, 1'b0, 1'b0, 7'(MTGP_SKIP_CTX), 4'd1, 4'd0});
        end
        symbols[symbols.size() - 1][16] = !(item.tile_last && rnd.percent(p.lone_tile_last_percent));
        symbols[symbols.size() - 1][17] = item.tile_last;
        if (item.level > 0 || rnd.percent(p.kind1_percent))
            symbols[0][31:30] = 2'b01;
        item.words = symbols;
    endfunction

    // Append the next item, if the frame gate allows it
    function bit generate_item();
        mtgp_item item;
        if (!gen_tile_open) begin
            if (!open_tile())
                return 0;
            if (items.size() > item_pos)
                return 1;
        end
        item = new;
        item.is_load = 0;
        item.frame = gen_frame;
        item.tile = lane + mtgp_config::lanes * gen_ordinal;
        item.tile_seq = gen_tile_seq;
        item.sb_index = gen_sb;
        item.tile_last = (gen_sb == gen_cfg.sb_per_tile - 1);
        item.last_of_frame = item.tile_last && (gen_ordinal == mtgp_config::lane_tiles(gen_cfg, lane) - 1);
        item.level = 0;
        item.tile_seed = gen_tile_seed;
        item.ctx_list = gen_ctx_list;
        item.profile = gen_profile;
        build_superblock(item);
        items.push_back(item);
        gen_sb++;
        if (item.tile_last) begin
            gen_tile_open = 0;
            gen_tile_seq++;
            gen_ordinal++;
            if (gen_ordinal >= mtgp_config::lane_tiles(gen_cfg, lane)) begin
                gen_frame++;
                gen_ordinal = 0;
            end
        end
        return 1;
    endfunction

    // Choose this cycle's word; accepted says whether the last one moved
    function void step(bit accepted);
        mtgp_item item;
        at_gate = 0;
        at_symbol_gate = 0;
        if (valid && !accepted)
            return;
        if (valid && accepted) begin
            word_pos++;
            if (word_pos >= items[item_pos].words.size()) begin
                item_pos++;
                word_pos = 0;
            end
            valid = 0;
        end
        // Send the words queued behind a retried superblock, which the lane discards,
        // up to a resend word of their own
        if (rewind_pending && stale_left > 0) begin
            stale_left--;
            if (item_pos >= items.size() && !generate_item())
                stale_left = 0;
            else if (items[item_pos].words[word_pos][31:30] == 2'b01)
                stale_left = 0;
        end
        if (rewind_pending && stale_left == 0) begin
            item_pos = rewind_item;
            word_pos = 0;
            rewind_pending = 0;
        end
        if (item_pos >= items.size())
            if (!generate_item())
                return;
        item = items[item_pos];
        if (hold)
            return;
        if (!item.is_load && item.last_of_frame && word_pos == item.words.size() - 1 && item.frame >= last_word_gate) begin
            at_gate = 1;
            gated_frame = item.frame;
            return;
        end
        if (hold_first_symbol && !item.is_load && item.sb_index == 0 && item.level == 0 && word_pos == 0) begin
            at_symbol_gate = 1;
            return;
        end
        if (idle_percent > 0 && runtime.percent(idle_percent))
            return;
        valid = 1;
        data = item.words[word_pos];
    endfunction

    // Resend the superblock that a retry word names, one step coarser
    function void take_retry(int unsigned retry);
        int found = -1;
        int start = (item_pos < items.size()) ? item_pos : items.size() - 1;
        for (int i = start; i >= 0; i--) begin
            if (!items[i].is_load && items[i].tile_seq[5:0] == retry[15:10] && items[i].sb_index == retry[9:0]) begin
                found = i;
                break;
            end
        end
        if (found < 0) begin
            mtgp_log::fail($sformatf("lane %0d retry word %04h names a superblock that was not sent", lane, retry));
            return;
        end
        if (items[found].level >= 2)
            mtgp_log::fail($sformatf("lane %0d retry word %04h names a superblock already at its coarsest, so the tile cannot finish", lane, retry));
        items[found].level++;
        build_superblock(items[found]);
        rewind_item = found;
        stale_left = runtime.percent(stale_percent) ? runtime.between(1, 3) : 0;
        if (valid || stale_left > 0)
            rewind_pending = 1;
        else begin
            item_pos = found;
            word_pos = 0;
        end
    endfunction

    function bit finished();
        return !valid && item_pos >= items.size() && !gen_tile_open && gen_frame > frame_gate;
    endfunction
endclass

`endif
