// Top four-state reset check

`timescale 1ps / 1ps

module wtp_top_four_state_tb;

    localparam int RESET_CYCLES = 4;
    localparam int TRST_PS = 40000;
    localparam int TCK_HALF_PS = 20000;
    localparam int SETTLE_CYCLES = 200;
    localparam int WAIT_LIMIT = 2000;
    localparam int ERROR_LIMIT = 20;
    localparam logic [31:0] ID_VALUE = 32'h5754_5001;
    localparam logic [47:0] FIRST_VA = 48'h0000_1234_5040;
    localparam logic [39:0] FIRST_FRAME = 40'h00_00AB_CDEF;
    localparam logic [47:0] SECOND_VA = 48'h0000_7654_3100;
    localparam logic [39:0] SECOND_FRAME = 40'h00_0013_5790;
    localparam logic [39:0] THIRD_FRAME = 40'h00_0024_68AC;

    logic         clk = 1'b0;
    logic         axil_aclk = 1'b0;
    logic         tck = 1'b0;
    logic         por_n = 1'b1;
    logic         rst_n = 1'b1;
    logic         axil_aresetn = 1'b1;
    logic         trst_n = 1'b1;

    // Ingress, one payload shared by the six ports
    logic [5:0]   in_valid = '0;
    logic [5:0]   in_ready;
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
    logic         ats_req_ready = 1'b1;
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

    // Checks that are on, and resets that are asserted
    bit           watch_core = 1'b0;
    bit           watch_axil = 1'b0;
    bit           watch_tap = 1'b0;
    bit           core_in_reset = 1'b0;
    bit           link_in_reset = 1'b0;
    bit           axil_in_reset = 1'b0;
    int           watched_cycles = 0;
    int           errors = 0;
    int           cycle = 0;

    wtp_top u_dut (
        .clk                 (clk),
        .axil_aclk           (axil_aclk),
        .tck                 (tck),
        .por_n               (por_n),
        .rst_n               (rst_n),
        .axil_aresetn        (axil_aresetn),
        .trst_n              (trst_n),
        .in0_valid           (in_valid[0]),
        .in0_ready           (in_ready[0]),
        .in0_data            (in_data),
        .in0_sop             (in_sop),
        .in0_eop             (in_eop),
        .in0_queue           (in_queue),
        .in0_va              (in_va),
        .in0_pasid_valid     (in_pasid_valid),
        .in0_pasid           (in_pasid),
        .in0_priv            (in_priv),
        .in0_len             (in_len),
        .in0_first_be        (in_first_be),
        .in0_last_be         (in_last_be),
        .in0_ro              (in_ro),
        .in1_valid           (in_valid[1]),
        .in1_ready           (in_ready[1]),
        .in1_data            (in_data),
        .in1_sop             (in_sop),
        .in1_eop             (in_eop),
        .in1_queue           (in_queue),
        .in1_va              (in_va),
        .in1_pasid_valid     (in_pasid_valid),
        .in1_pasid           (in_pasid),
        .in1_priv            (in_priv),
        .in1_len             (in_len),
        .in1_first_be        (in_first_be),
        .in1_last_be         (in_last_be),
        .in1_ro              (in_ro),
        .in2_valid           (in_valid[2]),
        .in2_ready           (in_ready[2]),
        .in2_data            (in_data),
        .in2_sop             (in_sop),
        .in2_eop             (in_eop),
        .in2_queue           (in_queue),
        .in2_va              (in_va),
        .in2_pasid_valid     (in_pasid_valid),
        .in2_pasid           (in_pasid),
        .in2_priv            (in_priv),
        .in2_len             (in_len),
        .in2_first_be        (in_first_be),
        .in2_last_be         (in_last_be),
        .in2_ro              (in_ro),
        .in3_valid           (in_valid[3]),
        .in3_ready           (in_ready[3]),
        .in3_data            (in_data),
        .in3_sop             (in_sop),
        .in3_eop             (in_eop),
        .in3_queue           (in_queue),
        .in3_va              (in_va),
        .in3_pasid_valid     (in_pasid_valid),
        .in3_pasid           (in_pasid),
        .in3_priv            (in_priv),
        .in3_len             (in_len),
        .in3_first_be        (in_first_be),
        .in3_last_be         (in_last_be),
        .in3_ro              (in_ro),
        .in4_valid           (in_valid[4]),
        .in4_ready           (in_ready[4]),
        .in4_data            (in_data),
        .in4_sop             (in_sop),
        .in4_eop             (in_eop),
        .in4_queue           (in_queue),
        .in4_va              (in_va),
        .in4_pasid_valid     (in_pasid_valid),
        .in4_pasid           (in_pasid),
        .in4_priv            (in_priv),
        .in4_len             (in_len),
        .in4_first_be        (in_first_be),
        .in4_last_be         (in_last_be),
        .in4_ro              (in_ro),
        .in5_valid           (in_valid[5]),
        .in5_ready           (in_ready[5]),
        .in5_data            (in_data),
        .in5_sop             (in_sop),
        .in5_eop             (in_eop),
        .in5_queue           (in_queue),
        .in5_va              (in_va),
        .in5_pasid_valid     (in_pasid_valid),
        .in5_pasid           (in_pasid),
        .in5_priv            (in_priv),
        .in5_len             (in_len),
        .in5_first_be        (in_first_be),
        .in5_last_be         (in_last_be),
        .in5_ro              (in_ro),
        .tx_valid            (tx_valid),
        .tx_ready            (tx_ready),
        .tx_data             (tx_data),
        .tx_bytes            (tx_bytes),
        .tx_src              (tx_src),
        .tx_sop              (tx_sop),
        .tx_eop              (tx_eop),
        .tx_translated       (tx_translated),
        .tx_addr             (tx_addr),
        .tx_queue            (tx_queue),
        .tx_pasid_valid      (tx_pasid_valid),
        .tx_pasid            (tx_pasid),
        .tx_priv             (tx_priv),
        .tx_len              (tx_len),
        .tx_first_be         (tx_first_be),
        .tx_last_be          (tx_last_be),
        .tx_ro               (tx_ro),
        .ats_req_valid       (ats_req_valid),
        .ats_req_ready       (ats_req_ready),
        .ats_req_tag         (ats_req_tag),
        .ats_req_va          (ats_req_va),
        .ats_req_pasid_valid (ats_req_pasid_valid),
        .ats_req_pasid       (ats_req_pasid),
        .ats_req_priv        (ats_req_priv),
        .ats_cpl_valid       (ats_cpl_valid),
        .ats_cpl_tag         (ats_cpl_tag),
        .ats_cpl_status      (ats_cpl_status),
        .ats_cpl_addr        (ats_cpl_addr),
        .ats_cpl_s           (ats_cpl_s),
        .ats_cpl_r           (ats_cpl_r),
        .ats_cpl_w           (ats_cpl_w),
        .ats_cpl_u           (ats_cpl_u),
        .ats_inv_valid       (ats_inv_valid),
        .ats_inv_ready       (ats_inv_ready),
        .ats_inv_itag        (ats_inv_itag),
        .ats_inv_reqid       (ats_inv_reqid),
        .ats_inv_pasid_valid (ats_inv_pasid_valid),
        .ats_inv_pasid       (ats_inv_pasid),
        .ats_inv_addr        (ats_inv_addr),
        .ats_inv_s           (ats_inv_s),
        .ats_invcpl_valid    (ats_invcpl_valid),
        .ats_invcpl_ready    (ats_invcpl_ready),
        .ats_invcpl_itag     (ats_invcpl_itag),
        .ats_invcpl_reqid    (ats_invcpl_reqid),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awprot       (s_axil_awprot),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arprot       (s_axil_arprot),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .tms                 (tms),
        .tdi                 (tdi),
        .tdo                 (tdo),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // Observe the slices at their ports, which the netlist keeps
    logic [5:0] slice_out_valid;
    logic [5:0] slice_test_mode;
    assign slice_out_valid = {u_dut.u_slice5.out_valid, u_dut.u_slice4.out_valid, u_dut.u_slice3.out_valid,
                              u_dut.u_slice2.out_valid, u_dut.u_slice1.out_valid, u_dut.u_slice0.out_valid};
    assign slice_test_mode = {u_dut.u_slice5.test_mode, u_dut.u_slice4.test_mode, u_dut.u_slice3.test_mode,
                              u_dut.u_slice2.test_mode, u_dut.u_slice1.test_mode, u_dut.u_slice0.test_mode};

    // Run clk at 941 ps and axil_aclk at half its rate, rising together
    always begin
        #470;
        clk = 1'b1;
        axil_aclk = ~axil_aclk;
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

    // Check the core outputs
    always @(posedge clk) begin
        if (watch_core) begin
            watched_cycles++;
            if ($isunknown({in_ready, tx_valid, ats_req_valid, ats_inv_ready, ats_invcpl_valid, slice_out_valid})) begin
                fail($sformatf("unknown core output: in_ready %b tx_valid %b ats_req_valid %b ats_inv_ready %b ats_invcpl_valid %b slice out_valid %b",
                    in_ready, tx_valid, ats_req_valid, ats_inv_ready, ats_invcpl_valid, slice_out_valid));
            end
            if (tx_valid === 1'b1 && $isunknown({tx_bytes, tx_src, tx_sop, tx_eop, tx_translated, tx_addr, tx_len})) begin
                fail("tx_valid is 1 with an unknown count, source, sop, eop or header");
            end
            if (ats_req_valid === 1'b1 && $isunknown({ats_req_tag, ats_req_va, ats_req_pasid_valid, ats_req_priv})) begin
                fail("ats_req_valid is 1 with an unknown tag or page");
            end
            if (ats_invcpl_valid === 1'b1 && $isunknown({ats_invcpl_itag, ats_invcpl_reqid})) begin
                fail("ats_invcpl_valid is 1 with an unknown ITag or requester ID");
            end
        end
        if (core_in_reset && {in_ready, tx_valid, ats_req_valid, ats_invcpl_valid} !== '0) begin
            fail($sformatf("a core port is open in reset: in_ready %b tx_valid %b ats_req_valid %b ats_invcpl_valid %b",
                in_ready, tx_valid, ats_req_valid, ats_invcpl_valid));
        end
        if (link_in_reset && ats_inv_ready !== 1'b0) begin
            fail($sformatf("ats_inv_ready is %b while por_n is asserted", ats_inv_ready));
        end
    end

    // Check the AXI4-Lite outputs
    always @(posedge axil_aclk) begin
        if (watch_axil) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
                fail($sformatf("unknown AXI4-Lite output: awready %b wready %b bvalid %b arready %b rvalid %b",
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
            end
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
                fail("s_axil_bvalid is 1 with an unknown response");
            end
            if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
                fail("s_axil_rvalid is 1 with unknown read data or response");
            end
        end
        if (axil_in_reset && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== '0) begin
            fail($sformatf("an AXI4-Lite port is open in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
        end
    end

    // Check the TAP outputs on the core clock, since tck may stop
    always @(posedge clk) begin
        if (watch_tap && $isunknown({tdo, slice_test_mode})) begin
            fail($sformatf("unknown TAP output: tdo %b test_mode at the slices %b", tdo, slice_test_mode));
        end
    end

    function automatic logic [127:0] beat_data(logic [47:0] va, int beat);
        return {va[31:0] ^ 32'hA5A5_0000, 32'(beat), ~va[31:0], 32'h0F1E_2D3C + 32'(beat)};
    endfunction

    // Offer one 64-byte write on slice 0 from the next cycle on
    task automatic send_write(logic [47:0] va, logic [4:0] queue);
        for (int beat = 0; beat < 4; beat++) begin
            int waited;
            in_valid[0] = 1'b1;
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
            end while (in_ready[0] === 1'b0 && waited < WAIT_LIMIT);
            if (in_ready[0] !== 1'b1) begin
                fail($sformatf("beat %0d of the write to %h was not accepted (in0_ready %b)", beat, va, in_ready[0]));
                break;
            end
            @(negedge clk);
        end
        in_valid[0] = 1'b0;
        in_sop = 1'b0;
        in_eop = 1'b0;
    endtask

    // Answer the next translation request with a frame
    task automatic answer_request(logic [47:0] va, logic [39:0] frame);
        int waited;
        logic [6:0] tag;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!(ats_req_valid === 1'b1 && ats_req_ready) && waited < WAIT_LIMIT);
        if (ats_req_valid !== 1'b1) begin
            fail($sformatf("no translation request for %h", va));
            return;
        end
        tag = ats_req_tag;
        if (ats_req_va !== va[47:12] || tag[6:4] !== 3'd0) begin
            fail($sformatf("request with tag %h for page %h, expected slice 0 and page %h", tag, ats_req_va, va[47:12]));
        end
        $display("cycle %0d: request for page %h with tag %h", cycle, ats_req_va, tag);
        repeat (8) @(negedge clk);
        ats_cpl_valid = 1'b1;
        ats_cpl_tag = tag;
        ats_cpl_status = 3'd0;
        ats_cpl_addr = frame;
        ats_cpl_s = 1'b0;
        ats_cpl_r = 1'b1;
        ats_cpl_w = 1'b1;
        ats_cpl_u = 1'b0;
        @(negedge clk);
        ats_cpl_valid = 1'b0;
    endtask

    // Expect the write as one chunk on tx_* with its data and translation
    task automatic expect_chunk(logic [47:0] va, logic [39:0] frame);
        int waited;
        logic [511:0] data;
        data = {beat_data(va, 3), beat_data(va, 2), beat_data(va, 1), beat_data(va, 0)};
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (tx_valid !== 1'b1 && tx_valid !== 1'bx && waited < WAIT_LIMIT);
        if (tx_valid !== 1'b1) begin
            fail($sformatf("the write to %h did not leave (tx_valid %b)", va, tx_valid));
            return;
        end
        if (tx_data !== data) begin
            fail($sformatf("the write to %h left with data %h, expected %h", va, tx_data, data));
        end
        if (tx_src !== 3'd0 || tx_sop !== 1'b1 || tx_eop !== 1'b1 || tx_bytes !== 7'd64) begin
            fail($sformatf("the write to %h left with source %0d sop %b eop %b bytes %0d", va, tx_src, tx_sop, tx_eop, tx_bytes));
        end
        if (tx_translated !== 1'b1 || tx_addr !== {frame, va[11:0]}) begin
            fail($sformatf("the write to %h left with translated %b address %h, expected %h", va, tx_translated, tx_addr, {frame, va[11:0]}));
        end
        $display("cycle %0d: write to %h left on TX translated to %h with its data", cycle, va, {frame, va[11:0]});
    endtask

    // Expect a write to miss, be held in the write buffer, and leave intact
    task automatic miss_and_release(logic [47:0] va, logic [39:0] frame, logic [4:0] queue);
        fork
            send_write(va, queue);
            answer_request(va, frame);
            expect_chunk(va, frame);
        join
    endtask

    // Read a register from the first cycle on
    task automatic read_register(logic [11:0] address, logic [31:0] expected);
        int waited;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        waited = 0;
        do begin
            @(posedge axil_aclk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < WAIT_LIMIT);
        @(negedge axil_aclk);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
            @(posedge axil_aclk);
            waited++;
        end
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
            fail($sformatf("read of %h gave valid %b data %h response %b, expected %h", address, s_axil_rvalid, s_axil_rdata, s_axil_rresp, expected));
        end else begin
            $display("cycle %0d: register %h reads %h", cycle, address, s_axil_rdata);
        end
        @(negedge axil_aclk);
    endtask

    // Hold por_n, rst_n or both low for the minimum length
    task automatic reset_core(bit link, bit core);
        @(negedge clk);
        if (link) begin
            por_n = 1'b0;
            link_in_reset = 1'b1;
        end
        if (core) begin
            rst_n = 1'b0;
        end
        // por_n closes the core ports at once, rst_n alone at the first clk edge
        core_in_reset = link;
        repeat (RESET_CYCLES) begin
            @(posedge clk);
            #1 core_in_reset = 1'b1;
        end
        @(negedge clk);
        por_n = 1'b1;
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        link_in_reset = 1'b0;
        watch_core = 1'b1;
        $display("cycle %0d: %s released after %0d clk cycles", cycle,
            link && core ? "por_n and rst_n" : (link ? "por_n" : "rst_n"), RESET_CYCLES);
    endtask

    task automatic reset_axil();
        @(negedge axil_aclk);
        axil_aresetn = 1'b0;
        axil_in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge axil_aclk);
        @(negedge axil_aclk);
        axil_aresetn = 1'b1;
        axil_in_reset = 1'b0;
        watch_axil = 1'b1;
        $display("cycle %0d: axil_aresetn released after %0d axil_aclk cycles", cycle, RESET_CYCLES);
    endtask

    // Pulse trst_n with tck stopped
    task automatic pulse_trst();
        trst_n = 1'b0;
        #1;
        watch_tap = 1'b1;
        if (slice_test_mode !== 6'b0) begin
            fail($sformatf("test_mode at the slices is %b with trst_n low", slice_test_mode));
        end
        #(TRST_PS - 1);
        trst_n = 1'b1;
        $display("cycle %0d: trst_n released after %0d ns with tck stopped, test_mode at the slices %b", cycle, TRST_PS / 1000, slice_test_mode);
        if (slice_test_mode !== 6'b0) begin
            fail($sformatf("test_mode at the slices is %b after trst_n", slice_test_mode));
        end
    endtask

    // Clock the TAP once
    task automatic tap_step(logic mode_select, logic data);
        tms = mode_select;
        tdi = data;
        #(TCK_HALF_PS);
        tck = 1'b1;
        #(TCK_HALF_PS);
        tck = 1'b0;
    endtask

    // Load SCAN_MODE with 1 through the TAP, then stop tck
    task automatic set_scan_mode();
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b1);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tms = 1'b1;
        tdi = 1'b0;
        $display("cycle %0d: SCAN_MODE loaded through the TAP, test_mode at the slices %b", cycle, slice_test_mode);
        if (slice_test_mode !== 6'b111111) begin
            fail($sformatf("test_mode at the slices is %b after loading SCAN_MODE with 1", slice_test_mode));
        end
    endtask

    task automatic finish_run();
        $display("%0d core cycles watched, %0d errors", watched_cycles, errors);
        if (errors == 0) begin
            $display("four-state wtp_top: PASS");
        end else begin
            $display("four-state wtp_top: FAIL");
        end
        $finish;
    endtask

    initial begin
        $display("power-up: registers and memories at X, inputs held at known values, tck stopped");
        repeat (3) @(posedge clk);
        $display("cycle %0d: before reset in_ready %b tx_valid %b ats_req_valid %b awready %b test_mode at the slices %b",
            cycle, in_ready, tx_valid, ats_req_valid, s_axil_awready, slice_test_mode);
        if (!$isunknown({in_ready, tx_valid, ats_req_valid, ats_inv_ready, ats_invcpl_valid, s_axil_awready,
                         s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, slice_test_mode})) begin
            fail("every control output is known before reset, so the run did not start from X");
        end

        // Power-on: every reset at once, each at its own minimum length
        $display("cycle %0d: power-on reset, first write and read in the first cycle after each release", cycle);
        fork
            pulse_trst();
            begin
                reset_core(1'b1, 1'b1);
                miss_and_release(FIRST_VA, FIRST_FRAME, 5'd3);
                $display("cycle %0d: second write on the same page, a hit", cycle);
                fork
                    send_write(FIRST_VA + 48'h40, 5'd3);
                    expect_chunk(FIRST_VA + 48'h40, FIRST_FRAME);
                join
            end
            begin
                reset_axil();
                read_register(12'h000, ID_VALUE);
                read_register(12'h004, 32'h0000_0001);
            end
        join
        repeat (SETTLE_CYCLES) @(posedge clk);

        // SCAN_MODE set, then trst_n alone with tck stopped
        set_scan_mode();
        repeat (SETTLE_CYCLES) @(posedge clk);
        pulse_trst();
        $display("cycle %0d: write through the write buffer after trst_n", cycle);
        miss_and_release(SECOND_VA, SECOND_FRAME, 5'd9);
        repeat (SETTLE_CYCLES) @(posedge clk);

        // Core reset alone
        reset_core(1'b0, 1'b1);
        $display("cycle %0d: write on a page cached before the core reset, a miss", cycle);
        miss_and_release(FIRST_VA, THIRD_FRAME, 5'd3);
        repeat (SETTLE_CYCLES) @(posedge clk);

        // AXI4-Lite reset alone
        reset_axil();
        read_register(12'h000, ID_VALUE);
        repeat (SETTLE_CYCLES) @(posedge clk);

        // Link reset alone
        reset_core(1'b1, 1'b0);
        $display("cycle %0d: write on a page cached before the link reset, a miss", cycle);
        miss_and_release(SECOND_VA, FIRST_FRAME, 5'd9);
        repeat (SETTLE_CYCLES) @(posedge clk);

        finish_run();
    end

    // Stop a run that hangs
    initial begin
        #(941 * 40000);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
