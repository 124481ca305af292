// =============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset,
    output logic port_reset
);

    logic stage1;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
        end
    end

    // Second stage and port copy
    //
    // A copy of the second stage clears the output registers whose port
    // value in reset is given. It keeps their clear off the long reset tree,
    // so the ports follow the reset input within the cycle. Both are kept,
    // because synthesis would otherwise merge them.
    (* keep *) logic stage2;
    (* keep *) logic port_stage;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2 <= 1'b1;
        end else begin
            stage2 <= stage1;
        end
    end

    assign reset = stage2;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_stage <= 1'b1;
        end else begin
            port_stage <= stage1;
        end
    end

    assign port_reset = port_stage;

endmodule
