// =============================================================================
// cordic.sv
// Weight rotation and gain correction pipeline
// =============================================================================

module cordic (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,
    input  logic        test_enable,
    input  logic        flush,

    input  logic        in_valid,
    input  logic [13:0] in_real,
    input  logic [13:0] in_imag,
    input  logic [15:0] in_angle,

    output logic        out_valid,
    output logic [23:0] out_weight
);

    localparam int ITERATIONS = 12;
    localparam int STAGES = ITERATIONS + 4;

    // atan(2**-i) in units of 2**-20 turn
    function automatic logic signed [19:0] rotation_angle(input int iteration);
        case (iteration)
            0:       rotation_angle = 20'sd131072;
            1:       rotation_angle = 20'sd77376;
            2:       rotation_angle = 20'sd40884;
            3:       rotation_angle = 20'sd20753;
            4:       rotation_angle = 20'sd10417;
            5:       rotation_angle = 20'sd5213;
            6:       rotation_angle = 20'sd2607;
            7:       rotation_angle = 20'sd1304;
            8:       rotation_angle = 20'sd652;
            9:       rotation_angle = 20'sd326;
            10:      rotation_angle = 20'sd163;
            default: rotation_angle = 20'sd81;
        endcase
    endfunction

    // Width that holds the residual angle after an iteration. The angle left
    // after iteration i stays within +-rotation_angle(i), so the registers
    // narrow as the rotation converges.
    function automatic int residual_bits(input int iteration);
        case (iteration)
            0:       residual_bits = 18;
            1:       residual_bits = 18;
            2:       residual_bits = 17;
            3:       residual_bits = 16;
            4:       residual_bits = 15;
            5:       residual_bits = 14;
            6:       residual_bits = 13;
            7:       residual_bits = 12;
            8:       residual_bits = 11;
            9:       residual_bits = 10;
            default: residual_bits = 9;
        endcase
    endfunction

    // Gain 39797 = 5 * 2**13 - 9 * 2**7 - 11, in three partial products that
    // are added in the next stage
    localparam logic signed [22:0] GAIN_HIGH   = 23'sd5;
    localparam logic signed [23:0] GAIN_MIDDLE = -24'sd9;
    localparam logic signed [24:0] GAIN_LOW    = -25'sd11;
    localparam logic signed [24:0] ROUNDING    = 25'sd524288;

    // =========================================================================
    // Valid chain
    // =========================================================================

    logic               valid_clk;
    logic [STAGES-1:0]  stage_valid;

    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (reset | flush) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], in_valid};
        end
    end

    assign out_valid = stage_valid[STAGES-1];

    // =========================================================================
    // Quadrant
    // =========================================================================

    logic [15:0]        angle_offset;
    logic [13:0]        residual;
    logic signed [19:0] real_wide;
    logic signed [19:0] imag_wide;
    logic signed [19:0] x_start;
    logic signed [19:0] y_start;

    assign angle_offset = in_angle + 16'd8192;
    assign residual = {~angle_offset[13], angle_offset[12:0]};
    assign real_wide = {{2{in_real[13]}}, in_real, 4'd0};
    assign imag_wide = {{2{in_imag[13]}}, in_imag, 4'd0};

    always_comb begin
        case (angle_offset[15:14])
            2'd1: begin
                x_start = -imag_wide;
                y_start = real_wide;
            end
            2'd2: begin
                x_start = -real_wide;
                y_start = -imag_wide;
            end
            2'd3: begin
                x_start = imag_wide;
                y_start = -real_wide;
            end
            default: begin
                x_start = real_wide;
                y_start = imag_wide;
            end
        endcase
    end

    logic signed [19:0] x_stage [ITERATIONS+1];
    logic signed [19:0] y_stage [ITERATIONS+1];
    logic signed [19:0] z_stage [ITERATIONS];
    logic               quadrant_clk;
    logic signed [19:0] x_quadrant;
    logic signed [19:0] y_quadrant;
    logic signed [17:0] z_quadrant;

    clock_gate u_quadrant_gate (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (test_enable),
        .gated_clk   (quadrant_clk)
    );

    always_ff @(posedge quadrant_clk) begin
        x_quadrant <= x_start;
        y_quadrant <= y_start;
        z_quadrant <= {residual, 4'd0};
    end

    assign x_stage[0] = x_quadrant;
    assign y_stage[0] = y_quadrant;
    assign z_stage[0] = 20'(z_quadrant);

    // =========================================================================
    // Rotation, one iteration per stage
    // =========================================================================

    for (genvar stage = 0; stage < ITERATIONS; stage++) begin : g_rotate
        logic               stage_clk;
        logic signed [19:0] x_shifted;
        logic signed [19:0] y_shifted;
        logic signed [19:0] x_rotated;
        logic signed [19:0] y_rotated;

        assign x_shifted = x_stage[stage] >>> stage;
        assign y_shifted = y_stage[stage] >>> stage;

        clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (advance & stage_valid[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (z_stage[stage][19]) begin
                x_rotated <= x_stage[stage] + y_shifted;
                y_rotated <= y_stage[stage] - x_shifted;
            end else begin
                x_rotated <= x_stage[stage] - y_shifted;
                y_rotated <= y_stage[stage] + x_shifted;
            end
        end

        assign x_stage[stage+1] = x_rotated;
        assign y_stage[stage+1] = y_rotated;

        // The angle after the last iteration is not needed
        if (stage < ITERATIONS - 1) begin : g_angle
            localparam int WIDTH = residual_bits(stage);

            logic signed [WIDTH-1:0] z_rotated;

            always_ff @(posedge stage_clk) begin
                if (z_stage[stage][19]) begin
                    z_rotated <= WIDTH'(z_stage[stage] + rotation_angle(stage));
                end else begin
                    z_rotated <= WIDTH'(z_stage[stage] - rotation_angle(stage));
                end
            end

            assign z_stage[stage+1] = 20'(z_rotated);
        end
    end

    // =========================================================================
    // Gain correction and rounding
    // =========================================================================

    logic               partial_clk;
    logic               round_clk;
    logic               output_clk;
    logic signed [22:0] real_high;
    logic signed [22:0] imag_high;
    logic signed [23:0] real_middle;
    logic signed [23:0] imag_middle;
    logic signed [24:0] real_low;
    logic signed [24:0] imag_low;
    logic signed [35:0] real_scaled;
    logic signed [35:0] imag_scaled;
    logic signed [15:0] real_rounded;
    logic signed [15:0] imag_rounded;
    logic [11:0]        real_result;
    logic [11:0]        imag_result;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (advance & stage_valid[ITERATIONS]),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        real_high <= x_stage[ITERATIONS] * GAIN_HIGH;
        imag_high <= y_stage[ITERATIONS] * GAIN_HIGH;
        real_middle <= x_stage[ITERATIONS] * GAIN_MIDDLE;
        imag_middle <= y_stage[ITERATIONS] * GAIN_MIDDLE;
        real_low <= x_stage[ITERATIONS] * GAIN_LOW + ROUNDING;
        imag_low <= y_stage[ITERATIONS] * GAIN_LOW + ROUNDING;
    end

    assign real_scaled = (36'(real_high) <<< 13) + (36'(real_middle) <<< 7) + 36'(real_low);
    assign imag_scaled = (36'(imag_high) <<< 13) + (36'(imag_middle) <<< 7) + 36'(imag_low);

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (advance & stage_valid[ITERATIONS+1]),
        .test_enable (test_enable),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        real_rounded <= 16'(real_scaled >>> 20);
        imag_rounded <= 16'(imag_scaled >>> 20);
    end

    always_comb begin
        if (real_rounded > 16'sd2047) begin
            real_result = 12'h7FF;
        end else if (real_rounded < -16'sd2048) begin
            real_result = 12'h800;
        end else begin
            real_result = real_rounded[11:0];
        end

        if (imag_rounded > 16'sd2047) begin
            imag_result = 12'h7FF;
        end else if (imag_rounded < -16'sd2048) begin
            imag_result = 12'h800;
        end else begin
            imag_result = imag_rounded[11:0];
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance & stage_valid[ITERATIONS+2]),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_weight <= {real_result, imag_result};
    end

endmodule
