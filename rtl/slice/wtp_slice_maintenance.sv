// Cache fills and invalidations

module wtp_slice_maintenance
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mbist_active,

    // Fills from returned entries
    input  logic [MISS_ENTRIES-1:0] fill_wanted,
    output logic [MISS_ENTRIES-1:0] fill_written,
    input  key_t         entry_key [MISS_ENTRIES],
    input  translation_t entry_translations [MISS_ENTRIES],

    // Tag and translation SRAMs in cycles with no header lookup
    input  logic         tag_slot_free,
    input  logic [255:0] tag_rdata,
    input  logic [255:0] translation_rdata,
    output logic         tag_ce,
    output logic         tag_we,
    output logic [5:0]   tag_addr,
    output logic [255:0] tag_wdata,
    output logic         translation_ce,
    output logic         translation_we,
    output logic [5:0]   translation_addr,
    output logic [255:0] translation_wdata,
    output logic         valid_set,
    output logic [5:0]   valid_set_index,
    output logic [1:0]   valid_set_way,
    output logic         valid_clear,
    output logic [5:0]   valid_clear_index,
    output logic [3:0]   valid_clear_ways,
    output logic [5:0]   valid_index,
    input  logic [3:0]   valid_bits,
    output logic         gap_request,

    // Invalidation
    input  logic         inv_valid,
    input  logic         inv_pasid_valid,
    input  logic [19:0]  inv_pasid,
    input  logic [35:0]  inv_addr,
    input  logic         inv_s,
    output logic         inv_done,
    output logic         mark_all,
    output logic         mark_cached,
    output logic         mark_done,
    output key_t         mark_key,
    output logic [35:0]  mark_mask,
    input  logic         marked_held,
    input  logic         marked_parked,
    input  logic         pipeline_empty,
    input  logic [3:0]   output_count,
    input  logic         output_pop,
    output logic         block_ingress,
    output logic         idle
);

    typedef enum logic [1:0] {
        FILL_IDLE,
        FILL_READ,
        FILL_MERGE,
        FILL_TRANSLATION
    } fill_state_t;

    typedef enum logic [2:0] {
        INV_IDLE,
        INV_MARK,
        INV_SWEEP,
        INV_DRAIN,
        INV_HELD,
        INV_FLUSH,
        INV_DONE
    } inv_state_t;

    fill_state_t fill_state;
    inv_state_t  inv_state;

    logic [MISS_ENTRIES-1:0] fill_entry;
    logic [MISS_ENTRIES-1:0] fill_pick;
    key_t         fill_key;
    translation_t fill_translation;
    logic         fill_still_wanted;
    logic [5:0]   fill_set;
    logic [3:0]   fill_hit;
    logic [3:0]   fill_way;
    logic [1:0]   fill_way_index;
    logic [1:0]   victims [SETS];
    logic [1:0]   written_way;
    logic         fill_start;
    logic         fill_read;
    logic         fill_write;

    logic [39:0]  inv_mask;
    logic [3:0]   flush_count;
    logic [5:0]   sweep_set;
    logic [5:0]   sweep_last;
    logic         sweep_read;
    logic         compare_valid;
    logic [5:0]   compare_set;
    logic         sweep_finished;
    logic [3:0]   sweep_match;

    logic [2:0]   wait_count;
    logic [1:0]   gap_count;
    logic         slot_wanted;

    // Pick the lowest entry that wants a fill
    always_comb begin
        fill_pick = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (fill_wanted[entry]) begin
                fill_pick = '0;
                fill_pick[entry] = 1'b1;
            end
        end
    end

    // Take the entry's key and translation at the start of its fill
    always_ff @(posedge clk) begin
        if (fill_start) begin
            for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
                if (fill_pick[entry]) begin
                    fill_key <= entry_key[entry];
                    fill_translation <= entry_translations[entry];
                end
            end
        end
    end

    assign fill_still_wanted = |(fill_entry & fill_wanted);
    assign fill_set = fill_key.page[5:0];
    // Fills wait only for the marking and the sweep. Holding them while an
    // invalidation waits for its writes could deadlock: a write held behind a
    // parked write needs an entry that frees only after its fill.
    assign fill_start = fill_state == FILL_IDLE && |fill_wanted && inv_state != INV_MARK && inv_state != INV_SWEEP && !mbist_active;
    assign fill_read = fill_state == FILL_READ && tag_slot_free;
    assign fill_write = fill_state == FILL_MERGE && tag_slot_free && fill_still_wanted;

    // Reuse a way that holds the key, else the first invalid way, else the set's victim
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            fill_hit[way] = valid_bits[way] && tag_matches(tag_rdata[64*way +: 64], fill_key);
        end
        if (|fill_hit) begin
            fill_way = fill_hit;
        end else if (!valid_bits[0]) begin
            fill_way = 4'b0001;
        end else if (!valid_bits[1]) begin
            fill_way = 4'b0010;
        end else if (!valid_bits[2]) begin
            fill_way = 4'b0100;
        end else if (!valid_bits[3]) begin
            fill_way = 4'b1000;
        end else begin
            fill_way = 4'b0001 << victims[fill_set];
        end
        fill_way_index = 2'd0;
        for (int way = 0; way < WAYS; way++) begin
            if (fill_way[way]) begin
                fill_way_index = 2'(way);
            end
        end
    end

    // Read the tag line, write it back merged in the next slot together with the
    // translation read, then write the translation line merged in the slot after.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_state <= FILL_IDLE;
            fill_entry <= '0;
        end else begin
            case (fill_state)
                FILL_IDLE: begin
                    if (fill_start) begin
                        fill_state <= FILL_READ;
                        fill_entry <= fill_pick;
                    end
                end
                FILL_READ: begin
                    if (!fill_still_wanted) begin
                        fill_state <= FILL_IDLE;
                    end else if (fill_read) begin
                        fill_state <= FILL_MERGE;
                    end
                end
                FILL_MERGE: begin
                    if (!fill_still_wanted) begin
                        fill_state <= FILL_IDLE;
                    end else if (fill_write) begin
                        fill_state <= FILL_TRANSLATION;
                    end else begin
                        fill_state <= FILL_READ;
                    end
                end
                default: begin
                    fill_state <= FILL_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (fill_write) begin
            written_way <= fill_way_index;
        end
    end

    // Point each set's victim at the way after its latest fill, so that the
    // last four pages filled into a full set stay
    always_ff @(posedge clk) begin
        for (int set = 0; set < SETS; set++) begin
            if (!rst_n) begin
                victims[set] <= 2'd0;
            end else if (fill_write && fill_set == 6'(set)) begin
                victims[set] <= fill_way_index + 2'd1;
            end
        end
    end

    assign fill_written = fill_state == FILL_TRANSLATION ? fill_entry : '0;

    assign inv_mask = size_mask({4'd0, inv_addr}, inv_s);
    assign mark_key.priv = 1'b0;

    // Register the invalidation
    always_ff @(posedge clk) begin
        if (inv_valid) begin
            mark_key.pasid_valid <= inv_pasid_valid;
            mark_key.pasid <= inv_pasid;
            mark_key.page <= inv_addr;
            mark_mask <= inv_mask[35:0];
        end
    end

    // Compare a swept tag line with the range
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            sweep_match[way] = tag_rdata[64*way + 51] == mark_key.pasid_valid
                && (!mark_key.pasid_valid || tag_rdata[64*way + 30 +: 20] == mark_key.pasid)
                && ((tag_rdata[64*way +: 30] ^ mark_key.page[35:6]) & ~mark_mask[35:6]) == 30'd0;
        end
    end

    assign sweep_read = inv_state == INV_SWEEP && !sweep_finished && tag_slot_free && fill_state == FILL_IDLE;

    // Mark the tables, sweep the sets, then wait for the writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_state <= INV_IDLE;
            sweep_finished <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= sweep_read;
            case (inv_state)
                INV_IDLE: begin
                    if (inv_valid) begin
                        inv_state <= INV_MARK;
                    end
                end
                INV_MARK: begin
                    sweep_finished <= 1'b0;
                    inv_state <= mbist_active ? INV_DONE : INV_SWEEP;
                end
                INV_SWEEP: begin
                    if (sweep_read && sweep_set == sweep_last) begin
                        sweep_finished <= 1'b1;
                    end
                    if (sweep_finished && !compare_valid) begin
                        inv_state <= INV_DRAIN;
                    end
                end
                INV_DRAIN: begin
                    if (pipeline_empty && output_count == 4'd0) begin
                        inv_state <= INV_HELD;
                    end
                end
                INV_HELD: begin
                    if (!marked_held && !marked_parked) begin
                        inv_state <= INV_FLUSH;
                    end
                end
                INV_FLUSH: begin
                    if (flush_count == 4'd0 || (flush_count == 4'd1 && output_pop)) begin
                        inv_state <= INV_DONE;
                    end
                end
                default: begin
                    inv_state <= INV_IDLE;
                end
            endcase
        end
    end

    // Count down the beats that the output queue held when the last marked
    // write was released, since the queue keeps its order
    always_ff @(posedge clk) begin
        if (inv_state == INV_HELD) begin
            flush_count <= output_count - 4'(output_pop);
        end else if (output_pop && flush_count != 4'd0) begin
            flush_count <= flush_count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (inv_state == INV_MARK) begin
            sweep_set <= mark_key.page[5:0] & ~mark_mask[5:0];
            sweep_last <= mark_key.page[5:0] | mark_mask[5:0];
        end else if (sweep_read) begin
            sweep_set <= sweep_set + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_read) begin
            compare_set <= sweep_set;
        end
    end

    assign mark_all = inv_state == INV_MARK;
    assign mark_cached = inv_state == INV_MARK || inv_state == INV_SWEEP || inv_state == INV_DRAIN;
    assign mark_done = inv_state == INV_DONE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_done <= 1'b0;
        end else begin
            inv_done <= inv_state == INV_DONE;
        end
    end

    // SRAM requests
    always_comb begin
        tag_ce = fill_read || fill_write || sweep_read;
        tag_we = fill_write;
        tag_addr = (fill_read || fill_write) ? fill_set : sweep_set;
        translation_ce = fill_write || fill_state == FILL_TRANSLATION;
        translation_we = fill_state == FILL_TRANSLATION;
        translation_addr = fill_set;
    end

    // Merge the new way into the line read. Each way is selected at a constant
    // index, since a part-select written at a variable index reads as a shift by
    // a negative amount, which a simulator of the read design can place at way 0.
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            tag_wdata[64*way +: 64] = fill_way_index == 2'(way) ? tag_way(fill_key) : tag_rdata[64*way +: 64];
            translation_wdata[64*way +: 64] = written_way == 2'(way) ? translation_way(fill_translation) : translation_rdata[64*way +: 64];
        end
    end

    assign valid_index = fill_set;

    // Update the valid bits a cycle after the tag access, off the SRAM output path
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_set <= 1'b0;
            valid_clear <= 1'b0;
        end else begin
            valid_set <= fill_write;
            valid_clear <= compare_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_write) begin
            valid_set_index <= fill_set;
            valid_set_way <= fill_way_index;
        end
        if (compare_valid) begin
            valid_clear_index <= compare_set;
            valid_clear_ways <= sweep_match;
        end
    end

    // Open a gap in ingress when a slot has been wanted for too long
    assign slot_wanted = fill_state == FILL_READ || fill_state == FILL_MERGE || (inv_state == INV_SWEEP && !sweep_finished);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 3'd0;
            gap_count <= 2'd0;
        end else begin
            if (!slot_wanted || fill_read || sweep_read) begin
                wait_count <= 3'd0;
            end else if (wait_count != 3'd7) begin
                wait_count <= wait_count + 3'd1;
            end
            if (wait_count == 3'd4) begin
                gap_count <= 2'd2;
            end else if (gap_count != 2'd0) begin
                gap_count <= gap_count - 2'd1;
            end
        end
    end

    assign gap_request = gap_count != 2'd0;
    assign block_ingress = inv_state == INV_DRAIN;
    assign idle = fill_state == FILL_IDLE && inv_state == INV_IDLE && !inv_valid;

endmodule
