// Write-buffer free list

module wtp_slice_chunk_pool #(
    parameter int MISS_ENTRIES = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] pop,
    output logic [7:0] fresh0,
    output logic [7:0] fresh1,
    output logic [4:0] fresh_count,
    output logic [8:0] free_count,

    input  logic       free_a,
    input  logic [7:0] free_a_chunk,
    input  logic       free_b,
    input  logic [7:0] free_b_chunk
);

    localparam int PREFETCH = 16;

    logic [255:0] free_bits;
    logic [3:0]   group;
    logic [15:0]  window;
    logic [15:0]  next_window;
    logic [3:0]   next_group;
    logic [3:0]   window_group;
    logic [15:0]  window_first;
    logic [15:0]  window_left;
    logic [3:0]   first_index;
    logic         take;
    logic [255:0] take_bit;
    logic [255:0] give_bits;

    logic [7:0]   prefetch [PREFETCH];
    logic [3:0]   read_slot;
    logic [3:0]   write_slot;

    // Take free chunks from a registered 16-chunk window, one per cycle, and
    // load the next group into the window once it is empty
    assign window_first = window & -window;
    assign take = window != 16'd0 && fresh_count != 5'(PREFETCH);
    assign window_left = take ? window & ~window_first : window;

    always_comb begin
        first_index = 4'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (window_first[bit_index]) begin
                first_index = 4'(bit_index);
            end
        end
    end

    // Select each group at a constant index, since a part-select written at a
    // variable index reads as a negative shift that a simulator can misplace
    always_comb begin
        for (int group_index = 0; group_index < 16; group_index++) begin
            take_bit[16*group_index +: 16] = (take && window_group == 4'(group_index)) ? window_first : 16'd0;
        end
    end

    always_comb begin
        give_bits = 256'd0;
        if (free_a) begin
            give_bits[free_a_chunk] = 1'b1;
        end
        if (free_b) begin
            give_bits[free_b_chunk] = 1'b1;
        end
    end

    // Entries own chunks 0 up as their first reserved chunks. The next group is
    // read a cycle before it is loaded, and loaded only once that read is of the
    // group now pointed at. A chunk freed into it after the read waits in the
    // bitmap for the group's next visit.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_bits <= {{(256 - MISS_ENTRIES){1'b1}}, {MISS_ENTRIES{1'b0}}};
            group <= 4'd0;
            window <= 16'd0;
            next_window <= 16'd0;
            next_group <= 4'd15;
            window_group <= 4'd0;
        end else begin
            free_bits <= (free_bits & ~take_bit) | give_bits;
            next_window <= free_bits[16*group +: 16];
            next_group <= group;
            if (window == 16'd0 && next_group == group) begin
                window <= next_window;
                window_group <= group;
                group <= group + 4'd1;
            end else begin
                window <= window_left;
            end
        end
    end

    // Count every chunk not taken by a write, in the bitmap or prefetched
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_count <= 9'(256 - MISS_ENTRIES);
        end else begin
            free_count <= free_count - 9'(pop) + 9'(free_a) + 9'(free_b);
        end
    end

    // Prefetch queue of free chunk numbers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_slot <= 4'd0;
            write_slot <= 4'd0;
            fresh_count <= 5'd0;
        end else begin
            if (take) begin
                write_slot <= write_slot + 4'd1;
            end
            read_slot <= read_slot + 4'(pop);
            fresh_count <= fresh_count + 5'(take) - 5'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            prefetch[write_slot] <= {window_group, first_index};
        end
    end

    assign fresh0 = prefetch[read_slot];
    assign fresh1 = prefetch[read_slot + 4'd1];

endmodule
