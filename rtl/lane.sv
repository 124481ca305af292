// =============================================================================
// lane.sv
// Complex multiply-accumulate of one layer
// =============================================================================

module lane (
    input  logic         clk,
    input  logic         reset,
    input  logic         advance,
    input  logic         test_enable,
    input  logic [31:0]  sample_data,
    input  logic         sample_valid,
    input  logic [2:0]   sample_antenna,
    input  logic         sample_last,
    input  logic [191:0] active_weights,
    output logic         local_valid,
    output logic [63:0]  local_sum
);

    // Every Booth row carries its sign bit inverted, which leaves -2**17 per
    // row to add back. This constant is the sum of the six, modulo 2**28.
    localparam logic [27:0] SIGN_CORRECTION = 28'h556_0000;

    // -------------------------------------------------------------------------
    // Booth multiply to carry-save form
    // -------------------------------------------------------------------------

    function automatic logic [27:0] carry_of(
        input logic [27:0] first,
        input logic [27:0] second,
        input logic [27:0] third
    );
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Signed 16 x 12 product as {sum, carry}, exact modulo 2**28
    function automatic logic [55:0] booth_compress(
        input logic [15:0] multiplicand,
        input logic [11:0] multiplier
    );
        logic [12:0] digits;
        logic        select_one;
        logic        select_two;
        logic        negative;
        logic [17:0] multiple;
        logic [27:0] rows [7];
        logic [27:0] sum_a;
        logic [27:0] carry_a;
        logic [27:0] sum_b;
        logic [27:0] carry_b;
        logic [27:0] sum_c;
        logic [27:0] carry_c;
        logic [27:0] sum_d;
        logic [27:0] carry_d;
        logic [27:0] sum_e;
        logic [27:0] carry_e;

        digits  = {multiplier, 1'b0};
        rows[6] = SIGN_CORRECTION;

        // Radix-4 rows, negation completed by a one in the last row
        for (int k = 0; k < 6; k++) begin
            select_one   = digits[2*k+1] ^ digits[2*k];
            select_two   = (digits[2*k+2] & ~digits[2*k+1] & ~digits[2*k]) | (~digits[2*k+2] & digits[2*k+1] & digits[2*k]);
            negative     = digits[2*k+2];
            multiple     = ({18{select_one}} & {{2{multiplicand[15]}}, multiplicand}) | ({18{select_two}} & {multiplicand[15], multiplicand, 1'b0});
            multiple     = multiple ^ {18{negative}};
            rows[k]      = {10'b0, ~multiple[17], multiple[16:0]} << (2 * k);
            rows[6][2*k] = negative;
        end

        // Seven rows to two in four full-adder levels
        sum_a   = rows[0] ^ rows[1] ^ rows[2];
        carry_a = carry_of(rows[0], rows[1], rows[2]);
        sum_b   = rows[3] ^ rows[4] ^ rows[5];
        carry_b = carry_of(rows[3], rows[4], rows[5]);
        sum_c   = sum_a ^ carry_a ^ sum_b;
        carry_c = carry_of(sum_a, carry_a, sum_b);
        sum_d   = sum_c ^ carry_c ^ carry_b;
        carry_d = carry_of(sum_c, carry_c, carry_b);
        sum_e   = sum_d ^ carry_d ^ rows[6];
        carry_e = carry_of(sum_d, carry_d, rows[6]);

        return {sum_e, carry_e};
    endfunction

    // -------------------------------------------------------------------------
    // Control pipeline
    // -------------------------------------------------------------------------

    logic control_clk;
    logic stage2_valid;
    logic stage3_valid;
    logic stage4_valid;
    logic stage2_first;
    logic stage3_first;
    logic stage4_first;
    logic stage2_last;
    logic stage3_last;
    logic stage4_last;

    clock_gate control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            local_valid  <= 1'b0;
        end else begin
            stage2_valid <= sample_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            local_valid  <= stage4_valid & stage4_last;
        end
    end

    always_ff @(posedge control_clk) begin
        stage2_first <= sample_antenna == 3'd0;
        stage3_first <= stage2_first;
        stage4_first <= stage3_first;
        stage2_last  <= sample_last;
        stage3_last  <= stage2_last;
        stage4_last  <= stage3_last;
    end

    // -------------------------------------------------------------------------
    // Stage 1 sample copy
    // -------------------------------------------------------------------------

    logic        copy_clk;
    logic [31:0] stage1_sample;

    clock_gate copy_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        stage1_sample <= sample_data;
    end

    // -------------------------------------------------------------------------
    // Stage 2 weight select
    // -------------------------------------------------------------------------

    logic        select_clk;
    logic [31:0] stage2_sample;
    logic [23:0] stage2_weight;

    clock_gate select_gate (
        .clk         (clk),
        .enable      (advance & sample_valid),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        stage2_sample <= stage1_sample;
        stage2_weight <= active_weights[sample_antenna*24 +: 24];
    end

    // -------------------------------------------------------------------------
    // Stages 3 and 4 real products
    // -------------------------------------------------------------------------

    // Products in order: si * wi, sq * wq, si * wq, sq * wi
    logic [15:0] multiplicand [4];
    logic [11:0] multiplier   [4];
    logic [27:0] product      [4];

    assign multiplicand[0] = stage2_sample[31:16];
    assign multiplicand[1] = stage2_sample[15:0];
    assign multiplicand[2] = stage2_sample[31:16];
    assign multiplicand[3] = stage2_sample[15:0];
    assign multiplier[0]   = stage2_weight[23:12];
    assign multiplier[1]   = stage2_weight[11:0];
    assign multiplier[2]   = stage2_weight[11:0];
    assign multiplier[3]   = stage2_weight[23:12];

    for (genvar index = 0; index < 4; index++) begin : product_gen
        logic        compress_clk;
        logic        add_clk;
        logic [27:0] partial_sum;
        logic [27:0] partial_carry;
        logic [27:0] product_value;

        clock_gate compress_gate (
            .clk         (clk),
            .enable      (advance & stage2_valid),
            .test_enable (test_enable),
            .gated_clk   (compress_clk)
        );

        always_ff @(posedge compress_clk) begin
            {partial_sum, partial_carry} <= booth_compress(multiplicand[index], multiplier[index]);
        end

        clock_gate add_gate (
            .clk         (clk),
            .enable      (advance & stage3_valid),
            .test_enable (test_enable),
            .gated_clk   (add_clk)
        );

        always_ff @(posedge add_clk) begin
            product_value <= partial_sum + partial_carry;
        end

        assign product[index] = product_value;
    end

    // -------------------------------------------------------------------------
    // Stage 5 complex combine and accumulate
    // -------------------------------------------------------------------------

    // Every product is below 2**27 in magnitude, so the sum of eight antennas
    // fits 31 bits and the 32-bit saturation of the local sum never acts.
    logic        accumulate_clk;
    logic [30:0] accumulator_i;
    logic [30:0] accumulator_q;
    logic [30:0] base_i;
    logic [30:0] base_q;
    logic [30:0] product_ii;
    logic [30:0] product_qq;
    logic [30:0] product_iq;
    logic [30:0] product_qi;

    assign base_i     = stage4_first ? '0 : accumulator_i;
    assign base_q     = stage4_first ? '0 : accumulator_q;
    assign product_ii = {{3{product[0][27]}}, product[0]};
    assign product_qq = {{3{product[1][27]}}, product[1]};
    assign product_iq = {{3{product[2][27]}}, product[2]};
    assign product_qi = {{3{product[3][27]}}, product[3]};

    clock_gate accumulate_gate (
        .clk         (clk),
        .enable      (advance & stage4_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulator_i <= base_i + product_ii - product_qq;
        accumulator_q <= base_q + product_iq + product_qi;
    end

    // Scale by 2**-11 with an arithmetic shift
    assign local_sum = {{12{accumulator_i[30]}}, accumulator_i[30:11], {12{accumulator_q[30]}}, accumulator_q[30:11]};

endmodule
