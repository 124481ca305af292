// =============================================================================
// ecc_dec.sv
// Registered extended Hamming decoder
// =============================================================================

module ecc_dec (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        load,
    input  logic [54:0] codeword,
    output logic [47:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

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

    function automatic logic [5:0] data_position(input int data_index);
        logic [5:0] found;
        int index;
        index = 0;
        found = '0;
        for (int position = 1; position <= 54; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (index == data_index) begin
                    found = 6'(position);
                end
                index = index + 1;
            end
        end
        return found;
    endfunction

    // =========================================================================
    // Syndrome and overall parity
    // =========================================================================

    logic [5:0] syndrome_in;
    logic       parity_in;

    for (genvar check_index = 0; check_index < 6; check_index++) begin : g_syndrome
        localparam logic [47:0] COVERAGE = coverage(3'(check_index));
        assign syndrome_in[check_index] = codeword[48 + check_index] ^ (^(codeword[47:0] & COVERAGE));
    end

    assign parity_in = ^codeword;

    // =========================================================================
    // Output register
    // =========================================================================

    // The syndrome is formed ahead of the register and the correction after
    // it, which splits the decode over the macro's output cycle and the next.
    logic        output_clk;
    logic [47:0] stored_data;
    logic [5:0]  syndrome;
    logic        parity;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        stored_data <= codeword[47:0];
        syndrome <= syndrome_in;
        parity <= parity_in;
    end

    // =========================================================================
    // Correction
    // =========================================================================

    for (genvar data_index = 0; data_index < 48; data_index++) begin : g_correct
        localparam logic [5:0] POSITION = data_position(data_index);
        assign data[data_index] = stored_data[data_index] ^ (parity & (syndrome == POSITION));
    end

    assign corrected = parity & (syndrome <= 6'd54);
    assign uncorrectable = parity ? (syndrome > 6'd54) : (syndrome != 6'd0);

endmodule
