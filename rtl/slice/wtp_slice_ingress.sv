// Ingress register

module wtp_slice_ingress
    import wtp_slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,
    input  logic         scan_en,

    input  logic         ready_next,
    output logic         ready,

    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic         in_sop,
    input  logic         in_eop,
    input  header_t      in_header,

    output logic         mid_write,
    output logic         mid_write_next,
    output logic         header_accept,
    output logic         valid0,
    output logic         sop0,
    output logic         eop0,
    output logic [3:0]   beat0,
    output logic [127:0] data0,
    output header_t      header0
);

    logic accept;
    logic header_load;
    logic data_clk;
    logic header_clk;

    assign accept = in_valid && ready;
    assign header_load = accept && in_sop;
    assign header_accept = header_load;

    // Register in_ready, cleared in the first cycle of a reset
    always_ff @(posedge clk) begin
        if (!rst_n || !pin_rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // Track a write whose last beat is still to come
    assign mid_write_next = accept ? !in_eop : mid_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mid_write <= 1'b0;
        end else begin
            mid_write <= mid_write_next;
        end
    end

    // Register the beat at the pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            sop0 <= 1'b0;
            eop0 <= 1'b0;
            beat0 <= 4'd0;
        end else begin
            valid0 <= accept;
            if (accept) begin
                sop0 <= in_sop;
                eop0 <= in_eop;
                beat0 <= in_sop ? 4'd0 : beat0 + 4'd1;
            end
        end
    end

    wtp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    wtp_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gclk        (header_clk)
    );

    // Payload and header are qualified by valid0, so they have no reset
    always_ff @(posedge data_clk) begin
        data0 <= in_data;
    end

    always_ff @(posedge header_clk) begin
        header0 <= in_header;
    end

endmodule
