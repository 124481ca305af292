// =============================================================================
// fakeram_256x64.v
// Simulation model of the 256x64 SRAM macro
// =============================================================================

// The read data is valid for the cycle after an access only. An access with
// an unknown enable, write enable or address corrupts the array, and an idle
// cycle turns the read data unknown, so that the wrapper is tested against
// the macro's weakest behaviour.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    integer index;

    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in && ((^we_in) === 1'bx || (^addr_in) === 1'bx))) begin
            for (index = 0; index < 256; index = index + 1) begin
                mem[index] <= {64{1'bx}};
            end
            rd_out <= {64{1'bx}};
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
