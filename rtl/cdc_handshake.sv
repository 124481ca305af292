// =============================================================================
// cdc_handshake.sv
// Ring to core register access handshake
// =============================================================================

module cdc_handshake (
    // Core side
    input  logic        clk,
    input  logic        reset,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_write_data,
    input  logic [15:0] access_read_data,

    // Ring side
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [15:0] request_write_data,
    output logic        acknowledge,
    output logic [15:0] read_data,
    output logic        core_in_reset
);

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    logic request_seen;
    logic request_armed;
    logic core_acknowledge;

    // Reset to 1 so that the request counts as low only once a low level has
    // really passed the synchronizer after the core reset ends. A request left
    // high from before the reset is then never taken.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) request_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign access_valid      = request_seen & request_armed & ~core_acknowledge;
    assign access_write      = request_write;
    assign access_address    = request_address;
    assign access_write_data = request_write_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_armed    <= 1'b0;
            core_acknowledge <= 1'b0;
        end else begin
            if (~request_seen) begin
                request_armed <= 1'b1;
            end

            if (access_valid) begin
                core_acknowledge <= 1'b1;
            end else if (~request_seen) begin
                core_acknowledge <= 1'b0;
            end
        end
    end

    // Read data is held without reset. A core reset then cannot change it
    // under an acknowledge that the ring side has already seen.
    always_ff @(posedge clk) begin
        if (access_valid) begin
            read_data <= access_read_data;
        end
    end

    // -------------------------------------------------------------------------
    // Ring side
    // -------------------------------------------------------------------------

    sync_2ff acknowledge_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (core_acknowledge),
        .data_out (acknowledge)
    );

    sync_2ff core_reset_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (reset),
        .data_out (core_in_reset)
    );

endmodule
