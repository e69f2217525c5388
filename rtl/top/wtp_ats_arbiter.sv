// ATS request arbiter and completion router

module wtp_ats_arbiter (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             link_rst_n,
    input  logic             port_enable,
    input  logic             scan_en,
    input  logic             ats_enable,

    // Requests from the slices
    input  logic [5:0]       slice_req_valid,
    output logic [5:0]       slice_req_ready,
    input  logic [5:0][3:0]  slice_req_entry,
    input  logic [5:0][35:0] slice_req_va,
    input  logic [5:0]       slice_req_pasid_valid,
    input  logic [5:0][19:0] slice_req_pasid,
    input  logic [5:0]       slice_req_priv,
    output logic [5:0][15:0] slice_req_pending,

    // Completions to the slices
    output logic [5:0]       slice_cpl_valid,
    output logic [3:0]       slice_cpl_entry,
    output logic             slice_cpl_refused,
    output logic [39:0]      slice_cpl_addr,
    output logic             slice_cpl_s,
    output logic             slice_cpl_r,
    output logic             slice_cpl_w,
    output logic             slice_cpl_u,

    // Host side
    output logic             ats_req_valid,
    input  logic             ats_req_ready,
    output logic [6:0]       ats_req_tag,
    output logic [35:0]      ats_req_va,
    output logic             ats_req_pasid_valid,
    output logic [19:0]      ats_req_pasid,
    output logic             ats_req_priv,

    input  logic             ats_cpl_valid,
    input  logic [6:0]       ats_cpl_tag,
    input  logic [2:0]       ats_cpl_status,
    input  logic [39:0]      ats_cpl_addr,
    input  logic             ats_cpl_s,
    input  logic             ats_cpl_r,
    input  logic             ats_cpl_w,
    input  logic             ats_cpl_u
);

    logic              request_valid;
    logic              request_transfer;
    logic              request_take;
    logic              output_free_next;
    logic [5:0]        priority_mask;
    logic [5:0]        masked_request;
    logic [5:0]        pick_from;
    logic [5:0]        grant;

    logic [3:0]        take_entry;
    logic [35:0]       take_va;
    logic              take_pasid_valid;
    logic [19:0]       take_pasid;
    logic              take_priv;
    logic [2:0]        take_slice;
    logic              request_clk;
    logic              slice_ats_enable;
    logic              request_keep;

    logic [95:0]       outstanding;
    logic [95:0]       stale;
    logic [95:0]       set_mask;
    logic [95:0]       clear_mask;

    logic              cpl_valid;
    logic [6:0]        cpl_tag;
    logic [2:0]        cpl_status;
    logic [39:0]       cpl_addr;
    logic              cpl_s;
    logic              cpl_r;
    logic              cpl_w;
    logic              cpl_u;
    logic              cpl_known;
    logic              cpl_stale;
    logic              cpl_route;

    // Detect the request handshakes
    assign ats_req_valid = request_valid & port_enable;
    assign request_transfer = ats_req_valid & ats_req_ready;

    // Load the granted request without waiting for the slice's valid, which is held until the transfer and was seen before the grant.
    assign request_take = slice_req_ready != 6'd0;

    // Grant one slice at a time, and only when the output register is free in the next cycle.
    assign output_free_next = (!request_valid | request_transfer) & !request_take;
    assign masked_request = slice_req_valid & priority_mask;
    assign pick_from = (masked_request != 6'd0) ? masked_request : slice_req_valid;
    assign grant = pick_from & (~pick_from + 6'd1);

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            slice_req_ready <= 6'd0;
            priority_mask <= 6'b111111;
        end else begin
            slice_req_ready <= output_free_next ? grant : 6'd0;
            if (output_free_next && grant != 6'd0) begin
                priority_mask <= ~((grant << 1) - 6'd1);
            end
        end
    end

    // Select the taken request by its one-hot grant
    always_comb begin
        take_entry = 4'd0;
        take_va = 36'd0;
        take_pasid_valid = 1'b0;
        take_pasid = 20'd0;
        take_priv = 1'b0;
        take_slice = 3'd0;
        for (int slice = 0; slice < 6; slice++) begin
            take_entry = take_entry | (slice_req_entry[slice] & {4{slice_req_ready[slice]}});
            take_va = take_va | (slice_req_va[slice] & {36{slice_req_ready[slice]}});
            take_pasid_valid = take_pasid_valid | (slice_req_pasid_valid[slice] & slice_req_ready[slice]);
            take_pasid = take_pasid | (slice_req_pasid[slice] & {20{slice_req_ready[slice]}});
            take_priv = take_priv | (slice_req_priv[slice] & slice_req_ready[slice]);
            take_slice = take_slice | (3'(slice) & {3{slice_req_ready[slice]}});
        end
    end

    // Follow the slices' own register of ats_enable
    // Each slice registers cfg_ats_enable once, with the same reset value, and
    // takes a request that transfers while its copy is 0 as dropped. This copy
    // changes at the same edges, so both sides agree on each transfer; around
    // a core reset, where they may differ, no slice offers a request.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            slice_ats_enable <= 1'b1;
        end else begin
            slice_ats_enable <= ats_enable;
        end
    end

    // Drop a request taken while ATS is off. Only the request already in the
    // output register, on ats_req_valid, still goes to the host.
    assign request_keep = request_take & slice_ats_enable;

    // Load the request output register
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            request_valid <= 1'b0;
        end else if (request_keep) begin
            request_valid <= 1'b1;
        end else if (request_transfer) begin
            request_valid <= 1'b0;
        end
    end

    wtp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_keep),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
        ats_req_tag <= {take_slice, take_entry};
        ats_req_va <= take_va;
        ats_req_pasid_valid <= take_pasid_valid;
        ats_req_pasid <= take_pasid;
        ats_req_priv <= take_priv;
    end

    // Register the completion at the port
    always_ff @(posedge clk) begin
        if (!link_rst_n) begin
            cpl_valid <= 1'b0;
        end else begin
            cpl_valid <= ats_cpl_valid;
        end
    end

    always_ff @(posedge clk) begin
        cpl_tag <= ats_cpl_tag;
        cpl_status <= ats_cpl_status;
        cpl_addr <= ats_cpl_addr;
        cpl_s <= ats_cpl_s;
        cpl_r <= ats_cpl_r;
        cpl_w <= ats_cpl_w;
        cpl_u <= ats_cpl_u;
    end

    // Match the completion against the tag-outstanding bits
    always_comb begin
        cpl_known = 1'b0;
        cpl_stale = 1'b0;
        for (int tag = 0; tag < 96; tag++) begin
            set_mask[tag] = request_transfer & (ats_req_tag == 7'(tag));
            clear_mask[tag] = cpl_valid & (cpl_tag == 7'(tag)) & outstanding[tag];
            cpl_known = cpl_known | clear_mask[tag];
            cpl_stale = cpl_stale | (clear_mask[tag] & stale[tag]);
        end
    end

    assign cpl_route = cpl_known & !cpl_stale & core_rst_n;

    // Mark every tag outstanding during a core reset as stale, so that its completion is dropped.
    always_ff @(posedge clk) begin
        if (!link_rst_n) begin
            outstanding <= 96'd0;
            stale <= 96'd0;
        end else begin
            outstanding <= (outstanding | set_mask) & ~clear_mask;
            stale <= (stale | (outstanding & {96{!core_rst_n}})) & ~clear_mask;
        end
    end

    assign slice_req_pending = outstanding;

    // Route the completion to its slice
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            slice_cpl_valid <= 6'd0;
        end else begin
            for (int slice = 0; slice < 6; slice++) begin
                slice_cpl_valid[slice] <= cpl_route & (cpl_tag[6:4] == 3'(slice));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cpl_route) begin
            slice_cpl_entry <= cpl_tag[3:0];
            slice_cpl_refused <= cpl_status != 3'd0;
            slice_cpl_addr <= cpl_addr;
            slice_cpl_s <= cpl_s;
            slice_cpl_r <= cpl_r;
            slice_cpl_w <= cpl_w;
            slice_cpl_u <= cpl_u;
        end
    end

endmodule
