// Ordering scoreboard

module wtp_slice_scoreboard
    import wtp_slice_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Read for the write in stage 1, used in cycle 3
    input  logic        read,
    input  logic [4:0]  read_queue,
    output logic        held2,
    output logic [7:0]  seq2,

    // Ordering decision of a held write
    input  logic        hold,
    input  logic [4:0]  hold_queue,

    // Header of a held write loaded for output
    input  logic        leave,
    input  logic [4:0]  leave_queue,

    input  logic [4:0]  scan_queue,
    output logic [7:0]  scan_oldest,
    input  logic [4:0]  check_queue,
    output logic [7:0]  check_oldest,
    output logic [31:0] queue_held
);

    logic [7:0] next_seq [QUEUES];
    logic [7:0] oldest_seq [QUEUES];

    // Count held writes per queue as the distance from oldest to next
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int queue = 0; queue < QUEUES; queue++) begin
                next_seq[queue] <= 8'd0;
                oldest_seq[queue] <= 8'd0;
            end
        end else begin
            for (int queue = 0; queue < QUEUES; queue++) begin
                if (hold && hold_queue == 5'(queue)) begin
                    next_seq[queue] <= next_seq[queue] + 8'd1;
                end
                if (leave && leave_queue == 5'(queue)) begin
                    oldest_seq[queue] <= oldest_seq[queue] + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read) begin
            held2 <= next_seq[read_queue] != oldest_seq[read_queue];
            seq2 <= next_seq[read_queue];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_held <= 32'd0;
        end else begin
            for (int queue = 0; queue < QUEUES; queue++) begin
                queue_held[queue] <= next_seq[queue] != oldest_seq[queue];
            end
        end
    end

    assign scan_oldest = oldest_seq[scan_queue];
    assign check_oldest = oldest_seq[check_queue];

endmodule
