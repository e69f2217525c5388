// Event counters

module wtp_event_counters (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear_strobe,
    input  logic [5:0]        evt_hit,
    input  logic [5:0]        evt_miss,
    input  logic [5:0]        evt_held,
    output logic [17:0][31:0] count
);

    logic        clear_strobe_q;
    logic        clear;
    logic [17:0] event_q;

    // Turn the two-cycle AXI strobe into one clear
    always_ff @(posedge clk) begin
        clear_strobe_q <= clear_strobe;
    end

    assign clear = clear_strobe & !clear_strobe_q;

    // Register the event pulses, three per slice
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_q <= 18'd0;
        end else begin
            for (int slice = 0; slice < 6; slice++) begin
                event_q[3 * slice] <= evt_hit[slice];
                event_q[3 * slice + 1] <= evt_miss[slice];
                event_q[3 * slice + 2] <= evt_held[slice];
            end
        end
    end

    // Count the events. Each byte takes its carry from registered all-ones flags of the bytes below, so no carry ripples through 32 bits.
    for (genvar index = 0; index < 18; index++) begin : g_counter
        logic [2:0]  byte_full;
        logic [3:0]  byte_carry;
        logic [31:0] count_next;

        assign byte_carry[0] = event_q[index];
        assign byte_carry[1] = event_q[index] & byte_full[0];
        assign byte_carry[2] = event_q[index] & byte_full[0] & byte_full[1];
        assign byte_carry[3] = event_q[index] & byte_full[0] & byte_full[1] & byte_full[2];

        for (genvar part = 0; part < 4; part++) begin : g_byte
            assign count_next[8 * part +: 8] = count[index][8 * part +: 8] + {7'd0, byte_carry[part]};
        end

        always_ff @(posedge clk) begin
            if (!rst_n || clear) begin
                count[index] <= 32'd0;
                byte_full <= 3'd0;
            end else begin
                count[index] <= count_next;
                for (int part = 0; part < 3; part++) begin
                    byte_full[part] <= &count_next[8 * part +: 8];
                end
            end
        end
    end

endmodule
