// =============================================================================
// seq_ctrl.sv
// Advance enable, sample framing and symbol counter
// =============================================================================

module seq_ctrl #(
    parameter int ADVANCE_COPIES = 10
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      test_enable,

    // Ports
    input  logic                      seq_adv_en,
    input  logic                      seq_sym,
    input  logic [31:0]               smp_data,
    input  logic                      smp_valid,
    input  logic                      smp_sym,
    input  logic                      smp_sc,

    // Advance copies, one per unit
    output logic [ADVANCE_COPIES-1:0] advance,

    // Sample to the lanes
    output logic [31:0]               sample_data,
    output logic                      sample_valid,
    output logic [2:0]                sample_antenna,
    output logic                      sample_last,

    // Stage-0 decodes and symbol time
    output logic                      bank_swap,
    output logic                      symbol_strobe,
    output logic                      symbol_empty,
    output logic [15:0]               symbol_number,
    output logic                      framing_error
);

    localparam int SUBBANDS = 35;
    localparam int SUBBAND_WIDTH = 96;
    localparam int LAST_SUBBAND_WIDTH = 12;

    // =========================================================================
    // Advance enable port registers
    // =========================================================================

    // Every copy samples the port itself. keep stops synthesis from merging
    // them, because each one drives its own region of the floor.
    (* keep *) logic local_advance;

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            local_advance <= 1'b0;
        end else begin
            local_advance <= seq_adv_en;
        end
    end

    for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : g_advance
        (* keep *) logic advance_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                advance_copy <= 1'b0;
            end else begin
                advance_copy <= seq_adv_en;
            end
        end

        assign advance[copy] = advance_copy;
    end

    // =========================================================================
    // Sample and strobe port registers (stage 0)
    // =========================================================================

    logic stage_clk;
    logic sample_valid_q;
    logic sample_symbol_q;
    logic sample_subcarrier_q;
    logic strobe_q;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (local_advance | reset),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (reset) begin
            sample_data <= 32'd0;
            sample_valid_q <= 1'b0;
            sample_symbol_q <= 1'b0;
            sample_subcarrier_q <= 1'b0;
            strobe_q <= 1'b0;
        end else begin
            sample_data <= smp_data;
            sample_valid_q <= smp_valid;
            sample_symbol_q <= smp_sym;
            sample_subcarrier_q <= smp_sc;
            strobe_q <= seq_sym;
        end
    end

    // =========================================================================
    // Symbol number
    // =========================================================================

    // Counts at the edge that takes seq_sym, so that the number after the
    // strobe is already visible while symbol_strobe is decoded at stage 0.
    logic symbol_clk;

    clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      ((local_advance & seq_sym) | reset),
        .test_enable (test_enable),
        .gated_clk   (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
        if (reset) begin
            symbol_number <= 16'd0;
        end else begin
            symbol_number <= symbol_number + 16'd1;
        end
    end

    // =========================================================================
    // Framing (stage-0 decode)
    // =========================================================================

    logic       started;
    logic       in_symbol;
    logic       locked;
    logic [2:0] next_antenna;
    logic [6:0] position;
    logic [5:0] subband;
    logic       swapped;

    logic       symbol_start;
    logic       subcarrier_start;
    logic       sample_take;
    logic [2:0] antenna;
    logic       subcarrier_end;
    logic       subband_end;
    logic       symbol_end;
    logic       empty_start;
    logic       strobe_without_symbol;
    logic       symbol_without_strobe;
    logic       symbol_unmarked;
    logic       subcarrier_misplaced;
    logic       subcarrier_missing;
    logic       symbol_short;
    logic       sample_outside;

    assign symbol_start = sample_valid_q & sample_symbol_q;
    assign subcarrier_start = sample_subcarrier_q | sample_symbol_q;
    assign empty_start = strobe_q & ~sample_valid_q;

    // A sample outside a symbol, or one that follows a broken subcarrier
    // without a new smp_sc, is dropped.
    assign sample_take = symbol_start | (sample_valid_q & in_symbol & (subcarrier_start | (locked & (next_antenna != 3'd0))));
    assign antenna = subcarrier_start ? 3'd0 : next_antenna;

    assign subcarrier_end = sample_take & (antenna == 3'd7);
    assign subband_end = (subband == 6'(SUBBANDS - 1)) ? (position == 7'(LAST_SUBBAND_WIDTH - 1)) : (position == 7'(SUBBAND_WIDTH - 1));
    assign symbol_end = subcarrier_end & subband_end & (subband == 6'(SUBBANDS - 1));

    assign bank_swap = symbol_start | (sample_take & (antenna == 3'd0) & ~swapped);
    assign symbol_strobe = strobe_q;
    assign symbol_empty = empty_start;

    // Framing errors
    assign strobe_without_symbol = strobe_q & sample_valid_q & ~sample_symbol_q;
    assign symbol_without_strobe = symbol_start & ~strobe_q;
    assign symbol_unmarked = symbol_start & ~sample_subcarrier_q;
    assign subcarrier_misplaced = sample_valid_q & in_symbol & subcarrier_start & locked & (next_antenna != 3'd0);
    assign subcarrier_missing = sample_valid_q & in_symbol & ~subcarrier_start & (~locked | (next_antenna == 3'd0));
    assign symbol_short = (symbol_start | empty_start) & in_symbol;
    assign sample_outside = sample_valid_q & started & ~in_symbol & ~sample_symbol_q;

    assign framing_error = local_advance & (strobe_without_symbol | symbol_without_strobe | symbol_unmarked | subcarrier_misplaced | subcarrier_missing | symbol_short | sample_outside);

    // =========================================================================
    // Counters and stage-1 control
    // =========================================================================

    always_ff @(posedge stage_clk) begin
        if (reset) begin
            started <= 1'b0;
            in_symbol <= 1'b0;
            locked <= 1'b0;
            next_antenna <= 3'd0;
            position <= 7'd0;
            subband <= 6'd0;
            swapped <= 1'b0;
            sample_valid <= 1'b0;
            sample_antenna <= 3'd0;
            sample_last <= 1'b0;
        end else begin
            sample_valid <= sample_take;
            sample_antenna <= antenna;
            sample_last <= subcarrier_end;

            if (symbol_start) begin
                started <= 1'b1;
            end

            if (symbol_end | empty_start) begin
                in_symbol <= 1'b0;
            end else if (symbol_start) begin
                in_symbol <= 1'b1;
            end

            if (sample_take) begin
                locked <= 1'b1;
                next_antenna <= antenna + 3'd1;
            end else if (sample_valid_q & in_symbol) begin
                locked <= 1'b0;
            end

            if (symbol_start) begin
                position <= 7'd0;
                subband <= 6'd0;
            end else if (subcarrier_end & subband_end) begin
                position <= 7'd0;
                subband <= subband + 6'd1;
            end else if (subcarrier_end) begin
                position <= position + 7'd1;
            end

            if (subcarrier_end & subband_end) begin
                swapped <= 1'b0;
            end else if (bank_swap) begin
                swapped <= 1'b1;
            end
        end
    end

endmodule
