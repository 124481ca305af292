// =============================================================================
// csr.sv
// Control and status registers
// =============================================================================

module csr #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 reset,

    // Access from the ring handshake
    input  logic                 access_valid,
    input  logic                 access_write,
    input  logic [7:0]           access_address,
    // No writable register uses bit 15
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]          access_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]          access_read_data,

    // CTRL fields
    output logic                 head,
    output logic                 tail,
    output logic [3:0]           shift,
    output logic [2:0]           forget_shift,

    // ECC_INJECT fields
    output logic [5:0]           inject_bit_a,
    output logic                 inject_enable_a,
    output logic [5:0]           inject_bit_b,
    output logic                 inject_enable_b,
    input  logic                 inject_done,

    // STATUS events
    input  logic                 late_event,
    input  logic                 spacing_event,
    input  logic                 bank_late_event,
    input  logic                 overflow_event,
    input  logic                 underflow_event,
    input  logic                 framing_event,
    input  logic                 bad_beat_event,

    // ECC counters
    input  logic [15:0]          corrected_count,
    input  logic [15:0]          uncorrectable_count,
    input  logic [15:0]          last_error,
    output logic                 corrected_clear,
    output logic                 uncorrectable_clear,
    output logic                 last_error_clear,

    // Symbol and epoch state
    input  logic [15:0]          symbol_number,
    input  logic [1:0]           current_epochs,
    input  logic                 epoch_pending,
    input  logic [1:0]           free_slot,
    input  logic [1:0]           newest_slot,
    input  logic [1:0]           older_slot,
    input  logic [13:0]          extrapolation,
    input  logic [LANES*16-1:0]  rotation
);

    // =========================================================================
    // Addresses
    // =========================================================================

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_ECC_CORR = 8'h03;
    localparam logic [7:0] ADDRESS_ECC_UNCORR = 8'h04;
    localparam logic [7:0] ADDRESS_ECC_LAST = 8'h05;
    localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h06;
    localparam logic [7:0] ADDRESS_SYMBOL = 8'h07;
    localparam logic [7:0] ADDRESS_EPOCH = 8'h08;
    localparam logic [7:0] ADDRESS_EXTRAP = 8'h09;
    localparam logic [7:0] ADDRESS_ROT = 8'h10;

    localparam logic [15:0] BLOCK_ID = 16'h5C10 + 16'(LANES);

    logic write_enable;

    assign write_enable = access_valid & access_write;

    // =========================================================================
    // CTRL
    // =========================================================================

    logic [1:0] forget_code;

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 1'b0;
            tail <= 1'b0;
            shift <= 4'd0;
            forget_code <= 2'd1;
        end else if (write_enable & (access_address == ADDRESS_CTRL)) begin
            head <= access_write_data[0];
            tail <= access_write_data[1];
            shift <= access_write_data[7:4];
            forget_code <= access_write_data[9:8];
        end
    end

    assign forget_shift = {1'b0, forget_code} + 3'd1;

    // =========================================================================
    // STATUS
    // =========================================================================

    logic [6:0] status;
    logic [6:0] status_events;
    logic [6:0] status_clear;

    assign status_events = {bad_beat_event, framing_event, underflow_event, overflow_event, bank_late_event, spacing_event, late_event};
    assign status_clear = (write_enable & (access_address == ADDRESS_STATUS)) ? access_write_data[6:0] : 7'd0;

    // An event in the cycle of a clearing write leaves its bit set
    always_ff @(posedge clk) begin
        if (reset) begin
            status <= 7'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

    // =========================================================================
    // ECC_INJECT
    // =========================================================================

    // A write in the cycle of an injection is kept, so that it arms the
    // write that follows.
    always_ff @(posedge clk) begin
        if (reset) begin
            inject_bit_a <= 6'd0;
            inject_enable_a <= 1'b0;
            inject_bit_b <= 6'd0;
            inject_enable_b <= 1'b0;
        end else if (write_enable & (access_address == ADDRESS_ECC_INJECT)) begin
            inject_bit_a <= access_write_data[5:0];
            inject_enable_a <= access_write_data[6];
            inject_bit_b <= access_write_data[13:8];
            inject_enable_b <= access_write_data[14];
        end else if (inject_done) begin
            inject_enable_a <= 1'b0;
            inject_enable_b <= 1'b0;
        end
    end

    // =========================================================================
    // Counter clears
    // =========================================================================

    assign corrected_clear = write_enable & (access_address == ADDRESS_ECC_CORR);
    assign uncorrectable_clear = write_enable & (access_address == ADDRESS_ECC_UNCORR);
    assign last_error_clear = write_enable & (access_address == ADDRESS_ECC_LAST);

    // =========================================================================
    // Read
    // =========================================================================

    always_comb begin
        access_read_data = 16'd0;
        case (access_address)
            ADDRESS_ID: access_read_data = BLOCK_ID;
            ADDRESS_CTRL: access_read_data = {6'd0, forget_code, shift, 2'd0, tail, head};
            ADDRESS_STATUS: access_read_data = {9'd0, status};
            ADDRESS_ECC_CORR: access_read_data = corrected_count;
            ADDRESS_ECC_UNCORR: access_read_data = uncorrectable_count;
            ADDRESS_ECC_LAST: access_read_data = last_error;
            ADDRESS_ECC_INJECT: access_read_data = {1'b0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
            ADDRESS_SYMBOL: access_read_data = symbol_number;
            ADDRESS_EPOCH: access_read_data = {2'd0, older_slot, 2'd0, newest_slot, 2'd0, free_slot, 1'b0, epoch_pending, current_epochs};
            ADDRESS_EXTRAP: access_read_data = {2'd0, extrapolation};
            default: begin
                for (int layer = 0; layer < LANES; layer++) begin
                    if (access_address == ADDRESS_ROT + 8'(layer)) begin
                        access_read_data = rotation[layer * 16 +: 16];
                    end
                end
            end
        endcase
    end

endmodule
