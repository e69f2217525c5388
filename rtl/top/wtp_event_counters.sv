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

    // Count the events
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= '0;
        end else begin
            for (int index = 0; index < 18; index++) begin
                count[index] <= count[index] + {31'd0, event_q[index]};
            end
        end
    end

endmodule
