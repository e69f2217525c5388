// Reset synchronizer

module wtp_reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_n = second_stage;

endmodule
