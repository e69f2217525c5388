// TX merge

module wtp_tx_merge
    import wtp_top_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 port_enable,
    input  logic                 scan_en,

    input  logic [5:0]           beat_valid,
    output logic [5:0]           beat_ready,
    input  logic [5:0][127:0]    beat_data,
    input  logic [5:0]           beat_sop,
    input  logic [5:0]           beat_eop,
    input  tx_header_t [5:0]     beat_header,

    output logic [5:0]           chunk_entered,
    output logic [5:0]           chunk_left,

    output logic                 tx_valid,
    input  logic                 tx_ready,
    output logic [511:0]         tx_data,
    output logic [6:0]           tx_bytes,
    output logic [2:0]           tx_src,
    output logic                 tx_sop,
    output logic                 tx_eop,
    output tx_header_t           tx_header
);

    logic [5:0]             chunk_valid;
    logic [5:0]             chunk_pop;
    logic [5:0][511:0]      chunk_data;
    logic [5:0][6:0]        chunk_bytes;
    logic [5:0]             chunk_sop;
    logic [5:0]             chunk_eop;
    tx_header_t [5:0]       chunk_header;

    logic [5:0]             priority_mask;
    logic [5:0]             masked_request;
    logic [5:0]             pick_from;
    logic [5:0]             grant;
    logic [2:0]             grant_index;

    logic                   accept;
    logic                   incoming_valid;
    logic [511:0]           incoming_data;
    logic [6:0]             incoming_bytes;
    logic                   incoming_sop;
    logic                   incoming_eop;
    tx_header_t             incoming_header;

    logic                   main_valid;
    logic                   main_free;
    logic                   main_load;
    logic                   skid_valid;
    logic                   skid_load;
    logic                   tx_transfer;

    logic                   skid_clk;
    logic                   main_clk;
    logic [511:0]           skid_data;
    logic [6:0]             skid_bytes;
    logic [2:0]             skid_src;
    logic                   skid_sop;
    logic                   skid_eop;
    tx_header_t             skid_header;

    // Gather the beats of each slice
    for (genvar slice = 0; slice < 6; slice++) begin : g_gather
        wtp_tx_gather u_gather (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .beat_valid   (beat_valid[slice]),
            .beat_ready   (beat_ready[slice]),
            .beat_data    (beat_data[slice]),
            .beat_sop     (beat_sop[slice]),
            .beat_eop     (beat_eop[slice]),
            .beat_header  (beat_header[slice]),
            .chunk_start  (chunk_entered[slice]),
            .chunk_valid  (chunk_valid[slice]),
            .chunk_pop    (chunk_pop[slice]),
            .chunk_data   (chunk_data[slice]),
            .chunk_bytes  (chunk_bytes[slice]),
            .chunk_sop    (chunk_sop[slice]),
            .chunk_eop    (chunk_eop[slice]),
            .chunk_header (chunk_header[slice])
        );
    end

    // Pick a complete chunk round-robin, starting above the last grant
    assign masked_request = chunk_valid & priority_mask;
    assign pick_from = (masked_request != 6'd0) ? masked_request : chunk_valid;
    assign grant = pick_from & (~pick_from + 6'd1);

    always_comb begin
        grant_index = 3'd0;
        for (int slice = 0; slice < 6; slice++) begin
            if (grant[slice]) begin
                grant_index = 3'(slice);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= 6'b111111;
        end else if (incoming_valid) begin
            priority_mask <= ~((grant << 1) - 6'd1);
        end
    end

    // Take a chunk only while the skid stage is empty, so tx_ready reaches no gather.
    assign accept = !skid_valid;
    assign incoming_valid = (chunk_valid != 6'd0) & accept;
    assign chunk_pop = grant & {6{accept}};

    // Select the granted chunk
    always_comb begin
        incoming_data = '0;
        incoming_bytes = '0;
        incoming_sop = 1'b0;
        incoming_eop = 1'b0;
        incoming_header = '0;
        for (int slice = 0; slice < 6; slice++) begin
            incoming_data = incoming_data | (chunk_data[slice] & {512{grant[slice]}});
            incoming_bytes = incoming_bytes | (chunk_bytes[slice] & {7{grant[slice]}});
            incoming_sop = incoming_sop | (chunk_sop[slice] & grant[slice]);
            incoming_eop = incoming_eop | (chunk_eop[slice] & grant[slice]);
            incoming_header = incoming_header | (chunk_header[slice] & {$bits(tx_header_t){grant[slice]}});
        end
    end

    // Load the output register and the skid stage
    assign tx_transfer = tx_valid & tx_ready;
    assign main_free = !main_valid | tx_ready;
    assign main_load = main_free & (skid_valid | incoming_valid);
    assign skid_load = incoming_valid & !main_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | incoming_valid;
            end
            if (skid_valid) begin
                skid_valid <= !main_free;
            end else begin
                skid_valid <= skid_load;
            end
        end
    end

    wtp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= incoming_data;
        skid_bytes <= incoming_bytes;
        skid_src <= grant_index;
        skid_sop <= incoming_sop;
        skid_eop <= incoming_eop;
        skid_header <= incoming_header;
    end

    wtp_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gclk        (main_clk)
    );

    always_ff @(posedge main_clk) begin
        tx_data <= skid_valid ? skid_data : incoming_data;
        tx_header <= skid_valid ? skid_header : incoming_header;
    end

    // Reset the framing fields, so that no control output is unknown after reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_bytes <= 7'd0;
            tx_src <= 3'd0;
            tx_sop <= 1'b0;
            tx_eop <= 1'b0;
        end else if (main_load) begin
            tx_bytes <= skid_valid ? skid_bytes : incoming_bytes;
            tx_src <= skid_valid ? skid_src : grant_index;
            tx_sop <= skid_valid ? skid_sop : incoming_sop;
            tx_eop <= skid_valid ? skid_eop : incoming_eop;
        end
    end

    assign tx_valid = main_valid & port_enable;

    // Report the chunks leaving per slice
    for (genvar slice = 0; slice < 6; slice++) begin : g_left
        assign chunk_left[slice] = tx_transfer & (tx_src == 3'(slice));
    end

endmodule
