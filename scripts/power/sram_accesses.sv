// =============================================================================
// sram_accesses.sv
// Access counter of the weight SRAMs beside the testbench
// =============================================================================

`timescale 1ns / 1ps

// The bench's top module, given by sram_accesses.py
`ifndef SRAM_ACCESSES_BENCH
`define SRAM_ACCESSES_BENCH scamander_tb
`endif

module sram_accesses #(
    parameter int SRAMS = 8
);

    for (genvar index = 0; index < SRAMS; index++) begin : g_sram
        longint cycles  = 0;
        longint reads   = 0;
        longint writes  = 0;
        longint unknown = 0;

        // Sampled at the edge at which the macro takes ce_in and we_in
        always @(posedge `SRAM_ACCESSES_BENCH.dut.clk) begin
            cycles++;
            if (`SRAM_ACCESSES_BENCH.dut.u_wstore.g_sram[index].u_sram.enable_q === 1'b1) begin
                case (`SRAM_ACCESSES_BENCH.dut.u_wstore.g_sram[index].u_sram.write_q)
                    1'b1:    writes++;
                    1'b0:    reads++;
                    default: unknown++;
                endcase
            end else if (`SRAM_ACCESSES_BENCH.dut.u_wstore.g_sram[index].u_sram.enable_q !== 1'b0) begin
                unknown++;
            end
        end

        final begin
            $display("SRAM u_wstore.g_sram[%0d].u_sram cycles %0d reads %0d writes %0d unknown %0d",
                     index, cycles, reads, writes, unknown);
        end
    end

endmodule
