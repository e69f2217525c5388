// Release of held writes

module wtp_slice_release
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ats_enable,

    // Scoreboard
    input  logic [31:0]  queue_held,
    output logic [4:0]   scan_queue,
    input  logic [7:0]   scan_oldest,
    output logic [4:0]   check_queue,
    input  logic [7:0]   check_oldest,
    output logic         leave,
    output logic [4:0]   leave_queue,

    // Miss table
    input  logic [MISS_ENTRIES-1:0] entry_ready,
    input  logic [MISS_ENTRIES-1:0] entry_untranslated,
    input  key_t         entry_key [MISS_ENTRIES],
    input  translation_t entry_translations [MISS_ENTRIES],
    input  logic [7:0]   entry_head [MISS_ENTRIES],
    input  logic [7:0]   entry_reserved [MISS_ENTRIES],
    input  logic [4:0]   entry_queue [MISS_ENTRIES],
    input  logic [7:0]   entry_seq [MISS_ENTRIES],
    output logic [MISS_ENTRIES-1:0] release_start,
    output logic [MISS_ENTRIES-1:0] release_update,
    output logic [7:0]   release_head,
    output logic [4:0]   release_queue,
    output logic [7:0]   release_seq,

    // Start only with the ingress pipeline empty and closed
    input  logic         pipeline_empty,
    output logic         block_ingress,
    output logic         busy,
    output logic         ready,

    // Header store and banks
    output logic         header_read,
    output logic [7:0]   header_read_row,
    input  logic [127:0] header_rdata,
    output logic         bank_read,
    output logic [1:0]   bank_read_bank,
    output logic [7:0]   bank_read_row,
    input  logic [127:0] bank_rdata [4],
    output logic         chunk_free,
    output logic [7:0]   chunk_free_index,
    output logic         forward_free,
    output logic [7:0]   forward_free_index,

    // Output queue
    input  logic [3:0]   output_count,
    input  logic         output_pop,
    output logic         push,
    output beat_t        push_beat
);

    // Scan state
    logic [4:0]  scan_pointer;
    logic        priority_valid;
    logic [4:0]  priority_queue;
    logic        candidate_valid;
    logic        oldest_valid;
    logic [4:0]  oldest_queue;
    logic [7:0]  oldest_seq;
    logic [31:0] upper_held;
    logic [4:0]  upper_first;
    logic [4:0]  any_first;
    logic [4:0]  next_candidate;
    logic [MISS_ENTRIES-1:0] scan_match;
    logic [MISS_ENTRIES-1:0] scan_pick;
    logic        found;
    logic [MISS_ENTRIES-1:0] found_entry;
    logic [1:0]  hold_count;
    logic        start;

    // Engine state
    logic [MISS_ENTRIES-1:0] owner;
    logic [35:0] page;
    logic [39:0] frame;
    logic        untranslated;
    logic [7:0]  reserved;
    logic        row_pending;
    logic [7:0]  fetch_row;
    row_t        fetched;
    logic [7:0]  fetched_chunk;
    logic        fetched_tail;
    logic        consume;
    logic        stopped;
    logic [7:0]  stop_head;
    logic [4:0]  stop_queue;
    logic [7:0]  stop_seq;
    logic        finishing;

    logic        check_valid;
    held_write_t check_row;
    logic [7:0]  check_chunk;
    logic        check_pass;
    logic        check_fail;
    logic [7:0]  expected_seq;
    logic        last_valid;
    logic [4:0]  last_queue;
    logic [7:0]  last_seq;

    logic        issue_valid;
    held_write_t issue_row;
    logic [7:0]  issue_first;
    logic [3:0]  issue_beat;
    logic [3:0]  issue_last;
    logic [7:0]  issue_chunk;
    logic        issue_go;
    logic        issue_done;
    logic        row_move;

    logic        read_valid;
    logic        read_sop;
    logic        read_eop;
    logic [1:0]  read_bank;
    logic [7:0]  read_seq;
    out_header_t read_header;
    out_header_t issue_header;

    assign busy = |owner;
    assign ready = found;

    // Find a queue with held writes, the last released queue first
    always_comb begin
        upper_held = queue_held & ~((32'd1 << scan_pointer) - 32'd1);
        upper_first = 5'd0;
        any_first = 5'd0;
        for (int queue = QUEUES - 1; queue >= 0; queue--) begin
            if (upper_held[queue]) begin
                upper_first = 5'(queue);
            end
            if (queue_held[queue]) begin
                any_first = 5'(queue);
            end
        end
        if (priority_valid) begin
            next_candidate = priority_queue;
        end else if (|upper_held) begin
            next_candidate = upper_first;
        end else begin
            next_candidate = any_first;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            scan_queue <= 5'd0;
            scan_pointer <= 5'd0;
        end else begin
            candidate_valid <= (priority_valid || |queue_held) && !busy;
            scan_queue <= next_candidate;
            if (!priority_valid) begin
                scan_pointer <= next_candidate + 5'd1;
            end
        end
    end

    // Read the oldest sequence number of the candidate
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            oldest_valid <= 1'b0;
        end else begin
            oldest_valid <= candidate_valid && !busy;
        end
    end

    always_ff @(posedge clk) begin
        oldest_queue <= scan_queue;
        oldest_seq <= scan_oldest;
    end

    // Match the oldest write of the candidate queue with a list head
    always_comb begin
        scan_pick = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            scan_match[entry] = oldest_valid && entry_ready[entry]
                && entry_queue[entry] == oldest_queue && entry_seq[entry] == oldest_seq;
            if (scan_match[entry]) begin
                scan_pick = '0;
                scan_pick[entry] = 1'b1;
            end
        end
    end

    // Keep a found entry until it starts, and ignore results from busy cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            found <= 1'b0;
            found_entry <= '0;
        end else if (start) begin
            found <= 1'b0;
        end else if (!found && !busy) begin
            found <= |scan_pick;
            found_entry <= scan_pick;
        end
    end

    assign start = found && !busy && pipeline_empty;
    assign release_start = start ? found_entry : '0;
    assign block_ingress = found || busy || hold_count != 2'd0;

    // Hold ingress while the scan looks for a follow-up release
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_count <= 2'd0;
            priority_valid <= 1'b0;
            priority_queue <= 5'd0;
        end else if (finishing) begin
            hold_count <= 2'd3;
            priority_valid <= last_valid;
            priority_queue <= last_queue;
        end else begin
            if (hold_count != 2'd0) begin
                hold_count <= hold_count - 2'd1;
            end
            priority_valid <= 1'b0;
        end
    end

    // Sample the entry at the start
    always_ff @(posedge clk) begin
        if (start) begin
            for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
                if (found_entry[entry]) begin
                    page <= entry_key[entry].page;
                    frame <= entry_translations[entry].frame;
                    untranslated <= entry_untranslated[entry] || !ats_enable;
                    reserved <= entry_reserved[entry];
                end
            end
        end
    end

    always_comb begin
        fetch_row = 8'd0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            fetch_row = fetch_row | (found_entry[entry] ? entry_head[entry] : 8'd0);
        end
    end

    // Follow the list one header-store row per cycle
    assign fetched = row_t'(header_rdata);
    assign fetched_tail = fetched.next == reserved;
    assign row_move = check_valid && check_pass && (!issue_valid || issue_done);
    assign consume = row_pending && !stopped && !check_fail
        && (fetched.forward || !check_valid || row_move);

    always_comb begin
        header_read = 1'b0;
        header_read_row = fetched.next;
        if (start) begin
            header_read = 1'b1;
            header_read_row = fetch_row;
        end else if (consume && !fetched_tail) begin
            header_read = 1'b1;
        end
    end

    assign forward_free = consume && fetched.forward;
    assign forward_free_index = fetched_chunk;

    always_ff @(posedge clk) begin
        if (header_read) begin
            fetched_chunk <= header_read_row;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_pending <= 1'b0;
        end else if (header_read) begin
            row_pending <= 1'b1;
        end else if (consume || stopped) begin
            row_pending <= 1'b0;
        end
    end

    // Check each write against the order of its queue
    always_comb begin
        check_queue = check_row.queue;
        expected_seq = check_oldest;
        if (read_valid && read_sop && read_header.queue == check_row.queue) begin
            expected_seq = read_seq + 8'd1;
        end
        if (last_valid && last_queue == check_row.queue) begin
            expected_seq = last_seq + 8'd1;
        end
    end

    assign check_pass = check_row.seq == expected_seq;
    assign check_fail = check_valid && !check_pass;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (consume && !fetched.forward) begin
            check_valid <= 1'b1;
        end else if (row_move || check_fail) begin
            check_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (consume && !fetched.forward) begin
            check_row <= fetched.write;
            check_chunk <= fetched_chunk;
        end
    end

    // Stop at the first write that is not the oldest of its queue
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            stopped <= 1'b0;
            stop_head <= 8'd0;
            stop_queue <= 5'd0;
            stop_seq <= 8'd0;
        end else if (check_fail && !stopped) begin
            stopped <= 1'b1;
            stop_head <= check_chunk;
            stop_queue <= check_row.queue;
            stop_seq <= check_row.seq;
        end
    end

    // Issue one bank read per beat
    always_comb begin
        case (issue_beat[3:2])
            2'd0: issue_chunk = issue_first;
            2'd1: issue_chunk = issue_row.chunk1;
            2'd2: issue_chunk = issue_row.chunk2;
            default: issue_chunk = issue_row.chunk3;
        endcase
    end

    assign issue_go = issue_valid && output_count - 4'(output_pop) + 4'(read_valid) < 4'(OUTPUT_DEPTH);
    assign issue_done = issue_go && issue_beat == issue_last;
    assign bank_read = issue_go;
    assign bank_read_bank = issue_chunk[1:0] + issue_beat[1:0];
    assign bank_read_row = issue_chunk;
    assign chunk_free = issue_go && (issue_beat[1:0] == 2'd3 || issue_beat == issue_last);
    assign chunk_free_index = issue_chunk;

    always_comb begin
        issue_header.translated = !untranslated;
        issue_header.addr = untranslated ? {4'd0, page, issue_row.offset} : {frame, issue_row.offset};
        issue_header.queue = issue_row.queue;
        issue_header.pasid_valid = issue_row.pasid_valid;
        issue_header.pasid = issue_row.pasid;
        issue_header.priv = issue_row.priv;
        issue_header.len = issue_row.len;
        issue_header.first_be = issue_row.first_be;
        issue_header.last_be = issue_row.last_be;
        issue_header.ro = issue_row.ro;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_beat <= 4'd0;
            last_valid <= 1'b0;
        end else begin
            if (start) begin
                last_valid <= 1'b0;
            end
            if (row_move) begin
                issue_valid <= 1'b1;
                issue_beat <= 4'd0;
                last_valid <= 1'b1;
            end else if (issue_done) begin
                issue_valid <= 1'b0;
            end else if (issue_go) begin
                issue_beat <= issue_beat + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_move) begin
            issue_row <= check_row;
            issue_first <= check_chunk;
            issue_last <= last_beat(check_row.len);
            last_queue <= check_row.queue;
            last_seq <= check_row.seq;
        end
    end

    // Take the read data into the output queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_go;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_go) begin
            read_sop <= issue_beat == 4'd0;
            read_eop <= issue_beat == issue_last;
            read_bank <= bank_read_bank;
            read_header <= issue_header;
            read_seq <= issue_row.seq;
        end
    end

    assign push = read_valid;
    assign push_beat.data = bank_rdata[read_bank];
    assign push_beat.sop = read_sop;
    assign push_beat.eop = read_eop;
    assign push_beat.header = read_header;
    assign leave = read_valid && read_sop;
    assign leave_queue = read_header.queue;

    // Finish when every stage is empty
    assign finishing = busy && !row_pending && !check_valid && !issue_valid && !read_valid && !start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner <= '0;
        end else if (start) begin
            owner <= found_entry;
        end else if (finishing) begin
            owner <= '0;
        end
    end

    assign release_update = finishing ? owner : '0;
    assign release_head = stopped ? stop_head : reserved;
    assign release_queue = stop_queue;
    assign release_seq = stop_seq;

endmodule
