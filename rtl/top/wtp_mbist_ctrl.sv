// MBIST start and status

module wtp_mbist_ctrl (
    input  logic            clk,
    input  logic            rst_n,

    // From AXI4-Lite, on axil_aclk
    input  logic            axil_start,
    input  logic [5:0]      axil_mask,
    output logic            axil_start_ignored,

    // From the TAP, on tck
    input  logic            tap_request,
    input  logic [5:0]      tap_mask,

    // Slices
    output logic [5:0]      mbist_start,
    input  logic [5:0]      mbist_busy,
    input  logic [5:0]      mbist_done,
    input  logic [5:0]      mbist_fail,
    input  logic [5:0][2:0] mbist_fail_ram,
    input  logic [5:0][7:0] mbist_fail_addr,

    // Status registers, read from AXI4-Lite and synchronized into the TAP
    output logic [5:0]      status_busy,
    output logic [5:0]      status_done,
    output logic [5:0]      status_fail,
    output logic [5:0][2:0] status_fail_ram,
    output logic [5:0][7:0] status_fail_addr
);

    logic       axil_start_q;
    logic       axil_pulse;
    logic       tap_request_sync;
    logic       tap_request_seen;
    logic       tap_pulse;
    logic [5:0] start_previous;
    logic [5:0] start_second;
    logic [5:0] occupied;
    logic       axil_allowed;
    logic       tap_allowed;
    logic       ignored_first;
    logic       ignored_second;

    // Edge-detect the AXI start. The detector follows the strobe during reset, so a reset never starts a run.
    always_ff @(posedge clk) begin
        axil_start_q <= axil_start;
    end

    assign axil_pulse = axil_start & !axil_start_q & rst_n;

    // Synchronize the TAP request. The synchronizer is never reset and the detector follows it during a core reset, so a request that crosses during the reset is dropped.
    wtp_sync u_tap_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (tap_request),
        .q     (tap_request_sync)
    );

    always_ff @(posedge clk) begin
        tap_request_seen <= tap_request_sync;
    end

    assign tap_pulse = tap_request_sync & !tap_request_seen & rst_n;

    // Count a slice as busy from its start pulse on, before its own busy rises
    // Busy is read from the status register, since the slices' pins lie
    // across the die from here, so the two start pulses before it count too.
    assign occupied = status_busy | mbist_start | start_previous | start_second;
    assign axil_allowed = (axil_mask & occupied) == 6'd0;
    assign tap_allowed = (tap_mask & occupied) == 6'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mbist_start <= 6'd0;
            start_previous <= 6'd0;
            start_second <= 6'd0;
        end else begin
            mbist_start <= ((axil_pulse && axil_allowed) ? axil_mask : 6'd0) | ((tap_pulse && tap_allowed) ? tap_mask : 6'd0);
            start_previous <= mbist_start;
            start_second <= start_previous;
        end
    end

    // Hold an ignored start for two clk cycles, so that exactly one axil_aclk edge sees it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ignored_first <= 1'b0;
            ignored_second <= 1'b0;
        end else begin
            ignored_first <= axil_pulse & !axil_allowed;
            ignored_second <= ignored_first;
        end
    end

    assign axil_start_ignored = ignored_first | ignored_second;

    // Register the status for AXI4-Lite and the TAP
    always_ff @(posedge clk) begin
        status_busy <= mbist_busy;
        status_done <= mbist_done;
        status_fail <= mbist_fail;
        status_fail_ram <= mbist_fail_ram;
        status_fail_addr <= mbist_fail_addr;
    end

endmodule
