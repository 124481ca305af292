// =============================================================================
// wprep.sv
// Weight preparation into the shadow bank
// =============================================================================

module wprep #(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        advance,
    input  logic                        test_enable,

    // Symbol time
    input  logic                        bank_swap,
    input  logic                        symbol_strobe,
    input  logic                        symbol_empty,

    // Parameter sets
    input  logic                        current_set,
    input  logic                        next_ready,
    input  logic [3:0]                  set_epochs,
    input  logic [3:0]                  set_newest,
    input  logic [3:0]                  set_older,
    input  logic [27:0]                 set_factor,
    input  logic [LANES*32-1:0]         set_rotation,

    // Weight store
    output logic                        read_valid,
    output logic [2:0]                  read_sram,
    output logic [7:0]                  read_address,
    // The take follows the fixed read latency, so word_valid is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                        word_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [47:0]                 word_data,
    output logic                        word_take,

    // Shadow bank
    output logic                        shadow_write,
    output logic [2:0]                  shadow_antenna,
    output logic [$clog2(LANES)-1:0]    shadow_layer,
    output logic [23:0]                 shadow_weight,
    output logic                        bank_late
);

    localparam int WORDS = (LANES + 1) / 2;
    localparam int SLOT_WORDS = 35 * WORDS;
    localparam int LAYER_BITS = $clog2(LANES);
    localparam int STEPS = 8 * 2 * WORDS;
    localparam int STEP_BITS = $clog2(STEPS);
    localparam int LAST_SUBBAND = 34;

    // Item tags by stage: 0 issue, 1 to 3 read in flight, 4 word taken,
    // 6 difference, 7 partial products, 8 sum, 9 saturated weight
    localparam int TAGS = 10;

    // =========================================================================
    // Bank requests
    // =========================================================================

    // A swap asks for the next subband. A strobe without samples asks for
    // bank (m + 1, 0), which must wait for the set of symbol m + 1.
    logic                  control_clk;
    logic [5:0]            subband;
    logic                  request;
    logic                  request_next;
    logic                  complete;
    logic                  running;
    logic                  job_set;
    logic [1:0]            job_epochs;
    logic [13:0]           job_factor;
    logic [7:0]            newest_base;
    logic [7:0]            older_base;
    logic [STEP_BITS-1:0]  step;
    logic [STEP_BITS-1:0]  write_index;

    logic                  empty_strobe;
    logic                  start;
    logic                  start_set;
    logic [1:0]            start_newest;
    logic [1:0]            start_older;
    logic [7:0]            subband_base;
    logic                  cordic_valid;
    logic                  last_write;

    assign empty_strobe = symbol_strobe & symbol_empty;
    assign start = request & (~request_next | next_ready) & ~bank_swap & ~empty_strobe;
    assign start_set = request_next ? ~current_set : current_set;
    assign start_newest = set_newest[start_set*2 +: 2];
    assign start_older = set_older[start_set*2 +: 2];
    assign subband_base = 8'(subband) * 8'(WORDS);
    assign last_write = cordic_valid & (write_index == STEP_BITS'(STEPS - 1));

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    // After reset the shadow bank counts as a complete bank (1, 0)
    always_ff @(posedge control_clk) begin
        if (reset) begin
            subband <= 6'd0;
            request <= 1'b0;
            request_next <= 1'b0;
            complete <= 1'b1;
            running <= 1'b0;
            job_set <= 1'b0;
            job_epochs <= 2'd0;
            job_factor <= 14'd0;
            newest_base <= 8'd0;
            older_base <= 8'd0;
            step <= '0;
            write_index <= '0;
        end else begin
            if (bank_swap) begin
                request <= 1'b1;
                request_next <= ~symbol_strobe & (subband == 6'(LAST_SUBBAND));
                complete <= 1'b0;
                if (symbol_strobe) begin
                    subband <= 6'd1;
                end else if (subband == 6'(LAST_SUBBAND)) begin
                    subband <= 6'd0;
                end else begin
                    subband <= subband + 6'd1;
                end
            end else if (empty_strobe) begin
                request <= 1'b1;
                request_next <= 1'b1;
                complete <= 1'b0;
                subband <= 6'd0;
            end else if (start) begin
                request <= 1'b0;
            end else if (last_write & ~request) begin
                complete <= 1'b1;
            end

            if (start) begin
                running <= 1'b1;
                job_set <= start_set;
                job_epochs <= set_epochs[start_set*2 +: 2];
                job_factor <= set_factor[start_set*14 +: 14];
                newest_base <= 8'(start_newest) * 8'(SLOT_WORDS) + subband_base;
                older_base <= 8'(start_older) * 8'(SLOT_WORDS) + subband_base;
                step <= '0;
            end else if (running) begin
                running <= step != STEP_BITS'(STEPS - 1);
                step <= step + 1'b1;
            end

            if (start) begin
                write_index <= '0;
            end else if (cordic_valid) begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    // =========================================================================
    // Item tags
    // =========================================================================

    // A new bank drops the items of the one before. Their reads still
    // complete, so the read flags are not cleared and every word is taken.
    logic                   tag_valid [TAGS];
    logic                   tag_read [4];
    logic [LAYER_BITS-1:0]  tag_layer [TAGS];

    logic [LAYER_BITS-1:0]  step_layer;
    logic                   step_half;
    logic [2:0]             step_antenna;
    logic [7:0]             step_word;
    logic                   step_read;

    assign step_layer = step[LAYER_BITS-1:0];
    assign step_half = step[0];
    assign step_antenna = step[STEP_BITS-1 -: 3];
    assign step_word = 8'(step_layer >> 1);
    assign step_read = step_half ? (job_epochs == 2'd2) : (job_epochs != 2'd0);

    always_ff @(posedge control_clk) begin
        if (reset) begin
            for (int tag = 0; tag < TAGS; tag++) begin
                tag_valid[tag] <= 1'b0;
                tag_layer[tag] <= '0;
            end
            for (int tag = 0; tag < 4; tag++) begin
                tag_read[tag] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= running & ~start;
            tag_layer[0] <= step_layer;
            tag_read[0] <= running & step_read;
            for (int tag = 1; tag < TAGS; tag++) begin
                tag_valid[tag] <= tag_valid[tag-1] & ~start;
                tag_layer[tag] <= tag_layer[tag-1];
            end
            for (int tag = 1; tag < 4; tag++) begin
                tag_read[tag] <= tag_read[tag-1];
            end
        end
    end

    // =========================================================================
    // Read issue
    // =========================================================================

    logic issue_clk;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (advance & running),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        read_sram <= step_antenna;
        read_address <= (step_half ? older_base : newest_base) + step_word;
    end

    assign read_valid = tag_read[0];
    assign word_take = tag_read[3];

    // =========================================================================
    // Word capture
    // =========================================================================

    // word_data can come straight from the ECC decoder, so it is registered
    // before any arithmetic. The newest word waits one edge for the older.
    logic        hold_clk;
    logic        pair_clk;
    logic [47:0] hold_word;
    logic [47:0] newest_word;
    logic [47:0] older_word;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[3] & ~tag_layer[3][0]),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[3] & tag_layer[3][0]),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_word <= word_data;
    end

    always_ff @(posedge pair_clk) begin
        newest_word <= hold_word;
        older_word <= word_data;
    end

    // =========================================================================
    // Extrapolation
    // =========================================================================

    // With one epoch the older word is not read and the difference is forced
    // to zero. With none, the newest weight is forced to zero as well.
    logic               difference_clk;
    logic               product_clk;
    logic               sum_clk;
    logic               saturate_clk;
    logic [23:0]        newest_half;
    logic [23:0]        older_half;
    logic [11:0]        base_real;
    logic [11:0]        base_imag;
    logic [12:0]        delta_real;
    logic [12:0]        delta_imag;

    assign newest_half = tag_layer[5][0] ? newest_word[47:24] : newest_word[23:0];
    assign older_half = tag_layer[5][0] ? older_word[47:24] : older_word[23:0];

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[5]),
        .test_enable (test_enable),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        base_real <= (job_epochs == 2'd0) ? 12'd0 : newest_half[23:12];
        base_imag <= (job_epochs == 2'd0) ? 12'd0 : newest_half[11:0];
        delta_real <= (job_epochs == 2'd2) ? {newest_half[23], newest_half[23:12]} - {older_half[23], older_half[23:12]} : 13'd0;
        delta_imag <= (job_epochs == 2'd2) ? {newest_half[11], newest_half[11:0]} - {older_half[11], older_half[11:0]} : 13'd0;
    end

    // Product in two halves of f, added in the next stage
    logic [11:0]        product_base_real;
    logic [11:0]        product_base_imag;
    logic signed [19:0] high_real;
    logic signed [19:0] high_imag;
    logic signed [19:0] low_real;
    logic signed [19:0] low_imag;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[6]),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    // One copy of f per multiplier, loaded with the difference, so that no
    // buffer tree for the factor's fanout lies in the product stage
    (* keep *) logic [6:0] factor_high_real;
    (* keep *) logic [6:0] factor_high_imag;
    (* keep *) logic [6:0] factor_low_real;
    (* keep *) logic [6:0] factor_low_imag;

    (* keep *)
    always_ff @(posedge difference_clk) begin
        factor_high_real <= job_factor[13:7];
        factor_high_imag <= job_factor[13:7];
        factor_low_real <= job_factor[6:0];
        factor_low_imag <= job_factor[6:0];
    end

    always_ff @(posedge product_clk) begin
        product_base_real <= base_real;
        product_base_imag <= base_imag;
        high_real <= $signed({1'b0, factor_high_real}) * $signed(delta_real);
        high_imag <= $signed({1'b0, factor_high_imag}) * $signed(delta_imag);
        low_real <= $signed({1'b0, factor_low_real}) * $signed(delta_real);
        low_imag <= $signed({1'b0, factor_low_imag}) * $signed(delta_imag);
    end

    logic signed [27:0] scaled_real;
    logic signed [27:0] scaled_imag;
    logic signed [15:0] sum_real;
    logic signed [15:0] sum_imag;

    assign scaled_real = (28'(high_real) <<< 7) + 28'(low_real) + (28'($signed(product_base_real)) <<< 12);
    assign scaled_imag = (28'(high_imag) <<< 7) + 28'(low_imag) + (28'($signed(product_base_imag)) <<< 12);

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[7]),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_real <= 16'(scaled_real >>> 12);
        sum_imag <= 16'(scaled_imag >>> 12);
    end

    logic [13:0] weight_real;
    logic [13:0] weight_imag;

    clock_gate u_saturate_gate (
        .clk         (clk),
        .enable      (advance & tag_valid[8]),
        .test_enable (test_enable),
        .gated_clk   (saturate_clk)
    );

    always_ff @(posedge saturate_clk) begin
        if (sum_real > 16'sd8191) begin
            weight_real <= 14'h1FFF;
        end else if (sum_real < -16'sd8192) begin
            weight_real <= 14'h2000;
        end else begin
            weight_real <= sum_real[13:0];
        end

        if (sum_imag > 16'sd8191) begin
            weight_imag <= 14'h1FFF;
        end else if (sum_imag < -16'sd8192) begin
            weight_imag <= 14'h2000;
        end else begin
            weight_imag <= sum_imag[13:0];
        end
    end

    // =========================================================================
    // Rotation
    // =========================================================================

    logic [LAYER_BITS-1:0] angle_layer;
    logic [15:0]           angle;

    assign angle_layer = (int'(tag_layer[9]) < LANES) ? tag_layer[9] : '0;
    assign angle = set_rotation[(job_set*LANES + int'(angle_layer))*16 +: 16];

    cordic u_cordic (
        .clk         (clk),
        .reset       (reset),
        .advance     (advance),
        .test_enable (test_enable),
        .flush       (start),
        .in_valid    (tag_valid[9]),
        .in_real     (weight_real),
        .in_imag     (weight_imag),
        .in_angle    (angle),
        .out_valid   (cordic_valid),
        .out_weight  (shadow_weight)
    );

    // =========================================================================
    // Shadow write
    // =========================================================================

    assign shadow_write = cordic_valid & (32'(write_index[LAYER_BITS-1:0]) < LANES);
    assign shadow_antenna = write_index[STEP_BITS-1 -: 3];
    assign shadow_layer = write_index[LAYER_BITS-1:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_late <= 1'b0;
        end else begin
            bank_late <= advance & bank_swap & ~complete;
        end
    end

endmodule
