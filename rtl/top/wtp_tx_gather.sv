// TX chunk gather

module wtp_tx_gather
    import wtp_top_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [127:0] beat_data,
    input  logic         beat_sop,
    input  logic         beat_eop,
    input  tx_header_t   beat_header,

    output logic         chunk_start,
    output logic         chunk_valid,
    input  logic         chunk_pop,
    output logic [511:0] chunk_data,
    output logic [6:0]   chunk_bytes,
    output logic         chunk_sop,
    output logic         chunk_eop,
    output tx_header_t   chunk_header
);

    logic                  beat_taken;
    logic                  chunk_done;
    logic [1:0]            beat_index;
    logic [8:0]            remaining;
    logic [8:0]            chunk_remaining;
    logic [6:0]            chunk_first_bytes;

    logic [1:0]            slot_full;
    logic [1:0]            slot_full_next;
    logic                  write_slot;
    logic                  write_slot_next;
    logic                  read_slot;
    logic                  read_slot_next;
    logic                  head_full;

    tx_header_t [1:0]      slot_header;
    logic [1:0][6:0]       slot_bytes;
    logic [1:0]            slot_sop;
    logic [1:0]            slot_eop;
    logic [1:0][3:0][127:0] slot_data;

    // Detect beat and chunk events
    assign beat_taken = beat_valid & beat_ready;
    assign chunk_start = beat_taken & (beat_index == 2'd0);
    assign chunk_done = beat_taken & (beat_eop | (beat_index == 2'd3));

    // Count the bytes of the chunk that this beat starts
    assign chunk_remaining = beat_sop ? beat_header.len : remaining;
    assign chunk_first_bytes = (chunk_remaining > 9'd64) ? 7'd64 : chunk_remaining[6:0];

    always_ff @(posedge clk) begin
        if (chunk_start) begin
            remaining <= chunk_remaining - 9'd64;
        end
    end

    // Track slot occupancy
    always_comb begin
        slot_full_next = slot_full;
        if (chunk_pop) begin
            slot_full_next[read_slot] = 1'b0;
        end
        if (chunk_done) begin
            slot_full_next[write_slot] = 1'b1;
        end
    end

    assign write_slot_next = write_slot ^ chunk_done;
    assign read_slot_next = read_slot ^ chunk_pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full <= 2'b00;
            head_full <= 1'b0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            beat_index <= 2'd0;
            beat_ready <= 1'b0;
        end else begin
            slot_full <= slot_full_next;
            head_full <= slot_full_next[read_slot_next];
            write_slot <= write_slot_next;
            read_slot <= read_slot_next;
            if (beat_taken) begin
                beat_index <= chunk_done ? 2'd0 : beat_index + 2'd1;
            end
            beat_ready <= !slot_full_next[write_slot_next];
        end
    end

    // Mark the last chunk of a write
    always_ff @(posedge clk) begin
        if (chunk_done) begin
            slot_eop[write_slot] <= beat_eop;
        end
    end

    // Store the slots behind clock gates
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic       header_load;
        logic       header_clk;
        tx_header_t header_q;
        logic [6:0] bytes_q;
        logic       sop_q;

        assign header_load = chunk_start & (write_slot == slot[0]);

        wtp_clock_gate u_header_gate (
            .clk         (clk),
            .enable      (header_load),
            .test_enable (scan_en),
            .gclk        (header_clk)
        );

        // Take the header with the first beat of every chunk, since the slice holds it for every beat of a write.
        always_ff @(posedge header_clk) begin
            header_q <= beat_header;
            bytes_q <= chunk_first_bytes;
            sop_q <= beat_sop;
        end

        assign slot_header[slot] = header_q;
        assign slot_bytes[slot] = bytes_q;
        assign slot_sop[slot] = sop_q;

        for (genvar beat = 0; beat < 4; beat++) begin : g_beat
            logic         data_load;
            logic         data_clk;
            logic [127:0] data_q;

            assign data_load = beat_taken & (write_slot == slot[0]) & (beat_index == beat[1:0]);

            wtp_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (data_load),
                .test_enable (scan_en),
                .gclk        (data_clk)
            );

            always_ff @(posedge data_clk) begin
                data_q <= beat_data;
            end

            assign slot_data[slot][beat] = data_q;
        end
    end

    // Present the head chunk, with its valid from a register of its own for the arbiter
    assign chunk_valid = head_full;
    assign chunk_data = slot_data[read_slot];
    assign chunk_bytes = slot_bytes[read_slot];
    assign chunk_sop = slot_sop[read_slot];
    assign chunk_eop = slot_eop[read_slot];
    assign chunk_header = slot_header[read_slot];

endmodule
