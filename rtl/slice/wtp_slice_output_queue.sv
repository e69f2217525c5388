// Output register and queue

module wtp_slice_output_queue
    import wtp_slice_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pin_rst_n,
    input  logic       scan_en,

    input  logic       push,
    input  beat_t      push_beat,

    output logic       out_valid,
    input  logic       out_ready,
    output beat_t      out_beat,

    output logic [3:0] count,
    output logic       pop
);

    localparam int SLOTS = OUTPUT_DEPTH - 1;

    beat_t      slots [SLOTS];
    beat_t      slot_head;
    logic [2:0] write_slot;
    logic [2:0] read_slot;
    logic [2:0] slot_count;
    logic       slot_empty;
    logic       head_open;
    logic       head_from_push;
    logic       head_from_slot;
    logic       slot_push;
    logic [SLOTS-1:0] slot_clk;

    assign pop = out_valid && out_ready;
    assign slot_empty = slot_count == 3'd0;
    assign head_open = !out_valid || pop;
    assign head_from_push = push && slot_empty && head_open;
    assign head_from_slot = !slot_empty && head_open;
    assign slot_push = push && !head_from_push;
    assign count = {1'b0, slot_count} + {3'd0, out_valid};

    // Read the oldest slot with a defined value for every pointer code
    always_comb begin
        slot_head = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (read_slot == 3'(slot)) begin
                slot_head = slots[slot];
            end
        end
    end

    // Output register at the pins, cleared in the first cycle of a reset
    always_ff @(posedge clk) begin
        if (!rst_n || !pin_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= head_from_push || head_from_slot || !head_open;
        end
    end

    always_ff @(posedge clk) begin
        if (head_from_slot) begin
            out_beat <= slot_head;
        end else if (head_from_push) begin
            out_beat <= push_beat;
        end
    end

    // Queue behind it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 3'd0;
            read_slot <= 3'd0;
            slot_count <= 3'd0;
        end else begin
            if (slot_push) begin
                write_slot <= write_slot == 3'(SLOTS - 1) ? 3'd0 : write_slot + 3'd1;
            end
            if (head_from_slot) begin
                read_slot <= read_slot == 3'(SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
            end
            slot_count <= slot_count + 3'(slot_push) - 3'(head_from_slot);
        end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        wtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_push && write_slot == 3'(slot)),
            .test_enable (scan_en),
            .gclk        (slot_clk[slot])
        );

        beat_t stored;

        always_ff @(posedge slot_clk[slot]) begin
            stored <= push_beat;
        end

        assign slots[slot] = stored;
    end

endmodule
