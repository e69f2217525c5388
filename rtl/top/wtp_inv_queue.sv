// Invalidation queue

module wtp_inv_queue
    import wtp_top_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_enable,
    input  logic         scan_en,

    input  logic         ats_inv_valid,
    output logic         ats_inv_ready,
    input  logic [4:0]   ats_inv_itag,
    input  logic [15:0]  ats_inv_reqid,
    input  logic         ats_inv_pasid_valid,
    input  logic [19:0]  ats_inv_pasid,
    input  logic [35:0]  ats_inv_addr,
    input  logic         ats_inv_s,

    output logic         head_valid,
    output inv_request_t head,
    input  logic         pop
);

    logic               ready_q;
    logic               take;
    logic               push;
    inv_request_t       incoming;
    inv_request_t [7:0] entries;
    logic [2:0]         write_pointer;
    logic [2:0]         read_pointer;
    logic [3:0]         count;
    logic [3:0]         count_next;
    logic               room_after_take;
    logic               room_without_take;

    // Register the request at the port
    assign ats_inv_ready = ready_q & port_enable;
    assign take = ats_inv_valid & ats_inv_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push <= 1'b0;
        end else begin
            push <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            incoming.itag <= ats_inv_itag;
            incoming.reqid <= ats_inv_reqid;
            incoming.pasid_valid <= ats_inv_pasid_valid;
            incoming.pasid <= ats_inv_pasid;
            incoming.addr <= ats_inv_addr;
            incoming.size <= ats_inv_s;
        end
    end

    // Count the request still in the input register when computing ready, so that at most eight are accepted. The port's handshake only selects between two precomputed outcomes.
    assign count_next = count + {3'd0, push} - {3'd0, pop};
    assign room_after_take = count_next < 4'd7;
    assign room_without_take = count_next < 4'd8;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            ready_q <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer + {2'd0, push};
            read_pointer <= read_pointer + {2'd0, pop};
            ready_q <= take ? room_after_take : room_without_take;
        end
    end

    // Store the entries behind clock gates
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic         entry_load;
        logic         entry_clk;
        inv_request_t entry_q;

        assign entry_load = push & (write_pointer == 3'(entry));

        wtp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= incoming;
        end

        assign entries[entry] = entry_q;
    end

    assign head_valid = count != 4'd0;
    assign head = entries[read_pointer];

endmodule
