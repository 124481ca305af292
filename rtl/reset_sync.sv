// =============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release
// =============================================================================

module reset_sync #(
    parameter bit PORT_COPY = 1'b0
) (
    input  logic clk,
    input  logic reset_n,
    output logic reset,
    output logic port_reset
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign reset = stage2;

    // Port clears
    //
    // A copy of the second stage clears the output registers whose port
    // value in reset is given. It keeps their clear off the long reset tree,
    // so the ports follow the reset input within the cycle.
    if (PORT_COPY) begin : g_port
        (* keep *) logic port_stage;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                port_stage <= 1'b1;
            end else begin
                port_stage <= stage1;
            end
        end

        assign port_reset = port_stage;
    end else begin : g_no_port
        assign port_reset = stage2;
    end

endmodule
