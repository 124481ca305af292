// =============================================================================
// scan_shift_tb.sv
// Scan shift of all 17 chains at 100 MHz
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real HALF_PERIOD  = 5.0;
    localparam real RESET_LENGTH = 25.0;
    localparam int  MAX_CYCLES   = 8192;

    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic [16:0] scan_in;
    logic [16:0] scan_out;
    logic [63:0] csc_out_data;
    logic        csc_out_valid;
    logic        wld_ready;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_sof;

    logic [16:0] pattern [MAX_CYCLES];
    string       pattern_file;
    int          cycles;

    `SCAMANDER_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .smp_data       (32'd0),
        .smp_valid      (1'b0),
        .smp_sym        (1'b0),
        .smp_sc         (1'b0),
        .seq_adv_en     (1'b0),
        .seq_sym        (1'b0),
        .wld_data       (64'd0),
        .wld_valid      (1'b0),
        .wld_ready      (wld_ready),
        .csc_in_data    (64'd0),
        .csc_in_valid   (1'b0),
        .csc_out_data   (csc_out_data),
        .csc_out_valid  (csc_out_valid),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_in_sof    (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof)
    );

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SHIFT ERROR missing +pattern or +cycles");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SHIFT ERROR %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);

        // Both clocks run in phase at the shift rate
        clk = 1'b0;
        ring_clk = 1'b0;
        scan_in = '0;

        // Reset pulse, then shift with both resets released
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(2 * HALF_PERIOD);

        // Each bit is set up half a period ahead of its edge, and scan_out
        // is read half a period after the edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #(HALF_PERIOD);
            clk = 1'b1;
            ring_clk = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
            ring_clk = 1'b0;
            $display("SHIFT %0d %b", cycle, scan_out);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
