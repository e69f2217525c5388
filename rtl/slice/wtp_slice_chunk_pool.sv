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

    input  logic       free_a,
    input  logic [7:0] free_a_chunk,
    input  logic       free_b,
    input  logic [7:0] free_b_chunk
);

    localparam int PREFETCH = 16;

    logic [255:0] free_bits;
    logic [3:0]   group;
    logic [15:0]  group_bits;
    logic         group_any;
    logic         group_more;
    logic [3:0]   group_first;
    logic         take;
    logic [255:0] take_bit;
    logic [255:0] give_bits;

    logic [7:0]   prefetch [PREFETCH];
    logic [3:0]   read_slot;
    logic [3:0]   write_slot;

    // Search one 16-chunk group per cycle
    assign group_bits = free_bits[16*group +: 16];
    assign group_any = |group_bits;
    assign group_more = |(group_bits & (group_bits - 16'd1));

    always_comb begin
        group_first = 4'd0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (group_bits[bit_index]) begin
                group_first = 4'(bit_index);
            end
        end
    end

    assign take = group_any && fresh_count != 5'(PREFETCH);
    assign take_bit = take ? (256'd1 << {group, group_first}) : 256'd0;
    assign give_bits = (free_a ? (256'd1 << free_a_chunk) : 256'd0) | (free_b ? (256'd1 << free_b_chunk) : 256'd0);

    // Entries own chunks 0 up as their first reserved chunks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_bits <= {{(256 - MISS_ENTRIES){1'b1}}, {MISS_ENTRIES{1'b0}}};
            group <= 4'd0;
        end else begin
            free_bits <= (free_bits & ~take_bit) | give_bits;
            if (!group_any || (take && !group_more)) begin
                group <= group + 4'd1;
            end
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
            prefetch[write_slot] <= {group, group_first};
        end
    end

    assign fresh0 = prefetch[read_slot];
    assign fresh1 = prefetch[read_slot + 4'd1];

endmodule
