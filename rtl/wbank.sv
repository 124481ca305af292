// =============================================================================
// wbank.sv
// Shadow and active weight banks
// =============================================================================

module wbank #(
    parameter int LANES = 4
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      advance,
    input  logic                      test_enable,

    input  logic                      bank_swap,

    input  logic                      shadow_write,
    input  logic [2:0]                shadow_antenna,
    input  logic [$clog2(LANES)-1:0]  shadow_layer,
    input  logic [23:0]               shadow_weight,

    output logic [LANES*192-1:0]      active_weights
);

    logic [23:0] shadow_data;

    assign shadow_data = reset ? 24'd0 : shadow_weight;

    for (genvar layer = 0; layer < LANES; layer++) begin : g_layer
        for (genvar antenna = 0; antenna < 8; antenna++) begin : g_antenna
            logic        shadow_clk;
            logic        active_clk;
            logic        select;
            logic [23:0] shadow_weight_q;
            logic [23:0] active_weight_q;

            assign select = shadow_write & (shadow_antenna == 3'(antenna)) & (int'(shadow_layer) == layer);

            // Shadow bank
            clock_gate u_shadow_gate (
                .clk         (clk),
                .enable      ((advance & select) | reset),
                .test_enable (test_enable),
                .gated_clk   (shadow_clk)
            );

            always_ff @(posedge shadow_clk) begin
                shadow_weight_q <= shadow_data;
            end

            // Active bank
            // It has no reset term of its own. The reset lasts at least two
            // edges, and the second one copies the cleared shadow bank.
            clock_gate u_active_gate (
                .clk         (clk),
                .enable      ((advance & bank_swap) | reset),
                .test_enable (test_enable),
                .gated_clk   (active_clk)
            );

            always_ff @(posedge active_clk) begin
                active_weight_q <= shadow_weight_q;
            end

            assign active_weights[layer*192 + antenna*24 +: 24] = active_weight_q;
        end
    end

endmodule
