// SRAM wrapper, 64x256

module wtp_sram_64x256 (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata,
    input  logic         mbist_sel,
    input  logic         mbist_ce,
    input  logic         mbist_we,
    input  logic [5:0]   mbist_addr,
    input  logic [255:0] mbist_wdata
);

    logic         macro_ce;
    logic         macro_we;
    logic [5:0]   macro_addr;
    logic [255:0] macro_wdata;
    logic [255:0] macro_rdata;

    // Select the MBIST or the functional port
    assign macro_ce = mbist_sel ? mbist_ce : ce;
    assign macro_we = mbist_sel ? mbist_we : we;
    assign macro_addr = mbist_sel ? mbist_addr : addr;
    assign macro_wdata = mbist_sel ? mbist_wdata : wdata;

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    // Block read data in test mode
    assign rdata = test_mode ? '0 : macro_rdata;

endmodule
