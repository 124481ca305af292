// =============================================================================
// cascade_latency_tb.sv
// Cascade beats through the middle, tail and head roles
// =============================================================================

`timescale 1ns / 1ps

module cascade_latency_tb;

    localparam real         CLK_HALF         = 0.452;
    localparam real         RING_HALF        = 2.5;
    localparam real         RESET_LENGTH     = 25.0;
    localparam int          PORT_RULE        = 8;
    localparam int          BEATS            = 8;
    localparam int          DRAIN            = 32;
    localparam int          RING_TIMEOUT     = 40;
    localparam int          RING_GAP         = 4;
    localparam int          RING_RESET_EDGES = 4;
    localparam logic [7:0]  ADDRESS_ID       = 8'h00;
    localparam logic [7:0]  ADDRESS_CTRL     = 8'h01;
    localparam logic [15:0] CTRL_RESET       = 16'h0100;
    localparam logic [3:0]  TAIL_SHIFT       = 4'd4;

    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;
    logic        seq_adv_en;
    logic [31:0] smp_data;
    logic        smp_valid;
    logic        smp_sym;
    logic        smp_sc;
    logic        seq_sym;
    logic [63:0] csc_in_data;
    logic        csc_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_in_valid;
    logic        ring_in_sof;
    logic [16:0] scan_out;
    logic [63:0] csc_out_data;
    logic        csc_out_valid;
    logic        wld_ready;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_sof;

    `SCAMANDER_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .smp_sym        (smp_sym),
        .smp_sc         (smp_sc),
        .seq_adv_en     (seq_adv_en),
        .seq_sym        (seq_sym),
        .wld_data       (64'd0),
        .wld_valid      (1'b0),
        .wld_ready      (wld_ready),
        .csc_in_data    (csc_in_data),
        .csc_in_valid   (csc_in_valid),
        .csc_out_data   (csc_out_data),
        .csc_out_valid  (csc_out_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sof    (ring_in_sof),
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
    logic        edge_enabled;
    int          enabled_edges;
    logic [15:0] lfsr;

    initial begin
        next_enabled = 1'b0;
        edge_enabled = 1'b0;
        enabled_edges = 0;
    end

    always @(posedge clk) begin
        next_enabled <= seq_adv_en;
        edge_enabled <= next_enabled;
        if (next_enabled) begin
            enabled_edges <= enabled_edges + 1;
        end
    end

    task automatic next_cycle();
        @(negedge clk);
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        seq_adv_en = lfsr[1:0] != 2'b00;
    endtask

    task automatic wait_enabled();
        while (!next_enabled) begin
            next_cycle();
        end
    endtask

    task automatic drain();
        int final_edge;

        final_edge = enabled_edges + DRAIN;
        while (enabled_edges < final_edge) begin
            next_cycle();
        end
    endtask

    // -------------------------------------------------------------------------
    // Output monitor
    // -------------------------------------------------------------------------

    // csc_out is loaded only at enabled edges, and holds its beat across the
    // others, so a beat is counted once, after the enabled edge that loads it.
    string phase;

    always @(negedge clk) begin
        if (rst_n && edge_enabled && csc_out_valid !== 1'b0) begin
            $display("OUT %s %0d %b %h", phase, enabled_edges, csc_out_valid, csc_out_data);
        end
    end

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    // A single node with hop count 0 is addressed. The frame returns 8 ring
    // cycles after it entered, with the status beat set by the node.
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] returned, output logic [15:0] status, output bit came_back);
        int waited;

        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sof = 1'b1;
        ring_in_data = {write, 1'b0, 6'd0, address};
        @(negedge ring_clk);
        ring_in_sof = 1'b0;
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_data = 16'd0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;

        waited = 0;
        while (!(ring_out_valid === 1'b1 && ring_out_sof === 1'b1) && waited < RING_TIMEOUT) begin
            @(negedge ring_clk);
            waited++;
        end
        came_back = waited < RING_TIMEOUT;
        returned = 'x;
        status = 'x;
        if (came_back) begin
            @(negedge ring_clk);
            returned = ring_out_data;
            @(negedge ring_clk);
            status = ring_out_data;
        end

        // Frames to one node must be 12 ring cycles apart, header to header
        repeat (RING_GAP) @(negedge ring_clk);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] returned;
        logic [15:0] status;
        bit          came_back;

        ring_access(1'b1, address, data, returned, status, came_back);
        if (came_back) begin
            $display("RING write %h %h status %h", address, data, status);
        end else begin
            $display("RING write %h %h lost", address, data);
        end
    endtask

    task automatic ring_read(input logic [7:0] address, input logic [15:0] expected);
        logic [15:0] returned;
        logic [15:0] status;
        bit          came_back;

        ring_access(1'b0, address, 16'($urandom), returned, status, came_back);
        if (came_back) begin
            $display("RING read %h %h status %h expected %h", address, returned, status, expected);
        end else begin
            $display("RING read %h lost expected %h", address, expected);
        end
    endtask

    // -------------------------------------------------------------------------
    // Upstream beats
    // -------------------------------------------------------------------------

    // Each beat is offered for exactly one enabled edge, with up to two idle
    // enabled edges between beats. Narrow beats hold 20-bit halves, which fit
    // in 16 bits after the tail's shift of 4 and so stay apart.
    task automatic offer_beats(input string role, input bit narrow);
        logic [63:0] beat;
        logic [19:0] upper;
        logic [19:0] lower;

        phase = role;
        for (int index = 0; index < BEATS; index++) begin
            if (narrow) begin
                upper = 20'($urandom);
                lower = 20'($urandom);
                beat = {{12{upper[19]}}, upper, {12{lower[19]}}, lower};
            end else begin
                beat = {$urandom, $urandom};
            end

            repeat ($urandom_range(0, 2)) begin
                wait_enabled();
                next_cycle();
            end
            wait_enabled();
            csc_in_valid = 1'b1;
            csc_in_data = beat;
            next_cycle();
            csc_in_valid = 1'b0;
            csc_in_data = '0;
            $display("BEAT %s %0d %0d %h", role, index, enabled_edges, beat);
        end
        drain();
    endtask

    // -------------------------------------------------------------------------
    // Head subcarrier
    // -------------------------------------------------------------------------

    // Subcarrier 0 of the first symbol, weighted by the zero banks of reset.
    // An upstream beat is offered at every enabled edge and must be ignored.
    task automatic head_subcarrier();
        phase = "head";
        for (int edge_index = 0; edge_index < 8 + 16; edge_index++) begin
            wait_enabled();
            csc_in_valid = 1'b1;
            csc_in_data = {$urandom, $urandom};
            if (edge_index < 8) begin
                smp_valid = 1'b1;
                smp_data = $urandom;
                smp_sc = edge_index == 0;
                smp_sym = edge_index == 0;
                seq_sym = edge_index == 0;
            end
            next_cycle();
            if (edge_index == 7) begin
                $display("HEAD antenna 7 %0d", enabled_edges);
            end
            smp_valid = 1'b0;
            smp_sc = 1'b0;
            smp_sym = 1'b0;
            seq_sym = 1'b0;
            smp_data = '0;
            csc_in_valid = 1'b0;
            csc_in_data = '0;
        end
        drain();
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        logic [15:0] tail_ctrl;
        logic [15:0] head_ctrl;

        seq_adv_en = 1'b0;
        seq_sym = 1'b0;
        smp_data = '0;
        smp_valid = 1'b0;
        smp_sym = 1'b0;
        smp_sc = 1'b0;
        csc_in_valid = 1'b0;
        csc_in_data = '0;
        ring_in_data = '0;
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        lfsr = 16'hace1;
        phase = "reset";
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (PORT_RULE) @(negedge clk);

        // The ring node leaves reset after its second edge
        repeat (RING_RESET_EDGES) @(posedge ring_clk);

        // Middle role from reset
        phase = "ring";
        ring_read(ADDRESS_ID, 16'hxxxx);
        ring_read(ADDRESS_CTRL, CTRL_RESET);
        offer_beats("middle", 1'b0);

        // Tail role
        phase = "ring";
        tail_ctrl = CTRL_RESET | {8'd0, TAIL_SHIFT, 4'b0010};
        ring_write(ADDRESS_CTRL, tail_ctrl);
        ring_read(ADDRESS_CTRL, tail_ctrl);
        offer_beats("tail", 1'b1);

        // Head role
        phase = "ring";
        head_ctrl = CTRL_RESET | 16'h0001;
        ring_write(ADDRESS_CTRL, head_ctrl);
        ring_read(ADDRESS_CTRL, head_ctrl);
        head_subcarrier();

        $display("DONE");
        $finish;
    end

endmodule
