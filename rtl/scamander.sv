// =============================================================================
// scamander.sv
// Uplink beamforming combiner, top level
// =============================================================================

module scamander #(
    parameter int LANES = 3
) (
    // Clocks, resets and scan
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    // Chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0] scan_out,

    // Antenna samples
    input  logic [31:0] smp_data,
    input  logic        smp_valid,
    input  logic        smp_sym,
    input  logic        smp_sc,

    // Sequencer
    input  logic        seq_adv_en,
    input  logic        seq_sym,

    // Weight load
    input  logic [63:0] wld_data,
    input  logic        wld_valid,
    output logic        wld_ready,

    // Cascade
    input  logic [63:0] csc_in_data,
    input  logic        csc_in_valid,
    output logic [63:0] csc_out_data,
    output logic        csc_out_valid,

    // Register ring
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_sof,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_sof
);

    // Advance copies
    localparam int ADVANCE_WSTORE = 0;
    localparam int ADVANCE_EPOCH = 1;
    localparam int ADVANCE_WPREP = 2;
    localparam int ADVANCE_WBANK = 3;
    localparam int ADVANCE_CASCADE = 4;
    localparam int ADVANCE_LANE = 5;
    localparam int ADVANCE_COPIES = ADVANCE_LANE + LANES;

    assign scan_out = '0;

    // =========================================================================
    // Resets
    // =========================================================================

    logic reset;
    logic ring_reset;

    reset_sync u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (reset)
    );

    reset_sync u_ring_reset (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset)
    );

    // =========================================================================
    // Sequencer control
    // =========================================================================

    logic [ADVANCE_COPIES-1:0] advance;
    logic [31:0]               sample_data;
    logic                      sample_valid;
    logic [2:0]                sample_antenna;
    logic                      sample_last;
    logic                      bank_swap;
    logic                      symbol_strobe;
    logic                      symbol_empty;
    logic [15:0]               symbol_number;
    logic                      framing_error;

    seq_ctrl #(
        .ADVANCE_COPIES (ADVANCE_COPIES)
    ) u_seq_ctrl (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (scan_en),
        .seq_adv_en     (seq_adv_en),
        .seq_sym        (seq_sym),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .smp_sym        (smp_sym),
        .smp_sc         (smp_sc),
        .advance        (advance),
        .sample_data    (sample_data),
        .sample_valid   (sample_valid),
        .sample_antenna (sample_antenna),
        .sample_last    (sample_last),
        .bank_swap      (bank_swap),
        .symbol_strobe  (symbol_strobe),
        .symbol_empty   (symbol_empty),
        .symbol_number  (symbol_number),
        .framing_error  (framing_error)
    );

    // =========================================================================
    // Weight load and store
    // =========================================================================

    logic                 epoch_pending;
    logic                 epoch_activate;
    logic [1:0]           free_slot;
    logic                 commit_valid;
    logic [15:0]          commit_time;
    logic [15:0]          commit_symbol;
    logic [LANES*16-1:0]  commit_phase;
    logic                 write_valid;
    logic [2:0]           write_sram;
    logic [7:0]           write_address;
    logic [63:0]          write_data;
    logic                 write_grant;
    logic [5:0]           inject_bit_a;
    logic                 inject_enable_a;
    logic [5:0]           inject_bit_b;
    logic                 inject_enable_b;
    logic                 inject_done;
    logic                 bad_beat;

    wload #(
        .LANES (LANES)
    ) u_wload (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (scan_en),
        .wld_data        (wld_data),
        .wld_valid       (wld_valid),
        .wld_ready       (wld_ready),
        .epoch_pending   (epoch_pending),
        .epoch_activate  (epoch_activate),
        .free_slot       (free_slot),
        .commit_valid    (commit_valid),
        .commit_time     (commit_time),
        .commit_symbol   (commit_symbol),
        .commit_phase    (commit_phase),
        .write_valid     (write_valid),
        .write_sram      (write_sram),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_grant     (write_grant),
        .inject_bit_a    (inject_bit_a),
        .inject_enable_a (inject_enable_a),
        .inject_bit_b    (inject_bit_b),
        .inject_enable_b (inject_enable_b),
        .inject_done     (inject_done),
        .bad_beat        (bad_beat)
    );

    logic        read_valid;
    logic [2:0]  read_sram;
    logic [7:0]  read_address;
    logic        word_valid;
    logic [47:0] word_data;
    logic        word_take;
    logic        corrected_clear;
    logic        uncorrectable_clear;
    logic        last_error_clear;
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [15:0] last_error;

    wstore u_wstore (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (scan_en),
        .advance             (advance[ADVANCE_WSTORE]),
        .read_valid          (read_valid),
        .read_sram           (read_sram),
        .read_address        (read_address),
        .word_valid          (word_valid),
        .word_data           (word_data),
        .word_take           (word_take),
        .write_valid         (write_valid),
        .write_sram          (write_sram),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_grant         (write_grant),
        .corrected_clear     (corrected_clear),
        .uncorrectable_clear (uncorrectable_clear),
        .last_error_clear    (last_error_clear),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .last_error          (last_error)
    );

    // =========================================================================
    // Epochs and predictors
    // =========================================================================

    logic [2:0]           forget_shift;
    logic [1:0]           epoch_count;
    logic [1:0]           newest_slot;
    logic [1:0]           older_slot;
    logic [13:0]          current_factor;
    logic [LANES*16-1:0]  current_rotation;
    logic                 late_commit;
    logic                 spacing_error;
    logic                 current_set;
    logic                 next_ready;
    logic [3:0]           set_epochs;
    logic [3:0]           set_newest;
    logic [3:0]           set_older;
    logic [27:0]          set_factor;
    logic [LANES*32-1:0]  set_rotation;

    epoch_ctrl #(
        .LANES (LANES)
    ) u_epoch_ctrl (
        .clk              (clk),
        .reset            (reset),
        .advance          (advance[ADVANCE_EPOCH]),
        .test_enable      (scan_en),
        .forget_shift     (forget_shift),
        .seq_sym          (seq_sym),
        .symbol_strobe    (symbol_strobe),
        .symbol_number    (symbol_number),
        .commit_valid     (commit_valid),
        .commit_time      (commit_time),
        .commit_symbol    (commit_symbol),
        .commit_phase     (commit_phase),
        .epoch_pending    (epoch_pending),
        .epoch_activate   (epoch_activate),
        .free_slot        (free_slot),
        .epoch_count      (epoch_count),
        .newest_slot      (newest_slot),
        .older_slot       (older_slot),
        .current_factor   (current_factor),
        .current_rotation (current_rotation),
        .late_commit      (late_commit),
        .spacing_error    (spacing_error),
        .current_set      (current_set),
        .next_ready       (next_ready),
        .set_epochs       (set_epochs),
        .set_newest       (set_newest),
        .set_older        (set_older),
        .set_factor       (set_factor),
        .set_rotation     (set_rotation)
    );

    // =========================================================================
    // Weight preparation and banks
    // =========================================================================

    localparam int LAYER_BITS = (LANES > 1) ? $clog2(LANES) : 1;

    logic                   shadow_write;
    logic [2:0]             shadow_antenna;
    logic [LAYER_BITS-1:0]  shadow_layer;
    logic [23:0]            shadow_weight;
    logic                   bank_late;
    logic [LANES*192-1:0]   active_weights;

    wprep #(
        .LANES (LANES)
    ) u_wprep (
        .clk            (clk),
        .reset          (reset),
        .advance        (advance[ADVANCE_WPREP]),
        .test_enable    (scan_en),
        .bank_swap      (bank_swap),
        .symbol_strobe  (symbol_strobe),
        .symbol_empty   (symbol_empty),
        .current_set    (current_set),
        .next_ready     (next_ready),
        .set_epochs     (set_epochs),
        .set_newest     (set_newest),
        .set_older      (set_older),
        .set_factor     (set_factor),
        .set_rotation   (set_rotation),
        .read_valid     (read_valid),
        .read_sram      (read_sram),
        .read_address   (read_address),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_take      (word_take),
        .shadow_write   (shadow_write),
        .shadow_antenna (shadow_antenna),
        .shadow_layer   (shadow_layer),
        .shadow_weight  (shadow_weight),
        .bank_late      (bank_late)
    );

    wbank #(
        .LANES (LANES)
    ) u_wbank (
        .clk            (clk),
        .reset          (reset),
        .advance        (advance[ADVANCE_WBANK]),
        .test_enable    (scan_en),
        .bank_swap      (bank_swap),
        .shadow_write   (shadow_write),
        .shadow_antenna (shadow_antenna),
        .shadow_layer   (shadow_layer),
        .shadow_weight  (shadow_weight),
        .active_weights (active_weights)
    );

    // =========================================================================
    // Combiner lanes
    // =========================================================================

    // Every lane sees the same sample control, so only lane 0's valid is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]     local_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LANES*64-1:0]  local_sum;

    for (genvar layer = 0; layer < LANES; layer++) begin : u_lane
        lane u_lane (
            .clk            (clk),
            .reset          (reset),
            .advance        (advance[ADVANCE_LANE + layer]),
            .test_enable    (scan_en),
            .sample_data    (sample_data),
            .sample_valid   (sample_valid),
            .sample_antenna (sample_antenna),
            .sample_last    (sample_last),
            .active_weights (active_weights[layer * 192 +: 192]),
            .local_valid    (local_valid[layer]),
            .local_sum      (local_sum[layer * 64 +: 64])
        );
    end

    // =========================================================================
    // Cascade
    // =========================================================================

    logic       head;
    logic       tail;
    logic [3:0] shift;
    logic       overflow;
    logic       underflow;

    cascade #(
        .LANES (LANES)
    ) u_cascade (
        .clk           (clk),
        .reset         (reset),
        .advance       (advance[ADVANCE_CASCADE]),
        .test_enable   (scan_en),
        .head          (head),
        .tail          (tail),
        .shift         (shift),
        .local_valid   (local_valid[0]),
        .local_sum     (local_sum),
        .csc_in_data   (csc_in_data),
        .csc_in_valid  (csc_in_valid),
        .csc_out_data  (csc_out_data),
        .csc_out_valid (csc_out_valid),
        .overflow      (overflow),
        .underflow     (underflow)
    );

    // =========================================================================
    // Register ring
    // =========================================================================

    logic        request;
    logic        request_write;
    logic [7:0]  request_address;
    logic [15:0] request_write_data;
    logic        acknowledge;
    logic [15:0] read_data;
    logic        core_in_reset;

    ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_in_sof        (ring_in_sof),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_sof       (ring_out_sof),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .read_data          (read_data),
        .core_in_reset      (core_in_reset)
    );

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [15:0] access_write_data;
    logic [15:0] access_read_data;

    cdc_handshake u_cdc_handshake (
        .clk                (clk),
        .reset              (reset),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_read_data   (access_read_data),
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .read_data          (read_data),
        .core_in_reset      (core_in_reset)
    );

    // =========================================================================
    // Registers
    // =========================================================================

    csr #(
        .LANES (LANES)
    ) u_csr (
        .clk                 (clk),
        .reset               (reset),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_address      (access_address),
        .access_write_data   (access_write_data),
        .access_read_data    (access_read_data),
        .head                (head),
        .tail                (tail),
        .shift               (shift),
        .forget_shift        (forget_shift),
        .inject_bit_a        (inject_bit_a),
        .inject_enable_a     (inject_enable_a),
        .inject_bit_b        (inject_bit_b),
        .inject_enable_b     (inject_enable_b),
        .inject_done         (inject_done),
        .late_event          (late_commit),
        .spacing_event       (spacing_error),
        .bank_late_event     (bank_late),
        .overflow_event      (overflow),
        .underflow_event     (underflow),
        .framing_event       (framing_error),
        .bad_beat_event      (bad_beat),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .last_error          (last_error),
        .corrected_clear     (corrected_clear),
        .uncorrectable_clear (uncorrectable_clear),
        .last_error_clear    (last_error_clear),
        .symbol_number       (symbol_number),
        .current_epochs      (epoch_count),
        .epoch_pending       (epoch_pending),
        .free_slot           (free_slot),
        .newest_slot         (newest_slot),
        .older_slot          (older_slot),
        .extrapolation       (current_factor),
        .rotation            (current_rotation)
    );

endmodule
