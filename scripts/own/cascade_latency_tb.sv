// =============================================================================
// cascade_latency_tb.sv
// Enabled edges from csc_in to csc_out, middle role
// =============================================================================

`timescale 1ns / 1ps

module cascade_latency_tb;

    localparam real CLK_HALF     = 0.452;
    localparam real RING_HALF    = 2.5;
    localparam real RESET_LENGTH = 25.0;
    localparam int  PORT_RULE    = 8;
    localparam int  BEATS        = 8;
    localparam int  TIMEOUT      = 32;

    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic        seq_adv_en;
    logic [63:0] csc_in_data;
    logic        csc_in_valid;
    logic [16:0] scan_out;
    logic [63:0] csc_out_data;
    logic        csc_out_valid;
    logic        wld_ready;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_sof;

    // CTRL resets to the middle role, so no register is written
    scamander dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out),
        .smp_data       (32'd0),
        .smp_valid      (1'b0),
        .smp_sym        (1'b0),
        .smp_sc         (1'b0),
        .seq_adv_en     (seq_adv_en),
        .seq_sym        (1'b0),
        .wld_data       (64'd0),
        .wld_valid      (1'b0),
        .wld_ready      (wld_ready),
        .csc_in_data    (csc_in_data),
        .csc_in_valid   (csc_in_valid),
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
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Advance enable
    // -------------------------------------------------------------------------

    // An edge is enabled when seq_adv_en was 1 at the edge before it. Inputs
    // change on the falling edge, so next_enabled tells whether the coming
    // rising edge is an enabled one.
    logic        next_enabled;
    logic [15:0] lfsr;

    always @(posedge clk) begin
        next_enabled <= seq_adv_en;
    end

    task automatic next_cycle();
        @(negedge clk);
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        seq_adv_en = lfsr[1:0] != 2'b00;
    endtask

    // -------------------------------------------------------------------------
    // Beats
    // -------------------------------------------------------------------------

    initial begin
        logic [63:0] beat;
        int          edges;
        bit          seen;

        seq_adv_en = 1'b0;
        csc_in_valid = 1'b0;
        csc_in_data = '0;
        lfsr = 16'hace1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (PORT_RULE) @(negedge clk);

        for (int index = 0; index < BEATS; index++) begin
            beat = {$urandom, $urandom};

            // Offer the beat for exactly the next enabled edge
            do begin
                next_cycle();
            end while (!next_enabled);
            csc_in_valid = 1'b1;
            csc_in_data = beat;
            next_cycle();
            csc_in_valid = 1'b0;
            csc_in_data = '0;

            // The taking edge counts as the first
            edges = 1;
            seen = 1'b0;
            while (!seen && edges <= TIMEOUT) begin
                if (csc_out_valid === 1'b1 && csc_out_data === beat) begin
                    seen = 1'b1;
                end else begin
                    if (next_enabled) begin
                        edges++;
                    end
                    next_cycle();
                end
            end

            if (seen) begin
                $display("LATENCY beat %0d %016h %0d", index, beat, edges);
            end else begin
                $display("LATENCY beat %0d %016h lost", index, beat);
            end
        end
        $display("LATENCY DONE");
        $finish;
    end

endmodule
