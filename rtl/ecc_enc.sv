// =============================================================================
// ecc_enc.sv
// Extended Hamming encoder for 48 data bits
// =============================================================================

module ecc_enc (
    input  logic [47:0] data,
    output logic [6:0]  check
);

    // Data bits covered by check bit i (positions that are not powers of two)
    function automatic logic [47:0] coverage(input logic [2:0] check_index);
        logic [47:0] mask;
        logic [5:0]  position_bits;
        int index;
        mask = '0;
        index = 0;
        for (int position = 1; position <= 54; position++) begin
            position_bits = 6'(position);
            if ((position & (position - 1)) != 0) begin
                mask[index] = position_bits[check_index];
                index = index + 1;
            end
        end
        return mask;
    endfunction

    for (genvar check_index = 0; check_index < 6; check_index++) begin : g_hamming
        localparam logic [47:0] COVERAGE = coverage(3'(check_index));
        assign check[check_index] = ^(data & COVERAGE);
    end

    assign check[6] = ^{data, check[5:0]};

endmodule
