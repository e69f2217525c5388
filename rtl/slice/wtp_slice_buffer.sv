// Write-buffer ports

module wtp_slice_buffer
    import wtp_slice_pkg::*;
(
    // Held beats from stage 3
    input  logic         valid3,
    input  logic         eop3,
    input  logic [3:0]   beat3,
    input  logic [127:0] data3,
    input  header_t      header3,
    input  logic         held3,
    input  logic [7:0]   seq3,
    input  logic [7:0]   first3,
    input  logic [7:0]   next3,
    input  logic [7:0]   chunk3,
    input  logic [7:0]   chunks3 [1:3],

    // Forward row of a write merged from the park queue
    input  logic         forward_write,
    input  logic [7:0]   forward_row,
    input  logic [7:0]   forward_target,

    // Release reads
    input  logic         header_read,
    input  logic [7:0]   header_read_row,
    input  logic         bank_read,
    input  logic [1:0]   bank_read_bank,
    input  logic [7:0]   bank_read_row,

    // Functional ports of the bank and header-store wrappers
    output logic [3:0]   bank_ce,
    output logic [3:0]   bank_we,
    output logic [7:0]   bank_addr [4],
    output logic [127:0] bank_wdata,
    output logic         header_ce,
    output logic         header_we,
    output logic [7:0]   header_addr,
    output logic [127:0] header_wdata
);

    logic       bank_write;
    logic [1:0] write_bank;
    logic       row_write;
    row_t       row;
    row_t       forward;

    // Beat k of chunk c goes to bank (c + k) mod 4, row c
    assign bank_write = valid3 && held3;
    assign write_bank = chunk3[1:0] + beat3[1:0];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_ce[bank] = (bank_write && write_bank == 2'(bank)) || (bank_read && bank_read_bank == 2'(bank));
            bank_we[bank] = bank_write;
            bank_addr[bank] = bank_write ? chunk3 : bank_read_row;
        end
    end

    assign bank_wdata = data3;

    // Write the header row once, with the last beat
    assign row_write = valid3 && held3 && eop3;

    always_comb begin
        row = '0;
        row.write.offset = header3.va[11:0];
        row.write.queue = header3.queue;
        row.write.pasid_valid = header3.pasid_valid;
        row.write.pasid = header3.pasid;
        row.write.priv = header3.priv;
        row.write.len = header3.len;
        row.write.first_be = header3.first_be;
        row.write.last_be = header3.last_be;
        row.write.ro = header3.ro;
        row.write.seq = seq3;
        row.write.chunk1 = chunks3[1];
        row.write.chunk2 = chunks3[2];
        row.write.chunk3 = chunks3[3];
        row.next = next3;
        forward = '0;
        forward.forward = 1'b1;
        forward.next = forward_target;
    end

    assign header_ce = row_write || forward_write || header_read;
    assign header_we = row_write || forward_write;
    assign header_addr = row_write ? first3 : (forward_write ? forward_row : header_read_row);
    assign header_wdata = row_write ? row : forward;

endmodule
