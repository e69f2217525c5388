// Translation cache lookup

module wtp_slice_lookup
    import wtp_slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         clear_tables,

    input  logic         valid0,
    input  logic         sop0,
    input  logic         eop0,
    input  logic [3:0]   beat0,
    input  logic [127:0] data0,
    input  header_t      header0,

    output logic         valid1,
    output logic         sop1,
    output header_t      header1,
    output logic [3:0]   beat1,

    output logic         valid2,
    output logic         sop2,
    output logic         eop2,
    output logic [3:0]   beat2,
    output logic [127:0] data2,
    output header_t      header2,
    output logic         hit2,
    output logic [3:0]   way2,

    // Maintenance access in cycles with no header lookup
    output logic         tag_slot_free,
    input  logic         maintenance_tag_ce,
    input  logic         maintenance_tag_we,
    input  logic [5:0]   maintenance_tag_addr,
    input  logic [255:0] maintenance_tag_wdata,
    input  logic         maintenance_translation_ce,
    input  logic         maintenance_translation_we,
    input  logic [5:0]   maintenance_translation_addr,
    input  logic [255:0] maintenance_translation_wdata,
    input  logic         valid_set,
    input  logic [5:0]   valid_set_index,
    input  logic [1:0]   valid_set_way,
    input  logic         valid_clear,
    input  logic [5:0]   valid_clear_index,
    input  logic [3:0]   valid_clear_ways,
    input  logic [5:0]   maintenance_valid_index,
    output logic [3:0]   maintenance_valid_bits,

    // Functional ports of the tag and translation SRAM wrappers
    output logic         tag_ce,
    output logic         tag_we,
    output logic [5:0]   tag_addr,
    output logic [255:0] tag_wdata,
    input  logic [255:0] tag_rdata,
    output logic         translation_ce,
    output logic         translation_we,
    output logic [5:0]   translation_addr,
    output logic [255:0] translation_wdata
);

    logic [3:0] valid_bits [SETS];

    logic       eop1;
    logic [127:0] data1;
    logic [3:0] ways1;
    logic       lookup_tag;
    logic       lookup_translation;
    logic [5:0] set0;
    logic [3:0] clear_bypass;
    logic [3:0] match;
    key_t       key1;

    logic data1_clk;
    logic header1_clk;
    logic data2_clk;
    logic header2_clk;

    assign lookup_tag = valid0 && sop0;
    assign lookup_translation = valid1 && sop1;
    assign tag_slot_free = !lookup_tag;
    assign set0 = header0.va[17:12];

    // Share the SRAM ports with maintenance
    assign tag_ce = lookup_tag || maintenance_tag_ce;
    assign tag_we = maintenance_tag_we;
    assign tag_addr = lookup_tag ? set0 : maintenance_tag_addr;
    assign tag_wdata = maintenance_tag_wdata;
    assign translation_ce = lookup_translation || maintenance_translation_ce;
    assign translation_we = maintenance_translation_we;
    assign translation_addr = lookup_translation ? header1.va[17:12] : maintenance_translation_addr;
    assign translation_wdata = maintenance_translation_wdata;

    // Update the valid bits
    always_ff @(posedge clk) begin
        if (!rst_n || clear_tables) begin
            for (int set = 0; set < SETS; set++) begin
                valid_bits[set] <= 4'd0;
            end
        end else begin
            for (int set = 0; set < SETS; set++) begin
                for (int way = 0; way < WAYS; way++) begin
                    if (valid_set && valid_set_index == 6'(set) && valid_set_way == 2'(way)) begin
                        valid_bits[set][way] <= 1'b1;
                    end else if (valid_clear && valid_clear_index == 6'(set) && valid_clear_ways[way]) begin
                        valid_bits[set][way] <= 1'b0;
                    end
                end
            end
        end
    end

    assign maintenance_valid_bits = valid_bits[maintenance_valid_index];

    // Let a sweep that clears this set in the same cycle win
    assign clear_bypass = (valid_clear && valid_clear_index == set0) ? valid_clear_ways : 4'd0;

    // Stage 1: tag read and valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            sop1 <= 1'b0;
            eop1 <= 1'b0;
            beat1 <= 4'd0;
        end else begin
            valid1 <= valid0;
            sop1 <= sop0;
            eop1 <= eop0;
            beat1 <= beat0;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_tag) begin
            ways1 <= valid_bits[set0] & ~clear_bypass;
        end
    end

    wtp_clock_gate u_data1_gate (
        .clk         (clk),
        .enable      (valid0),
        .test_enable (scan_en),
        .gclk        (data1_clk)
    );

    wtp_clock_gate u_header1_gate (
        .clk         (clk),
        .enable      (lookup_tag),
        .test_enable (scan_en),
        .gclk        (header1_clk)
    );

    always_ff @(posedge data1_clk) begin
        data1 <= data0;
    end

    always_ff @(posedge header1_clk) begin
        header1 <= header0;
    end

    // Stage 2: compare all four ways of the registered tag line
    assign key1 = key_of(header1);

    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            match[way] = ways1[way] && tag_matches(tag_rdata[64*way +: 64], key1);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            sop2 <= 1'b0;
            eop2 <= 1'b0;
            beat2 <= 4'd0;
        end else begin
            valid2 <= valid1;
            sop2 <= sop1;
            eop2 <= eop1;
            beat2 <= beat1;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_translation) begin
            hit2 <= |match;
            way2 <= match;
        end
    end

    wtp_clock_gate u_data2_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gclk        (data2_clk)
    );

    wtp_clock_gate u_header2_gate (
        .clk         (clk),
        .enable      (lookup_translation),
        .test_enable (scan_en),
        .gclk        (header2_clk)
    );

    always_ff @(posedge data2_clk) begin
        data2 <= data1;
    end

    always_ff @(posedge header2_clk) begin
        header2 <= header1;
    end

endmodule
