// Slice four-state reset check

`timescale 1ps / 1ps

module wtp_slice_four_state_tb;

    localparam int RESET_CYCLES = 4;
    localparam int SETTLE_CYCLES = 200;
    localparam int WAIT_LIMIT = 2000;
    localparam int ERROR_LIMIT = 20;
    localparam logic [47:0] FIRST_VA = 48'h0000_1234_5040;
    localparam logic [39:0] FIRST_FRAME = 40'h00_00AB_CDEF;
    localparam logic [47:0] SECOND_VA = 48'h0000_7654_3100;
    localparam logic [39:0] SECOND_FRAME = 40'h00_0013_5790;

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
    logic         atsreq_ready = 1'b1;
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

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    bit           watching = 1'b0;
    int           watched_cycles = 0;
    int           errors = 0;
    int           cycle = 0;

    wtp_slice u_dut (.*);

    // Run the core clock, 941 ps
    always begin
        #470;
        clk = 1'b1;
        cycle++;
        #471;
        clk = 1'b0;
    end

    task automatic fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            finish_run();
        end
    endtask

    // Check the control outputs at every rising edge after reset
    always @(posedge clk) begin
        if (watching) begin
            watched_cycles++;
            if ($isunknown({in_ready, out_valid, atsreq_valid, inv_done, evt_hit, evt_miss, evt_held,
                            mbist_busy, mbist_done, mbist_fail})) begin
                fail($sformatf("unknown control output: in_ready %b out_valid %b atsreq_valid %b inv_done %b evt %b%b%b mbist busy %b done %b fail %b",
                    in_ready, out_valid, atsreq_valid, inv_done, evt_hit, evt_miss, evt_held,
                    mbist_busy, mbist_done, mbist_fail));
            end
            if (out_valid === 1'b1 && $isunknown({out_sop, out_eop, out_translated, out_addr, out_len, out_queue})) begin
                fail("out_valid is 1 with an unknown sop, eop or header");
            end
            if (atsreq_valid === 1'b1 && $isunknown({atsreq_entry, atsreq_va, atsreq_pasid_valid, atsreq_priv})) begin
                fail("atsreq_valid is 1 with an unknown entry or page");
            end
            if (mbist_fail === 1'b1 && $isunknown({mbist_fail_ram, mbist_fail_addr})) begin
                fail("mbist_fail is 1 with an unknown SRAM or address");
            end
        end
    end

    // Hold rst_n low for the minimum length
    task automatic reset_core();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("cycle %0d: rst_n released after %0d cycles", cycle, RESET_CYCLES);
    endtask

    function automatic logic [127:0] beat_data(logic [47:0] va, int beat);
        return {va[31:0] ^ 32'hA5A5_0000, 32'(beat), ~va[31:0], 32'h0F1E_2D3C + 32'(beat)};
    endfunction

    // Offer one 64-byte write from the next cycle on
    task automatic send_write(logic [47:0] va, logic [4:0] queue);
        for (int beat = 0; beat < 4; beat++) begin
            int waited;
            in_valid = 1'b1;
            in_data = beat_data(va, beat);
            in_sop = beat == 0;
            in_eop = beat == 3;
            in_queue = queue;
            in_va = va;
            in_len = 9'd64;
            in_first_be = 4'hF;
            in_last_be = 4'hF;
            waited = 0;
            do begin
                @(posedge clk);
                waited++;
            end while (in_ready === 1'b0 && waited < WAIT_LIMIT);
            if (in_ready !== 1'b1) begin
                fail($sformatf("beat %0d of the write to %h was not accepted (in_ready %b)", beat, va, in_ready));
                break;
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
        in_sop = 1'b0;
        in_eop = 1'b0;
    endtask

    // Answer the next translation request with a frame
    task automatic answer_request(logic [47:0] va, logic [39:0] frame);
        int waited;
        logic [3:0] entry;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!(atsreq_valid === 1'b1 && atsreq_ready) && waited < WAIT_LIMIT);
        if (atsreq_valid !== 1'b1) begin
            fail($sformatf("no translation request for %h", va));
            return;
        end
        entry = atsreq_entry;
        if (atsreq_va !== va[47:12]) begin
            fail($sformatf("request for page %h, expected %h", atsreq_va, va[47:12]));
        end
        $display("cycle %0d: request for page %h on entry %0d", cycle, atsreq_va, entry);
        repeat (8) @(negedge clk);
        atscpl_valid = 1'b1;
        atscpl_entry = entry;
        atscpl_refused = 1'b0;
        atscpl_addr = frame;
        atscpl_s = 1'b0;
        atscpl_r = 1'b1;
        atscpl_w = 1'b1;
        atscpl_u = 1'b0;
        @(negedge clk);
        atscpl_valid = 1'b0;
    endtask

    // Expect the write on out_* with its data and translation
    task automatic expect_write(logic [47:0] va, logic [39:0] frame);
        for (int beat = 0; beat < 4; beat++) begin
            int waited;
            waited = 0;
            do begin
                @(posedge clk);
                waited++;
            end while (out_valid !== 1'b1 && out_valid !== 1'bx && waited < WAIT_LIMIT);
            if (out_valid !== 1'b1) begin
                fail($sformatf("beat %0d of the write to %h did not leave (out_valid %b)", beat, va, out_valid));
                return;
            end
            if (out_data !== beat_data(va, beat)) begin
                fail($sformatf("beat %0d of the write to %h left with data %h, expected %h", beat, va, out_data, beat_data(va, beat)));
            end
            if (out_sop !== (beat == 0) || out_eop !== (beat == 3)) begin
                fail($sformatf("beat %0d of the write to %h has sop %b eop %b", beat, va, out_sop, out_eop));
            end
            if (beat == 0 && (out_translated !== 1'b1 || out_addr !== {frame, va[11:0]})) begin
                fail($sformatf("write to %h left with translated %b address %h, expected %h", va, out_translated, out_addr, {frame, va[11:0]}));
            end
        end
        $display("cycle %0d: write to %h left translated to %h with its data", cycle, va, {frame, va[11:0]});
    endtask

    // Expect a write to miss, be translated and leave intact
    task automatic miss_and_release(logic [47:0] va, logic [39:0] frame, logic [4:0] queue);
        fork
            send_write(va, queue);
            answer_request(va, frame);
            expect_write(va, frame);
        join
    endtask

    task automatic finish_run();
        $display("%0d cycles watched after reset, %0d errors", watched_cycles, errors);
        if (errors == 0) begin
            $display("four-state wtp_slice: PASS");
        end else begin
            $display("four-state wtp_slice: FAIL");
        end
        $finish;
    endtask

    initial begin
        $display("power-up: registers and memories at X, inputs held at known values");
        repeat (3) @(posedge clk);
        $display("cycle %0d: before reset in_ready %b out_valid %b atsreq_valid %b inv_done %b mbist_busy %b",
            cycle, in_ready, out_valid, atsreq_valid, inv_done, mbist_busy);
        if (!$isunknown({in_ready, out_valid, atsreq_valid, inv_done, mbist_busy, mbist_done, mbist_fail})) begin
            fail("every control output is known before reset, so the run did not start from X");
        end

        reset_core();
        watching = 1'b1;

        $display("cycle %0d: first lookup in the first cycle after reset, a miss", cycle);
        miss_and_release(FIRST_VA, FIRST_FRAME, 5'd3);

        $display("cycle %0d: second lookup on the same page, a hit", cycle);
        fork
            send_write(FIRST_VA + 48'h40, 5'd3);
            expect_write(FIRST_VA + 48'h40, FIRST_FRAME);
        join
        repeat (SETTLE_CYCLES) @(posedge clk);

        reset_core();
        $display("cycle %0d: lookup on the cached page in the first cycle after a core reset, a miss", cycle);
        miss_and_release(FIRST_VA, SECOND_FRAME, 5'd7);
        miss_and_release(SECOND_VA, SECOND_FRAME, 5'd7);
        repeat (SETTLE_CYCLES) @(posedge clk);

        finish_run();
    end

    // Stop a run that hangs
    initial begin
        #(941 * 20000);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
