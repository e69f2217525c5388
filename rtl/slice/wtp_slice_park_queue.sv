// Park queue

module wtp_slice_park_queue
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ats_enable,

    // Held writes from cycle 3
    input  logic                    decide,
    input  logic [MISS_ENTRIES-1:0] decide_allocate,
    input  logic [MISS_ENTRIES-1:0] decide_merge,
    input  logic                    park_push,
    input  logic         decide_found,
    input  logic         decide_cleared,
    input  key_t         decide_key,
    input  translation_t decide_translation,
    input  logic [7:0]   decide_first,
    input  logic [7:0]   decide_next,
    input  logic [4:0]   decide_queue,
    input  logic [7:0]   decide_seq,

    // Unpark while the pipeline and the buffer are quiet
    input  logic         quiet,
    output key_t         park_key,
    input  logic [MISS_ENTRIES-1:0] park_waiting,
    input  logic [MISS_ENTRIES-1:0] entry_free,
    input  logic [7:0]   entry_reserved [MISS_ENTRIES],
    output logic         park_empty,
    output logic         unparking,

    // Joined write for the miss table
    output logic [MISS_ENTRIES-1:0] join_allocate,
    output logic [MISS_ENTRIES-1:0] join_merge,
    output logic         join_loaded,
    output logic         join_cleared,
    output logic         join_marked,
    output key_t         join_key,
    output translation_t join_translation,
    output logic [7:0]   join_head,
    output logic [7:0]   join_next,
    output logic [4:0]   join_queue,
    output logic [7:0]   join_seq,

    // Forward row of a merged write and the chunk an allocation gives back
    output logic         forward_write,
    output logic [7:0]   forward_row,
    output logic [7:0]   forward_target,
    output logic         reserved_free,
    output logic [7:0]   reserved_chunk,

    // Invalidation
    input  logic         mark_all,
    input  logic         mark_cached,
    input  logic         mark_done,
    input  key_t         mark_key,
    input  logic [35:0]  mark_mask,
    output logic         marked_parked
);

    typedef struct packed {
        key_t         key;
        logic         found;
        translation_t translation;
        logic [7:0]   first;
        logic [7:0]   next;
        logic [4:0]   queue;
        logic [7:0]   seq;
    } slot_t;

    slot_t      slots [PARK_DEPTH];
    logic       occupied [PARK_DEPTH];
    logic       cleared [PARK_DEPTH];
    logic       marked [PARK_DEPTH];
    logic [2:0] write_slot;
    logic [2:0] read_slot;
    logic [2:0] next_slot;
    logic [2:0] slot_count;
    slot_t      head;
    key_t       next_key;
    logic       head_cleared;
    logic       head_marked;
    logic       head_settled;
    logic       waiting_any;
    logic       free_any;
    logic [MISS_ENTRIES-1:0] waiting_pick;
    logic [MISS_ENTRIES-1:0] free_pick;
    logic                    head_found;
    logic [MISS_ENTRIES-1:0] unpark_allocate;
    logic [MISS_ENTRIES-1:0] unpark_merge;
    logic [7:0] target_reserved;
    logic [PARK_DEPTH-1:0] range_match;
    logic [PARK_DEPTH-1:0] slot_clk;

    assign park_empty = slot_count == 3'd0;
    // Read the head with a defined value for every pointer code
    always_comb begin
        head = '0;
        head_cleared = 1'b0;
        head_marked = 1'b0;
        for (int slot = 0; slot < PARK_DEPTH; slot++) begin
            if (read_slot == 3'(slot)) begin
                head = slots[slot];
                head_cleared = cleared[slot];
                head_marked = marked[slot];
            end
        end
    end
    assign next_slot = read_slot == 3'(PARK_DEPTH - 1) ? 3'd0 : read_slot + 3'd1;

    always_comb begin
        next_key = '0;
        for (int slot = 0; slot < PARK_DEPTH; slot++) begin
            if (next_slot == 3'(slot)) begin
                next_key = slots[slot].key;
            end
        end
    end

    // Keep the head's key in a register for the miss-table compare
    always_ff @(posedge clk) begin
        if (unparking) begin
            park_key <= next_key;
        end else if (park_push && park_empty) begin
            park_key <= decide_key;
        end
    end

    // Pick the lowest waiting or free entry for the head
    always_comb begin
        waiting_pick = '0;
        free_pick = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (park_waiting[entry]) begin
                waiting_pick = '0;
                waiting_pick[entry] = 1'b1;
            end
            if (entry_free[entry]) begin
                free_pick = '0;
                free_pick[entry] = 1'b1;
            end
        end
    end

    assign waiting_any = |park_waiting;
    assign free_any = |entry_free;

    // A parked miss merges into a waiting entry of its key, anything else
    // allocates. With ATS off, a parked miss counts as found and cleared, so
    // its entry sends no request and its write leaves untranslated.
    assign head_found = head.found || !ats_enable;

    always_comb begin
        unpark_allocate = '0;
        unpark_merge = '0;
        if (quiet && head_settled && !park_empty) begin
            if (!head_found && waiting_any) begin
                unpark_merge = waiting_pick;
            end else if (free_any) begin
                unpark_allocate = free_pick;
            end
        end
    end

    assign unparking = |(unpark_allocate | unpark_merge);

    always_comb begin
        target_reserved = 8'd0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            target_reserved = target_reserved | ((unpark_allocate[entry] || unpark_merge[entry]) ? entry_reserved[entry] : 8'd0);
        end
    end

    // The merged write's data already sits in its own chunks, so the entry's
    // reserved row is written as a forward to them.
    assign forward_write = |unpark_merge;
    assign forward_row = target_reserved;
    assign forward_target = head.first;
    assign reserved_free = |unpark_allocate;
    assign reserved_chunk = target_reserved;

    // Join from cycle 3 or from the park queue
    always_comb begin
        if (decide) begin
            join_allocate = decide_allocate;
            join_merge = decide_merge;
            join_loaded = decide_found;
            join_cleared = decide_cleared;
            join_marked = 1'b0;
            join_key = decide_key;
            join_translation = decide_translation;
            join_head = decide_first;
            join_next = decide_next;
            join_queue = decide_queue;
            join_seq = decide_seq;
        end else begin
            join_allocate = unpark_allocate;
            join_merge = unpark_merge;
            join_loaded = head_found;
            join_cleared = head_cleared || !ats_enable;
            join_marked = head_marked;
            join_key = head.key;
            join_translation = head.translation;
            join_head = head.first;
            join_next = head.next;
            join_queue = head.queue;
            join_seq = head.seq;
        end
    end

    // The miss table compares the head a cycle late, so wait for a new head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_settled <= 1'b0;
        end else begin
            head_settled <= !unparking && !(park_push && park_empty);
        end
    end

    // Queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 3'd0;
            read_slot <= 3'd0;
            slot_count <= 3'd0;
        end else begin
            if (park_push) begin
                write_slot <= write_slot == 3'(PARK_DEPTH - 1) ? 3'd0 : write_slot + 3'd1;
            end
            if (unparking) begin
                read_slot <= next_slot;
            end
            slot_count <= slot_count + 3'(park_push) - 3'(unparking);
        end
    end

    // Compare found slots with the invalidated range
    always_comb begin
        for (int slot = 0; slot < PARK_DEPTH; slot++) begin
            range_match[slot] = occupied[slot] && slots[slot].found
                && ((slots[slot].key.page ^ mark_key.page) & ~mark_mask) == 36'd0
                && slots[slot].key.pasid_valid == mark_key.pasid_valid
                && (!mark_key.pasid_valid || slots[slot].key.pasid == mark_key.pasid);
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < PARK_DEPTH; slot++) begin
            if (!rst_n) begin
                occupied[slot] <= 1'b0;
                cleared[slot] <= 1'b0;
                marked[slot] <= 1'b0;
            end else if (park_push && write_slot == 3'(slot)) begin
                occupied[slot] <= 1'b1;
                cleared[slot] <= decide_cleared;
                marked[slot] <= 1'b0;
            end else if (unparking && read_slot == 3'(slot)) begin
                occupied[slot] <= 1'b0;
                marked[slot] <= 1'b0;
            end else if ((mark_all || mark_cached) && range_match[slot]) begin
                cleared[slot] <= 1'b1;
                marked[slot] <= 1'b1;
            end else if (mark_done) begin
                marked[slot] <= 1'b0;
            end
        end
    end

    always_comb begin
        marked_parked = 1'b0;
        for (int slot = 0; slot < PARK_DEPTH; slot++) begin
            marked_parked = marked_parked || marked[slot];
        end
    end

    for (genvar slot = 0; slot < PARK_DEPTH; slot++) begin : g_slot
        wtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (park_push && write_slot == 3'(slot)),
            .test_enable (scan_en),
            .gclk        (slot_clk[slot])
        );

        slot_t stored;

        always_ff @(posedge slot_clk[slot]) begin
            stored.key <= decide_key;
            stored.found <= decide_found;
            stored.translation <= decide_translation;
            stored.first <= decide_first;
            stored.next <= decide_next;
            stored.queue <= decide_queue;
            stored.seq <= decide_seq;
        end

        assign slots[slot] = stored;
    end

endmodule
