// Top scan shift check

`timescale 1ps / 1ps

module wtp_top_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int SHIFT_PERIOD = 10000;
    localparam int TCK_PERIOD = 40000;
    localparam int MAX_LENGTH = 8192;
    localparam int ERROR_LIMIT = 40;
    localparam bit [3:0] IR_CAPTURE = 4'b0101;
    localparam bit [3:0] IR_SCAN_MODE = 4'b1001;

    logic         clk = 1'b0;
    logic         axil_aclk = 1'b0;
    logic         tck = 1'b0;
    logic         por_n = 1'b1;
    logic         rst_n = 1'b1;
    logic         axil_aresetn = 1'b1;
    logic         trst_n = 1'b1;

    logic         in0_valid = 1'b0;
    logic         in0_ready;
    logic [127:0] in0_data = '0;
    logic         in0_sop = 1'b0;
    logic         in0_eop = 1'b0;
    logic [4:0]   in0_queue = '0;
    logic [47:0]  in0_va = '0;
    logic         in0_pasid_valid = 1'b0;
    logic [19:0]  in0_pasid = '0;
    logic         in0_priv = 1'b0;
    logic [8:0]   in0_len = '0;
    logic [3:0]   in0_first_be = '0;
    logic [3:0]   in0_last_be = '0;
    logic         in0_ro = 1'b0;
    logic         in1_valid = 1'b0;
    logic         in1_ready;
    logic [127:0] in1_data = '0;
    logic         in1_sop = 1'b0;
    logic         in1_eop = 1'b0;
    logic [4:0]   in1_queue = '0;
    logic [47:0]  in1_va = '0;
    logic         in1_pasid_valid = 1'b0;
    logic [19:0]  in1_pasid = '0;
    logic         in1_priv = 1'b0;
    logic [8:0]   in1_len = '0;
    logic [3:0]   in1_first_be = '0;
    logic [3:0]   in1_last_be = '0;
    logic         in1_ro = 1'b0;
    logic         in2_valid = 1'b0;
    logic         in2_ready;
    logic [127:0] in2_data = '0;
    logic         in2_sop = 1'b0;
    logic         in2_eop = 1'b0;
    logic [4:0]   in2_queue = '0;
    logic [47:0]  in2_va = '0;
    logic         in2_pasid_valid = 1'b0;
    logic [19:0]  in2_pasid = '0;
    logic         in2_priv = 1'b0;
    logic [8:0]   in2_len = '0;
    logic [3:0]   in2_first_be = '0;
    logic [3:0]   in2_last_be = '0;
    logic         in2_ro = 1'b0;
    logic         in3_valid = 1'b0;
    logic         in3_ready;
    logic [127:0] in3_data = '0;
    logic         in3_sop = 1'b0;
    logic         in3_eop = 1'b0;
    logic [4:0]   in3_queue = '0;
    logic [47:0]  in3_va = '0;
    logic         in3_pasid_valid = 1'b0;
    logic [19:0]  in3_pasid = '0;
    logic         in3_priv = 1'b0;
    logic [8:0]   in3_len = '0;
    logic [3:0]   in3_first_be = '0;
    logic [3:0]   in3_last_be = '0;
    logic         in3_ro = 1'b0;
    logic         in4_valid = 1'b0;
    logic         in4_ready;
    logic [127:0] in4_data = '0;
    logic         in4_sop = 1'b0;
    logic         in4_eop = 1'b0;
    logic [4:0]   in4_queue = '0;
    logic [47:0]  in4_va = '0;
    logic         in4_pasid_valid = 1'b0;
    logic [19:0]  in4_pasid = '0;
    logic         in4_priv = 1'b0;
    logic [8:0]   in4_len = '0;
    logic [3:0]   in4_first_be = '0;
    logic [3:0]   in4_last_be = '0;
    logic         in4_ro = 1'b0;
    logic         in5_valid = 1'b0;
    logic         in5_ready;
    logic [127:0] in5_data = '0;
    logic         in5_sop = 1'b0;
    logic         in5_eop = 1'b0;
    logic [4:0]   in5_queue = '0;
    logic [47:0]  in5_va = '0;
    logic         in5_pasid_valid = 1'b0;
    logic [19:0]  in5_pasid = '0;
    logic         in5_priv = 1'b0;
    logic [8:0]   in5_len = '0;
    logic [3:0]   in5_first_be = '0;
    logic [3:0]   in5_last_be = '0;
    logic         in5_ro = 1'b0;

    logic         tx_valid;
    logic         tx_ready = 1'b1;
    logic [511:0] tx_data;
    logic [6:0]   tx_bytes;
    logic [2:0]   tx_src;
    logic         tx_sop;
    logic         tx_eop;
    logic         tx_translated;
    logic [51:0]  tx_addr;
    logic [4:0]   tx_queue;
    logic         tx_pasid_valid;
    logic [19:0]  tx_pasid;
    logic         tx_priv;
    logic [8:0]   tx_len;
    logic [3:0]   tx_first_be;
    logic [3:0]   tx_last_be;
    logic         tx_ro;

    logic         ats_req_valid;
    logic         ats_req_ready = 1'b0;
    logic [6:0]   ats_req_tag;
    logic [35:0]  ats_req_va;
    logic         ats_req_pasid_valid;
    logic [19:0]  ats_req_pasid;
    logic         ats_req_priv;

    logic         ats_cpl_valid = 1'b0;
    logic [6:0]   ats_cpl_tag = '0;
    logic [2:0]   ats_cpl_status = '0;
    logic [39:0]  ats_cpl_addr = '0;
    logic         ats_cpl_s = 1'b0;
    logic         ats_cpl_r = 1'b0;
    logic         ats_cpl_w = 1'b0;
    logic         ats_cpl_u = 1'b0;

    logic         ats_inv_valid = 1'b0;
    logic         ats_inv_ready;
    logic [4:0]   ats_inv_itag = '0;
    logic [15:0]  ats_inv_reqid = '0;
    logic         ats_inv_pasid_valid = 1'b0;
    logic [19:0]  ats_inv_pasid = '0;
    logic [35:0]  ats_inv_addr = '0;
    logic         ats_inv_s = 1'b0;
    logic         ats_invcpl_valid;
    logic         ats_invcpl_ready = 1'b1;
    logic [4:0]   ats_invcpl_itag;
    logic [15:0]  ats_invcpl_reqid;

    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [11:0]  s_axil_awaddr = '0;
    logic [2:0]   s_axil_awprot = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_bvalid;
    logic         s_axil_bready = 1'b1;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr = '0;
    logic [2:0]   s_axil_arprot = '0;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b1;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;

    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;

    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    wtp_top u_dut (.*);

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
            $display("scan-shift wtp_top: PASS");
        end else begin
            $display("scan-shift wtp_top: FAIL");
        end
        $finish;
    endtask

    // Step the TAP by one tck cycle
    // tms and tdi change while tck is low, and tdo is sampled before it rises.
    task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2);
        tdo_value = tdo;
        tck = 1'b1;
        #(TCK_PERIOD / 2);
        tck = 1'b0;
    endtask

    // Load an instruction from Run-Test/Idle
    task automatic tap_instruction(logic [3:0] instruction, output logic [3:0] captured);
        logic ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
        end
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Scan a one-bit data register
    task automatic tap_one_bit(logic value, output logic captured);
        logic ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, value, captured);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Set test_mode through SCAN_MODE
    task automatic enter_test_mode();
        logic [3:0] instruction;
        logic after_reset;
        logic after_update;
        logic ignored;
        trst_n = 1'b0;
        #(TCK_PERIOD);
        trst_n = 1'b1;
        tap_step(1'b0, 1'b0, ignored);
        tap_instruction(IR_SCAN_MODE, instruction);
        if (instruction !== IR_CAPTURE) begin
            fail($sformatf("instruction register captured %b, expected %b", instruction, IR_CAPTURE));
        end
        tap_one_bit(1'b1, after_reset);
        tap_one_bit(1'b1, after_update);
        if (after_reset !== 1'b0 || after_update !== 1'b1) begin
            fail($sformatf("SCAN_MODE captured %b after trst_n and %b after setting it", after_reset, after_update));
        end
        $display("test_mode: SCAN_MODE captured %b after trst_n and %b after setting it", after_reset, after_update);
    endtask

    // Pulse both core clocks
    // In shift mode the clock control bypasses the divider, so axil_aclk
    // pulses with every clk pulse.
    task automatic pulse_clocks();
        clk = 1'b1;
        axil_aclk = 1'b1;
        cycle++;
        #(SHIFT_PERIOD / 2);
        clk = 1'b0;
        axil_aclk = 1'b0;
    endtask

    // Release the core and register resets
    task automatic reset_core();
        por_n = 1'b0;
        rst_n = 1'b0;
        axil_aresetn = 1'b0;
        repeat (4) begin
            #(SHIFT_PERIOD / 2);
            pulse_clocks();
        end
        por_n = 1'b1;
        rst_n = 1'b1;
        axil_aresetn = 1'b1;
        repeat (4) begin
            #(SHIFT_PERIOD / 2);
            pulse_clocks();
        end
        $display("cycle %0d: resets released", cycle);
        cycle = 0;
    endtask

    // Step a 32-bit Galois LFSR
    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    endfunction

    // Give one shift clock, driving scan_in and sampling scan_out before the rising edge
    // The last slice's lockup latch passes its last flop on the falling edge,
    // so scan_out shows that flop's value through the whole low phase.
    task automatic shift_cycle(logic [CHAINS-1:0] bits);
        scan_in = bits;
        #(SHIFT_PERIOD / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain].push_back(bits[chain]);
            seen[chain].push_back(scan_out[chain]);
        end
        #(SHIFT_PERIOD / 4);
        pulse_clocks();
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

    initial begin
        int capture_shift;
        int changed;
        int unknown;

        $display("shift mode: test_mode 1, scan_en 1, clk and axil_aclk at %0d ps", SHIFT_PERIOD);
        read_chains();

        // Set test_mode, then release the resets with tck stopped
        enter_test_mode();
        reset_core();
        scan_en = 1'b1;

        // Shift known patterns through every chain
        shift_pattern("walking one", 0, 32'h0);
        shift_pattern("walking zero", 1, 32'h0);
        shift_pattern("pseudo-random", 2, 32'h1D87_2B41);

        // Capture once with scan_en at 0
        #(SHIFT_PERIOD / 4);
        scan_en = 1'b0;
        #(SHIFT_PERIOD / 4);
        pulse_clocks();
        #(SHIFT_PERIOD / 4);
        scan_en = 1'b1;
        #(SHIFT_PERIOD / 4);
        $display("cycle %0d: one capture clock with scan_en 0", cycle);

        // Shift the captured state out behind a new pattern
        capture_shift = sent[0].size();
        shift_pattern("pseudo-random after capture", 2, 32'h5EED_0C0D);

        // Check only that the capture left known values and changed some
        // No expected capture values are computed, as that needs ATPG.
        for (int chain = 0; chain < CHAINS; chain++) begin
            changed = 0;
            unknown = 0;
            for (int index = 0; index < length[chain]; index++) begin
                logic held;
                held = sent[chain][capture_shift + index - length[chain]] ^ invert[chain];
                if ($isunknown(seen[chain][capture_shift + index])) begin
                    unknown++;
                end else if (seen[chain][capture_shift + index] !== held) begin
                    changed++;
                end
            end
            $display("  chain %0d: capture changed %0d of %0d bits, %0d unknown", chain, changed, length[chain], unknown);
            if (unknown > 0) fail($sformatf("chain %0d shifted out %0d unknown bits after the capture", chain, unknown));
            if (changed == 0) fail($sformatf("the capture changed no bit of chain %0d", chain));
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
