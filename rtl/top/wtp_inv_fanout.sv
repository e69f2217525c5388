// Invalidation fan-out

module wtp_inv_fanout
    import wtp_top_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             port_enable,

    // Queue head
    input  logic             head_valid,
    input  inv_request_t     head,
    output logic             pop,

    // Slices
    output logic [5:0]       inv_valid,
    output logic [5:0]       inv_pasid_valid,
    output logic [5:0][19:0] inv_pasid,
    output logic [5:0][35:0] inv_addr,
    output logic [5:0]       inv_s,
    input  logic [5:0]       inv_done,

    // Chunks entering and leaving the merge, per slice
    input  logic [5:0]       chunk_entered,
    input  logic [5:0]       chunk_left,

    // Completion to the host
    output logic             ats_invcpl_valid,
    input  logic             ats_invcpl_ready,
    output logic [4:0]       ats_invcpl_itag,
    output logic [15:0]      ats_invcpl_reqid
);

    typedef enum logic [1:0] {
        IDLE,
        COLLECT,
        RESPOND
    } fanout_state_t;

    fanout_state_t   state;
    logic [3:0]      settle_count;
    logic            settled;
    logic            start;
    logic [5:0]      done_pulse;
    logic [5:0]      done_seen;
    logic            drained;
    logic            respond_valid;
    logic [5:0][2:0] in_merge;
    logic [5:0][2:0] in_merge_next;
    logic [5:0][2:0] drain_count;

    // Hold off the first fan-out for 15 cycles after reset, so that every slice has left its own reset pipeline.
    assign settled = settle_count == 4'd15;
    assign start = state == IDLE && head_valid && settled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle_count <= 4'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    // Register the done pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_pulse <= 6'd0;
        end else begin
            done_pulse <= inv_done;
        end
    end

    // Count the chunks of each slice that are still in the merge
    for (genvar slice = 0; slice < 6; slice++) begin : g_drain
        assign in_merge_next[slice] = in_merge[slice] + {2'd0, chunk_entered[slice]} - {2'd0, chunk_left[slice]};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                in_merge[slice] <= 3'd0;
            end else begin
                in_merge[slice] <= in_merge_next[slice];
            end
        end

        // Count down the chunks that were in the merge when the slice reported done. They leave in order, so the count reaches zero when the last of them has left.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                drain_count[slice] <= 3'd0;
            end else if (state == COLLECT && done_pulse[slice]) begin
                drain_count[slice] <= in_merge_next[slice];
            end else if (chunk_left[slice] && drain_count[slice] != 3'd0) begin
                drain_count[slice] <= drain_count[slice] - 3'd1;
            end
        end
    end

    assign drained = drain_count == '0;

    // Step through fan-out, collection and completion
    assign ats_invcpl_valid = respond_valid & port_enable;
    assign pop = ats_invcpl_valid & ats_invcpl_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            inv_valid <= 6'd0;
            done_seen <= 6'd0;
            respond_valid <= 1'b0;
        end else begin
            inv_valid <= 6'd0;
            case (state)
                IDLE: begin
                    if (start) begin
                        inv_valid <= 6'b111111;
                        done_seen <= 6'd0;
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    done_seen <= done_seen | done_pulse;
                    if (done_seen == 6'b111111 && drained) begin
                        respond_valid <= 1'b1;
                        state <= RESPOND;
                    end
                end
                default: begin
                    if (pop) begin
                        respond_valid <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the fields for the slices until the next fan-out
    // Keep one copy for each slice, so that each copy can be placed by its slice's pins. A single register row could not reach all six slices within a cycle.
    for (genvar slice = 0; slice < 6; slice++) begin : g_fields
        always_ff @(posedge clk) begin
            if (start) begin
                inv_pasid_valid[slice] <= head.pasid_valid;
                inv_pasid[slice] <= head.pasid;
                inv_addr[slice] <= head.addr;
                inv_s[slice] <= head.size;
            end
        end
    end

    // Load the completion output register
    always_ff @(posedge clk) begin
        if (state == COLLECT && done_seen == 6'b111111 && drained) begin
            ats_invcpl_itag <= head.itag;
            ats_invcpl_reqid <= head.reqid;
        end
    end

endmodule
