// JTAG TAP

module wtp_tap (
    input  logic            tck,
    input  logic            trst_n,
    input  logic            tms,
    input  logic            tdi,
    output logic            tdo,

    output logic            test_mode,
    output logic            mbist_request,
    output logic [5:0]      mbist_mask,

    // MBIST status from clk
    input  logic [5:0]      status_busy,
    input  logic [5:0]      status_done,
    input  logic [5:0]      status_fail,
    input  logic [5:0][2:0] status_fail_ram,
    input  logic [5:0][7:0] status_fail_addr
);

    localparam logic [3:0]  IDCODE = 4'b0001;
    localparam logic [3:0]  MBIST = 4'b1000;
    localparam logic [3:0]  SCAN_MODE = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1057_4001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t      state;
    tap_state_t      state_next;
    logic [3:0]      instruction;
    logic [3:0]      ir_shift;
    logic [31:0]     dr_shift;
    logic [31:0]     dr_capture;
    logic [31:0]     dr_shifted;
    logic [2:0]      mbist_select;

    logic [5:0]      busy_tck;
    logic [5:0]      done_tck;
    logic [5:0]      fail_tck;
    logic [5:0][2:0] fail_ram_tck;
    logic [5:0][7:0] fail_addr_tck;
    logic [2:0]      selected_ram;
    logic [7:0]      selected_addr;

    // Step the controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Capture and shift the instruction on the rising edge
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'd0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0101;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Update the instruction on the falling edge in Update-IR, and reset it
    // on the falling edge in Test-Logic-Reset, as IEEE 1149.1 asks
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Synchronize the MBIST status, which is quasi-static while read
    wtp_sync #(
        .WIDTH (84)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (1'b1),
        .d     ({status_busy, status_done, status_fail, status_fail_ram, status_fail_addr}),
        .q     ({busy_tck, done_tck, fail_tck, fail_ram_tck, fail_addr_tck})
    );

    always_comb begin
        selected_ram = 3'd0;
        selected_addr = 8'd0;
        for (int slice = 0; slice < 6; slice++) begin
            if (mbist_select == 3'(slice)) begin
                selected_ram = fail_ram_tck[slice];
                selected_addr = fail_addr_tck[slice];
            end
        end
    end

    // Capture and shift the data registers through one shift register, LSB first
    always_comb begin
        case (instruction)
            IDCODE: begin
                dr_capture = IDCODE_VALUE;
                dr_shifted = {tdi, dr_shift[31:1]};
            end
            MBIST: begin
                dr_capture = {7'd0, selected_addr, selected_ram, busy_tck != 6'd0, fail_tck, done_tck, 1'b0};
                dr_shifted = {7'd0, tdi, dr_shift[24:1]};
            end
            SCAN_MODE: begin
                dr_capture = {31'd0, test_mode};
                dr_shifted = {31'd0, tdi};
            end
            default: begin
                dr_capture = 32'd0;
                dr_shifted = {31'd0, tdi};
            end
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            dr_shift <= dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // Update the data registers on the falling edge in Update-DR, and reset
    // them on the falling edge in Test-Logic-Reset, as IEEE 1149.1 asks, so
    // that an update takes effect even if tck stops low after that edge. The
    // start request stays high from one falling edge to the next, a full tck
    // period, which the synchronizer on clk always sees because clk is at
    // least four times faster than tck in every mode.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode <= 1'b0;
            mbist_mask <= 6'd0;
            mbist_select <= 3'd0;
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode <= 1'b0;
            mbist_mask <= 6'd0;
            mbist_select <= 3'd0;
            mbist_request <= 1'b0;
        end else begin
            mbist_request <= (state == UPDATE_DR) && (instruction == MBIST) && dr_shift[0];
            if (state == UPDATE_DR && instruction == MBIST) begin
                mbist_mask <= dr_shift[6:1];
                mbist_select <= dr_shift[9:7];
            end
            if (state == UPDATE_DR && instruction == SCAN_MODE) begin
                test_mode <= dr_shift[0];
            end
        end
    end

    // Drive tdo on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
