// Ingress control

module wtp_slice_control
    import wtp_slice_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    output logic       core_rst_n,
    input  logic       cfg_ats_enable,
    output logic       ats_enable,

    input  logic       ready,
    output logic       ready_next,
    input  logic       mid_write,
    input  logic       mid_write_next,

    input  logic       valid0,
    input  logic       sop0,
    input  logic [3:0] beat0,
    input  logic       valid1,
    input  logic       sop1,
    input  logic [3:0] beat1,
    input  logic       valid2,
    input  logic       sop2,
    input  logic [3:0] beat2,
    input  logic       valid3,

    input  logic [3:0] output_count,
    input  logic       output_pop,
    input  logic [4:0] fresh_count,
    input  logic       park_empty,
    input  logic       mbist_busy,
    input  logic       release_block,
    input  logic       maintenance_block,
    input  logic       gap_request,

    output logic       pipeline_empty,
    output logic       pipeline_quiet
);

    logic [3:0] in_flight;
    logic [4:0] chunks_needed;
    logic       credit_ok;
    logic       chunks_ok;
    logic       boundary_ok;

    // Pipeline the reset once inside the slice
    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ats_enable <= 1'b1;
        end else begin
            ats_enable <= cfg_ats_enable;
        end
    end

    // Chunks that a beat may take at its decision, with a header counted as a park
    function automatic logic [4:0] chunk_need(logic valid, logic sop, logic [3:0] beat);
        if (!valid) begin
            return 5'd0;
        end
        if (sop) begin
            return 5'd2;
        end
        return beat[1:0] == 2'd0 ? 5'd1 : 5'd0;
    endfunction

    assign in_flight = 4'(valid0) + 4'(valid1) + 4'(valid2) + 4'(valid3);
    assign chunks_needed = chunk_need(valid0, sop0, beat0) + chunk_need(valid1, sop1, beat1)
        + chunk_need(valid2, sop2, beat2) + (ready ? 5'd2 : 5'd0) + 5'd2;

    // Room for every beat in flight and the next one
    assign credit_ok = output_count - 4'(output_pop) + in_flight + 4'(ready) < 4'(OUTPUT_DEPTH);
    assign chunks_ok = fresh_count >= chunks_needed;

    // Stalls for releases, the park queue, invalidations and MBIST wait for the
    // end of the write at ingress, because each of them needs the whole write.
    assign boundary_ok = !mbist_busy && !release_block && !maintenance_block && !gap_request && park_empty;
    assign ready_next = core_rst_n && credit_ok && chunks_ok && (mid_write_next || boundary_ok);

    assign pipeline_empty = !ready && !mid_write && !valid0 && !valid1 && !valid2 && !valid3;
    assign pipeline_quiet = !valid2 && !valid3;

endmodule
