// =============================================================================
// random_enable_tb.sv
// Workload case under a random or steady advance enable
// =============================================================================

`timescale 1ns / 1ps

module random_enable_tb;

    localparam real         CLK_HALF           = 0.45211;
    localparam real         RING_HALF          = 2.5;
    localparam real         RESET_LENGTH       = 25.0;
    localparam int          PORT_RULE          = 8;

    localparam int          LANES              = `SCAMANDER_LANES;
    localparam int          ANTENNAS           = 8;
    localparam int          SUBCARRIERS        = 3276;
    localparam int          SUBBAND_WIDTH      = 96;
    localparam int          EMPTY_SYMBOL_EDGES = 2100;
    localparam int          DRAIN_EDGES        = 64;
    localparam int          PREPARE_WINDOW     = 64;
    localparam int          LOAD_GAP_MAX       = 3;
    localparam int          RING_SPACING       = 12;
    localparam int          RING_RETURN        = 20;

    localparam int          SCRIPT_DEPTH       = 1 << 16;
    localparam int          UPSTREAM_DEPTH     = 64;
    localparam int          MAX_ERRORS         = 20;

    localparam logic [7:0]  OP_RING_WRITE      = 8'h01;
    localparam logic [7:0]  OP_RING_READ       = 8'h02;
    localparam logic [7:0]  OP_LOAD            = 8'h03;
    localparam logic [7:0]  OP_SYMBOL          = 8'h04;
    localparam logic [7:0]  OP_WAIT            = 8'h05;
    localparam logic [7:0]  OP_DRAIN           = 8'h06;
    localparam logic [7:0]  OP_EXPECT_COUNT    = 8'h09;
    localparam logic [7:0]  OP_END             = 8'hFF;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [16:0] scan_out;
    logic [31:0] smp_data;
    logic        smp_valid;
    logic        smp_sym;
    logic        smp_sc;
    logic        seq_adv_en;
    logic        seq_sym;
    logic [63:0] wld_data;
    logic        wld_valid;
    logic        wld_ready;
    logic [63:0] csc_in_data;
    logic        csc_in_valid;
    logic [63:0] csc_out_data;
    logic        csc_out_valid;
    logic [15:0] ring_in_data;
    logic        ring_in_valid;
    logic        ring_in_sof;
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
        .wld_data       (wld_data),
        .wld_valid      (wld_valid),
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

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    logic [95:0] script [SCRIPT_DEPTH];
    string       script_file;
    string       beats_file;
    int          beats_handle;
    int          interrupted;
    int unsigned seed;
    int          cycle_limit;
    logic [31:0] stream_counter;

    int          error_count;
    bit          running;
    bit          finished;

    // advance enable
    logic        enable_driven;
    int          edge_count;
    int          stall_left;
    int          cycle_count;
    int          low_count;
    int          low_run;
    int          longest_low;

    // samples and upstream beats
    bit          sequence_active;
    bit          sequence_full;
    bit          sequence_upstream;
    int          sequence_position;
    int          sequence_subcarrier;
    int          sequence_antenna;
    logic [31:0] sequence_seed;
    logic [31:0] upstream_seed;
    logic [15:0] symbol_number;
    int          strobe_edge;
    int          strobe_count;
    int          last_sample_edge;
    int          subband_edge;
    int          upstream_edge [UPSTREAM_DEPTH];
    logic [63:0] upstream_beat [UPSTREAM_DEPTH];
    int          upstream_head;
    int          upstream_count;

    // weight load
    logic [63:0] load_queue [$];
    int          load_count;
    int          loads_sent;

    // output and ring
    int          beat_count;
    int          ring_accesses;
    int          script_pc;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1;
        $fclose(beats_handle);
        $display("RESULT beats=%0d cycles=%0d low=%0d longest=%0d loads=%0d ring=%0d errors=%0d",
                 beat_count, cycle_count, low_count, longest_low, loads_sent, ring_accesses, error_count);
        $display("BENCH DONE");
        $finish;
    endfunction

    function automatic void fail(input string message);
        error_count++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (error_count >= MAX_ERRORS) begin
            finish_run();
        end
    endfunction

    // -------------------------------------------------------------------------
    // Generators
    // -------------------------------------------------------------------------

    function automatic logic [31:0] hash32(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic [31:0] sample_word(input logic [31:0] base, input logic [15:0] symbol,
                                                input int subcarrier, input int antenna);
        return hash32(base + 32'h9e3779b9 * {16'd0, symbol} + 32'(8 * subcarrier + antenna));
    endfunction

    function automatic logic [63:0] upstream_word(input logic [31:0] base, input logic [15:0] symbol,
                                                  input int subcarrier, input int layer);
        logic [31:0]        index;
        logic signed [31:0] real_part;
        logic signed [31:0] imag_part;
        index     = base + 32'h85ebca6b * {16'd0, symbol} + 32'(8 * subcarrier + 2 * layer);
        real_part = $signed(hash32(index)) >>> 4;
        imag_part = $signed(hash32(index + 1)) >>> 4;
        return {real_part, imag_part};
    endfunction

    // The bench draws from its own hash stream, so that a seed gives the
    // same enable pattern in every simulator.
    function automatic logic [31:0] draw_word();
        stream_counter = stream_counter + 32'h9e3779b9;
        return hash32(stream_counter);
    endfunction

    function automatic int draw(input int low, input int high);
        return low + int'(draw_word() % 32'(high - low + 1));
    endfunction

    function automatic bit next_enable();
        if (!interrupted) begin
            return 1'b1;
        end
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if (draw(0, 999) < 2) begin
            stall_left = draw(20, 150) - 1;
            return 1'b0;
        end
        return draw(0, 99) >= 30;
    endfunction

    // -------------------------------------------------------------------------
    // Clocks and start-up
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #1.3;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    initial begin
        if (!$value$plusargs("script=%s", script_file)) begin
            $display("ERROR: no +script=");
            $finish;
        end
        if (!$value$plusargs("beats=%s", beats_file)) begin
            $display("ERROR: no +beats=");
            $finish;
        end
        if (!$value$plusargs("interrupted=%d", interrupted)) begin
            interrupted = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
            cycle_limit = 400000;
        end
        $display("seed %0d, enable %s", seed, interrupted ? "random" : "steady");

        initialize();
        beats_handle = $fopen(beats_file, "w");
        if (beats_handle == 0) begin
            $display("ERROR: cannot write %s", beats_file);
            $finish;
        end
        $readmemh(script_file, script);

        #(1.0);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (PORT_RULE) @(negedge clk);
        running = 1;

        // the ring node sees the end of the core reset a few ring cycles late
        repeat (8) @(negedge ring_clk);
        run_script();
        finish_run();
    end

    // Every bench variable is set here, because a netlist run in Verilator
    // starts the uninitialized ones at random values.
    task automatic initialize();
        rst_n               = 1'b1;
        ring_rst_n          = 1'b1;
        smp_data            = '0;
        smp_valid           = 1'b0;
        smp_sym             = 1'b0;
        smp_sc              = 1'b0;
        seq_adv_en          = 1'b0;
        seq_sym             = 1'b0;
        wld_data            = '0;
        wld_valid           = 1'b0;
        csc_in_data         = '0;
        csc_in_valid        = 1'b0;
        ring_in_data        = '0;
        ring_in_valid       = 1'b0;
        ring_in_sof         = 1'b0;

        stream_counter      = seed;
        error_count         = 0;
        running             = 0;
        finished            = 0;

        enable_driven       = 1'b0;
        edge_count          = 0;
        stall_left          = 0;
        cycle_count         = 0;
        low_count           = 0;
        low_run             = 0;
        longest_low         = 0;

        sequence_active     = 0;
        sequence_full       = 0;
        sequence_upstream   = 0;
        sequence_position   = 0;
        sequence_subcarrier = 0;
        sequence_antenna    = 0;
        sequence_seed       = '0;
        upstream_seed       = '0;
        symbol_number       = '0;
        strobe_edge         = 0;
        strobe_count        = 0;
        last_sample_edge    = 0;
        subband_edge        = 0;
        upstream_head       = 0;
        upstream_count      = 0;

        load_queue.delete();
        load_count          = 0;
        loads_sent          = 0;
        beat_count          = 0;
        ring_accesses       = 0;
        script_pc           = 0;
        foreach (script[index]) begin
            script[index] = '0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Core clock engine
    // -------------------------------------------------------------------------

    // Inputs are driven and outputs read on the falling edge. enable_driven
    // was sampled at the rising edge before, so it tells whether the coming
    // rising edge is an enabled one.
    always @(negedge clk) begin
        bit enabled;
        enabled = enable_driven;
        if (enabled) begin
            edge_count++;
        end

        if (running) begin
            take_output(enabled);
        end
        drive_load();
        drive_samples(enabled);
        drive_upstream(enabled);

        enable_driven = running ? next_enable() : 1'b0;
        seq_adv_en    = enable_driven;

        if (running) begin
            cycle_count++;
            if (!enable_driven) begin
                low_count++;
                low_run++;
                if (low_run > longest_low) begin
                    longest_low = low_run;
                end
            end else begin
                low_run = 0;
            end
            if (cycle_count == cycle_limit) begin
                fail($sformatf("still running after %0d cycles, at script line %0d", cycle_limit, script_pc + 1));
                finish_run();
            end
        end
    end

    // A downstream instance takes the output register at the next enabled
    // edge, and it holds its beat while the enable is low.
    task automatic take_output(input bit enabled);
        if ($isunknown(csc_out_valid)) begin
            fail("csc_out_valid is unknown");
            return;
        end
        if (enabled && csc_out_valid) begin
            $fdisplay(beats_handle, "%016h", csc_out_data);
            beat_count++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Weight-load port
    // -------------------------------------------------------------------------

    // wld_ready comes from a register, so the value seen here holds until the
    // coming edge and the beat is popped now.
    task automatic drive_load();
        if (load_count > 0) begin
            wld_valid = 1'b1;
            wld_data  = load_queue[0];
            if (wld_ready === 1'b1) begin
                void'(load_queue.pop_front());
                load_count--;
                loads_sent++;
            end
        end else begin
            wld_valid = 1'b0;
            wld_data  = interrupted && running ? {draw_word(), draw_word()} : '0;
        end
    endtask

    // Beats go out in the first enabled edges of a subband, when preparation
    // reads the SRAMs, as in the workload run of the top-level testbench.
    //
    // The script thread polls on the falling edge instead of using wait(),
    // so that it never depends on a wake-up in the time step in which the
    // clock engine changes the variable.
    task automatic load_command(input logic [63:0] beat);
        if (sequence_active) begin
            repeat (draw(0, LOAD_GAP_MAX)) @(negedge clk);
            while (sequence_active && edge_count - subband_edge >= PREPARE_WINDOW) @(negedge clk);
        end
        load_queue.push_back(beat);
        load_count++;
        while (load_count > 0) @(negedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Samples and upstream beats
    // -------------------------------------------------------------------------

    // The ports taken only at enabled edges carry random values in the other
    // cycles, which the block must ignore.
    task automatic drive_samples(input bit enabled);
        smp_valid = 1'b0;
        smp_sym   = 1'b0;
        smp_sc    = 1'b0;
        seq_sym   = 1'b0;
        smp_data  = '0;

        if (!enabled) begin
            if (interrupted && running) begin
                {smp_valid, smp_sym, smp_sc, seq_sym} = 4'(draw_word());
                smp_data = draw_word();
            end
            return;
        end
        if (!sequence_active) begin
            return;
        end

        if (!sequence_full) begin
            seq_sym         = 1'b1;
            symbol_number   = symbol_number + 16'd1;
            strobe_edge     = edge_count;
            strobe_count++;
            sequence_active = 0;
            return;
        end

        if (sequence_subcarrier == 0 && sequence_antenna == 0) begin
            smp_sym       = 1'b1;
            seq_sym       = 1'b1;
            symbol_number = symbol_number + 16'd1;
            strobe_edge   = edge_count;
            strobe_count++;
        end
        if (sequence_antenna == 0 && sequence_subcarrier % SUBBAND_WIDTH == 0) begin
            subband_edge = edge_count;
        end

        smp_valid = 1'b1;
        smp_sc    = sequence_antenna == 0;
        smp_data  = sample_word(sequence_seed, symbol_number, sequence_subcarrier, sequence_antenna);
        if (sequence_antenna == ANTENNAS - 1 && sequence_upstream) begin
            schedule_upstream(sequence_subcarrier);
        end
        last_sample_edge = edge_count;

        sequence_antenna++;
        if (sequence_antenna == ANTENNAS) begin
            sequence_antenna = 0;
            sequence_subcarrier++;
            if (sequence_subcarrier == SUBCARRIERS) begin
                sequence_active = 0;
            end
        end
    endtask

    // Chain position p takes beat l of a subcarrier 6 + 4p + l enabled edges
    // after the edge of its antenna 7.
    function automatic void schedule_upstream(input int subcarrier);
        int slot;
        for (int layer = 0; layer < LANES; layer++) begin
            if (upstream_count == UPSTREAM_DEPTH) begin
                fail("upstream schedule overflow");
                return;
            end
            slot                = (upstream_head + upstream_count) % UPSTREAM_DEPTH;
            upstream_edge[slot] = edge_count + 6 + 4 * sequence_position + layer;
            upstream_beat[slot] = upstream_word(upstream_seed, symbol_number, subcarrier, layer);
            upstream_count++;
        end
    endfunction

    task automatic drive_upstream(input bit enabled);
        csc_in_valid = 1'b0;
        csc_in_data  = '0;

        if (!enabled) begin
            if (interrupted && running) begin
                csc_in_valid = draw_word() % 2 == 1;
                csc_in_data  = {draw_word(), draw_word()};
            end
            return;
        end
        if (upstream_count > 0 && upstream_edge[upstream_head] == edge_count) begin
            csc_in_valid  = 1'b1;
            csc_in_data   = upstream_beat[upstream_head];
            upstream_head = (upstream_head + 1) % UPSTREAM_DEPTH;
            upstream_count--;
        end
    endtask

    // The script runs on from the strobe of a full symbol while its samples
    // are sent, and waits out an empty one.
    task automatic symbol_command(input logic [23:0] arguments, input logic [63:0] seeds);
        int strobes_before;
        while (sequence_active) @(negedge clk);
        sequence_full       = arguments[0];
        sequence_upstream   = arguments[2];
        sequence_position   = int'(arguments[7:4]);
        sequence_seed       = seeds[31:0];
        upstream_seed       = seeds[63:32];
        sequence_subcarrier = 0;
        sequence_antenna    = 0;
        strobes_before      = strobe_count;
        sequence_active     = 1;

        while (strobe_count == strobes_before) @(negedge clk);
        if (!sequence_full) begin
            while (edge_count < strobe_edge + EMPTY_SYMBOL_EDGES) @(negedge clk);
        end
    endtask

    task automatic wait_edges(input int count);
        int target;
        target = edge_count + count;
        while (edge_count < target) @(negedge clk);
    endtask

    task automatic drain();
        while (sequence_active) @(negedge clk);
        while (edge_count < last_sample_edge + DRAIN_EDGES) @(negedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    // One frame to this instance (hop count 0), then a wait for its return
    // and the minimum spacing to the next one.
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               input logic [15:0] mask, input logic [15:0] value);
        logic [15:0] returned;
        logic [15:0] status;
        int          waited;

        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sof   = 1'b1;
        ring_in_data  = {write, 1'b0, 6'd0, address};
        @(negedge ring_clk);
        ring_in_sof   = 1'b0;
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_data  = '0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;

        waited = 0;
        while (!(ring_out_valid === 1'b1 && ring_out_sof === 1'b1) && waited < RING_RETURN) begin
            @(negedge ring_clk);
            waited++;
        end
        if (waited == RING_RETURN) begin
            fail($sformatf("ring frame to register %02h did not return", address));
            return;
        end
        @(negedge ring_clk);
        returned = ring_out_data;
        @(negedge ring_clk);
        status = ring_out_data;
        ring_accesses++;

        if (status[1:0] != 2'b01) begin
            fail($sformatf("ring %s of register %02h ended with status %04h",
                           write ? "write" : "read", address, status));
        end else if (!write && (returned & mask) !== value) begin
            fail($sformatf("register %02h read %04h, expected %04h under mask %04h",
                           address, returned, value, mask));
        end
        repeat (RING_SPACING) @(negedge ring_clk);
    endtask

    // -------------------------------------------------------------------------
    // Script
    // -------------------------------------------------------------------------

    task automatic run_script();
        logic [95:0] command;
        logic [23:0] argument_a;
        logic [63:0] argument_b;

        script_pc = 0;
        forever begin
            command    = script[script_pc];
            argument_a = command[87:64];
            argument_b = command[63:0];

            case (command[95:88])
                OP_RING_WRITE: begin
                    ring_access(1'b1, argument_a[7:0], argument_b[15:0], 16'hFFFF, argument_b[15:0]);
                end
                OP_RING_READ: begin
                    ring_access(1'b0, argument_a[7:0], 16'h0000, argument_b[31:16], argument_b[15:0]);
                end
                OP_LOAD: begin
                    if (argument_a[0]) begin
                        fail($sformatf("script line %0d: held load beats are not supported", script_pc + 1));
                        return;
                    end
                    load_command(argument_b);
                end
                OP_SYMBOL: begin
                    symbol_command(argument_a, argument_b);
                end
                OP_WAIT: begin
                    wait_edges(int'(argument_a));
                end
                OP_DRAIN: begin
                    drain();
                end
                OP_EXPECT_COUNT: begin
                    drain();
                    if (beat_count != int'(argument_b[31:0])) begin
                        fail($sformatf("%0d beats so far, script expects %0d", beat_count, argument_b[31:0]));
                    end
                end
                OP_END: begin
                    while (load_count > 0) @(negedge clk);
                    drain();
                    return;
                end
                default: begin
                    fail($sformatf("script line %0d: command %024h is not supported", script_pc + 1, command));
                    return;
                end
            endcase
            script_pc++;
        end
    endtask

endmodule
