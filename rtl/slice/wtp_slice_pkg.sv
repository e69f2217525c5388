// Slice types and helpers

package wtp_slice_pkg;

    localparam int QUEUES = 32;
    localparam int SETS = 64;
    localparam int WAYS = 4;
    localparam int OUTPUT_DEPTH = 6;
    localparam int PARK_DEPTH = 5;

    // Write header as it entered
    typedef struct packed {
        logic [4:0]  queue;
        logic [47:0] va;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic        priv;
        logic [8:0]  len;
        logic [3:0]  first_be;
        logic [3:0]  last_be;
        logic        ro;
    } header_t;

    // Translation key of a page
    typedef struct packed {
        logic        pasid_valid;
        logic [19:0] pasid;
        logic        priv;
        logic [35:0] page;
    } key_t;

    // Translation of one 4 KB page
    typedef struct packed {
        logic        refused;
        logic        u;
        logic        w;
        logic        r;
        logic [39:0] frame;
    } translation_t;

    // Header fields carried by every output beat
    typedef struct packed {
        logic        translated;
        logic [51:0] addr;
        logic [4:0]  queue;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic        priv;
        logic [8:0]  len;
        logic [3:0]  first_be;
        logic [3:0]  last_be;
        logic        ro;
    } out_header_t;

    typedef struct packed {
        logic [127:0] data;
        logic         sop;
        logic         eop;
        out_header_t  header;
    } beat_t;

    // Held write as its header-store row keeps it
    typedef struct packed {
        logic [7:0]  chunk3;
        logic [7:0]  chunk2;
        logic [7:0]  chunk1;
        logic [7:0]  seq;
        logic        ro;
        logic [3:0]  last_be;
        logic [3:0]  first_be;
        logic [8:0]  len;
        logic        priv;
        logic [19:0] pasid;
        logic        pasid_valid;
        logic [4:0]  queue;
        logic [11:0] offset;
    } held_write_t;

    // Header-store row with a held write and the link to the next one, or a forward
    typedef struct packed {
        logic [29:0] unused;
        logic        forward;
        logic [7:0]  next;
        held_write_t write;
    } row_t;

    function automatic key_t key_of(header_t header);
        key_t key;
        key.pasid_valid = header.pasid_valid;
        key.pasid = header.pasid;
        key.priv = header.priv;
        key.page = header.va[47:12];
        return key;
    endfunction

    // Compare keys, with the PASID only where it is present
    function automatic logic keys_match(key_t a, key_t b);
        logic pasid_equal;
        pasid_equal = !a.pasid_valid || a.pasid == b.pasid;
        return a.pasid_valid == b.pasid_valid && pasid_equal && a.priv == b.priv && a.page == b.page;
    endfunction

    // Pack a key into a 64-bit tag way
    function automatic logic [63:0] tag_way(key_t key);
        return {12'd0, key.pasid_valid, key.priv, key.pasid, key.page[35:6]};
    endfunction

    // Compare a tag way with a key of the same set
    function automatic logic tag_matches(logic [63:0] way, key_t key);
        logic pasid_equal;
        pasid_equal = !key.pasid_valid || way[49:30] == key.pasid;
        return way[51] == key.pasid_valid && way[50] == key.priv && pasid_equal && way[29:0] == key.page[35:6];
    endfunction

    function automatic logic [63:0] translation_way(translation_t translation);
        return {20'd0, translation};
    endfunction

    function automatic translation_t way_translation(logic [63:0] way);
        return translation_t'(way[43:0]);
    endfunction

    // Untranslated when refused, read-only or untranslated-only
    function automatic logic leaves_untranslated(translation_t translation);
        return translation.refused || !translation.w || translation.u;
    endfunction

    // Mask of the low page bits that a size-encoded address spans
    function automatic logic [39:0] size_mask(logic [39:0] addr, logic size);
        return size ? (addr ^ (addr + 40'd1)) : 40'd0;
    endfunction

    // Chunks that a held write of len bytes takes at most, counting its link
    function automatic logic [2:0] chunk_need(logic [8:0] len);
        logic [8:0] last_byte;
        last_byte = len - 9'd1;
        return {1'b0, last_byte[7:6]} + 3'd2;
    endfunction

    // Beats of a write of len bytes, less one
    function automatic logic [3:0] last_beat(logic [8:0] len);
        logic [8:0] last_byte;
        last_byte = len - 9'd1;
        return last_byte[7:4];
    endfunction

endpackage
