// Ingress skid register

module wtp_ingress_skid
    import wtp_top_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          in_valid,
    output logic          in_ready,
    input  ingress_beat_t in_beat,

    output logic          out_valid,
    input  logic          out_ready,
    output ingress_beat_t out_beat
);

    logic          full;
    logic          empty;
    logic          write_pointer;
    logic          read_pointer;
    logic          take;
    logic          give;
    ingress_beat_t entries [2];

    // Take a beat while either entry is free
    // The port's beat goes straight into an entry, and the entry select sits
    // on the slice side, where the crossing to an upper slice has a cycle
    // of its own.
    assign in_ready = ~full & rst_n;
    assign take = in_valid & in_ready;
    assign give = ~empty & out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full <= 1'b0;
            empty <= 1'b1;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ take;
            read_pointer <= read_pointer ^ give;
            if (take && !give) begin
                full <= ~empty;
                empty <= 1'b0;
            end else if (give && !take) begin
                full <= 1'b0;
                empty <= ~full;
            end
        end
    end

    // Store the beats behind clock gates
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic entry_load;
        logic entry_clk;

        assign entry_load = take & (write_pointer == 1'(entry));

        wtp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entries[entry] <= in_beat;
        end
    end

    assign out_valid = ~empty;
    assign out_beat = entries[read_pointer];

endmodule
