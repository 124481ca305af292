// =============================================================================
// sram_256x64.sv
// Weight SRAM with input register and ECC output stage
// =============================================================================

module sram_256x64 (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        access,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [47:0] read_data,
    output logic        read_corrected,
    output logic        read_uncorrectable
);

    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] write_data_q;
    logic        read_pending;
    logic        input_clk;
    logic        macro_clk;

    // Bits 63:55 of a stored word are zero and ignored on read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Input register
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
        end else begin
            enable_q <= access;
        end
    end

    // The macro ignores these while enable_q is low, so they load only with
    // an access and carry no reset.
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        write_q <= write;
        address_q <= address;
        write_data_q <= write_data;
    end

    // Macro clock gate
    // The macro's clock pin draws its energy on every edge, accessed or not,
    // so it sees an edge only in the cycles in which it is accessed. The
    // gate's enable is enable_q, the macro's own chip enable, registered at
    // the edge before: the gate's latch holds it through the low phase and
    // passes exactly the edge at which the macro samples it. The advance
    // enable takes no part, since the weight-load port is never frozen and a
    // read issued at the last enabled edge is taken at the next edge. The
    // read data then holds between accesses, and the decoder loads it only in
    // the cycle after a read.
    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // Macro
    fakeram_256x64 u_macro (
        .rd_out  (macro_data),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (write_data_q),
        .clk     (macro_clk),
        .ce_in   (enable_q)
    );

    // Output register and decoder
    // The macro's read data is taken as valid for the cycle after a read only,
    // so the word is captured in the cycle after every read whether or not
    // the datapath advances.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable_q & ~write_q;
        end
    end

    ecc_dec u_ecc_dec (
        .clk           (clk),
        .test_enable   (test_enable),
        .load          (read_pending),
        .codeword      (macro_data[54:0]),
        .data          (read_data),
        .corrected     (read_corrected),
        .uncorrectable (read_uncorrectable)
    );

endmodule
