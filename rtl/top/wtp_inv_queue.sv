// Invalidation queue

module wtp_inv_queue
    import wtp_top_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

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

    // Register the request at the port
    assign ats_inv_ready = ready_q & rst_n;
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

    // Count the request still in the input register when computing ready, so that at most eight are accepted.
    assign count_next = count + {3'd0, push} - {3'd0, pop};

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
            ready_q <= (count_next + {3'd0, take}) < 4'd8;
        end
    end

    // Store the entries
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= incoming;
        end
    end

    assign head_valid = count != 4'd0;
    assign head = entries[read_pointer];

endmodule
