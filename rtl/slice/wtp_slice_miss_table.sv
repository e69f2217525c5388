// Miss table

module wtp_slice_miss_table
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,
    input  logic         scan_en,
    input  logic         clear_tables,
    input  logic         ats_enable,

    // Search for the write in stage 1, used in cycle 3, and for the park-queue head
    input  logic                    search,
    input  key_t                    search_key,
    input  key_t                    park_key,
    input  key_t                    decide_key,
    output logic                    entry_found,
    output translation_t            entry_translation,
    output logic [MISS_ENTRIES-1:0] entry_waiting,
    output logic [MISS_ENTRIES-1:0] entry_loaded,
    output logic [MISS_ENTRIES-1:0] entry_free,
    output logic [MISS_ENTRIES-1:0] park_waiting,

    // Join a held write to an entry
    input  logic [MISS_ENTRIES-1:0] join_allocate,
    input  logic [MISS_ENTRIES-1:0] join_merge,
    input  logic         join_loaded,
    input  logic         join_cleared,
    input  logic         join_marked,
    input  key_t         join_key,
    input  translation_t join_translation,
    input  logic [7:0]   join_head,
    input  logic [7:0]   join_next,
    input  logic [4:0]   join_queue,
    input  logic [7:0]   join_seq,

    // Translation requests
    output logic         atsreq_valid,
    input  logic         atsreq_ready,
    output logic [3:0]   atsreq_entry,
    output logic [35:0]  atsreq_va,
    output logic         atsreq_pasid_valid,
    output logic [19:0]  atsreq_pasid,
    output logic         atsreq_priv,
    input  logic [15:0]  atsreq_pending,

    // Completions
    input  logic         atscpl_valid,
    input  logic [3:0]   atscpl_entry,
    input  logic         atscpl_refused,
    input  logic [39:0]  atscpl_addr,
    input  logic         atscpl_s,
    input  logic         atscpl_r,
    input  logic         atscpl_w,
    input  logic         atscpl_u,

    // Cache fills
    output logic [MISS_ENTRIES-1:0] fill_wanted,
    input  logic [MISS_ENTRIES-1:0] fill_written,

    // Release
    input  logic [MISS_ENTRIES-1:0] release_start,
    input  logic [MISS_ENTRIES-1:0] release_update,
    input  logic [7:0]   release_head,
    input  logic [4:0]   release_queue,
    input  logic [7:0]   release_seq,
    output logic [MISS_ENTRIES-1:0] entry_ready,
    output logic [MISS_ENTRIES-1:0] entry_untranslated,

    // Invalidation
    input  logic         mark_all,
    input  logic         mark_cached,
    input  logic         mark_done,
    input  key_t         mark_key,
    input  logic [35:0]  mark_mask,
    output logic         marked_held,

    output key_t         entry_key [MISS_ENTRIES],
    output translation_t entry_translations [MISS_ENTRIES],
    output logic [7:0]   entry_head [MISS_ENTRIES],
    output logic [7:0]   entry_reserved [MISS_ENTRIES],
    output logic [4:0]   entry_queue [MISS_ENTRIES],
    output logic [7:0]   entry_seq [MISS_ENTRIES],
    output logic         entries_idle
);

    typedef enum logic [1:0] {
        FREE,
        WAITING,
        DISCARDED,
        RETURNED
    } state_t;

    state_t     state [MISS_ENTRIES];
    logic       request [MISS_ENTRIES];
    logic       completed [MISS_ENTRIES];
    logic       cleared [MISS_ENTRIES];
    logic       fill [MISS_ENTRIES];
    logic [1:0] settle [MISS_ENTRIES];
    logic       releasing [MISS_ENTRIES];
    logic       cached [MISS_ENTRIES];
    logic       marked [MISS_ENTRIES];

    logic [15:0] pending_q;
    logic        cpl_valid;
    logic [3:0]  cpl_entry;
    logic        cpl_refused;
    logic [39:0] cpl_addr;
    logic        cpl_s;
    logic        cpl_r;
    logic        cpl_w;
    logic        cpl_u;
    logic [39:0] cpl_mask;
    logic [39:0] cpl_page;
    translation_t cpl_translation;

    logic [MISS_ENTRIES-1:0] search_match;
    logic [MISS_ENTRIES-1:0] park_match;
    logic                    join_search_match;
    logic                    join_park_match;
    logic [MISS_ENTRIES-1:0] found_match;
    logic [MISS_ENTRIES-1:0] list_empty;
    logic [MISS_ENTRIES-1:0] range_match;
    logic [MISS_ENTRIES-1:0] free_now;
    logic [MISS_ENTRIES-1:0] request_pick;
    logic [MISS_ENTRIES-1:0] payload_load;
    logic [MISS_ENTRIES-1:0] payload_clk;
    logic                    request_any;
    logic                    request_load;
    logic                    drop_transfer;

    // Compare keys a cycle ahead, taking an entry that is joined now from the join.
    // The park head is compared only while the head stays, when no unpark joins,
    // so its bypass takes the key of cycle 3.
    assign join_search_match = keys_match(join_key, search_key);
    assign join_park_match = keys_match(decide_key, park_key);

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (search) begin
                search_match[entry] <= join_allocate[entry] ? join_search_match : keys_match(entry_key[entry], search_key);
            end
            park_match[entry] <= join_allocate[entry] ? join_park_match : keys_match(entry_key[entry], park_key);
        end
    end

    // Search every entry with the same key
    always_comb begin
        entry_translation = '0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            found_match[entry] = search_match[entry] && state[entry] == RETURNED && !cleared[entry];
            park_waiting[entry] = park_match[entry] && state[entry] == WAITING;
            entry_waiting[entry] = search_match[entry] && state[entry] == WAITING;
            entry_loaded[entry] = found_match[entry] && !releasing[entry];
            entry_free[entry] = state[entry] == FREE && !pending_q[entry];
            entry_translation = entry_translation | (found_match[entry] ? entry_translations[entry] : '0);
        end
    end

    assign entry_found = |found_match;

    // Register the completion and the outstanding bits. The pin reset clears
    // them, so a completion in the first cycle after a reset is kept. An
    // entry frees only after its completion, so it can't be free with its bit
    // rising, and the registered bits alone guard allocation.
    always_ff @(posedge clk) begin
        if (!pin_rst_n) begin
            cpl_valid <= 1'b0;
            pending_q <= 16'd0;
        end else begin
            cpl_valid <= atscpl_valid;
            pending_q <= atsreq_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (atscpl_valid) begin
            cpl_entry <= atscpl_entry;
            cpl_refused <= atscpl_refused;
            cpl_addr <= atscpl_addr;
            cpl_s <= atscpl_s;
            cpl_r <= atscpl_r;
            cpl_w <= atscpl_w;
            cpl_u <= atscpl_u;
        end
    end

    // Decode the size bit into the 4 KB page that was asked for
    always_comb begin
        cpl_page = 40'd0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (cpl_entry == 4'(entry)) begin
                cpl_page = {4'd0, entry_key[entry].page};
            end
        end
        cpl_mask = size_mask(cpl_addr, cpl_s);
        cpl_translation.refused = cpl_refused;
        cpl_translation.u = cpl_u;
        cpl_translation.w = cpl_w;
        cpl_translation.r = cpl_r;
        cpl_translation.frame = (cpl_addr & ~cpl_mask) | (cpl_page & cpl_mask);
    end

    // Compare each entry with the invalidated range
    always_comb begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            range_match[entry] = ((entry_key[entry].page ^ mark_key.page) & ~mark_mask) == 36'd0
                && entry_key[entry].pasid_valid == mark_key.pasid_valid
                && (!mark_key.pasid_valid || entry_key[entry].pasid == mark_key.pasid);
        end
    end

    // Free entries whose list is empty and whose fill is done
    always_comb begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            list_empty[entry] = entry_head[entry] == entry_reserved[entry];
            free_now[entry] = list_empty[entry]
                && ((state[entry] == RETURNED && !fill[entry] && settle[entry] == 2'd0)
                    || (state[entry] == DISCARDED && completed[entry]));
        end
    end

    // Entry control state
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (!rst_n || clear_tables) begin
                state[entry] <= FREE;
                request[entry] <= 1'b0;
                completed[entry] <= 1'b0;
                cleared[entry] <= 1'b0;
                fill[entry] <= 1'b0;
                settle[entry] <= 2'd0;
                releasing[entry] <= 1'b0;
                cached[entry] <= 1'b0;
                marked[entry] <= 1'b0;
            end else if (join_allocate[entry]) begin
                state[entry] <= join_loaded ? RETURNED : WAITING;
                request[entry] <= !join_loaded;
                completed[entry] <= 1'b0;
                cleared[entry] <= join_cleared;
                fill[entry] <= 1'b0;
                settle[entry] <= 2'd0;
                releasing[entry] <= 1'b0;
                cached[entry] <= join_loaded;
                marked[entry] <= join_marked;
            end else begin
                if (request_load && request_pick[entry]) begin
                    request[entry] <= 1'b0;
                end

                // With ATS off, drop the requests not yet offered, and the one
                // offered that transfers now, which the top does not send. No
                // completion will come, so the entry is taken as completed and
                // releases its writes untranslated.
                if ((request[entry] && !ats_enable) || (drop_transfer && atsreq_entry == 4'(entry))) begin
                    request[entry] <= 1'b0;
                    state[entry] <= DISCARDED;
                    completed[entry] <= 1'b1;
                    fill[entry] <= 1'b0;
                end

                if (cpl_valid && cpl_entry == 4'(entry)) begin
                    if (state[entry] == WAITING) begin
                        state[entry] <= RETURNED;
                        fill[entry] <= 1'b1;
                    end else if (state[entry] == DISCARDED) begin
                        completed[entry] <= 1'b1;
                    end
                end

                if (fill_written[entry]) begin
                    fill[entry] <= 1'b0;
                    settle[entry] <= 2'd3;
                end else if (settle[entry] != 2'd0) begin
                    settle[entry] <= settle[entry] - 2'd1;
                end

                if (release_start[entry]) begin
                    releasing[entry] <= 1'b1;
                end

                // Clear matching entries when an invalidation starts. A completion
                // in the same cycle is taken as arrived and its fill is dropped.
                if (mark_all && range_match[entry]) begin
                    if (state[entry] == WAITING) begin
                        state[entry] <= DISCARDED;
                        marked[entry] <= 1'b1;
                        if (cpl_valid && cpl_entry == 4'(entry)) begin
                            completed[entry] <= 1'b1;
                            fill[entry] <= 1'b0;
                        end
                    end else if (state[entry] != FREE) begin
                        cleared[entry] <= 1'b1;
                        fill[entry] <= 1'b0;
                        marked[entry] <= 1'b1;
                    end
                end

                // Keep clearing entries loaded from the cache until the sweep has passed
                if (mark_cached && range_match[entry] && state[entry] == RETURNED && cached[entry]) begin
                    cleared[entry] <= 1'b1;
                    marked[entry] <= 1'b1;
                end

                if (mark_done) begin
                    marked[entry] <= 1'b0;
                end

                if (free_now[entry]) begin
                    state[entry] <= FREE;
                    completed[entry] <= 1'b0;
                    cleared[entry] <= 1'b0;
                    releasing[entry] <= 1'b0;
                    cached[entry] <= 1'b0;
                end
            end
        end
    end

    // List pointers
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (!rst_n) begin
                entry_head[entry] <= 8'(entry);
                entry_reserved[entry] <= 8'(entry);
            end else if (clear_tables) begin
                entry_head[entry] <= entry_reserved[entry];
            end else if (join_allocate[entry]) begin
                entry_head[entry] <= join_head;
                entry_reserved[entry] <= join_next;
                entry_queue[entry] <= join_queue;
                entry_seq[entry] <= join_seq;
            end else if (join_merge[entry]) begin
                entry_reserved[entry] <= join_next;
            end else if (release_update[entry]) begin
                entry_head[entry] <= release_head;
                entry_queue[entry] <= release_queue;
                entry_seq[entry] <= release_seq;
            end
        end
    end

    // Key and translation, loaded under one enable
    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_payload
        assign payload_load[entry] = join_allocate[entry] || (cpl_valid && cpl_entry == 4'(entry) && state[entry] == WAITING);

        wtp_clock_gate u_gate (
            .clk         (clk),
            .enable      (payload_load[entry]),
            .test_enable (scan_en),
            .gclk        (payload_clk[entry])
        );

        key_t         key;
        translation_t translation;

        always_ff @(posedge payload_clk[entry]) begin
            if (join_allocate[entry]) begin
                key <= join_key;
                translation <= join_translation;
            end else begin
                translation <= cpl_translation;
            end
        end

        assign entry_key[entry] = key;
        assign entry_translations[entry] = translation;
    end

    // Release needs a returned or discarded entry with writes
    always_comb begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            entry_ready[entry] = !list_empty[entry] && (state[entry] == RETURNED || state[entry] == DISCARDED);
            entry_untranslated[entry] = state[entry] == DISCARDED || cleared[entry]
                || leaves_untranslated(entry_translations[entry]);
            fill_wanted[entry] = fill[entry];
        end
    end

    // Wait for writes under entries that matched the invalidation
    always_comb begin
        marked_held = 1'b0;
        entries_idle = 1'b1;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            marked_held = marked_held || (marked[entry] && !list_empty[entry]);
            entries_idle = entries_idle && state[entry] == FREE;
        end
    end

    // Send one request at a time, lowest entry first
    always_comb begin
        request_pick = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (request[entry]) begin
                request_pick = '0;
                request_pick[entry] = 1'b1;
            end
        end
    end

    // Load no request while ATS is off
    assign request_any = |request_pick;
    assign request_load = ats_enable && request_any && (!atsreq_valid || atsreq_ready);
    assign drop_transfer = atsreq_valid && atsreq_ready && !ats_enable;

    always_ff @(posedge clk) begin
        if (!rst_n || !pin_rst_n || clear_tables) begin
            atsreq_valid <= 1'b0;
        end else if (request_load) begin
            atsreq_valid <= 1'b1;
        end else if (atsreq_ready) begin
            atsreq_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_load) begin
            for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
                if (request_pick[entry]) begin
                    atsreq_entry <= 4'(entry);
                    atsreq_va <= entry_key[entry].page;
                    atsreq_pasid_valid <= entry_key[entry].pasid_valid;
                    atsreq_pasid <= entry_key[entry].pasid;
                    atsreq_priv <= entry_key[entry].priv;
                end
            end
        end
    end

endmodule
