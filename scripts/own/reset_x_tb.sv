// =============================================================================
// reset_x_tb.sv
// Control outputs known after reset, idle inputs
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_HALF     = 0.452;
    localparam real RING_HALF    = 2.5;
    localparam real RESET_LENGTH = 25.0;
    localparam int  PORT_RULE    = 8;
    localparam int  IDLE_CYCLES  = 400;

    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic        seq_adv_en;
    logic [16:0] scan_out;
    logic [63:0] csc_out_data;
    logic        csc_out_valid;
    logic        wld_ready;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_sof;

    logic        checking;
    int          unknown_count;
    int          core_checks;
    int          ring_checks;

    `SCAMANDER_TOP dut (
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

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Unknown outputs, read in the middle of each cycle
    // -------------------------------------------------------------------------

    function automatic bit known(logic value);
        return value === 1'b0 || value === 1'b1;
    endfunction

    task automatic report(string name, logic value);
        if (!known(value)) begin
            unknown_count++;
            if (unknown_count <= 10) begin
                $display("UNKNOWN %s is %b at %0.3f ns", name, value, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            core_checks++;
            report("csc_out_valid", csc_out_valid);
            report("wld_ready", wld_ready);
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            ring_checks++;
            report("ring_out_valid", ring_out_valid);
            report("ring_out_sof", ring_out_sof);
        end
    end

    // -------------------------------------------------------------------------
    // Reset, then idle with the advance enable running two cycles in three
    // -------------------------------------------------------------------------

    initial begin
        checking = 1'b0;
        unknown_count = 0;
        core_checks = 0;
        ring_checks = 0;
        seq_adv_en = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking = 1'b1;

        repeat (PORT_RULE) @(negedge clk);
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge clk);
            seq_adv_en = (cycle % 3) != 2;
        end

        $display("RESULT core_checks=%0d ring_checks=%0d unknown=%0d", core_checks, ring_checks, unknown_count);
        $finish;
    end

endmodule
