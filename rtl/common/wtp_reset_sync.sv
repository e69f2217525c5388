// Reset synchronizer

module wtp_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic hold_n,
    output logic rst_n
);

    logic first_stage;
    logic second_stage;

    // Release after two edges. arst_n clears the first stage at once and
    // reaches the output at the next edge; hold_n clears the output at once.
    // Tied to arst_n, the output is asserted at once by arst_n.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge hold_n) begin
        if (!hold_n) begin
            second_stage <= 1'b0;
        end else begin
            second_stage <= first_stage;
        end
    end

    assign rst_n = second_stage;

endmodule
