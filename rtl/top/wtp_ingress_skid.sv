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

    localparam int BEAT_BITS = $bits(ingress_beat_t);
    localparam int SELECT_COPIES = 8;
    localparam int GROUP_BITS = (BEAT_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

    logic                     full;
    logic                     empty;
    logic [SELECT_COPIES-1:0] write_select;
    logic [SELECT_COPIES-1:0] read_select;
    logic                     take;
    logic                     give;
    logic [BEAT_BITS-1:0]     entries [2];
    logic [BEAT_BITS-1:0]     out_bits;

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
            write_select <= '0;
            read_select <= '0;
        end else begin
            write_select <= write_select ^ {SELECT_COPIES{take}};
            read_select <= read_select ^ {SELECT_COPIES{give}};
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
    // Each entry has a clock gate for each group of bits, so that a gated
    // tree stays short along the thin south strip. The write pointer is kept
    // in eight equal copies, each enabling one group.
    for (genvar group = 0; group < SELECT_COPIES; group++) begin : g_group
        localparam int LOW = group * GROUP_BITS;
        localparam int HIGH = (LOW + GROUP_BITS < BEAT_BITS ? LOW + GROUP_BITS : BEAT_BITS) - 1;

        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            logic entry_load;
            logic entry_clk;

            assign entry_load = take & (write_select[group] == 1'(entry));

            wtp_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entries[entry][HIGH:LOW] <= in_beat[HIGH:LOW];
            end
        end
    end

    // Select the older entry toward the slice
    // The read pointer is kept in eight equal copies as well, since one
    // register could not drive the whole beat's select along the south strip
    // within the cycle.
    for (genvar bit_index = 0; bit_index < BEAT_BITS; bit_index++) begin : g_select
        assign out_bits[bit_index] = read_select[bit_index / GROUP_BITS] ? entries[1][bit_index] : entries[0][bit_index];
    end

    assign out_valid = ~empty;
    assign out_beat = out_bits;

endmodule
