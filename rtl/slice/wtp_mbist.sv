// March C- MBIST controller

module wtp_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         slice_idle,
    output logic         busy,
    output logic         active,
    output logic         done,
    output logic         fail,
    output logic [2:0]   fail_ram,
    output logic [7:0]   fail_addr,
    output logic         clear_tables,
    output logic [6:0]   ram_ce,
    output logic         ram_we,
    output logic [7:0]   ram_addr,
    output logic         ram_wdata_bit,
    input  logic [127:0] rdata_bank0,
    input  logic [127:0] rdata_bank1,
    input  logic [127:0] rdata_bank2,
    input  logic [127:0] rdata_bank3,
    input  logic [127:0] rdata_header,
    input  logic [255:0] rdata_tag,
    input  logic [255:0] rdata_translation
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        MARCH,
        DRAIN,
        CLEAR
    } state_t;

    localparam int WIDE_RAMS = 5;
    localparam int NARROW_RAMS = 2;
    localparam int GROUP_BITS = 32;
    localparam int WIDE_GROUPS = 128 / GROUP_BITS;
    localparam int NARROW_GROUPS = 256 / GROUP_BITS;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    state_t state;
    logic   idle_seen;

    logic [2:0] element;
    logic [7:0] address;
    logic       write_phase;
    logic       element_down;
    logic       element_single;
    logic       last_address;
    logic       last_operation;
    logic       next_down;
    logic       operation_write;
    logic       operation_data;

    logic       wide_ce;
    logic       narrow_ce;

    logic       check_wide;
    logic       check_narrow;
    logic       check_expected;
    logic [7:0] check_addr;

    logic [WIDE_GROUPS-1:0]   wide_mismatch [WIDE_RAMS];
    logic [NARROW_GROUPS-1:0] narrow_mismatch [NARROW_RAMS];
    logic                     result_wide;
    logic                     result_narrow;
    logic [7:0]               result_addr;

    logic [127:0] wide_rdata [WIDE_RAMS];
    logic [255:0] narrow_rdata [NARROW_RAMS];
    logic [6:0]   ram_fail;
    logic [2:0]   first_ram;

    // Decode the state
    assign busy = state != IDLE;
    assign active = state == MARCH || state == DRAIN;
    assign clear_tables = state == CLEAR;

    // Sample slice_idle only from the cycle after the start, because a write
    // accepted together with the start reaches the pipeline one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_seen <= 1'b0;
        end else begin
            idle_seen <= slice_idle && state == WAIT_IDLE;
        end
    end

    // Run the controller
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT_IDLE;
                    end
                end
                WAIT_IDLE: begin
                    if (idle_seen) begin
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    if (element == LAST_ELEMENT && last_address && last_operation) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!wide_ce && !check_wide && !result_wide) begin
                        state <= CLEAR;
                    end
                end
                // CLEAR and unused codes
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Describe the current march element
    always_comb begin
        element_down = element == 3'd3 || element == 3'd4;
        element_single = element == 3'd0 || element == LAST_ELEMENT;
        last_address = element_down ? address == 8'd0 : address == 8'd255;
        last_operation = element_single || write_phase;
        next_down = element == 3'd2 || element == 3'd3;
        operation_write = element == 3'd0 || (!element_single && write_phase);
        operation_data = (element == 3'd2 || element == 3'd4) ^ write_phase;
    end

    // Step through elements, addresses and the read-write pair
    always_ff @(posedge clk) begin
        if (!rst_n || state != MARCH) begin
            element <= 3'd0;
            address <= 8'd0;
            write_phase <= 1'b0;
        end else if (!last_operation) begin
            write_phase <= 1'b1;
        end else begin
            write_phase <= 1'b0;
            if (last_address) begin
                element <= element + 3'd1;
                address <= next_down ? 8'd255 : 8'd0;
            end else if (element_down) begin
                address <= address - 8'd1;
            end else begin
                address <= address + 8'd1;
            end
        end
    end

    // Issue the operation
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wide_ce <= 1'b0;
            narrow_ce <= 1'b0;
            ram_we <= 1'b0;
            ram_addr <= 8'd0;
            ram_wdata_bit <= 1'b0;
        end else begin
            wide_ce <= state == MARCH;

            // Enable the 64-deep SRAMs over the first 64 addresses only
            narrow_ce <= state == MARCH && address[7:6] == 2'd0;
            ram_we <= state == MARCH && operation_write;
            ram_addr <= address;
            ram_wdata_bit <= operation_data;
        end
    end

    assign ram_ce = {{NARROW_RAMS{narrow_ce}}, {WIDE_RAMS{wide_ce}}};

    // Follow each read to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_wide <= 1'b0;
            check_narrow <= 1'b0;
            result_wide <= 1'b0;
            result_narrow <= 1'b0;
        end else begin
            check_wide <= wide_ce && !ram_we;
            check_narrow <= narrow_ce && !ram_we;
            result_wide <= check_wide;
            result_narrow <= check_narrow;
        end
    end

    always_ff @(posedge clk) begin
        check_expected <= ram_wdata_bit;
        check_addr <= ram_addr;
        result_addr <= check_addr;
    end

    assign wide_rdata[0] = rdata_bank0;
    assign wide_rdata[1] = rdata_bank1;
    assign wide_rdata[2] = rdata_bank2;
    assign wide_rdata[3] = rdata_bank3;
    assign wide_rdata[4] = rdata_header;
    assign narrow_rdata[0] = rdata_tag;
    assign narrow_rdata[1] = rdata_translation;

    // Compare 32-bit groups with the background in the first stage
    always_ff @(posedge clk) begin
        for (int ram = 0; ram < WIDE_RAMS; ram++) begin
            for (int group = 0; group < WIDE_GROUPS; group++) begin
                wide_mismatch[ram][group] <= |(wide_rdata[ram][group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{check_expected}});
            end
        end
        for (int ram = 0; ram < NARROW_RAMS; ram++) begin
            for (int group = 0; group < NARROW_GROUPS; group++) begin
                narrow_mismatch[ram][group] <= |(narrow_rdata[ram][group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{check_expected}});
            end
        end
    end

    // Join the groups per SRAM in the second stage
    always_comb begin
        for (int ram = 0; ram < WIDE_RAMS; ram++) begin
            ram_fail[ram] = result_wide && |wide_mismatch[ram];
        end
        for (int ram = 0; ram < NARROW_RAMS; ram++) begin
            ram_fail[WIDE_RAMS + ram] = result_narrow && |narrow_mismatch[ram];
        end
    end

    // Pick the lowest failing SRAM
    always_comb begin
        first_ram = 3'd0;
        for (int ram = 6; ram >= 0; ram--) begin
            if (ram_fail[ram]) begin
                first_ram = 3'(ram);
            end
        end
    end

    // Keep the first failure and report completion
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 1'b0;
            fail_ram <= 3'd0;
            fail_addr <= 8'd0;
        end else if (state == IDLE && start) begin
            done <= 1'b0;
            fail <= 1'b0;
            fail_ram <= 3'd0;
            fail_addr <= 8'd0;
        end else begin
            if (state == CLEAR) begin
                done <= 1'b1;
            end
            if (!fail && ram_fail != 7'd0) begin
                fail <= 1'b1;
                fail_ram <= first_ram;
                fail_addr <= result_addr;
            end
        end
    end

endmodule
