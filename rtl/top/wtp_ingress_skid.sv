// Ingress skid register
//
// Two registers between an ingress port and its slice. The slice reads the
// main register, and the skid register takes the one beat that the port
// accepts in the cycle in which the slice stalls, so the port's ready is a
// register's output and the beats still pass at one per cycle. The port is
// closed while the reset input is low, and both registers are emptied.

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

    logic          main_valid;
    logic          skid_valid;
    logic          take;
    logic          advance;
    logic          main_load;
    logic          skid_load;
    logic          main_clk;
    logic          skid_clk;
    ingress_beat_t main_beat;
    ingress_beat_t skid_beat;
    ingress_beat_t main_next;

    // The port takes a beat while the skid register is empty
    assign in_ready = ~skid_valid & rst_n;
    assign take = in_valid & in_ready;

    // The main register moves on when it is empty or the slice takes its beat
    assign advance = ~main_valid | out_ready;
    assign main_load = advance & (skid_valid | in_valid);
    assign skid_load = ~advance & ~skid_valid & in_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            main_valid <= skid_valid | take;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | take;
        end
    end

    // Store the beats behind clock gates
    assign main_next = skid_valid ? skid_beat : in_beat;

    wtp_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gclk        (main_clk)
    );

    always_ff @(posedge main_clk) begin
        main_beat <= main_next;
    end

    wtp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_beat <= in_beat;
    end

    assign out_valid = main_valid;
    assign out_beat = main_beat;

endmodule
