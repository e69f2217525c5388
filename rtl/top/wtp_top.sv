// IKARIA-WTP top

module wtp_top
    import wtp_top_pkg::*;
(
    input  logic         clk,
    input  logic         axil_aclk,
    input  logic         tck,
    input  logic         por_n,
    input  logic         rst_n,
    input  logic         axil_aresetn,
    input  logic         trst_n,

    input  logic         in0_valid,
    output logic         in0_ready,
    input  logic [127:0] in0_data,
    input  logic         in0_sop,
    input  logic         in0_eop,
    input  logic [4:0]   in0_queue,
    input  logic [47:0]  in0_va,
    input  logic         in0_pasid_valid,
    input  logic [19:0]  in0_pasid,
    input  logic         in0_priv,
    input  logic [8:0]   in0_len,
    input  logic [3:0]   in0_first_be,
    input  logic [3:0]   in0_last_be,
    input  logic         in0_ro,

    input  logic         in1_valid,
    output logic         in1_ready,
    input  logic [127:0] in1_data,
    input  logic         in1_sop,
    input  logic         in1_eop,
    input  logic [4:0]   in1_queue,
    input  logic [47:0]  in1_va,
    input  logic         in1_pasid_valid,
    input  logic [19:0]  in1_pasid,
    input  logic         in1_priv,
    input  logic [8:0]   in1_len,
    input  logic [3:0]   in1_first_be,
    input  logic [3:0]   in1_last_be,
    input  logic         in1_ro,

    input  logic         in2_valid,
    output logic         in2_ready,
    input  logic [127:0] in2_data,
    input  logic         in2_sop,
    input  logic         in2_eop,
    input  logic [4:0]   in2_queue,
    input  logic [47:0]  in2_va,
    input  logic         in2_pasid_valid,
    input  logic [19:0]  in2_pasid,
    input  logic         in2_priv,
    input  logic [8:0]   in2_len,
    input  logic [3:0]   in2_first_be,
    input  logic [3:0]   in2_last_be,
    input  logic         in2_ro,

    input  logic         in3_valid,
    output logic         in3_ready,
    input  logic [127:0] in3_data,
    input  logic         in3_sop,
    input  logic         in3_eop,
    input  logic [4:0]   in3_queue,
    input  logic [47:0]  in3_va,
    input  logic         in3_pasid_valid,
    input  logic [19:0]  in3_pasid,
    input  logic         in3_priv,
    input  logic [8:0]   in3_len,
    input  logic [3:0]   in3_first_be,
    input  logic [3:0]   in3_last_be,
    input  logic         in3_ro,

    input  logic         in4_valid,
    output logic         in4_ready,
    input  logic [127:0] in4_data,
    input  logic         in4_sop,
    input  logic         in4_eop,
    input  logic [4:0]   in4_queue,
    input  logic [47:0]  in4_va,
    input  logic         in4_pasid_valid,
    input  logic [19:0]  in4_pasid,
    input  logic         in4_priv,
    input  logic [8:0]   in4_len,
    input  logic [3:0]   in4_first_be,
    input  logic [3:0]   in4_last_be,
    input  logic         in4_ro,

    input  logic         in5_valid,
    output logic         in5_ready,
    input  logic [127:0] in5_data,
    input  logic         in5_sop,
    input  logic         in5_eop,
    input  logic [4:0]   in5_queue,
    input  logic [47:0]  in5_va,
    input  logic         in5_pasid_valid,
    input  logic [19:0]  in5_pasid,
    input  logic         in5_priv,
    input  logic [8:0]   in5_len,
    input  logic [3:0]   in5_first_be,
    input  logic [3:0]   in5_last_be,
    input  logic         in5_ro,

    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [511:0] tx_data,
    output logic [6:0]   tx_bytes,
    output logic [2:0]   tx_src,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic         tx_translated,
    output logic [51:0]  tx_addr,
    output logic [4:0]   tx_queue,
    output logic         tx_pasid_valid,
    output logic [19:0]  tx_pasid,
    output logic         tx_priv,
    output logic [8:0]   tx_len,
    output logic [3:0]   tx_first_be,
    output logic [3:0]   tx_last_be,
    output logic         tx_ro,

    output logic         ats_req_valid,
    input  logic         ats_req_ready,
    output logic [6:0]   ats_req_tag,
    output logic [35:0]  ats_req_va,
    output logic         ats_req_pasid_valid,
    output logic [19:0]  ats_req_pasid,
    output logic         ats_req_priv,

    input  logic         ats_cpl_valid,
    input  logic [6:0]   ats_cpl_tag,
    input  logic [2:0]   ats_cpl_status,
    input  logic [39:0]  ats_cpl_addr,
    input  logic         ats_cpl_s,
    input  logic         ats_cpl_r,
    input  logic         ats_cpl_w,
    input  logic         ats_cpl_u,

    input  logic         ats_inv_valid,
    output logic         ats_inv_ready,
    input  logic [4:0]   ats_inv_itag,
    input  logic [15:0]  ats_inv_reqid,
    input  logic         ats_inv_pasid_valid,
    input  logic [19:0]  ats_inv_pasid,
    input  logic [35:0]  ats_inv_addr,
    input  logic         ats_inv_s,

    output logic         ats_invcpl_valid,
    input  logic         ats_invcpl_ready,
    output logic [4:0]   ats_invcpl_itag,
    output logic [15:0]  ats_invcpl_reqid,

    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [11:0]  s_axil_awaddr,
    input  logic [2:0]   s_axil_awprot,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [11:0]  s_axil_araddr,
    input  logic [2:0]   s_axil_arprot,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Resets
    logic                link_rst_n;
    logic                core_request_rst_n;
    logic                core_rst_n;
    logic                north_link_rst_n;
    logic                north_request_rst_n;
    logic                north_core_rst_n;
    logic                link_state_rst_n;
    logic                core_state_rst_n;
    logic                counters_rst_n;
    logic                axil_rst_n;
    logic [5:0]          slice_rst_n;

    // Slice outputs toward the merge
    logic [5:0]          slice_in_ready;
    logic [5:0]          out_valid;
    logic [5:0]          out_ready;
    logic [5:0][127:0]   out_data;
    logic [5:0]          out_sop;
    logic [5:0]          out_eop;
    tx_header_t [5:0]    out_header;
    tx_header_t          tx_header;
    logic [5:0]          chunk_entered;
    logic [5:0]          chunk_left;

    // ATS requests and completions
    logic [5:0]          atsreq_valid;
    logic [5:0]          atsreq_ready;
    logic [5:0][3:0]     atsreq_entry;
    logic [5:0][35:0]    atsreq_va;
    logic [5:0]          atsreq_pasid_valid;
    logic [5:0][19:0]    atsreq_pasid;
    logic [5:0]          atsreq_priv;
    logic [5:0][15:0]    atsreq_pending;
    logic [5:0]          atscpl_valid;
    logic [3:0]          atscpl_entry;
    logic                atscpl_refused;
    logic [39:0]         atscpl_addr;
    logic                atscpl_s;
    logic                atscpl_r;
    logic                atscpl_w;
    logic                atscpl_u;

    // Invalidations
    logic                inv_head_valid;
    inv_request_t        inv_head;
    logic                inv_pop;
    logic [5:0]          inv_valid;
    logic [5:0]          inv_pasid_valid;
    logic [5:0][19:0]    inv_pasid;
    logic [5:0][35:0]    inv_addr;
    logic [5:0]          inv_s;
    logic [5:0]          inv_done;

    // Configuration, events and MBIST
    logic                ats_enable_axil;
    logic                cfg_ats_enable;
    logic                count_clear;
    logic [17:0][31:0]   event_count;
    logic [5:0]          evt_hit;
    logic [5:0]          evt_miss;
    logic [5:0]          evt_held;
    logic                axil_mbist_start;
    logic [5:0]          axil_mbist_mask;
    logic                mbist_start_ignored;
    logic                tap_mbist_request;
    logic [5:0]          tap_mbist_mask;
    logic [5:0]          mbist_start;
    logic [5:0]          mbist_busy;
    logic [5:0]          mbist_done;
    logic [5:0]          mbist_fail;
    logic [5:0][2:0]     mbist_fail_ram;
    logic [5:0][7:0]     mbist_fail_addr;
    logic [5:0]          status_busy;
    logic [5:0]          status_done;
    logic [5:0]          status_fail;
    logic [5:0][2:0]     status_fail_ram;
    logic [5:0][7:0]     status_fail_addr;

    // Test
    logic                scan_mode;
    logic                test_mode;
    logic [7:0]          scan_lockup;
    logic [5:0][7:0]     slice_scan_out;

    // Synchronize the resets. A core reset is asserted while either por_n or rst_n is.
    // rst_n alone reaches the core reset at the first clk edge after it falls,
    // so that the ports that the core reset closes change only at clk edges
    // and a transfer at that edge counts on both sides of a port; the logic
    // behind the ports takes a registered copy and is reset later. por_n
    // closes them at once.
    wtp_reset_sync u_por_sync (
        .clk    (clk),
        .arst_n (por_n),
        .hold_n (por_n),
        .rst_n  (link_rst_n)
    );

    wtp_reset_sync u_core_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .hold_n (link_rst_n),
        .rst_n  (core_request_rst_n)
    );

    wtp_reset_sync u_axil_sync (
        .clk    (axil_aclk),
        .arst_n (axil_aresetn),
        .hold_n (axil_aresetn),
        .rst_n  (axil_rst_n)
    );

    assign core_rst_n = link_rst_n & core_request_rst_n;

    // Pipeline the resets to the top's own logic and to each slice
    // The direct synchronizer outputs only close the ports, so that no port
    // waits behind the wide reset fan-out, and the logic behind the ports is
    // reset one edge after they close. The event counters spread along
    // the west and north strips by the slices whose events they count, so
    // they take a copy of the core reset of their own, placed among them.
    always_ff @(posedge clk) begin
        link_state_rst_n <= link_rst_n;
        core_state_rst_n <= core_rst_n;
        counters_rst_n <= core_rst_n;
        slice_rst_n <= {6{core_rst_n}};
    end

    // Synchronize the resets again by the north ports
    // The TX, ATS and invalidation ports close on a reset as the ingress
    // ports do, and stand across the die from the central synchronizers by
    // the ingress ports.
    wtp_reset_sync u_north_por_sync (
        .clk    (clk),
        .arst_n (por_n),
        .hold_n (por_n),
        .rst_n  (north_link_rst_n)
    );

    wtp_reset_sync u_north_core_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .hold_n (north_link_rst_n),
        .rst_n  (north_request_rst_n)
    );

    assign north_core_rst_n = north_link_rst_n & north_request_rst_n;

    // Close ingress when the core reset is asserted, before the slices see it
    assign in0_ready = slice_in_ready[0] & core_rst_n;
    assign in1_ready = slice_in_ready[1] & core_rst_n;
    assign in2_ready = slice_in_ready[2] & core_rst_n;
    assign in3_ready = slice_in_ready[3] & core_rst_n;
    assign in4_ready = slice_in_ready[4] & core_rst_n;
    assign in5_ready = slice_in_ready[5] & core_rst_n;

    // Instantiate the slices
    wtp_slice u_slice0 (
        .clk                (clk),
        .rst_n              (slice_rst_n[0]),
        .in_valid           (in0_valid),
        .in_ready           (slice_in_ready[0]),
        .in_data            (in0_data),
        .in_sop             (in0_sop),
        .in_eop             (in0_eop),
        .in_queue           (in0_queue),
        .in_va              (in0_va),
        .in_pasid_valid     (in0_pasid_valid),
        .in_pasid           (in0_pasid),
        .in_priv            (in0_priv),
        .in_len             (in0_len),
        .in_first_be        (in0_first_be),
        .in_last_be         (in0_last_be),
        .in_ro              (in0_ro),
        .out_valid          (out_valid[0]),
        .out_ready          (out_ready[0]),
        .out_data           (out_data[0]),
        .out_sop            (out_sop[0]),
        .out_eop            (out_eop[0]),
        .out_translated     (out_header[0].translated),
        .out_addr           (out_header[0].addr),
        .out_queue          (out_header[0].queue),
        .out_pasid_valid    (out_header[0].pasid_valid),
        .out_pasid          (out_header[0].pasid),
        .out_priv           (out_header[0].priv),
        .out_len            (out_header[0].len),
        .out_first_be       (out_header[0].first_be),
        .out_last_be        (out_header[0].last_be),
        .out_ro             (out_header[0].ro),
        .atsreq_valid       (atsreq_valid[0]),
        .atsreq_ready       (atsreq_ready[0]),
        .atsreq_entry       (atsreq_entry[0]),
        .atsreq_va          (atsreq_va[0]),
        .atsreq_pasid_valid (atsreq_pasid_valid[0]),
        .atsreq_pasid       (atsreq_pasid[0]),
        .atsreq_priv        (atsreq_priv[0]),
        .atsreq_pending     (atsreq_pending[0]),
        .atscpl_valid       (atscpl_valid[0]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[0]),
        .inv_pasid_valid    (inv_pasid_valid[0]),
        .inv_pasid          (inv_pasid[0]),
        .inv_addr           (inv_addr[0]),
        .inv_s              (inv_s[0]),
        .inv_done           (inv_done[0]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[0]),
        .evt_miss           (evt_miss[0]),
        .evt_held           (evt_held[0]),
        .mbist_start        (mbist_start[0]),
        .mbist_busy         (mbist_busy[0]),
        .mbist_done         (mbist_done[0]),
        .mbist_fail         (mbist_fail[0]),
        .mbist_fail_ram     (mbist_fail_ram[0]),
        .mbist_fail_addr    (mbist_fail_addr[0]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_lockup),
        .scan_out           (slice_scan_out[0])
    );

    wtp_slice u_slice1 (
        .clk                (clk),
        .rst_n              (slice_rst_n[1]),
        .in_valid           (in1_valid),
        .in_ready           (slice_in_ready[1]),
        .in_data            (in1_data),
        .in_sop             (in1_sop),
        .in_eop             (in1_eop),
        .in_queue           (in1_queue),
        .in_va              (in1_va),
        .in_pasid_valid     (in1_pasid_valid),
        .in_pasid           (in1_pasid),
        .in_priv            (in1_priv),
        .in_len             (in1_len),
        .in_first_be        (in1_first_be),
        .in_last_be         (in1_last_be),
        .in_ro              (in1_ro),
        .out_valid          (out_valid[1]),
        .out_ready          (out_ready[1]),
        .out_data           (out_data[1]),
        .out_sop            (out_sop[1]),
        .out_eop            (out_eop[1]),
        .out_translated     (out_header[1].translated),
        .out_addr           (out_header[1].addr),
        .out_queue          (out_header[1].queue),
        .out_pasid_valid    (out_header[1].pasid_valid),
        .out_pasid          (out_header[1].pasid),
        .out_priv           (out_header[1].priv),
        .out_len            (out_header[1].len),
        .out_first_be       (out_header[1].first_be),
        .out_last_be        (out_header[1].last_be),
        .out_ro             (out_header[1].ro),
        .atsreq_valid       (atsreq_valid[1]),
        .atsreq_ready       (atsreq_ready[1]),
        .atsreq_entry       (atsreq_entry[1]),
        .atsreq_va          (atsreq_va[1]),
        .atsreq_pasid_valid (atsreq_pasid_valid[1]),
        .atsreq_pasid       (atsreq_pasid[1]),
        .atsreq_priv        (atsreq_priv[1]),
        .atsreq_pending     (atsreq_pending[1]),
        .atscpl_valid       (atscpl_valid[1]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[1]),
        .inv_pasid_valid    (inv_pasid_valid[1]),
        .inv_pasid          (inv_pasid[1]),
        .inv_addr           (inv_addr[1]),
        .inv_s              (inv_s[1]),
        .inv_done           (inv_done[1]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[1]),
        .evt_miss           (evt_miss[1]),
        .evt_held           (evt_held[1]),
        .mbist_start        (mbist_start[1]),
        .mbist_busy         (mbist_busy[1]),
        .mbist_done         (mbist_done[1]),
        .mbist_fail         (mbist_fail[1]),
        .mbist_fail_ram     (mbist_fail_ram[1]),
        .mbist_fail_addr    (mbist_fail_addr[1]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (slice_scan_out[0]),
        .scan_out           (slice_scan_out[1])
    );

    wtp_slice u_slice2 (
        .clk                (clk),
        .rst_n              (slice_rst_n[2]),
        .in_valid           (in2_valid),
        .in_ready           (slice_in_ready[2]),
        .in_data            (in2_data),
        .in_sop             (in2_sop),
        .in_eop             (in2_eop),
        .in_queue           (in2_queue),
        .in_va              (in2_va),
        .in_pasid_valid     (in2_pasid_valid),
        .in_pasid           (in2_pasid),
        .in_priv            (in2_priv),
        .in_len             (in2_len),
        .in_first_be        (in2_first_be),
        .in_last_be         (in2_last_be),
        .in_ro              (in2_ro),
        .out_valid          (out_valid[2]),
        .out_ready          (out_ready[2]),
        .out_data           (out_data[2]),
        .out_sop            (out_sop[2]),
        .out_eop            (out_eop[2]),
        .out_translated     (out_header[2].translated),
        .out_addr           (out_header[2].addr),
        .out_queue          (out_header[2].queue),
        .out_pasid_valid    (out_header[2].pasid_valid),
        .out_pasid          (out_header[2].pasid),
        .out_priv           (out_header[2].priv),
        .out_len            (out_header[2].len),
        .out_first_be       (out_header[2].first_be),
        .out_last_be        (out_header[2].last_be),
        .out_ro             (out_header[2].ro),
        .atsreq_valid       (atsreq_valid[2]),
        .atsreq_ready       (atsreq_ready[2]),
        .atsreq_entry       (atsreq_entry[2]),
        .atsreq_va          (atsreq_va[2]),
        .atsreq_pasid_valid (atsreq_pasid_valid[2]),
        .atsreq_pasid       (atsreq_pasid[2]),
        .atsreq_priv        (atsreq_priv[2]),
        .atsreq_pending     (atsreq_pending[2]),
        .atscpl_valid       (atscpl_valid[2]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[2]),
        .inv_pasid_valid    (inv_pasid_valid[2]),
        .inv_pasid          (inv_pasid[2]),
        .inv_addr           (inv_addr[2]),
        .inv_s              (inv_s[2]),
        .inv_done           (inv_done[2]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[2]),
        .evt_miss           (evt_miss[2]),
        .evt_held           (evt_held[2]),
        .mbist_start        (mbist_start[2]),
        .mbist_busy         (mbist_busy[2]),
        .mbist_done         (mbist_done[2]),
        .mbist_fail         (mbist_fail[2]),
        .mbist_fail_ram     (mbist_fail_ram[2]),
        .mbist_fail_addr    (mbist_fail_addr[2]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (slice_scan_out[1]),
        .scan_out           (slice_scan_out[2])
    );

    wtp_slice u_slice3 (
        .clk                (clk),
        .rst_n              (slice_rst_n[3]),
        .in_valid           (in3_valid),
        .in_ready           (slice_in_ready[3]),
        .in_data            (in3_data),
        .in_sop             (in3_sop),
        .in_eop             (in3_eop),
        .in_queue           (in3_queue),
        .in_va              (in3_va),
        .in_pasid_valid     (in3_pasid_valid),
        .in_pasid           (in3_pasid),
        .in_priv            (in3_priv),
        .in_len             (in3_len),
        .in_first_be        (in3_first_be),
        .in_last_be         (in3_last_be),
        .in_ro              (in3_ro),
        .out_valid          (out_valid[3]),
        .out_ready          (out_ready[3]),
        .out_data           (out_data[3]),
        .out_sop            (out_sop[3]),
        .out_eop            (out_eop[3]),
        .out_translated     (out_header[3].translated),
        .out_addr           (out_header[3].addr),
        .out_queue          (out_header[3].queue),
        .out_pasid_valid    (out_header[3].pasid_valid),
        .out_pasid          (out_header[3].pasid),
        .out_priv           (out_header[3].priv),
        .out_len            (out_header[3].len),
        .out_first_be       (out_header[3].first_be),
        .out_last_be        (out_header[3].last_be),
        .out_ro             (out_header[3].ro),
        .atsreq_valid       (atsreq_valid[3]),
        .atsreq_ready       (atsreq_ready[3]),
        .atsreq_entry       (atsreq_entry[3]),
        .atsreq_va          (atsreq_va[3]),
        .atsreq_pasid_valid (atsreq_pasid_valid[3]),
        .atsreq_pasid       (atsreq_pasid[3]),
        .atsreq_priv        (atsreq_priv[3]),
        .atsreq_pending     (atsreq_pending[3]),
        .atscpl_valid       (atscpl_valid[3]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[3]),
        .inv_pasid_valid    (inv_pasid_valid[3]),
        .inv_pasid          (inv_pasid[3]),
        .inv_addr           (inv_addr[3]),
        .inv_s              (inv_s[3]),
        .inv_done           (inv_done[3]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[3]),
        .evt_miss           (evt_miss[3]),
        .evt_held           (evt_held[3]),
        .mbist_start        (mbist_start[3]),
        .mbist_busy         (mbist_busy[3]),
        .mbist_done         (mbist_done[3]),
        .mbist_fail         (mbist_fail[3]),
        .mbist_fail_ram     (mbist_fail_ram[3]),
        .mbist_fail_addr    (mbist_fail_addr[3]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (slice_scan_out[4]),
        .scan_out           (slice_scan_out[3])
    );

    wtp_slice u_slice4 (
        .clk                (clk),
        .rst_n              (slice_rst_n[4]),
        .in_valid           (in4_valid),
        .in_ready           (slice_in_ready[4]),
        .in_data            (in4_data),
        .in_sop             (in4_sop),
        .in_eop             (in4_eop),
        .in_queue           (in4_queue),
        .in_va              (in4_va),
        .in_pasid_valid     (in4_pasid_valid),
        .in_pasid           (in4_pasid),
        .in_priv            (in4_priv),
        .in_len             (in4_len),
        .in_first_be        (in4_first_be),
        .in_last_be         (in4_last_be),
        .in_ro              (in4_ro),
        .out_valid          (out_valid[4]),
        .out_ready          (out_ready[4]),
        .out_data           (out_data[4]),
        .out_sop            (out_sop[4]),
        .out_eop            (out_eop[4]),
        .out_translated     (out_header[4].translated),
        .out_addr           (out_header[4].addr),
        .out_queue          (out_header[4].queue),
        .out_pasid_valid    (out_header[4].pasid_valid),
        .out_pasid          (out_header[4].pasid),
        .out_priv           (out_header[4].priv),
        .out_len            (out_header[4].len),
        .out_first_be       (out_header[4].first_be),
        .out_last_be        (out_header[4].last_be),
        .out_ro             (out_header[4].ro),
        .atsreq_valid       (atsreq_valid[4]),
        .atsreq_ready       (atsreq_ready[4]),
        .atsreq_entry       (atsreq_entry[4]),
        .atsreq_va          (atsreq_va[4]),
        .atsreq_pasid_valid (atsreq_pasid_valid[4]),
        .atsreq_pasid       (atsreq_pasid[4]),
        .atsreq_priv        (atsreq_priv[4]),
        .atsreq_pending     (atsreq_pending[4]),
        .atscpl_valid       (atscpl_valid[4]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[4]),
        .inv_pasid_valid    (inv_pasid_valid[4]),
        .inv_pasid          (inv_pasid[4]),
        .inv_addr           (inv_addr[4]),
        .inv_s              (inv_s[4]),
        .inv_done           (inv_done[4]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[4]),
        .evt_miss           (evt_miss[4]),
        .evt_held           (evt_held[4]),
        .mbist_start        (mbist_start[4]),
        .mbist_busy         (mbist_busy[4]),
        .mbist_done         (mbist_done[4]),
        .mbist_fail         (mbist_fail[4]),
        .mbist_fail_ram     (mbist_fail_ram[4]),
        .mbist_fail_addr    (mbist_fail_addr[4]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (slice_scan_out[5]),
        .scan_out           (slice_scan_out[4])
    );

    wtp_slice u_slice5 (
        .clk                (clk),
        .rst_n              (slice_rst_n[5]),
        .in_valid           (in5_valid),
        .in_ready           (slice_in_ready[5]),
        .in_data            (in5_data),
        .in_sop             (in5_sop),
        .in_eop             (in5_eop),
        .in_queue           (in5_queue),
        .in_va              (in5_va),
        .in_pasid_valid     (in5_pasid_valid),
        .in_pasid           (in5_pasid),
        .in_priv            (in5_priv),
        .in_len             (in5_len),
        .in_first_be        (in5_first_be),
        .in_last_be         (in5_last_be),
        .in_ro              (in5_ro),
        .out_valid          (out_valid[5]),
        .out_ready          (out_ready[5]),
        .out_data           (out_data[5]),
        .out_sop            (out_sop[5]),
        .out_eop            (out_eop[5]),
        .out_translated     (out_header[5].translated),
        .out_addr           (out_header[5].addr),
        .out_queue          (out_header[5].queue),
        .out_pasid_valid    (out_header[5].pasid_valid),
        .out_pasid          (out_header[5].pasid),
        .out_priv           (out_header[5].priv),
        .out_len            (out_header[5].len),
        .out_first_be       (out_header[5].first_be),
        .out_last_be        (out_header[5].last_be),
        .out_ro             (out_header[5].ro),
        .atsreq_valid       (atsreq_valid[5]),
        .atsreq_ready       (atsreq_ready[5]),
        .atsreq_entry       (atsreq_entry[5]),
        .atsreq_va          (atsreq_va[5]),
        .atsreq_pasid_valid (atsreq_pasid_valid[5]),
        .atsreq_pasid       (atsreq_pasid[5]),
        .atsreq_priv        (atsreq_priv[5]),
        .atsreq_pending     (atsreq_pending[5]),
        .atscpl_valid       (atscpl_valid[5]),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .inv_valid          (inv_valid[5]),
        .inv_pasid_valid    (inv_pasid_valid[5]),
        .inv_pasid          (inv_pasid[5]),
        .inv_addr           (inv_addr[5]),
        .inv_s              (inv_s[5]),
        .inv_done           (inv_done[5]),
        .cfg_ats_enable     (cfg_ats_enable),
        .evt_hit            (evt_hit[5]),
        .evt_miss           (evt_miss[5]),
        .evt_held           (evt_held[5]),
        .mbist_start        (mbist_start[5]),
        .mbist_busy         (mbist_busy[5]),
        .mbist_done         (mbist_done[5]),
        .mbist_fail         (mbist_fail[5]),
        .mbist_fail_ram     (mbist_fail_ram[5]),
        .mbist_fail_addr    (mbist_fail_addr[5]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (slice_scan_out[2]),
        .scan_out           (slice_scan_out[5])
    );
    // Merge the slice outputs onto TX
    wtp_tx_merge u_merge (
        .clk           (clk),
        .rst_n         (core_state_rst_n),
        .port_enable   (north_core_rst_n),
        .scan_en       (scan_en),
        .beat_valid    (out_valid),
        .beat_ready    (out_ready),
        .beat_data     (out_data),
        .beat_sop      (out_sop),
        .beat_eop      (out_eop),
        .beat_header   (out_header),
        .chunk_entered (chunk_entered),
        .chunk_left    (chunk_left),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_data       (tx_data),
        .tx_bytes      (tx_bytes),
        .tx_src        (tx_src),
        .tx_sop        (tx_sop),
        .tx_eop        (tx_eop),
        .tx_header     (tx_header)
    );

    assign tx_translated = tx_header.translated;
    assign tx_addr = tx_header.addr;
    assign tx_queue = tx_header.queue;
    assign tx_pasid_valid = tx_header.pasid_valid;
    assign tx_pasid = tx_header.pasid;
    assign tx_priv = tx_header.priv;
    assign tx_len = tx_header.len;
    assign tx_first_be = tx_header.first_be;
    assign tx_last_be = tx_header.last_be;
    assign tx_ro = tx_header.ro;

    // Arbitrate the requests and route the completions
    wtp_ats_arbiter u_ats (
        .clk                   (clk),
        .core_rst_n            (core_state_rst_n),
        .link_rst_n            (link_state_rst_n),
        .port_enable           (north_core_rst_n),
        .scan_en               (scan_en),
        .ats_enable            (cfg_ats_enable),
        .slice_req_valid       (atsreq_valid),
        .slice_req_ready       (atsreq_ready),
        .slice_req_entry       (atsreq_entry),
        .slice_req_va          (atsreq_va),
        .slice_req_pasid_valid (atsreq_pasid_valid),
        .slice_req_pasid       (atsreq_pasid),
        .slice_req_priv        (atsreq_priv),
        .slice_req_pending     (atsreq_pending),
        .slice_cpl_valid       (atscpl_valid),
        .slice_cpl_entry       (atscpl_entry),
        .slice_cpl_refused     (atscpl_refused),
        .slice_cpl_addr        (atscpl_addr),
        .slice_cpl_s           (atscpl_s),
        .slice_cpl_r           (atscpl_r),
        .slice_cpl_w           (atscpl_w),
        .slice_cpl_u           (atscpl_u),
        .ats_req_valid         (ats_req_valid),
        .ats_req_ready         (ats_req_ready),
        .ats_req_tag           (ats_req_tag),
        .ats_req_va            (ats_req_va),
        .ats_req_pasid_valid   (ats_req_pasid_valid),
        .ats_req_pasid         (ats_req_pasid),
        .ats_req_priv          (ats_req_priv),
        .ats_cpl_valid         (ats_cpl_valid),
        .ats_cpl_tag           (ats_cpl_tag),
        .ats_cpl_status        (ats_cpl_status),
        .ats_cpl_addr          (ats_cpl_addr),
        .ats_cpl_s             (ats_cpl_s),
        .ats_cpl_r             (ats_cpl_r),
        .ats_cpl_w             (ats_cpl_w),
        .ats_cpl_u             (ats_cpl_u)
    );

    // Queue the invalidations through a core reset
    wtp_inv_queue u_inv_queue (
        .clk                 (clk),
        .rst_n               (link_state_rst_n),
        .port_enable         (north_link_rst_n),
        .scan_en             (scan_en),
        .ats_inv_valid       (ats_inv_valid),
        .ats_inv_ready       (ats_inv_ready),
        .ats_inv_itag        (ats_inv_itag),
        .ats_inv_reqid       (ats_inv_reqid),
        .ats_inv_pasid_valid (ats_inv_pasid_valid),
        .ats_inv_pasid       (ats_inv_pasid),
        .ats_inv_addr        (ats_inv_addr),
        .ats_inv_s           (ats_inv_s),
        .head_valid          (inv_head_valid),
        .head                (inv_head),
        .pop                 (inv_pop)
    );

    // Fan the invalidations out to the slices
    wtp_inv_fanout u_inv_fanout (
        .clk              (clk),
        .rst_n            (core_state_rst_n),
        .port_enable      (north_core_rst_n),
        .head_valid       (inv_head_valid),
        .head             (inv_head),
        .pop              (inv_pop),
        .inv_valid        (inv_valid),
        .inv_pasid_valid  (inv_pasid_valid),
        .inv_pasid        (inv_pasid),
        .inv_addr         (inv_addr),
        .inv_s            (inv_s),
        .inv_done         (inv_done),
        .chunk_entered    (chunk_entered),
        .chunk_left       (chunk_left),
        .ats_invcpl_valid (ats_invcpl_valid),
        .ats_invcpl_ready (ats_invcpl_ready),
        .ats_invcpl_itag  (ats_invcpl_itag),
        .ats_invcpl_reqid (ats_invcpl_reqid)
    );

    // Serve the AXI4-Lite registers
    wtp_axil_regs u_axil (
        .axil_aclk           (axil_aclk),
        .rst_n               (axil_rst_n),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .ats_enable          (ats_enable_axil),
        .count_clear         (count_clear),
        .mbist_start         (axil_mbist_start),
        .mbist_mask          (axil_mbist_mask),
        .mbist_start_ignored (mbist_start_ignored),
        .status_busy         (status_busy),
        .status_done         (status_done),
        .status_fail         (status_fail),
        .status_fail_ram     (status_fail_ram),
        .status_fail_addr    (status_fail_addr),
        .count               (event_count)
    );

    // Carry ats_enable to the slices as a level on clk
    always_ff @(posedge clk) begin
        cfg_ats_enable <= ats_enable_axil;
    end

    // Count the slice events
    wtp_event_counters u_counters (
        .clk          (clk),
        .rst_n        (counters_rst_n),
        .clear_strobe (count_clear),
        .evt_hit      (evt_hit),
        .evt_miss     (evt_miss),
        .evt_held     (evt_held),
        .count        (event_count)
    );

    // Start MBIST and collect its status
    wtp_mbist_ctrl u_mbist (
        .clk                (clk),
        .rst_n              (core_state_rst_n),
        .axil_start         (axil_mbist_start),
        .axil_mask          (axil_mbist_mask),
        .axil_start_ignored (mbist_start_ignored),
        .tap_request        (tap_mbist_request),
        .tap_mask           (tap_mbist_mask),
        .mbist_start        (mbist_start),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .mbist_fail_ram     (mbist_fail_ram),
        .mbist_fail_addr    (mbist_fail_addr),
        .status_busy        (status_busy),
        .status_done        (status_done),
        .status_fail        (status_fail),
        .status_fail_ram    (status_fail_ram),
        .status_fail_addr   (status_fail_addr)
    );

    // Run the JTAG TAP
    wtp_tap u_tap (
        .tck              (tck),
        .trst_n           (trst_n),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .test_mode        (scan_mode),
        .mbist_request    (tap_mbist_request),
        .mbist_mask       (tap_mbist_mask),
        .status_busy      (status_busy),
        .status_done      (status_done),
        .status_fail      (status_fail),
        .status_fail_ram  (status_fail_ram),
        .status_fail_addr (status_fail_addr)
    );

    wtp_dont_touch_buf u_test_mode_buf (
        .a (scan_mode),
        .y (test_mode)
    );

    // Enter the slice chains through a lockup latch
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
        wtp_lockup u_lockup (
            .clk (clk),
            .d   (scan_in[chain]),
            .q   (scan_lockup[chain])
        );
    end

    assign scan_out = slice_scan_out[3];

endmodule
