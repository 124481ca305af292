// =============================================================================
// wload.sv
// Weight-load beat decoding and SRAM write buffer
// =============================================================================

module wload #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_enable,

    // Load port (bit 59 is unused in every beat type)
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]          wld_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                 wld_valid,
    output logic                 wld_ready,

    // Epoch control
    input  logic                 epoch_pending,
    input  logic                 epoch_activate,
    input  logic [1:0]           free_slot,
    output logic                 commit_valid,
    output logic [15:0]          commit_time,
    output logic [15:0]          commit_symbol,
    output logic [LANES*16-1:0]  commit_phase,

    // SRAM write
    output logic                 write_valid,
    output logic [2:0]           write_sram,
    output logic [7:0]           write_address,
    output logic [63:0]          write_data,
    input  logic                 write_grant,

    // Error injection and status
    input  logic [5:0]           inject_bit_a,
    input  logic                 inject_enable_a,
    input  logic [5:0]           inject_bit_b,
    input  logic                 inject_enable_b,
    output logic                 inject_done,
    output logic                 bad_beat
);

    localparam int WORDS = (LANES + 1) / 2;
    localparam int SUBBANDS = 35;
    localparam int SLOT_WORDS = SUBBANDS * WORDS;

    localparam logic [3:0] TYPE_WEIGHT = 4'd1;
    localparam logic [3:0] TYPE_PHASE = 4'd2;
    localparam logic [3:0] TYPE_COMMIT = 4'd3;

    // =========================================================================
    // Beat decoding
    // =========================================================================

    logic       transfer;
    logic [3:0] beat_type;
    logic [2:0] beat_antenna;
    logic [5:0] beat_subband;
    logic [1:0] beat_word;
    logic       weight_beat;
    logic       phase_beat;
    logic       commit_beat;

    assign transfer = wld_valid & wld_ready;
    assign beat_type = wld_data[63:60];
    assign beat_antenna = wld_data[58:56];
    assign beat_subband = wld_data[55:50];
    assign beat_word = wld_data[49:48];

    assign weight_beat = (beat_type == TYPE_WEIGHT) & (beat_subband < 6'(SUBBANDS)) & (beat_word < 2'(WORDS));
    assign phase_beat = (beat_type == TYPE_PHASE) & (beat_word < 2'(WORDS));
    assign commit_beat = beat_type == TYPE_COMMIT;

    always_ff @(posedge clk) begin
        if (reset) begin
            bad_beat <= 1'b0;
        end else begin
            bad_beat <= transfer & ~(weight_beat | phase_beat | commit_beat);
        end
    end

    // =========================================================================
    // Phase staging
    // =========================================================================

    for (genvar layer = 0; layer < LANES; layer++) begin : g_phase
        logic        phase_clk;
        logic [15:0] phase;

        clock_gate u_phase_gate (
            .clk         (clk),
            .enable      ((transfer & phase_beat & (beat_word == 2'(layer / 2))) | reset),
            .test_enable (test_enable),
            .gated_clk   (phase_clk)
        );

        always_ff @(posedge phase_clk) begin
            if (reset) begin
                phase <= 16'd0;
            end else begin
                phase <= wld_data[(layer % 2) * 16 +: 16];
            end
        end

        assign commit_phase[layer * 16 +: 16] = phase;
    end

    // =========================================================================
    // Commit capture
    // =========================================================================

    logic commit_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= transfer & commit_beat;
        end
    end

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (transfer & commit_beat),
        .test_enable (test_enable),
        .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        commit_time <= wld_data[47:32];
        commit_symbol <= wld_data[15:0];
    end

    // =========================================================================
    // Write buffer
    // =========================================================================

    // Entries hold the beat fields as received. Address and check bits are
    // formed on the way out, so that the port register stage stays short.
    logic [1:0]  entry_slot [2];
    logic [2:0]  entry_antenna [2];
    logic [5:0]  entry_subband [2];
    logic [1:0]  entry_word [2];
    logic [47:0] entry_weights [2];
    logic [1:0]  buffer_count;
    logic        buffer_head;
    logic        buffer_tail;
    logic        buffer_push;
    logic        buffer_pop;
    logic [1:0]  buffer_count_next;
    logic [47:0] masked_weights;

    assign buffer_push = transfer & weight_beat;
    assign buffer_pop = (buffer_count != 2'd0) & (~write_valid | write_grant);
    assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

    // Layer 2p + 1 does not exist in the last word when LANES is odd
    always_comb begin
        masked_weights = wld_data[47:0];
        if ((LANES % 2 == 1) && (beat_word == 2'(WORDS - 1))) begin
            masked_weights[47:24] = 24'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_count <= 2'd0;
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            if (buffer_push) begin
                buffer_tail <= ~buffer_tail;
            end
            if (buffer_pop) begin
                buffer_head <= ~buffer_head;
            end
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic        entry_clk;
        logic [1:0]  slot;
        logic [2:0]  antenna;
        logic [5:0]  subband;
        logic [1:0]  word;
        logic [47:0] weights;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (buffer_push & (buffer_tail == 1'(entry))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            slot <= free_slot;
            antenna <= beat_antenna;
            subband <= beat_subband;
            word <= beat_word;
            weights <= masked_weights;
        end

        assign entry_slot[entry] = slot;
        assign entry_antenna[entry] = antenna;
        assign entry_subband[entry] = subband;
        assign entry_word[entry] = word;
        assign entry_weights[entry] = weights;
    end

    // =========================================================================
    // Encode and inject
    // =========================================================================

    logic [47:0] head_weights;
    logic [6:0]  head_check;
    logic [7:0]  head_address;
    logic [63:0] inject_mask;

    assign head_weights = entry_weights[buffer_head];
    assign head_address = 8'(entry_slot[buffer_head] * SLOT_WORDS) + 8'(entry_subband[buffer_head] * WORDS) + 8'(entry_word[buffer_head]);

    ecc_enc u_ecc_enc (
        .data  (head_weights),
        .check (head_check)
    );

    // Two enables on one bit invert it once
    assign inject_mask = ({63'd0, inject_enable_a} << inject_bit_a) | ({63'd0, inject_enable_b} << inject_bit_b);

    assign inject_done = buffer_pop;

    // =========================================================================
    // Write register
    // =========================================================================

    logic write_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= (buffer_count != 2'd0) | (write_valid & ~write_grant);
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (buffer_pop),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_sram <= entry_antenna[buffer_head];
        write_address <= head_address;
        write_data <= {9'd0, head_check, head_weights} ^ inject_mask;
    end

    // =========================================================================
    // Ready
    // =========================================================================

    // Held low from the commit until the epoch is current. commit_valid covers
    // the cycle before epoch_pending rises, and epoch_activate is the edge
    // that takes the strobe at which the pending epoch becomes current. The
    // register has a synchronous reset, so it is a scan flop; the synchronized
    // reset, which rises at the assertion of rst_n, also forces the port to 0
    // until the register has taken its reset.
    logic ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~(transfer & commit_beat) & ~commit_valid & (~epoch_pending | epoch_activate)
                       & (buffer_count_next != 2'd2);
        end
    end

    assign wld_ready = ready_q & ~reset;

endmodule
