// AXI4-Lite register block

module wtp_axil_regs (
    input  logic              axil_aclk,
    input  logic              rst_n,

    input  logic              s_axil_awvalid,
    output logic              s_axil_awready,
    input  logic [11:0]       s_axil_awaddr,
    input  logic              s_axil_wvalid,
    output logic              s_axil_wready,
    input  logic [31:0]       s_axil_wdata,
    output logic              s_axil_bvalid,
    input  logic              s_axil_bready,
    output logic [1:0]        s_axil_bresp,
    input  logic              s_axil_arvalid,
    output logic              s_axil_arready,
    input  logic [11:0]       s_axil_araddr,
    output logic              s_axil_rvalid,
    input  logic              s_axil_rready,
    output logic [31:0]       s_axil_rdata,
    output logic [1:0]        s_axil_rresp,

    // Controls toward clk
    output logic              ats_enable,
    output logic              count_clear,
    output logic              mbist_start,
    output logic [5:0]        mbist_mask,
    input  logic              mbist_start_ignored,

    // Registers read from clk
    input  logic [5:0]        status_busy,
    input  logic [5:0]        status_done,
    input  logic [5:0]        status_fail,
    input  logic [5:0][2:0]   status_fail_ram,
    input  logic [5:0][7:0]   status_fail_addr,
    input  logic [17:0][31:0] count
);

    localparam logic [31:0] ID_VALUE = 32'h5754_5001;

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        WRITE_APPLY,
        WRITE_RESPOND,
        READ_ACCEPT,
        READ_FETCH,
        READ_RESPOND
    } axil_state_t;

    axil_state_t state;
    logic        awready_q;
    logic        wready_q;
    logic        arready_q;
    logic        bvalid_q;
    logic        rvalid_q;
    logic        aw_taken;
    logic        w_taken;
    logic        aw_transfer;
    logic        w_transfer;
    logic [11:2] write_addr;
    logic [5:0]  write_low;
    logic        write_clear_ignored;
    logic        write_start;
    logic [11:2] read_addr;
    logic [31:0] read_value;
    logic        start_ignored;
    logic [2:0]  count_slice;
    logic [1:0]  count_event;

    // Close the handshakes at once when the reset is asserted
    assign s_axil_awready = awready_q & rst_n;
    assign s_axil_wready = wready_q & rst_n;
    assign s_axil_arready = arready_q & rst_n;
    assign s_axil_bvalid = bvalid_q & rst_n;
    assign s_axil_rvalid = rvalid_q & rst_n;
    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    assign aw_transfer = s_axil_awvalid & s_axil_awready;
    assign w_transfer = s_axil_wvalid & s_axil_wready;

    // Serve one transfer at a time
    always_ff @(posedge axil_aclk) begin
        if (!rst_n) begin
            state <= IDLE;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            aw_taken <= 1'b0;
            w_taken <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    aw_taken <= 1'b0;
                    w_taken <= 1'b0;
                    if (s_axil_awvalid || s_axil_wvalid) begin
                        awready_q <= 1'b1;
                        wready_q <= 1'b1;
                        state <= WRITE_ACCEPT;
                    end else if (s_axil_arvalid) begin
                        arready_q <= 1'b1;
                        state <= READ_ACCEPT;
                    end
                end
                WRITE_ACCEPT: begin
                    if (aw_transfer) begin
                        awready_q <= 1'b0;
                        aw_taken <= 1'b1;
                    end
                    if (w_transfer) begin
                        wready_q <= 1'b0;
                        w_taken <= 1'b1;
                    end
                    if ((aw_taken || aw_transfer) && (w_taken || w_transfer)) begin
                        state <= WRITE_APPLY;
                    end
                end
                WRITE_APPLY: begin
                    bvalid_q <= 1'b1;
                    state <= WRITE_RESPOND;
                end
                WRITE_RESPOND: begin
                    if (s_axil_bready) begin
                        bvalid_q <= 1'b0;
                        state <= IDLE;
                    end
                end
                READ_ACCEPT: begin
                    if (s_axil_arvalid) begin
                        arready_q <= 1'b0;
                        state <= READ_FETCH;
                    end
                end
                READ_FETCH: begin
                    rvalid_q <= 1'b1;
                    state <= READ_RESPOND;
                end
                default: begin
                    if (s_axil_rready) begin
                        rvalid_q <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Capture address and data
    always_ff @(posedge axil_aclk) begin
        if (aw_transfer) begin
            write_addr <= s_axil_awaddr[11:2];
        end
        if (w_transfer) begin
            write_low <= s_axil_wdata[5:0];
            write_clear_ignored <= s_axil_wdata[24];
            write_start <= s_axil_wdata[31];
        end
        if (s_axil_arvalid && s_axil_arready) begin
            read_addr <= s_axil_araddr[11:2];
        end
    end

    // Apply register writes and strobes
    always_ff @(posedge axil_aclk) begin
        if (!rst_n) begin
            ats_enable <= 1'b1;
            mbist_mask <= 6'd0;
            count_clear <= 1'b0;
            mbist_start <= 1'b0;
            start_ignored <= 1'b0;
        end else begin
            count_clear <= 1'b0;
            mbist_start <= 1'b0;
            if (state == WRITE_APPLY) begin
                case (write_addr)
                    10'h001: begin
                        ats_enable <= write_low[0];
                    end
                    10'h002: begin
                        count_clear <= write_low[0];
                    end
                    10'h004: begin
                        mbist_mask <= write_low;
                        mbist_start <= write_start;
                    end
                    default: begin
                    end
                endcase
            end
            if (mbist_start_ignored) begin
                start_ignored <= 1'b1;
            end else if (state == WRITE_APPLY && write_addr == 10'h005 && write_clear_ignored) begin
                start_ignored <= 1'b0;
            end
        end
    end

    // Select read data straight from the clk registers
    assign count_slice = read_addr[6:4];
    assign count_event = read_addr[3:2];

    always_comb begin
        read_value = 32'd0;
        case (read_addr)
            10'h000: begin
                read_value = ID_VALUE;
            end
            10'h001: begin
                read_value[0] = ats_enable;
            end
            10'h004: begin
                read_value[5:0] = mbist_mask;
            end
            10'h005: begin
                read_value[5:0] = status_busy;
                read_value[13:8] = status_done;
                read_value[21:16] = status_fail;
                read_value[24] = start_ignored;
            end
            10'h008, 10'h009, 10'h00a, 10'h00b, 10'h00c, 10'h00d: begin
                for (int slice = 0; slice < 6; slice++) begin
                    if (read_addr[4:2] == 3'(slice)) begin
                        read_value[7:0] = status_fail_addr[slice];
                        read_value[10:8] = status_fail_ram[slice];
                        read_value[16] = status_fail[slice];
                        read_value[17] = status_done[slice];
                    end
                end
            end
            default: begin
                for (int slice = 0; slice < 6; slice++) begin
                    for (int kind = 0; kind < 3; kind++) begin
                        if (read_addr[11:7] == 5'b00010 && count_slice == 3'(slice) && count_event == 2'(kind)) begin
                            read_value = count[3 * slice + kind];
                        end
                    end
                end
            end
        endcase
    end

    always_ff @(posedge axil_aclk) begin
        if (state == READ_FETCH) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule
