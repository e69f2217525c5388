// Way select and ordering decision

module wtp_slice_decision
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ats_enable,

    input  logic         valid2,
    input  logic         sop2,
    input  logic         eop2,
    input  logic [3:0]   beat2,
    input  logic [127:0] data2,
    input  header_t      header2,
    input  logic         hit2,
    input  logic [3:0]   way2,
    input  logic [255:0] translation_rdata,
    input  logic         held2,
    input  logic [7:0]   seq2,

    // Miss-table search for the key in stage 2
    input  logic                    entry_found,
    input  translation_t            entry_translation,
    input  logic [MISS_ENTRIES-1:0] entry_waiting,
    input  logic [MISS_ENTRIES-1:0] entry_loaded,
    input  logic [MISS_ENTRIES-1:0] entry_free,
    input  logic [7:0]              entry_reserved [MISS_ENTRIES],
    input  logic                    park_empty,

    // Free chunks at the head of the prefetch queue
    input  logic [7:0]   fresh0,
    input  logic [7:0]   fresh1,
    output logic [1:0]   chunk_pop,
    output logic [2:0]   chunk_unused,

    output logic [MISS_ENTRIES-1:0] table_allocate,
    output logic [MISS_ENTRIES-1:0] table_merge,
    output logic         allocate_cleared,
    output key_t         decide_key,
    output translation_t decide_translation,
    output logic [7:0]   decide_first,
    output logic [7:0]   decide_next,
    output logic [7:0]   decide_seq,
    output logic         park_push,
    output logic         decide_found,
    output logic         hold,

    // Stage 3
    output logic         valid3,
    output logic         sop3,
    output logic         eop3,
    output logic [3:0]   beat3,
    output logic [127:0] data3,
    output header_t      header3,
    output logic         translated3,
    output logic [51:0]  addr3,
    output logic         held3,
    output logic [7:0]   seq3,
    output logic [7:0]   first3,
    output logic [7:0]   next3,
    output logic [7:0]   chunk3,
    output logic [7:0]   chunks3 [1:3],

    output logic         evt_hit,
    output logic         evt_miss,
    output logic         evt_held
);

    logic         decide;
    logic         data_beat;
    key_t         key2;
    logic [63:0]  cache_way;
    translation_t translation;
    logic         found;
    logic         untranslated;
    logic         queue_held;
    logic [7:0]   seq;
    logic         held;
    logic         wait_any;
    logic         loaded_any;
    logic         free_any;
    logic [MISS_ENTRIES-1:0] wait_pick;
    logic [MISS_ENTRIES-1:0] loaded_pick;
    logic [MISS_ENTRIES-1:0] free_pick;
    logic [MISS_ENTRIES-1:0] target;
    logic         use_entry;
    logic [7:0]   target_reserved;
    logic         new_chunk;

    logic data3_clk;
    logic header3_clk;

    assign decide = valid2 && sop2;
    assign data_beat = valid2 && !sop2;
    assign key2 = key_of(header2);

    // Select the hit way of the translation line
    always_comb begin
        cache_way = 64'd0;
        for (int way = 0; way < WAYS; way++) begin
            cache_way = cache_way | (way2[way] ? translation_rdata[64*way +: 64] : 64'd0);
        end
    end

    assign translation = hit2 ? way_translation(cache_way) : entry_translation;
    assign found = !ats_enable || hit2 || entry_found;
    assign untranslated = !ats_enable || leaves_untranslated(translation);

    // Bypass the decision of the write one cycle ahead
    always_comb begin
        queue_held = held2;
        seq = seq2;
        if (valid3 && sop3 && held3 && header3.queue == header2.queue) begin
            queue_held = 1'b1;
            seq = seq3 + 8'd1;
        end
    end

    assign held = !found || (queue_held && !(header2.ro && found));

    // Pick the lowest matching or free entry
    always_comb begin
        wait_pick = '0;
        loaded_pick = '0;
        free_pick = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (entry_waiting[entry]) begin
                wait_pick = '0;
                wait_pick[entry] = 1'b1;
            end
            if (entry_loaded[entry]) begin
                loaded_pick = '0;
                loaded_pick[entry] = 1'b1;
            end
            if (entry_free[entry]) begin
                free_pick = '0;
                free_pick[entry] = 1'b1;
            end
        end
    end

    assign wait_any = |entry_waiting;
    assign loaded_any = ats_enable && |entry_loaded;
    assign free_any = |entry_free;

    // Choose merge, allocation or the park queue for a held write
    always_comb begin
        table_allocate = '0;
        table_merge = '0;
        park_push = 1'b0;
        if (decide && held) begin
            if (!park_empty) begin
                park_push = 1'b1;
            end else if (!found && wait_any) begin
                table_merge = wait_pick;
            end else if (found && loaded_any) begin
                table_merge = loaded_pick;
            end else if (free_any) begin
                table_allocate = free_pick;
            end else begin
                park_push = 1'b1;
            end
        end
    end

    assign target = table_allocate | table_merge;
    assign use_entry = |target;

    always_comb begin
        target_reserved = 8'd0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            target_reserved = target_reserved | (target[entry] ? entry_reserved[entry] : 8'd0);
        end
    end

    assign allocate_cleared = !ats_enable;
    assign decide_key = key2;
    assign decide_translation = translation;
    assign decide_first = use_entry ? target_reserved : fresh0;
    assign decide_next = use_entry ? fresh0 : fresh1;
    assign decide_seq = seq;
    assign decide_found = found;
    assign hold = decide && held;

    // Take a chunk at the start of every later chunk of a held write
    assign new_chunk = data_beat && held3 && beat2[1:0] == 2'd0;

    always_comb begin
        chunk_pop = 2'd0;
        if (hold) begin
            chunk_pop = use_entry ? 2'd1 : 2'd2;
        end else if (new_chunk) begin
            chunk_pop = 2'd1;
        end
    end

    // Give back the part of the write's reservation that it will not take
    always_comb begin
        chunk_unused = 3'd0;
        if (decide) begin
            if (!held) begin
                chunk_unused = chunk_need(header2.len);
            end else if (use_entry) begin
                chunk_unused = 3'd1;
            end
        end
    end

    // Stage 3 beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
            sop3 <= 1'b0;
            eop3 <= 1'b0;
            beat3 <= 4'd0;
            held3 <= 1'b0;
        end else begin
            valid3 <= valid2;
            sop3 <= sop2;
            eop3 <= eop2;
            beat3 <= beat2;
            if (decide) begin
                held3 <= held;
            end
        end
    end

    wtp_clock_gate u_data3_gate (
        .clk         (clk),
        .enable      (valid2),
        .test_enable (scan_en),
        .gclk        (data3_clk)
    );

    wtp_clock_gate u_header3_gate (
        .clk         (clk),
        .enable      (decide),
        .test_enable (scan_en),
        .gclk        (header3_clk)
    );

    always_ff @(posedge data3_clk) begin
        data3 <= data2;
    end

    // Write context, qualified by valid3 and held3
    always_ff @(posedge header3_clk) begin
        header3 <= header2;
        translated3 <= !untranslated;
        addr3 <= untranslated ? {4'd0, header2.va} : {translation.frame, header2.va[11:0]};
        seq3 <= seq;
        first3 <= decide_first;
        next3 <= decide_next;
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            chunk3 <= decide_first;
        end else if (new_chunk) begin
            chunk3 <= fresh0;
            chunks3[beat2[3:2]] <= fresh0;
        end
    end

    // Count each write once
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_hit <= 1'b0;
            evt_miss <= 1'b0;
            evt_held <= 1'b0;
        end else begin
            evt_hit <= decide && found && !held;
            evt_miss <= decide && !found;
            evt_held <= decide && found && held;
        end
    end

endmodule
