// Slice scan shift check

`timescale 1ps / 1ps

module wtp_slice_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int SHIFT_PERIOD = 10000;
    localparam int MAX_LENGTH = 4096;
    localparam int ERROR_LIMIT = 40;
    localparam int CAPTURES = 16;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;

    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [127:0] in_data = '0;
    logic         in_sop = 1'b0;
    logic         in_eop = 1'b0;
    logic [4:0]   in_queue = '0;
    logic [47:0]  in_va = '0;
    logic         in_pasid_valid = 1'b0;
    logic [19:0]  in_pasid = '0;
    logic         in_priv = 1'b0;
    logic [8:0]   in_len = '0;
    logic [3:0]   in_first_be = '0;
    logic [3:0]   in_last_be = '0;
    logic         in_ro = 1'b0;

    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [127:0] out_data;
    logic         out_sop;
    logic         out_eop;
    logic         out_translated;
    logic [51:0]  out_addr;
    logic [4:0]   out_queue;
    logic         out_pasid_valid;
    logic [19:0]  out_pasid;
    logic         out_priv;
    logic [8:0]   out_len;
    logic [3:0]   out_first_be;
    logic [3:0]   out_last_be;
    logic         out_ro;

    logic         atsreq_valid;
    logic         atsreq_ready = 1'b0;
    logic [3:0]   atsreq_entry;
    logic [35:0]  atsreq_va;
    logic         atsreq_pasid_valid;
    logic [19:0]  atsreq_pasid;
    logic         atsreq_priv;
    logic [15:0]  atsreq_pending = '0;

    logic         atscpl_valid = 1'b0;
    logic [3:0]   atscpl_entry = '0;
    logic         atscpl_refused = 1'b0;
    logic [39:0]  atscpl_addr = '0;
    logic         atscpl_s = 1'b0;
    logic         atscpl_r = 1'b0;
    logic         atscpl_w = 1'b0;
    logic         atscpl_u = 1'b0;

    logic         inv_valid = 1'b0;
    logic         inv_pasid_valid = 1'b0;
    logic [19:0]  inv_pasid = '0;
    logic [35:0]  inv_addr = '0;
    logic         inv_s = 1'b0;
    logic         inv_done;

    logic         cfg_ats_enable = 1'b1;
    logic         evt_hit;
    logic         evt_miss;
    logic         evt_held;

    logic         mbist_start = 1'b0;
    logic         mbist_busy;
    logic         mbist_done;
    logic         mbist_fail;
    logic [2:0]   mbist_fail_ram;
    logic [7:0]   mbist_fail_addr;

    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    wtp_slice u_dut (.*);

    // Chain lengths and inversions from the chain report
    int length [CHAINS];
    int inversions [CHAINS];
    logic invert [CHAINS];
    int longest = 0;

    // Shift history of each chain
    logic sent [CHAINS][$];
    logic seen [CHAINS][$];

    int errors = 0;
    int compared [CHAINS];
    int cycle = 0;

    // Capture results of each chain
    int captures_changed [CHAINS];
    int captured [CHAINS];
    int captured_unshifted [CHAINS];
    bit flop_changed [CHAINS][MAX_LENGTH];

    bit finished = 1'b0;

    task automatic fail(string message);
        if (finished) return;
        errors++;
        $error("cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            finish_run();
        end
    endtask

    task automatic finish_run();
        int total;
        if (finished) return;
        finished = 1'b1;
        total = 0;
        foreach (compared[chain]) total += compared[chain];
        $display("%0d cycles, %0d bits compared, %0d errors", cycle, total, errors);
        if (errors == 0 && total > 0) begin
            $display("scan-shift wtp_slice: PASS");
        end else begin
            $display("scan-shift wtp_slice: FAIL");
        end
        $finish;
    endtask

    // Step a 32-bit Galois LFSR
    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    endfunction

    // Give one shift clock, driving scan_in and sampling scan_out before the rising edge
    // The lockup latch passes the last flop on the falling edge, so scan_out
    // shows that flop's value through the whole low phase.
    task automatic shift_cycle(logic [CHAINS-1:0] bits);
        scan_in = bits;
        #(SHIFT_PERIOD / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain].push_back(bits[chain]);
            seen[chain].push_back(scan_out[chain]);
        end
        #(SHIFT_PERIOD / 4);
        clk = 1'b1;
        cycle++;
        #(SHIFT_PERIOD / 2);
        clk = 1'b0;
    endtask

    // Compare scan_out with scan_in one chain length earlier
    task automatic check_shifted(string pattern, int first, int last);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatches;
            mismatches = 0;
            for (int index = first + length[chain]; index <= last; index++) begin
                logic expected;
                expected = sent[chain][index - length[chain]] ^ invert[chain];
                compared[chain]++;
                if (seen[chain][index] !== expected) begin
                    mismatches++;
                    if (mismatches <= 3) begin
                        fail($sformatf("%s: scan_out[%0d] is %b at shift %0d, expected %b from shift %0d",
                                       pattern, chain, seen[chain][index], index - first, expected,
                                       index - first - length[chain]));
                    end
                end
            end
            if (mismatches > 0) begin
                $display("  chain %0d: %0d of %0d bits wrong", chain, mismatches, last - first - length[chain] + 1);
            end
        end
    endtask

    // Shift a pattern through every chain and back out
    task automatic shift_pattern(string pattern, int kind, logic [31:0] seed);
        logic [31:0] state [CHAINS];
        int next_one [CHAINS];
        int steps [CHAINS];
        int first;
        int count;
        first = sent[0].size();
        count = longest + longest;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = seed ^ (32'h9E37_79B9 * (chain + 1));
            next_one[chain] = chain;
            steps[chain] = 0;
        end
        $display("cycle %0d: %s, %0d shifts", cycle, pattern, count);

        // Space the walking bit 2 to 6 shifts apart in turn, from an offset of its own in each chain
        for (int shift = 0; shift < count; shift++) begin
            logic [CHAINS-1:0] bits;
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic walker;
                walker = shift == next_one[chain];
                if (walker) begin
                    next_one[chain] += 2 + steps[chain] % 5;
                    steps[chain]++;
                end
                case (kind)
                    0: bits[chain] = walker;
                    1: bits[chain] = !walker;
                    default: begin
                        bits[chain] = state[chain][0];
                        state[chain] = lfsr_next(state[chain]);
                    end
                endcase
            end
            shift_cycle(bits);
        end
        check_shifted(pattern, first, first + count - 1);
    endtask

    // Read the chains from the plusargs
    task automatic read_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain])) begin
                fail($sformatf("no length or inversion count for chain %0d", chain));
                finish_run();
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                fail($sformatf("chain %0d length %0d out of range", chain, length[chain]));
                finish_run();
            end
            invert[chain] = inversions[chain] % 2;
            if (length[chain] > longest) longest = length[chain];
            $display("chain %0d: %0d shifts from scan_in to scan_out, %0d inversions, scan_out %s",
                     chain, length[chain], inversions[chain], invert[chain] ? "inverted" : "true");
        end
    endtask

    // Draw the next 32 bits of a pseudo-random stream
    function automatic logic [31:0] random_word(inout logic [31:0] state);
        for (int step = 0; step < 32; step++) begin
            state = lfsr_next(state);
        end
        return state;
    endfunction

    // Load every chain with ones at a density of weight in 16
    task automatic load_weighted(int weight, logic [31:0] seed);
        logic [31:0] state [CHAINS];
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = seed ^ (32'h9E37_79B9 * (chain + 1));
        end
        for (int shift = 0; shift < longest; shift++) begin
            logic [CHAINS-1:0] bits;
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = random_word(state[chain]) % 16 < weight;
            end
            shift_cycle(bits);
        end
    endtask

    // Drive every functional input from a seed, or back to idle
    // Reset stays released, so that what a capture changes comes from the
    // functional logic and not from a reset branch.
    task automatic drive_inputs(logic [31:0] seed);
        logic [31:0] state;
        logic [31:0] word;
        state = seed;
        in_data = {random_word(state), random_word(state), random_word(state), random_word(state)};
        word = random_word(state);
        {in_valid, in_sop, in_eop, in_priv, in_ro, in_pasid_valid, out_ready, atsreq_ready} = word[7:0];
        {in_first_be, in_last_be, in_queue} = word[20:8];
        in_len = word[29:21];
        in_va = {random_word(state), random_word(state)};
        word = random_word(state);
        in_pasid = word[19:0];
        {atscpl_valid, atscpl_refused, atscpl_s, atscpl_r, atscpl_w, atscpl_u} = word[25:20];
        {inv_valid, inv_pasid_valid, inv_s, cfg_ats_enable, mbist_start} = word[30:26];
        word = random_word(state);
        atscpl_entry = word[3:0];
        atsreq_pending = word[31:16];
        atscpl_addr = {random_word(state), random_word(state)} >> 24;
        word = random_word(state);
        inv_pasid = word[19:0];
        inv_addr = {random_word(state), random_word(state)} >> 28;
    endtask

    task automatic idle_inputs();
        {in_valid, in_sop, in_eop, in_priv, in_ro, in_pasid_valid} = '0;
        {in_data, in_queue, in_va, in_pasid, in_len, in_first_be, in_last_be} = '0;
        out_ready = 1'b1;
        atsreq_ready = 1'b0;
        atsreq_pending = '0;
        {atscpl_valid, atscpl_entry, atscpl_refused, atscpl_addr, atscpl_s, atscpl_r, atscpl_w, atscpl_u} = '0;
        {inv_valid, inv_pasid_valid, inv_pasid, inv_addr, inv_s} = '0;
        cfg_ats_enable = 1'b1;
        mbist_start = 1'b0;
    endtask

    // Give one capture clock with scan_en at 0, with the inputs idle or driven
    task automatic capture_clock(bit drive, logic [31:0] input_seed);
        #(SHIFT_PERIOD / 4);
        scan_en = 1'b0;
        if (drive) drive_inputs(input_seed);
        #(SHIFT_PERIOD / 4);
        clk = 1'b1;
        cycle++;
        #(SHIFT_PERIOD / 2);
        clk = 1'b0;
        #(SHIFT_PERIOD / 4);
        scan_en = 1'b1;
        idle_inputs();
        #(SHIFT_PERIOD / 4);
    endtask

    // Compare each chain's unload after a capture with its load
    // A flop that misses scan_en at 0 takes its neighbour's loaded bit, which
    // changes it only where the two loaded bits differ. A change where they
    // are equal is therefore a capture that no shift can explain.
    task automatic check_capture(int capture, int capture_shift, int weight, bit driven);
        string line;
        line = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            int changed;
            int unknown;
            changed = 0;
            unknown = 0;
            for (int index = 0; index < length[chain]; index++) begin
                logic held;
                logic unloaded;
                held = sent[chain][capture_shift + index - length[chain]] ^ invert[chain];
                unloaded = seen[chain][capture_shift + index];
                if ($isunknown(unloaded)) begin
                    unknown++;
                end else if (unloaded !== held) begin
                    changed++;
                    flop_changed[chain][index] = 1'b1;
                    if (index + 1 < length[chain] &&
                        sent[chain][capture_shift + index + 1 - length[chain]] === sent[chain][capture_shift + index - length[chain]]) begin
                        captured_unshifted[chain]++;
                    end
                end
            end
            line = {line, $sformatf(" %4d", changed)};
            captured[chain] += changed;
            if (changed > 0) captures_changed[chain]++;
            if (unknown > 0) begin
                fail($sformatf("capture %0d: chain %0d shifted out %0d unknown bits", capture, chain, unknown));
            end
        end
        $display("  %7d  %5d/16  %s %s", capture, weight, driven ? "driven" : "idle  ", line);
    endtask

    initial begin
        int capture_shift;
        int weight;
        int next_weight;

        $display("shift mode: test_mode 1, scan_en 1, shift clock %0d ps", SHIFT_PERIOD);
        read_chains();

        // Shift known patterns through every chain
        shift_pattern("walking one", 0, 32'h0);
        shift_pattern("walking zero", 1, 32'h0);
        shift_pattern("pseudo-random", 2, 32'h1D87_2B41);

        // Capture from loads of varied density, each shifted in behind the last unload
        // The first load is the end of the pseudo-random pattern, and its
        // capture keeps the inputs idle. Captured values are not predicted,
        // since that needs ATPG, so every chain must change in at least one
        // capture where a shift would not.
        $display("cycle %0d: %0d capture clocks with scan_en 0, each between a load and an unload", cycle, CAPTURES);
        $display("  capture  ones    inputs  changed bits in chains 0 to 7");
        weight = 8;
        for (int capture = 0; capture < CAPTURES; capture++) begin
            capture_clock(capture > 0, 32'hC0DE_0001 + 32'h0101_0101 * capture);
            capture_shift = sent[0].size();
            if (capture + 1 < CAPTURES) begin
                next_weight = capture % 3 == 0 ? 8 : capture % 3 == 1 ? 3 : 13;
                load_weighted(next_weight, 32'h5EED_0C0D + 32'h1000_0001 * capture);
            end else begin
                shift_pattern("pseudo-random after the captures", 2, 32'h5EED_0C0D);
            end
            check_capture(capture, capture_shift, weight, capture > 0);
            weight = next_weight;
        end

        // Require in every chain a change that no shift explains
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flops;
            flops = 0;
            for (int index = 0; index < length[chain]; index++) begin
                flops += flop_changed[chain][index];
            end
            $display("  chain %0d: changed in %0d of %0d captures, %0d bits, %0d where no shift could, %0d of %0d flops at least once",
                     chain, captures_changed[chain], CAPTURES, captured[chain], captured_unshifted[chain], flops, length[chain]);
            if (captured[chain] == 0) begin
                fail($sformatf("no capture of %0d changed a bit of chain %0d", CAPTURES, chain));
            end else if (captured_unshifted[chain] == 0) begin
                fail($sformatf("chain %0d changed only where a shift would, so scan_en 0 did not reach its flops", chain));
            end
        end

        finish_run();
    end

    // Stop a run that hangs
    initial begin
        #(64'(SHIFT_PERIOD) * 64'(MAX_LENGTH) * 20);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
