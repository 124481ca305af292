// =============================================================================
// epoch_ctrl.sv
// Epoch slots, predictor scheduling and parameter sets
// =============================================================================

module epoch_ctrl #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 advance,
    input  logic                 test_enable,

    // Control register
    input  logic [2:0]           forget_shift,

    // Symbol time: seq_sym is the strobe at the port, taken at an enabled
    // edge, and symbol_strobe its stage-0 register, which the sequence after
    // the strobe acts on at the following enabled edge
    input  logic                 seq_sym,
    input  logic                 symbol_strobe,
    input  logic [15:0]          symbol_number,

    // Commit from the loader
    input  logic                 commit_valid,
    input  logic [15:0]          commit_time,
    input  logic [15:0]          commit_symbol,
    input  logic [LANES*16-1:0]  commit_phase,
    output logic                 epoch_pending,
    output logic                 epoch_activate,
    output logic [1:0]           free_slot,

    // Register fields
    output logic [1:0]           epoch_count,
    output logic [1:0]           newest_slot,
    output logic [1:0]           older_slot,
    output logic [13:0]          current_factor,
    output logic [LANES*16-1:0]  current_rotation,
    output logic                 late_commit,
    output logic                 spacing_error,

    // Parameter sets to weight preparation
    output logic                 current_set,
    output logic                 next_ready,
    output logic [3:0]           set_epochs,
    output logic [3:0]           set_newest,
    output logic [3:0]           set_older,
    output logic [27:0]          set_factor,
    output logic [LANES*32-1:0]  set_rotation
);

    localparam logic [2:0] IDLE         = 3'd0;
    localparam logic [2:0] DECIDE       = 3'd1;
    localparam logic [2:0] UPDATE       = 3'd2;
    localparam logic [2:0] UPDATE_WAIT  = 3'd3;
    localparam logic [2:0] PREDICT      = 3'd4;
    localparam logic [2:0] PREDICT_WAIT = 3'd5;
    localparam logic [2:0] DIVIDE_SETUP = 3'd6;
    localparam logic [2:0] DIVIDE       = 3'd7;

    localparam logic [4:0] DIVIDE_STEPS = 5'd28;

    logic [2:0]  state;
    logic        scheduled;
    logic        eligible;
    logic        strobe;
    logic        activate;

    // strobe is the enabled edge after the edge that took the strobe, where
    // the sequence for the next symbol starts. activate is the edge that
    // takes the strobe itself, at which a scheduled epoch becomes current, so
    // that EPOCH, the free slot and wld_ready change with SYMBOL. A strobe at
    // the next enabled edge (symbol_strobe still set) is not a second one.
    assign strobe = advance & symbol_strobe;
    assign activate = advance & seq_sym & ~symbol_strobe & scheduled;
    assign epoch_activate = activate;

    // =========================================================================
    // Pending epoch
    // =========================================================================

    // These follow the loader, which is not frozen. The commit data itself
    // stays in the loader, which cannot take another commit while pending.
    logic        pending_late;
    logic        pending_fresh;
    logic        activation_ahead;

    // On time while the symbol number is below N - 1, as plain integers
    assign activation_ahead = ({1'b0, symbol_number} + 17'd1) < {1'b0, commit_symbol};

    // A commit seen while symbol_strobe is still decoded already sees the
    // number after that strobe, so it waits for the following one.
    always_ff @(posedge clk) begin
        if (reset) begin
            epoch_pending <= 1'b0;
            pending_late <= 1'b0;
            pending_fresh <= 1'b0;
            late_commit <= 1'b0;
        end else begin
            late_commit <= commit_valid & ~activation_ahead;
            if (commit_valid) begin
                epoch_pending <= 1'b1;
                pending_late <= ~activation_ahead;
                pending_fresh <= symbol_strobe & ~advance;
            end else begin
                if (activate) begin
                    epoch_pending <= 1'b0;
                end
                if (strobe) begin
                    pending_fresh <= 1'b0;
                end
            end
        end
    end

    // =========================================================================
    // Slots and time stamps
    // =========================================================================

    logic        epoch_clk;
    logic [15:0] newest_time;
    logic [15:0] older_time;

    clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (activate | reset),
        .test_enable (test_enable),
        .gated_clk   (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
        if (reset) begin
            free_slot <= 2'd0;
            newest_slot <= 2'd1;
            older_slot <= 2'd2;
            epoch_count <= 2'd0;
            newest_time <= 16'd0;
            older_time <= 16'd0;
        end else begin
            free_slot <= older_slot;
            newest_slot <= free_slot;
            older_slot <= newest_slot;
            epoch_count <= (epoch_count == 2'd0) ? 2'd1 : 2'd2;
            newest_time <= commit_time;
            older_time <= newest_time;
        end
    end

    // =========================================================================
    // Predictors
    // =========================================================================

    logic                 update_start;
    logic                 predict_start;
    logic [15:0]          predict_symbol;
    logic [LANES-1:0]     predictor_busy;
    logic [LANES-1:0]     layer_spacing;
    logic [LANES*16-1:0]  rotation;
    logic                 predictors_idle;

    assign update_start = state == UPDATE;
    assign predict_start = state == PREDICT;
    assign predict_symbol = symbol_number + 16'd1;
    assign predictors_idle = predictor_busy == '0;
    assign spacing_error = |layer_spacing;

    for (genvar layer = 0; layer < LANES; layer++) begin : u_dpred
        /* verilator lint_off PINCONNECTEMPTY */
        dpred u_dpred (
            .clk            (clk),
            .reset          (reset),
            .advance        (advance),
            .test_enable    (test_enable),
            .forget_shift   (forget_shift),
            .update_start   (update_start),
            .update_time    (commit_time),
            .update_phase   (commit_phase[layer*16 +: 16]),
            .predict_start  (predict_start),
            .predict_symbol (predict_symbol),
            .busy           (predictor_busy[layer]),
            .rotation       (rotation[layer*16 +: 16]),
            .spacing_error  (layer_spacing[layer]),
            .update_count   ()
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // =========================================================================
    // Sequence after each strobe
    // =========================================================================

    logic        sequence_clk;
    logic        epoch_due;
    logic        divide_done;
    logic        write_set;

    assign epoch_due = eligible & (pending_late | ~activation_ahead);

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (sequence_clk)
    );

    // A strobe restarts the sequence. DECIDE waits for the predictors, so a
    // command still in flight from an early strobe ends first.
    always_ff @(posedge sequence_clk) begin
        if (reset) begin
            state <= IDLE;
            scheduled <= 1'b0;
            eligible <= 1'b0;
            current_set <= 1'b0;
            next_ready <= 1'b1;
        end else if (symbol_strobe) begin
            state <= DECIDE;
            eligible <= epoch_pending & ~scheduled & ~pending_fresh;
            current_set <= ~current_set;
            next_ready <= 1'b0;
            scheduled <= 1'b0;
        end else begin
            case (state)
                DECIDE: begin
                    if (predictors_idle) begin
                        state <= epoch_due ? UPDATE : PREDICT;
                        scheduled <= epoch_due;
                    end
                end
                UPDATE: begin
                    state <= UPDATE_WAIT;
                end
                UPDATE_WAIT: begin
                    if (predictors_idle) begin
                        state <= PREDICT;
                    end
                end
                PREDICT: begin
                    state <= PREDICT_WAIT;
                end
                PREDICT_WAIT: begin
                    if (predictors_idle) begin
                        state <= DIVIDE_SETUP;
                    end
                end
                DIVIDE_SETUP: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (divide_done) begin
                        state <= IDLE;
                        next_ready <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // =========================================================================
    // Next parameter set
    // =========================================================================

    logic [1:0]  next_epochs;
    logic [1:0]  next_newest;
    logic [1:0]  next_older;
    logic [15:0] next_time;
    logic [15:0] previous_time;

    assign next_epochs = scheduled ? ((epoch_count == 2'd0) ? 2'd1 : 2'd2) : epoch_count;
    assign next_newest = scheduled ? free_slot : newest_slot;
    assign next_older = scheduled ? newest_slot : older_slot;
    assign next_time = scheduled ? commit_time : newest_time;
    assign previous_time = scheduled ? newest_time : older_time;

    // =========================================================================
    // Extrapolation factor divider
    // =========================================================================

    // Restoring division of tau * 2**12 by dt, one quotient bit per enabled
    // edge. The 14 upper quotient bits only feed the saturation flag.
    logic        divider_clk;
    logic [15:0] dividend;
    logic [15:0] divisor;
    logic [15:0] remainder;
    logic [13:0] quotient;
    logic        overflow;
    logic [4:0]  divide_count;
    logic [15:0] interval;
    logic [16:0] shifted;
    logic [1:0]  borrow;
    logic [15:0] difference;
    logic        quotient_bit;
    logic [13:0] factor;

    assign interval = next_time - previous_time;
    assign shifted = {remainder, dividend[15]};
    assign {borrow, difference} = {1'b0, shifted} - {2'b00, divisor};
    assign quotient_bit = borrow == 2'b00;
    assign divide_done = divide_count == DIVIDE_STEPS;
    assign factor = (next_epochs != 2'd2) ? 14'd0 : (overflow ? 14'h3FFF : quotient);

    clock_gate u_divider_gate (
        .clk         (clk),
        .enable      ((advance & ((state == DIVIDE_SETUP) | (state == DIVIDE))) | reset),
        .test_enable (test_enable),
        .gated_clk   (divider_clk)
    );

    always_ff @(posedge divider_clk) begin
        if (reset) begin
            dividend <= 16'd0;
            divisor <= 16'd1;
            remainder <= 16'd0;
            quotient <= 14'd0;
            overflow <= 1'b0;
            divide_count <= 5'd0;
        end else if (state == DIVIDE_SETUP) begin
            dividend <= predict_symbol - next_time;
            divisor <= (interval == 16'd0) ? 16'd1 : interval;
            remainder <= 16'd0;
            quotient <= 14'd0;
            overflow <= 1'b0;
            divide_count <= 5'd0;
        end else if (!divide_done) begin
            dividend <= {dividend[14:0], 1'b0};
            remainder <= quotient_bit ? difference : shifted[15:0];
            quotient <= {quotient[12:0], quotient_bit};
            overflow <= overflow | quotient[13];
            divide_count <= divide_count + 5'd1;
        end
    end

    // =========================================================================
    // Parameter sets
    // =========================================================================

    // Two sets alternate at each strobe. current_set serves the symbol in
    // progress, and the other one is rewritten for the next symbol. It turns
    // at the enabled edge after the strobe, which is the timing of weight
    // preparation. The register fields EXTRAP and ROT_l show the set of the
    // symbol in SYMBOL, so they take the other set while symbol_strobe holds
    // a strobe that current_set has not yet followed.
    assign write_set = (state == DIVIDE) & divide_done;

    for (genvar set = 0; set < 2; set++) begin : g_set
        logic                 select_clk;
        logic                 rotation_clk;
        logic                 load;
        logic [1:0]           stored_epochs;
        logic [1:0]           stored_newest;
        logic [1:0]           stored_older;
        logic [13:0]          stored_factor;
        logic [LANES*16-1:0]  stored_rotation;

        assign load = (advance & write_set & (current_set != 1'(set))) | reset;

        clock_gate u_select_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (select_clk)
        );

        clock_gate u_rotation_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (rotation_clk)
        );

        always_ff @(posedge select_clk) begin
            if (reset) begin
                stored_epochs <= 2'd0;
                stored_newest <= 2'd0;
                stored_older <= 2'd0;
                stored_factor <= 14'd0;
            end else begin
                stored_epochs <= next_epochs;
                stored_newest <= next_newest;
                stored_older <= next_older;
                stored_factor <= factor;
            end
        end

        always_ff @(posedge rotation_clk) begin
            if (reset) begin
                stored_rotation <= '0;
            end else begin
                stored_rotation <= rotation;
            end
        end

        assign set_epochs[set*2 +: 2] = stored_epochs;
        assign set_newest[set*2 +: 2] = stored_newest;
        assign set_older[set*2 +: 2] = stored_older;
        assign set_factor[set*14 +: 14] = stored_factor;
        assign set_rotation[set*LANES*16 +: LANES*16] = stored_rotation;
    end

    logic field_set;

    assign field_set = current_set ^ symbol_strobe;
    assign current_factor = field_set ? set_factor[27:14] : set_factor[13:0];
    assign current_rotation = field_set ? set_rotation[LANES*32-1:LANES*16] : set_rotation[LANES*16-1:0];

endmodule
