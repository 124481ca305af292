// =============================================================================
// dpred.sv
// Per-layer Doppler phase predictor
// =============================================================================

module dpred (
    input  logic        clk,
    input  logic        reset,
    input  logic        advance,
    input  logic        test_enable,
    input  logic [2:0]  forget_shift,
    input  logic        update_start,
    input  logic [15:0] update_time,
    input  logic [15:0] update_phase,
    input  logic        predict_start,
    input  logic [15:0] predict_symbol,
    output logic        busy,
    output logic [15:0] rotation,
    output logic        spacing_error,
    output logic [1:0]  update_count
);

    // =========================================================================
    // Micro-program
    // =========================================================================

    typedef enum logic [1:0] {
        KIND_STEP,
        KIND_MOVE,
        KIND_SHIFT
    } kind_t;

    typedef enum logic [1:0] {
        A_ZERO,
        A_HOLD,
        A_DOUBLE
    } a_mode_t;

    // One select per B source, so that no decode sits in front of the adder
    typedef struct packed {
        logic operand;
        logic r00;
        logic r01;
        logic r11;
        logic phase;
        logic slope;
        logic error;
        logic unit;
    } b_source_t;

    localparam b_source_t B_NONE    = 8'b0000_0000;
    localparam b_source_t B_OPERAND = 8'b1000_0000;
    localparam b_source_t B_R00     = 8'b0100_0000;
    localparam b_source_t B_R01     = 8'b0010_0000;
    localparam b_source_t B_R11     = 8'b0001_0000;
    localparam b_source_t B_PHASE   = 8'b0000_1000;
    localparam b_source_t B_SLOPE   = 8'b0000_0100;
    localparam b_source_t B_ERROR   = 8'b0000_0010;
    localparam b_source_t B_UNIT    = 8'b0000_0001;

    typedef enum logic [2:0] {
        MODE_ADD,
        MODE_SUB,
        MODE_BIT_ADD,
        MODE_BIT_SUB,
        MODE_SIGNED_SUB,
        MODE_DIVIDE
    } b_mode_t;

    typedef struct packed {
        logic operand;
        logic r00;
        logic r01;
        logic r11;
        logic r11_saturate;
        logic phase_advanced;
        logic phase_final;
        logic slope;
        logic error;
        logic rotation;
        logic det_sign;
        logic time_step;
        logic spacing;
        logic multiplier_time;
        logic multiplier_r01;
        logic multiplier_r00;
        logic multiplier_tau;
    } write_t;

    typedef struct packed {
        kind_t      kind;
        logic       wide;
        a_mode_t    a_first;
        b_source_t  b_source;
        b_mode_t    b_mode;
        logic       divide_slope;
        logic [5:0] count;
        logic       last;
        write_t     write;
    } micro_op_t;

    // Write masks, in write_t order
    localparam logic [16:0] W_NONE        = 17'h00000;
    localparam logic [16:0] W_OPERAND     = 17'h10000;
    localparam logic [16:0] W_R00         = 17'h08000;
    localparam logic [16:0] W_R01         = 17'h04000;
    localparam logic [16:0] W_R11         = 17'h02000;
    localparam logic [16:0] W_R11_SAT     = 17'h01000;
    localparam logic [16:0] W_PHASE_ADV   = 17'h00800;
    localparam logic [16:0] W_PHASE_FINAL = 17'h00400;
    localparam logic [16:0] W_SLOPE       = 17'h00200;
    localparam logic [16:0] W_ERROR       = 17'h00100;
    localparam logic [16:0] W_ROTATION    = 17'h00080;
    localparam logic [16:0] W_DET_SIGN    = 17'h00040;
    localparam logic [16:0] W_TIME_STEP   = 17'h00020;
    localparam logic [16:0] W_SPACING     = 17'h00010;
    localparam logic [16:0] W_MUL_TIME    = 17'h00008;
    localparam logic [16:0] W_MUL_R01     = 17'h00004;
    localparam logic [16:0] W_MUL_R00     = 17'h00002;
    localparam logic [16:0] W_MUL_TAU     = 17'h00001;

    localparam logic [5:0] PC_UPDATE  = 6'd0;
    localparam logic [5:0] PC_FIRST   = 6'd54;
    localparam logic [5:0] PC_PREDICT = 6'd59;

    // A step adds the B source to A (zero, the accumulator or twice the
    // accumulator) count times, and A is doubled from the second iteration on.
    // In the bit modes B is added only where the multiplier MSB is set. Wide
    // steps take two cycles, the low half first and the high half with its carry.
    // B is fetched a cycle ahead, so a step must not read a source that the op
    // just before it writes. An empty move is placed between them instead.
    function automatic micro_op_t step(
        input logic       wide,
        input a_mode_t    a_first,
        input b_source_t  b_source,
        input b_mode_t    b_mode,
        input logic [5:0] count
    );
        micro_op_t op;
        op = '0;
        op.kind = KIND_STEP;
        op.wide = wide;
        op.a_first = a_first;
        op.b_source = b_source;
        op.b_mode = b_mode;
        op.count = count;
        return op;
    endfunction

    function automatic micro_op_t divide(input logic divide_slope, input logic [5:0] count);
        micro_op_t op;
        op = step(1'b1, A_HOLD, B_OPERAND, MODE_DIVIDE, count);
        op.divide_slope = divide_slope;
        return op;
    endfunction

    function automatic micro_op_t move(input logic [16:0] mask, input logic last);
        micro_op_t op;
        op = '0;
        op.kind = KIND_MOVE;
        op.count = 6'd1;
        op.last = last;
        op.write = write_t'(mask);
        return op;
    endfunction

    // A count of zero repeats the shift k times
    function automatic micro_op_t shift_operand();
        micro_op_t op;
        op = '0;
        op.kind = KIND_SHIFT;
        return op;
    endfunction

    function automatic micro_op_t micro_program(input logic [5:0] pc);
        micro_op_t op;
        case (pc)
            // d and t1
            6'd0:    op = move(W_TIME_STEP, 1'b0);
            6'd1:    op = move(W_SPACING | W_MUL_TIME, 1'b0);

            // r01s, then r11s = r11 - d * (2 * r01s + d * r00)
            6'd2:    op = step(1'b1, A_ZERO,   B_R00,     MODE_BIT_SUB,    6'd10);
            6'd3:    op = move(W_OPERAND, 1'b0);
            6'd4:    op = step(1'b1, A_HOLD,   B_R01,     MODE_ADD,        6'd1);
            6'd5:    op = move(W_R01, 1'b0);
            6'd6:    op = step(1'b1, A_DOUBLE, B_OPERAND, MODE_SUB,        6'd1);
            6'd7:    op = move(W_OPERAND | W_MUL_TIME, 1'b0);
            6'd8:    op = move(W_NONE, 1'b0);
            6'd9:    op = step(1'b1, A_ZERO,   B_OPERAND, MODE_BIT_SUB,    6'd10);
            6'd10:   op = step(1'b1, A_HOLD,   B_R11,     MODE_ADD,        6'd1);

            // Forgetting
            6'd11:   op = move(W_OPERAND, 1'b0);
            6'd12:   op = shift_operand();
            6'd13:   op = move(W_NONE, 1'b0);
            6'd14:   op = step(1'b1, A_HOLD,   B_OPERAND, MODE_SUB,        6'd1);
            6'd15:   op = move(W_R11, 1'b0);
            6'd16:   op = step(1'b1, A_ZERO,   B_R01,     MODE_ADD,        6'd1);
            6'd17:   op = move(W_OPERAND, 1'b0);
            6'd18:   op = shift_operand();
            6'd19:   op = move(W_NONE, 1'b0);
            6'd20:   op = step(1'b1, A_HOLD,   B_OPERAND, MODE_SUB,        6'd1);
            6'd21:   op = move(W_R01, 1'b0);
            6'd22:   op = step(1'b1, A_ZERO,   B_R00,     MODE_ADD,        6'd1);
            6'd23:   op = move(W_OPERAND, 1'b0);
            6'd24:   op = shift_operand();
            6'd25:   op = move(W_NONE, 1'b0);
            6'd26:   op = step(1'b1, A_HOLD,   B_OPERAND, MODE_SUB,        6'd1);
            6'd27:   op = step(1'b1, A_HOLD,   B_UNIT,    MODE_ADD,        6'd1);
            6'd28:   op = move(W_R00 | W_MUL_TIME, 1'b0);

            // as and e, modulo 2**32 in the low half
            6'd29:   op = step(1'b0, A_ZERO,   B_SLOPE,   MODE_BIT_ADD,    6'd10);
            6'd30:   op = step(1'b0, A_HOLD,   B_PHASE,   MODE_ADD,        6'd1);
            6'd31:   op = move(W_PHASE_ADV | W_OPERAND, 1'b0);
            6'd32:   op = step(1'b0, A_ZERO,   B_ERROR,   MODE_ADD,        6'd1);
            6'd33:   op = step(1'b0, A_HOLD,   B_OPERAND, MODE_SUB,        6'd1);
            6'd34:   op = move(W_ERROR | W_MUL_R01, 1'b0);

            // det, -r01n**2 first and then r00n * r11n
            6'd35:   op = step(1'b1, A_ZERO,   B_R01,     MODE_SIGNED_SUB, 6'd35);
            6'd36:   op = move(W_OPERAND | W_MUL_R00, 1'b0);
            6'd37:   op = step(1'b1, A_ZERO,   B_R11,     MODE_BIT_ADD,    6'd17);
            6'd38:   op = step(1'b1, A_HOLD,   B_OPERAND, MODE_ADD,        6'd1);
            6'd39:   op = move(W_OPERAND | W_DET_SIGN, 1'b0);

            // Gains gb and ga by non-restoring division, into the multiplier
            // register. The first iteration of each tests for the upper limit.
            6'd40:   op = step(1'b1, A_ZERO,   B_R01,     MODE_SUB,        6'd1);
            6'd41:   op = step(1'b1, A_DOUBLE, B_NONE,    MODE_ADD,        6'd10);
            6'd42:   op = divide(1'b1, 6'd27);
            6'd43:   op = step(1'b1, A_ZERO,   B_R11,     MODE_ADD,        6'd1);
            6'd44:   op = step(1'b1, A_DOUBLE, B_NONE,    MODE_ADD,        6'd12);
            6'd45:   op = divide(1'b0, 6'd17);
            6'd46:   op = move(W_R11_SAT, 1'b0);

            // b * 2**26 + 4 * e * gb and a * 2**18 + 4 * e * ga, so that the new b
            // and a are bits 69:26 and 49:18
            6'd47:   op = step(1'b1, A_ZERO,   B_SLOPE,   MODE_ADD,        6'd1);
            6'd48:   op = step(1'b1, A_DOUBLE, B_ERROR,   MODE_BIT_ADD,    6'd26);
            6'd49:   op = move(W_SLOPE, 1'b0);
            6'd50:   op = step(1'b1, A_ZERO,   B_PHASE,   MODE_ADD,        6'd1);
            6'd51:   op = step(1'b1, A_DOUBLE, B_NONE,    MODE_ADD,        6'd1);
            6'd52:   op = step(1'b1, A_DOUBLE, B_ERROR,   MODE_BIT_ADD,    6'd17);
            6'd53:   op = move(W_PHASE_FINAL, 1'b1);

            // First update
            6'd54:   op = move(W_TIME_STEP, 1'b0);
            6'd55:   op = step(1'b1, A_ZERO,   B_UNIT,    MODE_ADD,        6'd1);
            6'd56:   op = move(W_R00, 1'b0);
            6'd57:   op = step(1'b0, A_ZERO,   B_ERROR,   MODE_ADD,        6'd1);
            6'd58:   op = move(W_PHASE_ADV, 1'b1);

            // Prediction
            6'd59:   op = move(W_MUL_TAU, 1'b0);
            6'd60:   op = step(1'b0, A_ZERO,   B_SLOPE,   MODE_BIT_ADD,    6'd16);
            6'd61:   op = move(W_ROTATION, 1'b1);

            default: op = move(W_NONE, 1'b1);
        endcase
        return op;
    endfunction

    // =========================================================================
    // Registers
    // =========================================================================

    // Sequencer
    logic [5:0]  pc;
    logic [5:0]  bit_index;
    logic        upper_half;
    logic        first_iteration;
    logic        predict_pending;
    logic        carry;
    logic        shifted_bit;
    logic        gain_overflow;
    logic        det_positive;
    logic        a_hold_low;
    logic        a_hold_high;
    logic        a_double_low;
    logic        a_double_high;
    logic [34:0] b_fetched;

    // The count field is read at entry only, from entry_op
    /* verilator lint_off UNUSEDSIGNAL */
    micro_op_t   op;
    /* verilator lint_on UNUSEDSIGNAL */

    // Working registers
    logic [34:0] accumulator_low;
    logic [34:0] accumulator_high;
    logic [69:0] operand;
    logic [42:0] multiplier;
    logic [15:0] time_step;
    logic [31:0] error;
    logic [15:0] pending_symbol;

    // RLS state (r00, r01, r11, a, b, t1, count)
    logic [16:0] r00;
    logic [34:0] r01;
    logic [48:0] r11;
    logic [31:0] phase;
    logic [32:0] slope;
    logic [15:0] last_time;
    logic [1:0]  count;

    logic [69:0] accumulator;

    assign accumulator = {accumulator_high, accumulator_low};

    // =========================================================================
    // Sequencing
    // =========================================================================

    logic        step_active;
    logic        move_active;
    logic        shift_active;
    logic        iteration_end;
    logic        op_end;
    logic        start_update;
    logic        start_predict;
    logic        finish;
    logic        next_op;
    logic        enter_op;
    logic [5:0]  entry_pc;
    micro_op_t   entry_op;
    logic [5:0]  entry_count;

    assign step_active  = busy & (op.kind == KIND_STEP);
    assign move_active  = busy & (op.kind == KIND_MOVE);
    assign shift_active = busy & (op.kind == KIND_SHIFT);

    assign iteration_end = !step_active | !op.wide | upper_half;
    assign op_end        = busy & iteration_end & (bit_index == 6'd0);

    assign start_update  = !busy & update_start;
    assign start_predict = (!busy & predict_start & !update_start) | (op_end & op.last & predict_pending);
    assign finish        = op_end & op.last & !predict_pending;
    assign next_op       = op_end & !op.last;
    assign enter_op      = start_update | start_predict | next_op;

    // Entry ops are looked up before the start mux, to keep the start
    // inputs off the program decode
    logic [5:0] following_pc;
    micro_op_t  following_op;

    assign following_pc = pc + 6'd1;
    assign following_op = micro_program(following_pc);

    always_comb begin
        if (start_update & (count == 2'd0)) begin
            entry_pc = PC_FIRST;
            entry_op = micro_program(PC_FIRST);
        end else if (start_update) begin
            entry_pc = PC_UPDATE;
            entry_op = micro_program(PC_UPDATE);
        end else if (start_predict) begin
            entry_pc = PC_PREDICT;
            entry_op = micro_program(PC_PREDICT);
        end else begin
            entry_pc = following_pc;
            entry_op = following_op;
        end
    end

    assign entry_count = (entry_op.count == 6'd0) ? {3'd0, forget_shift} : entry_op.count;

    // t - t1 or m - t1, and d
    logic [15:0] minuend;
    logic [15:0] difference;
    logic        spacing_low;
    logic        spacing_high;
    logic [9:0]  time_step_clamped;

    assign minuend    = op.write.time_step ? time_step : pending_symbol;
    assign difference = minuend - last_time;

    assign spacing_low  = (time_step == 16'd0);
    assign spacing_high = (time_step[15:10] != 6'd0);

    always_comb begin
        if (spacing_low) begin
            time_step_clamped = 10'd1;
        end else if (spacing_high) begin
            time_step_clamped = 10'd1023;
        end else begin
            time_step_clamped = time_step[9:0];
        end
    end

    // =========================================================================
    // Adder
    // =========================================================================

    logic [34:0] a_operand;
    b_source_t   b_next_source;
    logic [69:0] b_value;
    logic [34:0] b_operand;
    logic        use_b;
    logic        subtract;
    logic        carry_in;
    logic [34:0] sum;
    logic        carry_out;

    assign a_operand = ({35{a_hold_low}} & accumulator_low)
                     | ({35{a_hold_high}} & accumulator_high)
                     | ({35{a_double_low}} & {accumulator_low[33:0], 1'b0})
                     | ({35{a_double_high}} & {accumulator_high[33:0], shifted_bit});

    // Source of the next cycle, for b_fetched
    assign b_next_source = enter_op ? entry_op.b_source : op.b_source;

    assign b_value = ({70{b_next_source.operand}} & operand)
                   | ({70{b_next_source.r00}} & {53'd0, r00})
                   | ({70{b_next_source.r01}} & {{35{r01[34]}}, r01})
                   | ({70{b_next_source.r11}} & {{21{r11[48]}}, r11})
                   | ({70{b_next_source.phase}} & {38'd0, phase})
                   | ({70{b_next_source.slope}} & {{37{slope[32]}}, slope})
                   | ({70{b_next_source.error}} & {{36{error[31]}}, error, 2'b00})
                   | ({70{b_next_source.unit}} & 70'd4096);

    // Divide steps subtract while the remainder is not negative
    always_comb begin
        case (op.b_mode)
            MODE_ADD: begin
                use_b = 1'b1;
                subtract = 1'b0;
            end
            MODE_SUB: begin
                use_b = 1'b1;
                subtract = 1'b1;
            end
            MODE_BIT_ADD: begin
                use_b = multiplier[42];
                subtract = 1'b0;
            end
            MODE_BIT_SUB: begin
                use_b = multiplier[42];
                subtract = 1'b1;
            end
            MODE_SIGNED_SUB: begin
                use_b = multiplier[42];
                subtract = !first_iteration;
            end
            default: begin
                use_b = 1'b1;
                subtract = !accumulator_high[34];
            end
        endcase
    end

    assign b_operand = use_b ? (b_fetched ^ {35{subtract}}) : 35'd0;
    assign carry_in  = upper_half ? carry : (use_b & subtract);

    assign {carry_out, sum} = {1'b0, a_operand} + {1'b0, b_operand} + {35'd0, carry_in};

    // =========================================================================
    // Multiplier and quotient bits
    // =========================================================================

    logic divide_active;
    logic multiply_active;
    logic quotient_bit;
    logic quotient_in;
    logic multiplier_shift;

    assign divide_active   = step_active & (op.b_mode == MODE_DIVIDE);
    assign multiply_active = step_active & ((op.b_mode == MODE_BIT_ADD)
                           | (op.b_mode == MODE_BIT_SUB)
                           | (op.b_mode == MODE_SIGNED_SUB));
    assign quotient_bit    = !sum[34];

    // Where det <= 0 the bits give ga = 65536 and gb = 0, and r01n >= 0 gives
    // gb = 0. An overflow of gb forces all ones, and ga keeps its own as bit 16.
    always_comb begin
        if (op.divide_slope) begin
            quotient_in = det_positive & r01[34] & (gain_overflow | quotient_bit);
        end else if (first_iteration) begin
            quotient_in = !det_positive | quotient_bit;
        end else begin
            quotient_in = det_positive & !gain_overflow & quotient_bit;
        end
    end

    assign multiplier_shift = iteration_end & (multiply_active | (divide_active & !(op.divide_slope & first_iteration)));

    // =========================================================================
    // Saturation
    // =========================================================================

    // With k >= 1 and d <= 1023, r01n stays inside 34 bits and r11n below
    // 2**48 for every stored state, so only the negative r11n clamp is built.
    logic [48:0] r11_saturated;
    logic [43:0] slope_wide;
    logic [32:0] slope_saturated;

    assign r11_saturated = r11[48] ? 49'd0 : r11;
    assign slope_wide    = accumulator[69:26];

    always_comb begin
        if (slope_wide[43:32] != {12{slope_wide[32]}}) begin
            slope_saturated = slope_wide[43] ? {1'b1, 32'd0} : {1'b0, {32{1'b1}}};
        end else begin
            slope_saturated = slope_wide[32:0];
        end
    end

    // =========================================================================
    // Clock gates
    // =========================================================================

    write_t write;

    assign write = move_active ? op.write : '0;

    logic load_capture;
    logic load_time_step;
    logic load_multiplier;
    logic load_error;

    assign load_capture    = !busy & (update_start | predict_start);
    assign load_time_step  = start_update | write.time_step;
    assign load_error      = start_update | write.error;
    assign load_multiplier = write.multiplier_time | write.multiplier_r01 | write.multiplier_r00
                           | write.multiplier_tau | multiplier_shift;

    logic sequencer_clock;
    logic program_clock;
    logic capture_clock;
    logic time_step_clock;
    logic last_time_clock;
    logic accumulator_low_clock;
    logic accumulator_high_clock;
    logic operand_clock;
    logic multiplier_clock;
    logic error_clock;
    logic r00_clock;
    logic r01_clock;
    logic r11_clock;
    logic phase_clock;
    logic slope_clock;
    logic rotation_clock;

    clock_gate sequencer_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (sequencer_clock)
    );

    clock_gate program_gate (
        .clk         (clk),
        .enable      ((advance & enter_op) | reset),
        .test_enable (test_enable),
        .gated_clk   (program_clock)
    );

    clock_gate capture_gate (
        .clk         (clk),
        .enable      ((advance & load_capture) | reset),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    clock_gate time_step_gate (
        .clk         (clk),
        .enable      ((advance & load_time_step) | reset),
        .test_enable (test_enable),
        .gated_clk   (time_step_clock)
    );

    clock_gate last_time_gate (
        .clk         (clk),
        .enable      ((advance & write.time_step) | reset),
        .test_enable (test_enable),
        .gated_clk   (last_time_clock)
    );

    clock_gate accumulator_low_gate (
        .clk         (clk),
        .enable      ((advance & step_active & !upper_half) | reset),
        .test_enable (test_enable),
        .gated_clk   (accumulator_low_clock)
    );

    clock_gate accumulator_high_gate (
        .clk         (clk),
        .enable      ((advance & step_active & upper_half) | reset),
        .test_enable (test_enable),
        .gated_clk   (accumulator_high_clock)
    );

    clock_gate operand_gate (
        .clk         (clk),
        .enable      ((advance & (write.operand | shift_active)) | reset),
        .test_enable (test_enable),
        .gated_clk   (operand_clock)
    );

    clock_gate multiplier_gate (
        .clk         (clk),
        .enable      ((advance & load_multiplier) | reset),
        .test_enable (test_enable),
        .gated_clk   (multiplier_clock)
    );

    clock_gate error_gate (
        .clk         (clk),
        .enable      ((advance & load_error) | reset),
        .test_enable (test_enable),
        .gated_clk   (error_clock)
    );

    clock_gate r00_gate (
        .clk         (clk),
        .enable      ((advance & write.r00) | reset),
        .test_enable (test_enable),
        .gated_clk   (r00_clock)
    );

    clock_gate r01_gate (
        .clk         (clk),
        .enable      ((advance & write.r01) | reset),
        .test_enable (test_enable),
        .gated_clk   (r01_clock)
    );

    clock_gate r11_gate (
        .clk         (clk),
        .enable      ((advance & (write.r11 | write.r11_saturate)) | reset),
        .test_enable (test_enable),
        .gated_clk   (r11_clock)
    );

    clock_gate phase_gate (
        .clk         (clk),
        .enable      ((advance & (write.phase_advanced | write.phase_final)) | reset),
        .test_enable (test_enable),
        .gated_clk   (phase_clock)
    );

    clock_gate slope_gate (
        .clk         (clk),
        .enable      ((advance & write.slope) | reset),
        .test_enable (test_enable),
        .gated_clk   (slope_clock)
    );

    clock_gate rotation_gate (
        .clk         (clk),
        .enable      ((advance & write.rotation) | reset),
        .test_enable (test_enable),
        .gated_clk   (rotation_clock)
    );

    // =========================================================================
    // Sequencer
    // =========================================================================

    always_ff @(posedge sequencer_clock) begin
        if (reset) begin
            busy <= 1'b0;
            predict_pending <= 1'b0;
            spacing_error <= 1'b0;
        end else begin
            spacing_error <= write.spacing & (spacing_low | spacing_high);

            if (start_update | start_predict) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end

            if (start_update) begin
                predict_pending <= predict_start;
            end else if (start_predict) begin
                predict_pending <= 1'b0;
            end
        end
    end

    // Loop state, with the A operand selects decoded a cycle ahead
    logic    next_upper_half;
    logic    next_first_iteration;
    a_mode_t next_a_mode;

    always_comb begin
        if (enter_op) begin
            next_upper_half = 1'b0;
            next_first_iteration = 1'b1;
            next_a_mode = entry_op.a_first;
        end else begin
            next_upper_half = !iteration_end;
            next_first_iteration = first_iteration & !iteration_end;
            if (next_first_iteration) begin
                next_a_mode = op.a_first;
            end else begin
                next_a_mode = A_DOUBLE;
            end
        end
    end

    // No reset, because every op entry sets the loop state
    always_ff @(posedge sequencer_clock) begin
        carry <= carry_out;
        shifted_bit <= accumulator_low[34];
        upper_half <= next_upper_half;
        first_iteration <= next_first_iteration;
        a_hold_low <= (next_a_mode == A_HOLD) & !next_upper_half;
        a_hold_high <= (next_a_mode == A_HOLD) & next_upper_half;
        a_double_low <= (next_a_mode == A_DOUBLE) & !next_upper_half;
        a_double_high <= (next_a_mode == A_DOUBLE) & next_upper_half;
        b_fetched <= next_upper_half ? b_value[69:35] : b_value[34:0];

        if (enter_op) begin
            bit_index <= entry_count - 6'd1;
        end else if (busy & iteration_end) begin
            bit_index <= bit_index - 6'd1;
        end

        if (divide_active & first_iteration & upper_half) begin
            gain_overflow <= quotient_bit;
        end

        if (write.det_sign) begin
            det_positive <= !accumulator[69] & (accumulator != 70'd0);
        end
    end

    always_ff @(posedge program_clock) begin
        pc <= entry_pc;
        op <= entry_op;
    end

    // =========================================================================
    // Working registers
    // =========================================================================

    // Working registers are written before they are read in every program,
    // so none of them has a reset
    always_ff @(posedge capture_clock) begin
        pending_symbol <= predict_symbol;
    end

    // Holds t from the start until t - t1 replaces it
    always_ff @(posedge time_step_clock) begin
        if (!busy) begin
            time_step <= update_time;
        end else begin
            time_step <= difference;
        end
    end

    always_ff @(posedge accumulator_low_clock) begin
        accumulator_low <= sum;
    end

    always_ff @(posedge accumulator_high_clock) begin
        accumulator_high <= sum;
    end

    always_ff @(posedge operand_clock) begin
        if (shift_active) begin
            operand <= {operand[69], operand[69:1]};
        end else begin
            operand <= accumulator;
        end
    end

    // Multipliers are loaded MSB first at bit 42
    always_ff @(posedge multiplier_clock) begin
        if (write.multiplier_time) begin
            multiplier <= {time_step_clamped, 33'd0};
        end else if (write.multiplier_r01) begin
            multiplier <= {r01, 8'd0};
        end else if (write.multiplier_r00) begin
            multiplier <= {r00, 26'd0};
        end else if (write.multiplier_tau) begin
            multiplier <= {difference, 27'd0};
        end else begin
            multiplier <= {multiplier[41:0], divide_active & quotient_in};
        end
    end

    // Holds y * 2**14 until e replaces it, so that B_ERROR gives y * 2**16
    always_ff @(posedge error_clock) begin
        if (start_update) begin
            error <= {2'b00, update_phase, 14'd0};
        end else begin
            error <= accumulator_low[31:0];
        end
    end

    // =========================================================================
    // RLS state
    // =========================================================================

    always_ff @(posedge last_time_clock) begin
        if (reset) begin
            last_time <= '0;
            count <= '0;
        end else begin
            last_time <= time_step;
            count <= count + {1'b0, (count != 2'd2)};
        end
    end

    always_ff @(posedge r00_clock) begin
        if (reset) begin
            r00 <= '0;
        end else begin
            r00 <= accumulator_low[16:0];
        end
    end

    always_ff @(posedge r01_clock) begin
        if (reset) begin
            r01 <= '0;
        end else begin
            r01 <= accumulator_low;
        end
    end

    always_ff @(posedge r11_clock) begin
        if (reset) begin
            r11 <= '0;
        end else if (write.r11_saturate) begin
            r11 <= r11_saturated;
        end else begin
            r11 <= accumulator[48:0];
        end
    end

    always_ff @(posedge phase_clock) begin
        if (reset) begin
            phase <= '0;
        end else if (write.phase_final) begin
            phase <= accumulator[49:18];
        end else begin
            phase <= accumulator_low[31:0];
        end
    end

    always_ff @(posedge slope_clock) begin
        if (reset) begin
            slope <= '0;
        end else begin
            slope <= slope_saturated;
        end
    end

    always_ff @(posedge rotation_clock) begin
        if (reset) begin
            rotation <= '0;
        end else begin
            rotation <= accumulator_low[31:16];
        end
    end

    assign update_count = count;

endmodule
