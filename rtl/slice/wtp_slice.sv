// Write translation slice

module wtp_slice
    import wtp_slice_pkg::*;
#(
    parameter int MISS_ENTRIES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [4:0]   in_queue,
    input  logic [47:0]  in_va,
    input  logic         in_pasid_valid,
    input  logic [19:0]  in_pasid,
    input  logic         in_priv,
    input  logic [8:0]   in_len,
    input  logic [3:0]   in_first_be,
    input  logic [3:0]   in_last_be,
    input  logic         in_ro,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic         out_sop,
    output logic         out_eop,
    output logic         out_translated,
    output logic [51:0]  out_addr,
    output logic [4:0]   out_queue,
    output logic         out_pasid_valid,
    output logic [19:0]  out_pasid,
    output logic         out_priv,
    output logic [8:0]   out_len,
    output logic [3:0]   out_first_be,
    output logic [3:0]   out_last_be,
    output logic         out_ro,

    output logic         atsreq_valid,
    input  logic         atsreq_ready,
    output logic [3:0]   atsreq_entry,
    output logic [35:0]  atsreq_va,
    output logic         atsreq_pasid_valid,
    output logic [19:0]  atsreq_pasid,
    output logic         atsreq_priv,
    input  logic [15:0]  atsreq_pending,

    input  logic         atscpl_valid,
    input  logic [3:0]   atscpl_entry,
    input  logic         atscpl_refused,
    input  logic [39:0]  atscpl_addr,
    input  logic         atscpl_s,
    input  logic         atscpl_r,
    input  logic         atscpl_w,
    input  logic         atscpl_u,

    input  logic         inv_valid,
    input  logic         inv_pasid_valid,
    input  logic [19:0]  inv_pasid,
    input  logic [35:0]  inv_addr,
    input  logic         inv_s,
    output logic         inv_done,

    input  logic         cfg_ats_enable,

    output logic         evt_hit,
    output logic         evt_miss,
    output logic         evt_held,

    input  logic         mbist_start,
    output logic         mbist_busy,
    output logic         mbist_done,
    output logic         mbist_fail,
    output logic [2:0]   mbist_fail_ram,
    output logic [7:0]   mbist_fail_addr,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Control
    logic core_rst_n;
    logic ats_enable;
    logic ready;
    logic ready_next;
    logic mid_write;
    logic mid_write_next;
    logic header_accept;
    logic pipeline_empty;
    logic pipeline_quiet;
    logic inv_start;
    logic mbist_start_q;

    // Pipeline stages
    header_t      in_header;
    logic         valid0;
    logic         sop0;
    logic         eop0;
    logic [3:0]   beat0;
    logic [127:0] data0;
    header_t      header0;
    logic         valid1;
    logic         sop1;
    logic [3:0]   beat1;
    header_t      header1;
    logic         valid2;
    logic         sop2;
    logic         eop2;
    logic [3:0]   beat2;
    logic [127:0] data2;
    header_t      header2;
    logic         hit2;
    logic [3:0]   way2;
    logic         held2;
    logic [7:0]   seq2;
    logic         valid3;
    logic         sop3;
    logic         eop3;
    logic [3:0]   beat3;
    logic [127:0] data3;
    header_t      header3;
    logic         translated3;
    logic [51:0]  addr3;
    logic         held3;
    logic [7:0]   seq3;
    logic [7:0]   first3;
    logic [7:0]   next3;
    logic [7:0]   chunk3;
    logic [7:0]   chunks3 [1:3];

    // Decision
    logic [MISS_ENTRIES-1:0] decide_allocate;
    logic [MISS_ENTRIES-1:0] decide_merge;
    logic         decide_cleared;
    key_t         decide_key;
    translation_t decide_translation;
    logic [7:0]   decide_first;
    logic [7:0]   decide_next;
    logic [7:0]   decide_seq;
    logic         decide_found;
    logic         park_push;
    logic         hold;
    logic [1:0]   chunk_pop;
    logic [2:0]   chunk_unused;

    // Miss table and park queue
    key_t         park_key;
    logic         entry_found;
    translation_t entry_translation;
    logic [MISS_ENTRIES-1:0] entry_waiting;
    logic [MISS_ENTRIES-1:0] entry_loaded;
    logic [MISS_ENTRIES-1:0] entry_free;
    logic [MISS_ENTRIES-1:0] park_waiting;
    logic [MISS_ENTRIES-1:0] entry_ready;
    logic [MISS_ENTRIES-1:0] entry_untranslated;
    key_t         entry_key [MISS_ENTRIES];
    translation_t entry_translations [MISS_ENTRIES];
    logic [7:0]   entry_head [MISS_ENTRIES];
    logic [7:0]   entry_reserved [MISS_ENTRIES];
    logic [4:0]   entry_queue [MISS_ENTRIES];
    logic [7:0]   entry_seq [MISS_ENTRIES];
    logic         entries_idle;
    logic         park_empty;
    logic         unparking;
    logic [MISS_ENTRIES-1:0] join_allocate;
    logic [MISS_ENTRIES-1:0] join_merge;
    logic         join_loaded;
    logic         join_cleared;
    logic         join_marked;
    key_t         join_key;
    translation_t join_translation;
    logic [7:0]   join_head;
    logic [7:0]   join_next;
    logic [4:0]   join_queue;
    logic [7:0]   join_seq;
    logic         forward_write;
    logic [7:0]   forward_row;
    logic [7:0]   forward_target;
    logic         reserved_free;
    logic [7:0]   reserved_chunk;
    logic [MISS_ENTRIES-1:0] fill_wanted;
    logic [MISS_ENTRIES-1:0] fill_written;

    // Scoreboard
    logic [4:0]   scan_queue;
    logic [7:0]   scan_oldest;
    logic [4:0]   check_queue;
    logic [7:0]   check_oldest;
    logic [31:0]  queue_held;
    logic         leave;
    logic [4:0]   leave_queue;

    // Write buffer
    logic [7:0]   fresh0;
    logic [7:0]   fresh1;
    logic [4:0]   fresh_count;
    logic [8:0]   free_count;
    logic         header_read;
    logic [7:0]   header_read_row;
    logic         bank_read;
    logic [1:0]   bank_read_bank;
    logic [7:0]   bank_read_row;
    logic         chunk_free;
    logic [7:0]   chunk_free_index;
    logic         forward_free;
    logic [7:0]   forward_free_index;
    logic [3:0]   bank_ce;
    logic [3:0]   bank_we;
    logic [7:0]   bank_addr [4];
    logic [127:0] bank_wdata;
    logic [127:0] bank_rdata [4];
    logic         header_ce;
    logic         header_we;
    logic [7:0]   header_addr;
    logic [127:0] header_wdata;
    logic [127:0] header_rdata;

    // Release
    logic [MISS_ENTRIES-1:0] release_start;
    logic [MISS_ENTRIES-1:0] release_update;
    logic [7:0]   release_head;
    logic [4:0]   release_queue;
    logic [7:0]   release_seq;
    logic         release_block;
    logic         release_busy;
    logic         release_ready;
    logic         release_push;
    beat_t        release_beat;
    logic         atsreq_valid_q;

    // Output
    logic         output_push;
    beat_t        output_beat;
    beat_t        direct_beat;
    beat_t        out_beat;
    logic         out_valid_q;
    logic [3:0]   output_count;
    logic         output_pop;

    // Maintenance
    logic         tag_slot_free;
    logic         maintenance_tag_ce;
    logic         maintenance_tag_we;
    logic [5:0]   maintenance_tag_addr;
    logic [255:0] maintenance_tag_wdata;
    logic         maintenance_translation_ce;
    logic         maintenance_translation_we;
    logic [5:0]   maintenance_translation_addr;
    logic [255:0] maintenance_translation_wdata;
    logic         valid_set;
    logic [5:0]   valid_set_index;
    logic [1:0]   valid_set_way;
    logic         valid_clear;
    logic [5:0]   valid_clear_index;
    logic [3:0]   valid_clear_ways;
    logic [5:0]   maintenance_valid_index;
    logic [3:0]   maintenance_valid_bits;
    logic         gap_request;
    logic         mark_all;
    logic         mark_cached;
    logic         mark_done;
    key_t         mark_key;
    logic [35:0]  mark_mask;
    logic         marked_held;
    logic         marked_parked;
    logic         maintenance_block;
    logic         maintenance_idle;

    // Tag and translation SRAMs
    logic         tag_ce;
    logic         tag_we;
    logic [5:0]   tag_addr;
    logic [255:0] tag_wdata;
    logic [255:0] tag_rdata;
    logic         translation_ce;
    logic         translation_we;
    logic [5:0]   translation_addr;
    logic [255:0] translation_wdata;
    logic [255:0] translation_rdata;

    // MBIST
    logic         mbist_active;
    logic         mbist_select;
    logic         clear_tables;
    logic         slice_idle;
    logic [6:0]   mbist_ram_ce;
    logic         mbist_ram_we;
    logic [7:0]   mbist_ram_addr;
    logic         mbist_ram_wdata_bit;

    wtp_slice_control u_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .core_rst_n        (core_rst_n),
        .cfg_ats_enable    (cfg_ats_enable),
        .ats_enable        (ats_enable),
        .ready             (ready),
        .ready_next        (ready_next),
        .mid_write         (mid_write),
        .mid_write_next    (mid_write_next),
        .header_accept     (header_accept),
        .len0              (header0.len),
        .chunk_pop         (chunk_pop),
        .chunk_unused      (chunk_unused),
        .free_count        (free_count),
        .valid0            (valid0),
        .sop0              (sop0),
        .beat0             (beat0),
        .valid1            (valid1),
        .sop1              (sop1),
        .beat1             (beat1),
        .valid2            (valid2),
        .sop2              (sop2),
        .beat2             (beat2),
        .valid3            (valid3),
        .output_count      (output_count),
        .output_pop        (output_pop),
        .fresh_count       (fresh_count),
        .park_empty        (park_empty),
        .mbist_busy        (mbist_busy),
        .release_block     (release_block),
        .maintenance_block (maintenance_block),
        .gap_request       (gap_request),
        .inv_valid         (inv_valid),
        .inv_start         (inv_start),
        .mbist_start       (mbist_start),
        .mbist_start_q     (mbist_start_q),
        .pipeline_empty    (pipeline_empty),
        .pipeline_quiet    (pipeline_quiet)
    );

    // Ingress
    assign in_header.queue = in_queue;
    assign in_header.va = in_va;
    assign in_header.pasid_valid = in_pasid_valid;
    assign in_header.pasid = in_pasid;
    assign in_header.priv = in_priv;
    assign in_header.len = in_len;
    assign in_header.first_be = in_first_be;
    assign in_header.last_be = in_last_be;
    assign in_header.ro = in_ro;

    assign in_ready = ready;

    wtp_slice_ingress u_ingress (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .pin_rst_n  (rst_n),
        .scan_en    (scan_en),
        .ready_next (ready_next),
        .ready      (ready),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_sop     (in_sop),
        .in_eop     (in_eop),
        .in_header  (in_header),
        .mid_write  (mid_write),
        .mid_write_next (mid_write_next),
        .header_accept  (header_accept),
        .valid0     (valid0),
        .sop0       (sop0),
        .eop0       (eop0),
        .beat0      (beat0),
        .data0      (data0),
        .header0    (header0)
    );

    wtp_slice_lookup u_lookup (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .clear_tables            (clear_tables),
        .valid0                  (valid0),
        .sop0                    (sop0),
        .eop0                    (eop0),
        .beat0                   (beat0),
        .data0                   (data0),
        .header0                 (header0),
        .valid1                  (valid1),
        .sop1                    (sop1),
        .header1                 (header1),
        .beat1                   (beat1),
        .valid2                  (valid2),
        .sop2                    (sop2),
        .eop2                    (eop2),
        .beat2                   (beat2),
        .data2                   (data2),
        .header2                 (header2),
        .hit2                    (hit2),
        .way2                    (way2),
        .tag_slot_free           (tag_slot_free),
        .maintenance_tag_ce            (maintenance_tag_ce),
        .maintenance_tag_we            (maintenance_tag_we),
        .maintenance_tag_addr          (maintenance_tag_addr),
        .maintenance_tag_wdata         (maintenance_tag_wdata),
        .maintenance_translation_ce    (maintenance_translation_ce),
        .maintenance_translation_we    (maintenance_translation_we),
        .maintenance_translation_addr  (maintenance_translation_addr),
        .maintenance_translation_wdata (maintenance_translation_wdata),
        .valid_set               (valid_set),
        .valid_set_index         (valid_set_index),
        .valid_set_way           (valid_set_way),
        .valid_clear             (valid_clear),
        .valid_clear_index       (valid_clear_index),
        .valid_clear_ways        (valid_clear_ways),
        .maintenance_valid_index       (maintenance_valid_index),
        .maintenance_valid_bits        (maintenance_valid_bits),
        .tag_ce                  (tag_ce),
        .tag_we                  (tag_we),
        .tag_addr                (tag_addr),
        .tag_wdata               (tag_wdata),
        .tag_rdata               (tag_rdata),
        .translation_ce          (translation_ce),
        .translation_we          (translation_we),
        .translation_addr        (translation_addr),
        .translation_wdata       (translation_wdata)
    );

    wtp_slice_scoreboard u_scoreboard (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .read         (valid1 && sop1),
        .read_queue   (header1.queue),
        .held2        (held2),
        .seq2         (seq2),
        .hold         (hold),
        .hold_queue   (header2.queue),
        .leave        (leave),
        .leave_queue  (leave_queue),
        .scan_queue   (scan_queue),
        .scan_oldest  (scan_oldest),
        .check_queue  (check_queue),
        .check_oldest (check_oldest),
        .queue_held   (queue_held)
    );

    wtp_slice_decision #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_decision (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .ats_enable         (ats_enable),
        .valid2             (valid2),
        .sop2               (sop2),
        .eop2               (eop2),
        .beat2              (beat2),
        .data2              (data2),
        .header2            (header2),
        .hit2               (hit2),
        .way2               (way2),
        .translation_rdata  (translation_rdata),
        .held2              (held2),
        .seq2               (seq2),
        .entry_found        (entry_found),
        .entry_translation  (entry_translation),
        .entry_waiting      (entry_waiting),
        .entry_loaded       (entry_loaded),
        .entry_free         (entry_free),
        .entry_reserved     (entry_reserved),
        .park_empty         (park_empty),
        .fresh0             (fresh0),
        .fresh1             (fresh1),
        .chunk_pop          (chunk_pop),
        .chunk_unused       (chunk_unused),
        .table_allocate     (decide_allocate),
        .table_merge        (decide_merge),
        .allocate_cleared   (decide_cleared),
        .decide_key         (decide_key),
        .decide_translation (decide_translation),
        .decide_first       (decide_first),
        .decide_next        (decide_next),
        .decide_seq         (decide_seq),
        .park_push          (park_push),
        .decide_found       (decide_found),
        .hold               (hold),
        .valid3             (valid3),
        .sop3               (sop3),
        .eop3               (eop3),
        .beat3              (beat3),
        .data3              (data3),
        .header3            (header3),
        .translated3        (translated3),
        .addr3              (addr3),
        .held3              (held3),
        .seq3               (seq3),
        .first3             (first3),
        .next3              (next3),
        .chunk3             (chunk3),
        .chunks3            (chunks3),
        .evt_hit            (evt_hit),
        .evt_miss           (evt_miss),
        .evt_held           (evt_held)
    );

    wtp_slice_miss_table #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_miss_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .pin_rst_n          (rst_n),
        .scan_en            (scan_en),
        .clear_tables       (clear_tables),
        .ats_enable         (ats_enable),
        .search             (valid1 && sop1),
        .search_key         (key_of(header1)),
        .park_key           (park_key),
        .decide_key         (decide_key),
        .entry_found        (entry_found),
        .entry_translation  (entry_translation),
        .entry_waiting      (entry_waiting),
        .entry_loaded       (entry_loaded),
        .entry_free         (entry_free),
        .park_waiting       (park_waiting),
        .join_allocate      (join_allocate),
        .join_merge         (join_merge),
        .join_loaded        (join_loaded),
        .join_cleared       (join_cleared),
        .join_marked        (join_marked),
        .join_key           (join_key),
        .join_translation   (join_translation),
        .join_head          (join_head),
        .join_next          (join_next),
        .join_queue         (join_queue),
        .join_seq           (join_seq),
        .atsreq_valid       (atsreq_valid_q),
        .atsreq_ready       (atsreq_ready),
        .atsreq_entry       (atsreq_entry),
        .atsreq_va          (atsreq_va),
        .atsreq_pasid_valid (atsreq_pasid_valid),
        .atsreq_pasid       (atsreq_pasid),
        .atsreq_priv        (atsreq_priv),
        .atsreq_pending     (atsreq_pending),
        .atscpl_valid       (atscpl_valid),
        .atscpl_entry       (atscpl_entry),
        .atscpl_refused     (atscpl_refused),
        .atscpl_addr        (atscpl_addr),
        .atscpl_s           (atscpl_s),
        .atscpl_r           (atscpl_r),
        .atscpl_w           (atscpl_w),
        .atscpl_u           (atscpl_u),
        .fill_wanted        (fill_wanted),
        .fill_written       (fill_written),
        .release_start      (release_start),
        .release_update     (release_update),
        .release_head       (release_head),
        .release_queue      (release_queue),
        .release_seq        (release_seq),
        .entry_ready        (entry_ready),
        .entry_untranslated (entry_untranslated),
        .mark_all           (mark_all),
        .mark_cached        (mark_cached),
        .mark_done          (mark_done),
        .mark_key           (mark_key),
        .mark_mask          (mark_mask),
        .marked_held        (marked_held),
        .entry_key          (entry_key),
        .entry_translations (entry_translations),
        .entry_head         (entry_head),
        .entry_reserved     (entry_reserved),
        .entry_queue        (entry_queue),
        .entry_seq          (entry_seq),
        .entries_idle       (entries_idle)
    );

    assign atsreq_valid = atsreq_valid_q;

    wtp_slice_park_queue #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_park_queue (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .ats_enable         (ats_enable),
        .decide             (valid2 && sop2),
        .decide_allocate    (decide_allocate),
        .decide_merge       (decide_merge),
        .park_push          (park_push),
        .decide_found       (decide_found),
        .decide_cleared     (decide_cleared),
        .decide_key         (decide_key),
        .decide_translation (decide_translation),
        .decide_first       (decide_first),
        .decide_next        (decide_next),
        .decide_queue       (header2.queue),
        .decide_seq         (decide_seq),
        .quiet              (pipeline_quiet && !release_busy && !release_ready),
        .park_key           (park_key),
        .park_waiting       (park_waiting),
        .entry_free         (entry_free),
        .entry_reserved     (entry_reserved),
        .park_empty         (park_empty),
        .unparking          (unparking),
        .join_allocate      (join_allocate),
        .join_merge         (join_merge),
        .join_loaded        (join_loaded),
        .join_cleared       (join_cleared),
        .join_marked        (join_marked),
        .join_key           (join_key),
        .join_translation   (join_translation),
        .join_head          (join_head),
        .join_next          (join_next),
        .join_queue         (join_queue),
        .join_seq           (join_seq),
        .forward_write      (forward_write),
        .forward_row        (forward_row),
        .forward_target     (forward_target),
        .reserved_free      (reserved_free),
        .reserved_chunk     (reserved_chunk),
        .mark_all           (mark_all),
        .mark_cached        (mark_cached),
        .mark_done          (mark_done),
        .mark_key           (mark_key),
        .mark_mask          (mark_mask),
        .marked_parked      (marked_parked)
    );

    // Free chunks behind the release, and the reserved chunk an unpark gives back
    wtp_slice_chunk_pool #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_chunk_pool (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pop          (chunk_pop),
        .fresh0       (fresh0),
        .fresh1       (fresh1),
        .fresh_count  (fresh_count),
        .free_count   (free_count),
        .free_a       (chunk_free),
        .free_a_chunk (chunk_free_index),
        .free_b       (forward_free || reserved_free),
        .free_b_chunk (forward_free ? forward_free_index : reserved_chunk)
    );

    wtp_slice_buffer u_buffer (
        .valid3          (valid3),
        .eop3            (eop3),
        .beat3           (beat3),
        .data3           (data3),
        .header3         (header3),
        .held3           (held3),
        .seq3            (seq3),
        .first3          (first3),
        .next3           (next3),
        .chunk3          (chunk3),
        .chunks3         (chunks3),
        .forward_write   (forward_write),
        .forward_row     (forward_row),
        .forward_target  (forward_target),
        .header_read     (header_read),
        .header_read_row (header_read_row),
        .bank_read       (bank_read),
        .bank_read_bank  (bank_read_bank),
        .bank_read_row   (bank_read_row),
        .bank_ce         (bank_ce),
        .bank_we         (bank_we),
        .bank_addr       (bank_addr),
        .bank_wdata      (bank_wdata),
        .header_ce       (header_ce),
        .header_we       (header_we),
        .header_addr     (header_addr),
        .header_wdata    (header_wdata)
    );

    wtp_slice_release #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_release (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ats_enable         (ats_enable),
        .queue_held         (queue_held),
        .scan_queue         (scan_queue),
        .scan_oldest        (scan_oldest),
        .check_queue        (check_queue),
        .check_oldest       (check_oldest),
        .leave              (leave),
        .leave_queue        (leave_queue),
        .entry_ready        (entry_ready),
        .entry_untranslated (entry_untranslated),
        .entry_key          (entry_key),
        .entry_translations (entry_translations),
        .entry_head         (entry_head),
        .entry_reserved     (entry_reserved),
        .entry_queue        (entry_queue),
        .entry_seq          (entry_seq),
        .release_start      (release_start),
        .release_update     (release_update),
        .release_head       (release_head),
        .release_queue      (release_queue),
        .release_seq        (release_seq),
        .pipeline_empty     (pipeline_empty),
        .block_ingress      (release_block),
        .busy               (release_busy),
        .ready              (release_ready),
        .header_read        (header_read),
        .header_read_row    (header_read_row),
        .header_rdata       (header_rdata),
        .bank_read          (bank_read),
        .bank_read_bank     (bank_read_bank),
        .bank_read_row      (bank_read_row),
        .bank_rdata         (bank_rdata),
        .chunk_free         (chunk_free),
        .chunk_free_index   (chunk_free_index),
        .forward_free       (forward_free),
        .forward_free_index (forward_free_index),
        .output_count       (output_count),
        .output_pop         (output_pop),
        .push               (release_push),
        .push_beat          (release_beat)
    );

    wtp_slice_maintenance #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_maintenance (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .mbist_active       (mbist_active),
        .fill_wanted        (fill_wanted),
        .fill_written       (fill_written),
        .entry_key          (entry_key),
        .entry_translations (entry_translations),
        .tag_slot_free      (tag_slot_free),
        .tag_rdata          (tag_rdata),
        .translation_rdata  (translation_rdata),
        .tag_ce             (maintenance_tag_ce),
        .tag_we             (maintenance_tag_we),
        .tag_addr           (maintenance_tag_addr),
        .tag_wdata          (maintenance_tag_wdata),
        .translation_ce     (maintenance_translation_ce),
        .translation_we     (maintenance_translation_we),
        .translation_addr   (maintenance_translation_addr),
        .translation_wdata  (maintenance_translation_wdata),
        .valid_set          (valid_set),
        .valid_set_index    (valid_set_index),
        .valid_set_way      (valid_set_way),
        .valid_clear        (valid_clear),
        .valid_clear_index  (valid_clear_index),
        .valid_clear_ways   (valid_clear_ways),
        .valid_index        (maintenance_valid_index),
        .valid_bits         (maintenance_valid_bits),
        .gap_request        (gap_request),
        .inv_valid          (inv_start),
        .inv_pasid_valid    (inv_pasid_valid),
        .inv_pasid          (inv_pasid),
        .inv_addr           (inv_addr),
        .inv_s              (inv_s),
        .inv_done           (inv_done),
        .mark_all           (mark_all),
        .mark_cached        (mark_cached),
        .mark_done          (mark_done),
        .mark_key           (mark_key),
        .mark_mask          (mark_mask),
        .marked_held        (marked_held),
        .marked_parked      (marked_parked),
        .pipeline_empty     (pipeline_empty),
        .output_count       (output_count),
        .output_pop         (output_pop),
        .block_ingress      (maintenance_block),
        .idle               (maintenance_idle)
    );

    // Output register and queue
    assign direct_beat.data = data3;
    assign direct_beat.sop = sop3;
    assign direct_beat.eop = eop3;
    assign direct_beat.header.translated = translated3;
    assign direct_beat.header.addr = addr3;
    assign direct_beat.header.queue = header3.queue;
    assign direct_beat.header.pasid_valid = header3.pasid_valid;
    assign direct_beat.header.pasid = header3.pasid;
    assign direct_beat.header.priv = header3.priv;
    assign direct_beat.header.len = header3.len;
    assign direct_beat.header.first_be = header3.first_be;
    assign direct_beat.header.last_be = header3.last_be;
    assign direct_beat.header.ro = header3.ro;

    // Direct beats and releases never overlap
    assign output_push = (valid3 && !held3) || release_push;
    assign output_beat = release_push ? release_beat : direct_beat;

    wtp_slice_output_queue u_output_queue (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .pin_rst_n (rst_n),
        .scan_en   (scan_en),
        .push      (output_push),
        .push_beat (output_beat),
        .out_valid (out_valid_q),
        .out_ready (out_ready),
        .out_beat  (out_beat),
        .count     (output_count),
        .pop       (output_pop)
    );

    assign out_valid = out_valid_q;
    assign out_data = out_beat.data;
    assign out_sop = out_beat.sop;
    assign out_eop = out_beat.eop;
    assign out_translated = out_beat.header.translated;
    assign out_addr = out_beat.header.addr;
    assign out_queue = out_beat.header.queue;
    assign out_pasid_valid = out_beat.header.pasid_valid;
    assign out_pasid = out_beat.header.pasid;
    assign out_priv = out_beat.header.priv;
    assign out_len = out_beat.header.len;
    assign out_first_be = out_beat.header.first_be;
    assign out_last_be = out_beat.header.last_be;
    assign out_ro = out_beat.header.ro;

    // MBIST
    assign slice_idle = pipeline_empty && entries_idle && park_empty
        && !release_busy && maintenance_idle && queue_held == 32'd0
        && atsreq_pending == 16'd0 && !atsreq_valid_q;

    // Register the SRAM port select, which fans out to every SRAM input mux.
    // The march issues its first access a cycle after it starts, and ingress
    // stays closed until MBIST is done, so the delay costs nothing.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            mbist_select <= 1'b0;
        end else begin
            mbist_select <= mbist_active;
        end
    end

    wtp_mbist u_mbist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .start             (mbist_start_q),
        .slice_idle        (slice_idle),
        .busy              (mbist_busy),
        .active            (mbist_active),
        .done              (mbist_done),
        .fail              (mbist_fail),
        .fail_ram          (mbist_fail_ram),
        .fail_addr         (mbist_fail_addr),
        .clear_tables      (clear_tables),
        .ram_ce            (mbist_ram_ce),
        .ram_we            (mbist_ram_we),
        .ram_addr          (mbist_ram_addr),
        .ram_wdata_bit     (mbist_ram_wdata_bit),
        .rdata_bank0       (bank_rdata[0]),
        .rdata_bank1       (bank_rdata[1]),
        .rdata_bank2       (bank_rdata[2]),
        .rdata_bank3       (bank_rdata[3]),
        .rdata_header      (header_rdata),
        .rdata_tag         (tag_rdata),
        .rdata_translation (translation_rdata)
    );

    // Data banks
    wtp_sram_256x128 u_bank0 (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (bank_ce[0]),
        .we          (bank_we[0]),
        .addr        (bank_addr[0]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[0]),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[0]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr),
        .mbist_wdata ({128{mbist_ram_wdata_bit}})
    );

    wtp_sram_256x128 u_bank1 (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (bank_ce[1]),
        .we          (bank_we[1]),
        .addr        (bank_addr[1]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[1]),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[1]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr),
        .mbist_wdata ({128{mbist_ram_wdata_bit}})
    );

    wtp_sram_256x128 u_bank2 (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (bank_ce[2]),
        .we          (bank_we[2]),
        .addr        (bank_addr[2]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[2]),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[2]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr),
        .mbist_wdata ({128{mbist_ram_wdata_bit}})
    );

    wtp_sram_256x128 u_bank3 (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (bank_ce[3]),
        .we          (bank_we[3]),
        .addr        (bank_addr[3]),
        .wdata       (bank_wdata),
        .rdata       (bank_rdata[3]),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[3]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr),
        .mbist_wdata ({128{mbist_ram_wdata_bit}})
    );

    // Header store
    wtp_sram_256x128 u_header_ram (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (header_ce),
        .we          (header_we),
        .addr        (header_addr),
        .wdata       (header_wdata),
        .rdata       (header_rdata),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[4]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr),
        .mbist_wdata ({128{mbist_ram_wdata_bit}})
    );

    // Tag and translation SRAMs
    wtp_sram_64x256 u_tag_ram (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (tag_ce),
        .we          (tag_we),
        .addr        (tag_addr),
        .wdata       (tag_wdata),
        .rdata       (tag_rdata),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[5]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr[5:0]),
        .mbist_wdata ({256{mbist_ram_wdata_bit}})
    );

    wtp_sram_64x256 u_translation_ram (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (translation_ce),
        .we          (translation_we),
        .addr        (translation_addr),
        .wdata       (translation_wdata),
        .rdata       (translation_rdata),
        .mbist_sel   (mbist_select),
        .mbist_ce    (mbist_ram_ce[6]),
        .mbist_we    (mbist_ram_we),
        .mbist_addr  (mbist_ram_addr[5:0]),
        .mbist_wdata ({256{mbist_ram_wdata_bit}})
    );

    // End each scan chain in a lockup latch, behind which the stitcher puts the chain's flops
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
        wtp_lockup u_lockup (
            .clk (clk),
            .d   (scan_in[chain]),
            .q   (scan_out[chain])
        );
    end

endmodule
