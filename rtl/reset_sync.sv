// =============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release
// =============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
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

endmodule
