// Top-level types

package wtp_top_pkg;

    // Write header carried with every chunk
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
    } tx_header_t;

    // Queued invalidation request
    typedef struct packed {
        logic [4:0]  itag;
        logic [15:0] reqid;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic [35:0] addr;
        logic        size;
    } inv_request_t;

endpackage
