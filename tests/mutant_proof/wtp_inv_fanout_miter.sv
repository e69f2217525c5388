// Invalidation fan-out mutant miter

module wtp_inv_fanout_miter
    import wtp_top_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             slice_rst_n,
    input  logic             port_enable,
    input  logic             head_valid,
    input  inv_request_t     head,
    input  logic [5:0]       inv_done,
    input  logic [5:0]       chunk_entered,
    input  logic [5:0]       chunk_left,
    input  logic             ats_invcpl_ready,

    // Slice 0 control inputs other than the invalidation
    input  logic             cfg_ats_enable,
    input  logic             ready,
    input  logic             mid_write,
    input  logic             mid_write_next,
    input  logic             header_accept,
    input  logic [8:0]       len0,
    input  logic [1:0]       chunk_pop,
    input  logic [2:0]       chunk_unused,
    input  logic [8:0]       free_count,
    input  logic             valid0,
    input  logic             sop0,
    input  logic [3:0]       beat0,
    input  logic             valid1,
    input  logic             sop1,
    input  logic [3:0]       beat1,
    input  logic             valid2,
    input  logic             sop2,
    input  logic [3:0]       beat2,
    input  logic             valid3,
    input  logic [3:0]       output_count,
    input  logic             output_pop,
    input  logic [4:0]       fresh_count,
    input  logic             park_empty,
    input  logic             mbist_busy,
    input  logic             release_block,
    input  logic             maintenance_block,
    input  logic             gap_request,
    input  logic             mbist_start
);

    localparam logic [35:0] MUTATED_BIT = 36'd1 << 23;

    logic             original_pop;
    logic [5:0]       original_inv_valid;
    logic [5:0]       original_inv_pasid_valid;
    logic [5:0][19:0] original_inv_pasid;
    logic [5:0][35:0] original_inv_addr;
    logic [5:0]       original_inv_s;
    logic             original_invcpl_valid;
    logic [4:0]       original_invcpl_itag;
    logic [15:0]      original_invcpl_reqid;

    logic             mutated_pop;
    logic [5:0]       mutated_inv_valid;
    logic [5:0]       mutated_inv_pasid_valid;
    logic [5:0][19:0] mutated_inv_pasid;
    logic [5:0][35:0] mutated_inv_addr;
    logic [5:0]       mutated_inv_s;
    logic             mutated_invcpl_valid;
    logic [4:0]       mutated_invcpl_itag;
    logic [15:0]      mutated_invcpl_reqid;

    logic             inv_start;
    logic             past_reset = 1'b0;

    // Run the original and mutated fan-out on the same inputs
    wtp_inv_fanout u_original (
        .clk              (clk),
        .rst_n            (rst_n),
        .port_enable      (port_enable),
        .head_valid       (head_valid),
        .head             (head),
        .pop              (original_pop),
        .inv_valid        (original_inv_valid),
        .inv_pasid_valid  (original_inv_pasid_valid),
        .inv_pasid        (original_inv_pasid),
        .inv_addr         (original_inv_addr),
        .inv_s            (original_inv_s),
        .inv_done         (inv_done),
        .chunk_entered    (chunk_entered),
        .chunk_left       (chunk_left),
        .ats_invcpl_valid (original_invcpl_valid),
        .ats_invcpl_ready (ats_invcpl_ready),
        .ats_invcpl_itag  (original_invcpl_itag),
        .ats_invcpl_reqid (original_invcpl_reqid)
    );

    wtp_inv_fanout_mutated u_mutated (
        .clk              (clk),
        .rst_n            (rst_n),
        .port_enable      (port_enable),
        .head_valid       (head_valid),
        .head             (head),
        .pop              (mutated_pop),
        .inv_valid        (mutated_inv_valid),
        .inv_pasid_valid  (mutated_inv_pasid_valid),
        .inv_pasid        (mutated_inv_pasid),
        .inv_addr         (mutated_inv_addr),
        .inv_s            (mutated_inv_s),
        .inv_done         (inv_done),
        .chunk_entered    (chunk_entered),
        .chunk_left       (chunk_left),
        .ats_invcpl_valid (mutated_invcpl_valid),
        .ats_invcpl_ready (ats_invcpl_ready),
        .ats_invcpl_itag  (mutated_invcpl_itag),
        .ats_invcpl_reqid (mutated_invcpl_reqid)
    );

    // Time the slice's read by slice 0's own control
    // The slice passes inv_addr to its maintenance unit alone, which takes
    // it only in a cycle with inv_start high.
    wtp_slice_control u_slice_control (
        .clk               (clk),
        .rst_n             (slice_rst_n),
        .core_rst_n        (),
        .cfg_ats_enable    (cfg_ats_enable),
        .ats_enable        (),
        .ready             (ready),
        .ready_next        (),
        .mid_write         (mid_write),
        .mid_write_next    (mid_write_next),
        .header_accept     (header_accept),
        .len0              (len0),
        .chunk_pop         (chunk_pop),
        .chunk_unused      (chunk_unused),
        .free_count        (free_count),
        .valid0            (valid0),
        .sop0              (sop0),
        .beat0             (beat0),
        .valid1            (valid1),
        .sop1              (sop1),
        .beat1             (beat1),
        .valid2            (valid2),
        .sop2              (sop2),
        .beat2             (beat2),
        .valid3            (valid3),
        .output_count      (output_count),
        .output_pop        (output_pop),
        .fresh_count       (fresh_count),
        .park_empty        (park_empty),
        .mbist_busy        (mbist_busy),
        .release_block     (release_block),
        .maintenance_block (maintenance_block),
        .gap_request       (gap_request),
        .inv_valid         (original_inv_valid[0]),
        .inv_start         (inv_start),
        .mbist_start       (mbist_start),
        .mbist_start_q     (),
        .pipeline_empty    (),
        .pipeline_quiet    ()
    );

    // Mark the cycles after the first
    always_ff @(posedge clk) begin
        past_reset <= 1'b1;
    end

    // Start both designs from one power-up state, in reset
    // The mutated copy of slice 0's address is left free in bit 23.
    always_comb begin
        if (!past_reset) begin
            assume (!rst_n);
            assume (!slice_rst_n);
            assume (u_mutated.settle_count == u_original.settle_count);
            assume (u_mutated.state == u_original.state);
            assume (u_mutated.done_pulse == u_original.done_pulse);
            assume (u_mutated.done_seen == u_original.done_seen);
            assume (u_mutated.respond_valid == u_original.respond_valid);
            assume (u_mutated.in_merge == u_original.in_merge);
            assume (u_mutated.drain_count == u_original.drain_count);
            assume (u_mutated.inv_valid == u_original.inv_valid);
            assume (u_mutated.inv_pasid_valid == u_original.inv_pasid_valid);
            assume (u_mutated.inv_pasid == u_original.inv_pasid);
            assume (u_mutated.inv_s == u_original.inv_s);
            assume (u_mutated.ats_invcpl_itag == u_original.ats_invcpl_itag);
            assume (u_mutated.ats_invcpl_reqid == u_original.ats_invcpl_reqid);
            assume (u_mutated.stored_addr[5:1] == u_original.inv_addr[5:1]);
            assume ((u_mutated.stored_addr[0] & ~MUTATED_BIT) == (u_original.inv_addr[0] & ~MUTATED_BIT));
        end
    end

    // Compare every output but slice 0's address in every cycle
    always_comb begin
        assert (mutated_pop == original_pop);
        assert (mutated_inv_valid == original_inv_valid);
        assert (mutated_inv_pasid_valid == original_inv_pasid_valid);
        assert (mutated_inv_pasid == original_inv_pasid);
        assert (mutated_inv_s == original_inv_s);
        assert (mutated_invcpl_valid == original_invcpl_valid);
        assert (mutated_invcpl_itag == original_invcpl_itag);
        assert (mutated_invcpl_reqid == original_invcpl_reqid);
        assert (mutated_inv_addr[5:1] == original_inv_addr[5:1]);
        assert ((mutated_inv_addr[0] & ~MUTATED_BIT) == (original_inv_addr[0] & ~MUTATED_BIT));
    end

    // Compare slice 0's address whenever the slice reads it out of reset
    always_comb begin
        if (past_reset && inv_start) begin
            assert (mutated_inv_addr[0] == original_inv_addr[0]);
        end
    end

    // Reach a read, and a fan-out after which the two addresses differ
    always_comb begin
        cover (past_reset && inv_start);
        cover (past_reset && original_inv_valid[0] && mutated_inv_addr[0] != original_inv_addr[0]);
    end

endmodule
