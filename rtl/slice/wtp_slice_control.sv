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
    input  logic       header_accept,
    input  logic [8:0] len0,
    input  logic [1:0] chunk_pop,
    input  logic [2:0] chunk_unused,
    input  logic [8:0] free_count,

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
    input  logic       inv_valid,
    output logic       inv_start,
    input  logic       mbist_start,
    output logic       mbist_start_q,

    output logic       pipeline_empty,
    output logic       pipeline_quiet
);

    logic [3:0] in_flight;
    logic [4:0] prefetch_needed;
    logic       credit_ok;
    logic       prefetch_ok;
    logic [2:0] need0;
    logic [8:0] reserved;
    logic       room_one;
    logic       room_two;
    logic       chunks_ok;
    logic       boundary_ok;

    // Pipeline the reset once inside the slice
    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // Delay the pulses by the reset's own stage, so that a pulse in the first
    // cycle after a reset meets logic that is already out of it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_start <= 1'b0;
            mbist_start_q <= 1'b0;
        end else begin
            inv_start <= inv_valid;
            mbist_start_q <= mbist_start;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ats_enable <= 1'b1;
        end else begin
            ats_enable <= cfg_ats_enable;
        end
    end

    // Chunks that a beat may take from the prefetch queue at its decision
    function automatic logic [4:0] prefetch_need(logic valid, logic sop, logic [3:0] beat);
        if (!valid) begin
            return 5'd0;
        end
        if (sop) begin
            return 5'd2;
        end
        return beat[1:0] == 2'd0 ? 5'd1 : 5'd0;
    endfunction

    assign in_flight = 4'(valid0) + 4'(valid1) + 4'(valid2) + 4'(valid3);
    assign prefetch_needed = prefetch_need(valid0, sop0, beat0) + prefetch_need(valid1, sop1, beat1)
        + prefetch_need(valid2, sop2, beat2) + (ready ? 5'd2 : 5'd0) + 5'd2;

    // Room for every beat in flight and the next one
    assign credit_ok = output_count - 4'(output_pop) + in_flight + 4'(ready) < 4'(OUTPUT_DEPTH);
    assign prefetch_ok = fresh_count >= prefetch_needed;

    // Reserve a write's chunks when its header leaves stage 0, and take back
    // what it takes or leaves at its decision
    assign need0 = (valid0 && sop0) ? chunk_need(len0) : 3'd0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            reserved <= 9'd0;
        end else begin
            reserved <= reserved + 9'(need0) - 9'(chunk_pop) - 9'(chunk_unused);
        end
    end

    // Admit a write only with room for all of it, so that no write stops
    // half-way for chunks that only a release can free
    assign room_one = free_count >= reserved + 9'(need0) + 9'd5;
    assign room_two = free_count >= reserved + 9'(need0) + 9'd10;
    assign chunks_ok = header_accept ? room_two : room_one;

    // Stalls for releases, the park queue, invalidations and MBIST wait for the
    // end of the write at ingress, because each of them needs the whole write.
    assign boundary_ok = !mbist_busy && !release_block && !maintenance_block && !gap_request && park_empty && chunks_ok;
    assign ready_next = core_rst_n && credit_ok && prefetch_ok && (mid_write_next || boundary_ok);

    assign pipeline_empty = !ready && !mid_write && !valid0 && !valid1 && !valid2 && !valid3;
    assign pipeline_quiet = !valid2 && !valid3;

endmodule
