// =============================================================================
// cascade.sv
// Local-sum FIFO and cascade add, round and output
// =============================================================================

module cascade #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 advance,
    input  logic                 test_enable,
    input  logic                 head,
    input  logic                 tail,
    input  logic [3:0]           shift,
    input  logic                 local_valid,
    input  logic [LANES*64-1:0]  local_sum,
    input  logic [63:0]          csc_in_data,
    input  logic                 csc_in_valid,
    output logic [63:0]          csc_out_data,
    output logic                 csc_out_valid,
    output logic                 overflow,
    output logic                 underflow
);

    localparam int DEPTH     = 6;
    localparam int BEAT_BITS  = (LANES > 2) ? 2 : 1;
    localparam int INDEX_BITS = (LANES > 2) ? 5 : 4;

    // -------------------------------------------------------------------------
    // Arithmetic
    // -------------------------------------------------------------------------

    function automatic logic [31:0] add_saturate(
        input logic [31:0] first,
        input logic [31:0] second
    );
        logic [32:0] total;

        total = {first[31], first} + {second[31], second};
        if (total[32] != total[31]) begin
            return {total[32], {31{~total[32]}}};
        end
        return total[31:0];
    endfunction

    // Nearest with ties away from zero, then saturated to 16 bits. A negative
    // value rounds up only above the half, which gives the away-from-zero tie.
    // The range is judged on the unshifted value, in parallel with the shift.
    function automatic logic [31:0] round_tail(
        input logic [31:0] value,
        input logic [3:0]  amount
    );
        logic [15:0] shifted;
        logic [31:0] half_mask;
        logic [31:0] below_mask;
        logic [31:0] range_mask;
        logic        round_up;
        logic        above_range;
        logic        below_range;
        logic [15:0] rounded;

        shifted     = 16'(signed'(value) >>> amount);
        half_mask   = (32'd1 << amount) >> 1;
        below_mask  = half_mask - 32'd1;
        range_mask  = 32'hffff_ffff << (5'd15 + 5'(amount));
        round_up    = (|(value & half_mask)) & (~value[31] | (|(value & below_mask)));
        above_range = ~value[31] & ((|(value & range_mask)) | ((shifted == 16'h7fff) & round_up));
        below_range = value[31] & ~(&(value | ~range_mask));
        rounded     = shifted + {15'd0, round_up};

        if (above_range) begin
            return 32'h0000_7fff;
        end
        if (below_range) begin
            return 32'hffff_8000;
        end
        return {{16{rounded[15]}}, rounded};
    endfunction

    // -------------------------------------------------------------------------
    // Control
    // -------------------------------------------------------------------------

    logic                 control_clk;
    logic                 input_valid;
    logic                 add_valid;
    logic                 round_valid;
    logic [2:0]           fifo_count;
    logic [2:0]           write_pointer;
    logic [2:0]           read_pointer;
    logic [BEAT_BITS-1:0] beat_index;
    logic                 fifo_empty;
    logic                 fifo_full;
    logic                 write_accept;
    logic                 take;
    logic                 release_entry;
    logic                 add_next;
    logic [2:0]           following_pointer;

    assign fifo_empty        = fifo_count == 3'd0;
    assign fifo_full         = fifo_count == 3'(DEPTH);
    assign write_accept      = local_valid & ~fifo_full;
    assign add_next          = head ? ~fifo_empty : input_valid;
    assign take              = add_next & ~fifo_empty;
    assign release_entry     = take & (beat_index == BEAT_BITS'(LANES - 1));
    assign following_pointer = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

    // Event pulses for STATUS
    assign overflow  = advance & local_valid & fifo_full;
    assign underflow = advance & ~head & input_valid & fifo_empty;

    clock_gate control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    // The output valid register has a synchronous reset, so it is a scan
    // flop; the synchronized reset, which rises at the assertion of rst_n,
    // also forces the port to 0 until the register has taken its reset.
    logic out_valid_q;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= round_valid;
        end
    end

    assign csc_out_valid = out_valid_q & ~reset;

    always_ff @(posedge control_clk) begin
        if (reset) begin
            input_valid   <= 1'b0;
            add_valid     <= 1'b0;
            round_valid   <= 1'b0;
            fifo_count    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            beat_index    <= '0;
        end else begin
            input_valid   <= csc_in_valid;
            add_valid     <= add_next;
            round_valid   <= add_valid;
            fifo_count    <= fifo_count + 3'(write_accept) - 3'(release_entry);

            if (write_accept) begin
                write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
            end

            if (release_entry) begin
                read_pointer <= following_pointer;
            end

            if (release_entry) begin
                beat_index <= '0;
            end else if (take) begin
                beat_index <= beat_index + 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Local-sum FIFO
    // -------------------------------------------------------------------------

    // One gate per beat keeps each gated group at 64 flops
    logic [63:0] fifo_beat [DEPTH*LANES];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gen
        logic entry_write;

        assign entry_write = advance & write_accept & (write_pointer == 3'(entry));

        for (genvar beat = 0; beat < LANES; beat++) begin : beat_gen
            logic        beat_clk;
            logic [63:0] beat_value;

            clock_gate beat_gate (
                .clk         (clk),
                .enable      (entry_write),
                .test_enable (test_enable),
                .gated_clk   (beat_clk)
            );

            always_ff @(posedge beat_clk) begin
                beat_value <= local_sum[beat*64 +: 64];
            end

            assign fifo_beat[entry*LANES+beat] = beat_value;
        end
    end

    // -------------------------------------------------------------------------
    // Input port register
    // -------------------------------------------------------------------------

    logic        input_clk;
    logic [63:0] input_data;

    clock_gate input_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= csc_in_data;
    end

    // -------------------------------------------------------------------------
    // Head of the FIFO
    // -------------------------------------------------------------------------

    // The oldest unused local beat is kept in its own register, loaded one
    // edge ahead, so that the 24-way FIFO read stays out of the add stage.
    // A subcarrier written into an empty FIFO goes straight to it.
    logic                  head_clk;
    logic [INDEX_BITS-1:0] following_entry;
    logic [INDEX_BITS-1:0] following_beat;
    logic [63:0]           head_beat;
    logic [63:0]           head_beat_next;

    assign following_entry   = INDEX_BITS'(following_pointer) * INDEX_BITS'(LANES);
    assign following_beat    = INDEX_BITS'(read_pointer) * INDEX_BITS'(LANES) + INDEX_BITS'(beat_index) + 1'b1;

    always_comb begin
        if (fifo_empty | (release_entry & (fifo_count == 3'd1))) begin
            head_beat_next = local_sum[63:0];
        end else if (release_entry) begin
            head_beat_next = fifo_beat[following_entry];
        end else if (take) begin
            head_beat_next = fifo_beat[following_beat];
        end else begin
            head_beat_next = head_beat;
        end
    end

    clock_gate head_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_beat <= head_beat_next;
    end

    // -------------------------------------------------------------------------
    // Add and saturate
    // -------------------------------------------------------------------------

    logic        add_clk;
    logic [63:0] local_beat;
    logic [63:0] upstream_beat;
    logic [63:0] add_data;

    assign local_beat    = fifo_empty ? 64'd0 : head_beat;
    assign upstream_beat = head ? 64'd0 : input_data;

    clock_gate add_gate (
        .clk         (clk),
        .enable      (advance & add_next),
        .test_enable (test_enable),
        .gated_clk   (add_clk)
    );

    always_ff @(posedge add_clk) begin
        add_data <= {add_saturate(upstream_beat[63:32], local_beat[63:32]), add_saturate(upstream_beat[31:0], local_beat[31:0])};
    end

    // -------------------------------------------------------------------------
    // Round or pass
    // -------------------------------------------------------------------------

    logic        round_clk;
    logic [63:0] round_data;

    clock_gate round_gate (
        .clk         (clk),
        .enable      (advance & add_valid),
        .test_enable (test_enable),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        if (tail) begin
            round_data <= {round_tail(add_data[63:32], shift), round_tail(add_data[31:0], shift)};
        end else begin
            round_data <= add_data;
        end
    end

    // -------------------------------------------------------------------------
    // Output port register
    // -------------------------------------------------------------------------

    logic output_clk;

    clock_gate output_gate (
        .clk         (clk),
        .enable      ((advance & round_valid) | reset),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (reset) begin
            csc_out_data <= '0;
        end else begin
            csc_out_data <= round_data;
        end
    end

endmodule
