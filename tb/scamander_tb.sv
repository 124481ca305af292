// =============================================================================
// scamander_tb.sv
// Self-checking top-level testbench of Scamander-ULC
// =============================================================================

`timescale 1ns / 1ps

// Delays are computed from plusargs at run time, which Verilator flags
// verilator lint_off ZERODLY

// The lane count, the top and the quoted case folder come from the bench
// defines of each level's design description. They have no default, so a
// build without them stops at their first use instead of running three lanes.
`define SCAMANDER_TB_STRING(text) `"text`"

module scamander_tb;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam int          LANES              = `SCAMANDER_LANES;
    localparam string       CASES_FOLDER       = `SCAMANDER_CASES;
    localparam string       TOP_NAME           = `SCAMANDER_TB_STRING(`SCAMANDER_TOP);
    localparam int          ANTENNAS           = 8;
    localparam int          SUBCARRIERS        = 3276;
    localparam int          SUBBAND_WIDTH      = 96;
    localparam int          SUBBANDS           = 35;
    localparam int          SYMBOL_BEATS       = SUBCARRIERS * LANES;
    localparam logic [15:0] ID_VALUE           = 16'h5C10 + 16'(LANES);

    localparam real         RING_PERIOD        = 5.0;
    localparam real         RESET_LENGTH       = 20.0;
    localparam int          PORT_RULE_CYCLES   = 4;
    localparam int          EMPTY_SYMBOL_EDGES = 2100;
    localparam int          DRAIN_EDGES        = 64;
    localparam int          HEAD_DELAY         = 10;
    localparam int          CASCADE_LATENCY    = 4;
    localparam int          RING_LATENCY       = 8;
    localparam int          RING_SPACING       = 12;
    localparam int          LOAD_TIMEOUT       = 20000;
    localparam int          LOAD_GAP_MAX       = 3;
    localparam int          PREPARE_WINDOW     = 64;
    localparam int          RESET_AFTER_MIN    = 8;
    localparam int          RESET_AFTER_MAX    = 40;
    localparam int          MAX_ERRORS         = 50;
    localparam int          EDGE_SEARCH        = 2000;
    localparam real         EDGE_LOOK          = 0.04;
    localparam real         CORE_ASSERT_DELAY  = 0.05;
    localparam real         RING_ASSERT_DELAY  = 0.02;
    localparam real         PORT_SETTLE        = 0.001;
    localparam real         EDGE_GUARD         = 0.01;
    localparam logic [15:0] CUT_READ_DATA      = 16'hA5A1;
    localparam int          NO_CUT             = -1000;
    localparam int          HANDSHAKE_EDGES    = 3;

    localparam int          SCRIPT_DEPTH       = 1 << 16;
    localparam int          EXPECTED_DEPTH     = 1 << 20;
    localparam int          GROUP_SLOTS        = 4;
    localparam int          UPSTREAM_DEPTH     = 64;
    localparam int          FRAME_SLOTS        = 1024;
    localparam logic [63:0] SENTINEL           = 64'hA5C3_96E1_0F5A_3C69;

    // script opcodes
    localparam logic [7:0]  OP_RING_WRITE      = 8'h01;
    localparam logic [7:0]  OP_RING_READ       = 8'h02;
    localparam logic [7:0]  OP_LOAD            = 8'h03;
    localparam logic [7:0]  OP_SYMBOL          = 8'h04;
    localparam logic [7:0]  OP_WAIT            = 8'h05;
    localparam logic [7:0]  OP_DRAIN           = 8'h06;
    localparam logic [7:0]  OP_RESET_CORE      = 8'h07;
    localparam logic [7:0]  OP_RESET_RING      = 8'h08;
    localparam logic [7:0]  OP_EXPECT_COUNT    = 8'h09;
    localparam logic [7:0]  OP_SHORT_SYMBOL    = 8'h0A;
    localparam logic [7:0]  OP_END             = 8'hFF;

    // ring frame outcomes
    localparam int          EXPECT_PASS        = 0;
    localparam int          EXPECT_DONE        = 1;
    localparam int          EXPECT_REFUSED     = 2;
    localparam int          EXPECT_EITHER      = 3;
    localparam int          EXPECT_SPACING     = 4;

    // output window after a short symbol: its strobe opens it, the strobe
    // that cuts it is the framing error, and it closes at the strobe of the
    // symbol that follows the next empty symbol after that error
    localparam int          WINDOW_NONE        = 0;
    localparam int          WINDOW_SHORT       = 1;
    localparam int          WINDOW_ERROR       = 2;
    localparam int          WINDOW_EMPTY       = 3;

    // script argument bits
    localparam int          CORE_IN_SYMBOL     = 0;
    localparam int          CORE_AT_EDGE       = 1;
    localparam int          CORE_READ_CUT      = 2;
    localparam int          READ_IN_STALL      = 8;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        scan_en;
    logic [16:0] scan_in;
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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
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
    // Run settings
    // -------------------------------------------------------------------------

    string       test_name;
    string       case_name;
    string       case_names [$];
    int          case_index;
    int unsigned seed;
    real         period_ns;
    real         timeout_us;
    bit          random_timing;
    bit          extra_loads;
    bit          ring_extras;
    bit          exact_port_rule;
    bit          report_throughput;
    bit          every_layer;
    bit          strobe_checks;

    // -------------------------------------------------------------------------
    // Case data
    // -------------------------------------------------------------------------

    logic [95:0] script   [SCRIPT_DEPTH];
    logic [63:0] expected [EXPECTED_DEPTH];
    int          expected_length;
    int          commits_in_script;
    bit          script_injects;

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    int          error_count;
    int          reported_count;
    bit          checks_armed;
    bit          finished;

    // advance enable
    logic        enable_driven;
    int          edge_count;
    int          enable_hold;
    int          stall_left;
    bit          core_low_before;
    bit          core_in_reset;
    bit          first_cycle_sample;
    bit          reset_output_reported;

    // sample sequencer
    bit          sequence_active;
    bit          sequence_full;
    bit          sequence_ignored;
    bit          sequence_upstream;
    int          sequence_position;
    int          sequence_subcarrier;
    int          sequence_antenna;
    int          sequence_group;
    logic [31:0] sequence_seed;
    logic [31:0] upstream_seed;
    logic [15:0] sequence_symbol;
    logic [15:0] symbol_number;
    int          strobe_edge;
    int          strobe_count;
    int          last_sample_edge;
    int          subband_edge;
    int          subband_index;

    // enable held low after a strobe
    int          sequence_stall;
    int          strobe_hold;
    int          symbol_ready_edge;
    int          stall_reads;

    // short symbols
    int          sequence_length;
    bit          sequence_short;
    int          output_window;
    int          short_count;
    int          undefined_count;

    // output groups, one for every symbol that produces beats
    int          group_total    [GROUP_SLOTS];
    int          group_seen     [GROUP_SLOTS];
    bit          group_checked  [GROUP_SLOTS];
    bit          group_chained  [GROUP_SLOTS];
    int          group_position [GROUP_SLOTS];
    logic [15:0] group_symbol   [GROUP_SLOTS];
    int          group_first    [GROUP_SLOTS];
    int          group_last     [GROUP_SLOTS];
    int          group_edge     [GROUP_SLOTS][SUBCARRIERS];
    int          group_head;
    int          group_tail;
    int          group_open;

    // upstream beats waiting for their edge
    int          upstream_edge [UPSTREAM_DEPTH];
    logic [63:0] upstream_beat [UPSTREAM_DEPTH];
    int          upstream_head;
    int          upstream_count;

    // chain role as last written to CTRL
    bit          role_head;

    // weight load
    logic [63:0] load_queue [$];
    int          load_count;
    int          load_wait;
    int          commits_sent;
    int          loads_sent;
    int          spares_sent;
    bit          epoch_pending;
    bit          pending_reported;
    logic [15:0] pending_symbol;
    int          cycle_count;
    int          last_transfer_cycle;
    bit          ready_due;
    int          ready_checks;

    // output monitor; checked_count counts the beats of the running case
    int          checked_before;
    int          checked_count;
    int          unchecked_count;
    int          timing_errors;
    int          data_errors;
    int          latency_min;
    int          latency_max;
    int          latency_count;
    int          throughput_edges;
    int          throughput_intervals;
    int          layer_nonzero [LANES];

    // register ring
    int          ring_cycle;
    int          ring_hold;
    bit          ring_armed;
    bit          ring_low_before;
    bit          ring_reset_reported;
    int          last_self_header;
    int          self_ok_after;
    int          ring_background;
    int          frame_total;
    int          frames_open;
    int          frames_checked;
    int          frames_refused;
    int          send_queue [$];
    int          flight_queue [$];
    int          sending_id;
    int          sending_beat;
    int          receive_id;
    int          receive_beat;
    logic [15:0] receive_data;

    logic [15:0] frame_header  [FRAME_SLOTS];
    logic [15:0] frame_data    [FRAME_SLOTS];
    int          frame_expect  [FRAME_SLOTS];
    logic [15:0] frame_mask    [FRAME_SLOTS];
    logic [15:0] frame_value   [FRAME_SLOTS];
    int          frame_gap     [FRAME_SLOTS];
    bit          frame_forced  [FRAME_SLOTS];
    int          frame_sent    [FRAME_SLOTS];
    bit          frame_closed  [FRAME_SLOTS];
    int          frame_cut     [FRAME_SLOTS];
    int          frame_stall   [FRAME_SLOTS];
    real         ring_rise_time;
    bit          stream_stop;

    // resets started by the script
    int          reset_threads;
    bit          armed_core;
    bit          armed_ring;
    bit          armed_mid_frame;
    bit          armed_edge;
    bit          hoist_in_reset;
    int          hoist_from;
    bit          hoist_active;
    int          resume_pc;
    int          script_pc;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1;

        if (latency_count > 0) begin
            $display("cascade latency %0d to %0d enabled edges over %0d beats",
                     latency_min, latency_max, latency_count);
            $display("FIGURE cascade_latency %0d", latency_max);
        end
        if (report_throughput && throughput_intervals > 0) begin
            $display("FIGURE cycles_per_subcarrier %0.3f",
                     real'(throughput_edges) / real'(throughput_intervals));
        end
        $display("checked beats %0d, unchecked beats %0d, ring frames %0d (%0d refused)",
                 checked_before + checked_count, unchecked_count, frames_checked, frames_refused);
        if (short_count > 0) begin
            $display("short symbols %0d, beats in undefined output windows %0d", short_count, undefined_count);
        end
        $display("load beats %0d, spare load beats %0d", loads_sent, spares_sent);
        $display("data mismatches %0d, timing mismatches %0d", data_errors, timing_errors);
        if (strobe_checks) begin
            $display("wld_ready checked after %0d strobes, %0d registers read in stalls", ready_checks, stall_reads);
        end
        foreach (layer_nonzero[layer]) begin
            $display("layer %0d: %0d nonzero checked beats", layer, layer_nonzero[layer]);
        end

        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // Mismatches of beat data and timing are counted apart and printed only
    // for their first few beats, so that they do not end the run early.
    function automatic void fail(input string message);
        error_count++;
        reported_count++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (reported_count >= MAX_ERRORS) begin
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

    // Weight and phase beats with valid fields. They are sent only after the
    // last commit of the script, so the free slot and the phase staging they
    // write are never used again.
    function automatic logic [63:0] spare_load_beat();
        logic [63:0] beat;
        beat = {$urandom, $urandom};
        if ($urandom_range(0, 3) == 0) begin
            beat[63:60] = 4'd2;
            beat[59:50] = '0;
            beat[49]    = 1'b0;
            beat[47:32] = '0;
        end else begin
            beat[63:60] = 4'd1;
            beat[59]    = 1'b0;
            beat[55:50] = 6'($urandom_range(0, 34));
            beat[49]    = 1'b0;
        end
        return beat;
    endfunction

    function automatic bit random_enable();
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if ($urandom_range(0, 999) < 2) begin
            stall_left = $urandom_range(20, 150);
            return 1'b0;
        end
        return $urandom_range(0, 99) >= 30;
    endfunction

    // -------------------------------------------------------------------------
    // Clocks and start-up
    // -------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.90422;
        end
        if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
            timeout_us = 1000.0;
        end
        void'($urandom(seed));

        case_name = test_name;
        if (test_name == "stall") begin
            case_name = "workload";
        end
        // The bench has twelve runs at most, so the framing case follows the
        // port_rule case in its run, after both resets at its start.
        case_names.delete();
        case_names.push_back(case_name);
        if (test_name == "port_rule") begin
            case_names.push_back("framing");
        end
        random_timing     = (test_name == "stall") || (test_name == "reset_both");
        extra_loads       = (test_name == "stall");
        ring_extras       = (test_name == "ring");
        exact_port_rule   = (test_name == "port_rule");
        report_throughput = (test_name == "workload");
        every_layer       = (case_name == "workload") || (case_name == "roles");
        strobe_checks     = (test_name == "strobe_stall");
        begin
            string listed;
            listed = case_names[0];
            for (int index = 1; index < case_names.size(); index++) begin
                listed = {listed, " then ", case_names[index]};
            end
            $display("test %s, case %s, seed %0d, clk period %0.5f ns", test_name, listed, seed, period_ns);
        end
        $display("bench for %s: %0d lanes, %0d beats per subcarrier, ID %04h, cases in %s",
                 TOP_NAME, LANES, LANES, ID_VALUE, CASES_FOLDER);

        initialize();
        load_case();

        fork
            forever begin
                #(period_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(0.1 + $urandom_range(0, 4800) / 1000.0);
                forever begin
                    #(RING_PERIOD / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
            begin
                #(timeout_us * 1000.0);
                fail($sformatf("watchdog expired after %0.1f us at script line %0d", timeout_us, script_pc + 1));
                finish_run();
            end
            begin
                initial_reset();
                run_script();
            end
        join_none
    end

    task automatic load_case();
        string script_file;
        string expected_file;
        script_file   = {CASES_FOLDER, "/", case_name, "/script.hex"};
        expected_file = {CASES_FOLDER, "/", case_name, "/expected.hex"};

        foreach (script[index]) begin
            script[index] = '0;
        end
        foreach (expected[index]) begin
            expected[index] = SENTINEL;
        end
        $readmemh(script_file, script);
        $readmemh(expected_file, expected);

        expected_length = 0;
        while (expected_length < EXPECTED_DEPTH && expected[expected_length] != SENTINEL) begin
            expected_length++;
        end

        commits_in_script = 0;
        script_injects    = 0;
        for (int index = 0; index < SCRIPT_DEPTH; index++) begin
            if (script[index][95:88] == OP_END) begin
                break;
            end
            if (script[index][95:88] == OP_LOAD && script[index][63:60] == 4'd3) begin
                commits_in_script++;
            end
            if (script[index][95:88] == OP_RING_WRITE && script[index][71:64] == 8'h06) begin
                script_injects = 1;
            end
        end
        $display("case %s: %0d expected beats, %0d commits", case_name, expected_length, commits_in_script);
    endtask

    task automatic initialize();
        clk           = 0;
        ring_clk      = 0;
        rst_n         = 1;
        ring_rst_n    = 1;
        scan_en       = 0;
        scan_in       = '0;
        smp_data      = '0;
        smp_valid     = 0;
        smp_sym       = 0;
        smp_sc        = 0;
        seq_adv_en    = 0;
        seq_sym       = 0;
        wld_data      = '0;
        wld_valid     = 0;
        csc_in_data   = '0;
        csc_in_valid  = 0;
        ring_in_data  = '0;
        ring_in_valid = 0;
        ring_in_sof   = 0;

        // Every bench variable is set here, because a netlist run fills
        // the uninitialized ones with random values.
        error_count           = 0;
        reported_count        = 0;
        checks_armed          = 0;
        finished              = 0;

        enable_driven         = 0;
        edge_count            = 0;
        enable_hold           = 1;
        stall_left            = 0;
        core_low_before       = 0;
        core_in_reset         = 0;
        first_cycle_sample    = 0;
        reset_output_reported = 0;

        sequence_active       = 0;
        sequence_full         = 0;
        sequence_ignored      = 0;
        sequence_upstream     = 0;
        sequence_position     = 0;
        sequence_subcarrier   = 0;
        sequence_antenna      = 0;
        sequence_group        = -1;
        sequence_seed         = '0;
        upstream_seed         = '0;
        sequence_symbol       = '0;
        symbol_number         = '0;
        strobe_edge           = 0;
        strobe_count          = 0;
        last_sample_edge      = 0;
        subband_edge          = 0;
        subband_index         = -1;
        sequence_stall        = 0;
        strobe_hold           = 0;
        symbol_ready_edge     = 0;
        stall_reads           = 0;
        sequence_length       = SUBCARRIERS;
        sequence_short        = 0;
        output_window         = WINDOW_NONE;
        short_count           = 0;
        undefined_count       = 0;
        case_index            = 0;

        group_head            = 0;
        group_tail            = 0;
        group_open            = 0;
        upstream_head         = 0;
        upstream_count        = 0;
        role_head             = 0;

        load_queue.delete();
        load_count            = 0;
        load_wait             = 0;
        commits_sent          = 0;
        loads_sent            = 0;
        spares_sent           = 0;
        epoch_pending         = 0;
        pending_reported      = 0;
        pending_symbol        = '0;
        cycle_count           = 0;
        last_transfer_cycle   = -(1 << 20);
        ready_due             = 0;
        ready_checks          = 0;

        checked_before        = 0;
        checked_count         = 0;
        unchecked_count       = 0;
        timing_errors         = 0;
        data_errors           = 0;
        latency_min           = 1 << 30;
        latency_max           = -1;
        latency_count         = 0;
        throughput_edges      = 0;
        throughput_intervals  = 0;
        foreach (layer_nonzero[layer]) begin
            layer_nonzero[layer] = 0;
        end

        ring_cycle            = 0;
        ring_hold             = 0;
        ring_armed            = 0;
        ring_low_before       = 0;
        ring_reset_reported   = 0;
        last_self_header      = -1000;
        self_ok_after         = 0;
        ring_background       = 0;
        frame_total           = 0;
        frames_open           = 0;
        frames_checked        = 0;
        frames_refused        = 0;
        send_queue.delete();
        flight_queue.delete();
        sending_id            = 0;
        sending_beat          = 0;
        receive_id            = 0;
        receive_beat          = 0;
        receive_data          = '0;
        foreach (frame_closed[index]) begin
            frame_closed[index] = 1;
        end
        ring_rise_time        = 0.0;
        stream_stop           = 0;

        reset_threads         = 0;
        armed_core            = 0;
        armed_ring            = 0;
        armed_mid_frame       = 0;
        armed_edge            = 0;
        hoist_in_reset        = 0;
        hoist_from            = -1;
        hoist_active          = 0;
        resume_pc             = -1;
        script_pc             = 0;
    endtask

    task automatic initial_reset();
        #(1.0 + $urandom_range(0, 2000) / 1000.0);
        fork
            core_pulse(0, 1);
            ring_pulse(-1);
            begin
                repeat (2) @(posedge clk);
                checks_armed = 1;
            end
        join
    endtask

    // -------------------------------------------------------------------------
    // Core clock engine
    // -------------------------------------------------------------------------

    // Every input of the clk domain is driven, and every output looked at, on
    // the falling edge, half a cycle away from the edge that samples it.
    always @(negedge clk) begin
        bit enabled;
        enabled = enable_driven;
        if (enabled) begin
            edge_count++;
        end
        cycle_count++;

        check_core_outputs(enabled);
        drive_load(enabled);
        drive_samples(enabled);
        drive_upstream(enabled);

        if (enable_hold > 0) begin
            enable_driven = 0;
        end else if (strobe_hold > 0) begin
            enable_driven = 0;
            strobe_hold--;
        end else if (random_timing) begin
            enable_driven = random_enable();
        end else begin
            enable_driven = 1;
        end
        seq_adv_en      = enable_driven;
        core_low_before = !rst_n;
    end

    task automatic check_core_outputs(input bit enabled);
        if (checks_armed) begin
            assert (!$isunknown(wld_ready) && !$isunknown(csc_out_valid))
            else fail("wld_ready or csc_out_valid is unknown");
        end

        if (!rst_n && core_low_before) begin
            assert (wld_ready == 0 && csc_out_valid == 0)
            else begin
                if (!reset_output_reported) begin
                    fail("wld_ready or csc_out_valid high while rst_n is asserted");
                end
                reset_output_reported = 1;
            end
        end

        if (epoch_pending) begin
            assert (wld_ready == 0)
            else begin
                if (!pending_reported) begin
                    fail($sformatf("wld_ready high while the epoch for symbol %0d is pending (symbol %0d)",
                                   pending_symbol, symbol_number));
                end
                pending_reported = 1;
            end
        end

        if (ready_due) begin
            ready_due = 0;
            if (strobe_checks) begin
                check_ready_after_strobe();
            end
        end

        if (enabled && rst_n && csc_out_valid) begin
            take_beat(csc_out_data);
        end
    endtask

    // A write waits only while preparation reads its SRAM, so the write
    // buffer is empty once no beat has been taken for PREPARE_WINDOW cycles.
    function automatic void check_ready_after_strobe();
        int since;
        since = cycle_count - last_transfer_cycle;
        if (since <= PREPARE_WINDOW) begin
            fail($sformatf("wld_ready after strobe %0d cannot be checked: a load beat was taken %0d cycles before",
                           symbol_number, since));
            return;
        end
        ready_checks++;
        assert (wld_ready === 1'b1)
        else fail({$sformatf("wld_ready is %b in the cycle after strobe %0d, which makes an epoch current", wld_ready,
                             symbol_number),
                   ": it must be 1 from the strobe edge while the write buffer is not full, whatever seq_adv_en does"});
    endfunction

    // -------------------------------------------------------------------------
    // Output monitor
    // -------------------------------------------------------------------------

    task automatic take_beat(input logic [63:0] beat);
        int slot;
        int index;
        int subcarrier;
        int layer;
        int sample_edge;
        int delay;

        if (group_open == 0 && output_window != WINDOW_NONE) begin
            undefined_count++;
            return;
        end
        if (group_open == 0) begin
            fail($sformatf("output beat %016h with no symbol outstanding", beat));
            return;
        end

        slot       = group_head;
        index      = group_seen[slot];
        subcarrier = index / LANES;
        layer      = index % LANES;
        sample_edge = group_edge[slot][subcarrier];

        // timing against the sample and upstream schedule
        if (sample_edge < 0) begin
            fail($sformatf("symbol %0d subcarrier %0d: output before its last sample", group_symbol[slot], subcarrier));
        end else if (group_chained[slot]) begin
            delay = edge_count - sample_edge - (6 + 4 * group_position[slot] + layer);
            latency_count++;
            if (delay < latency_min) begin
                latency_min = delay;
            end
            if (delay > latency_max) begin
                latency_max = delay;
            end
            assert (delay == CASCADE_LATENCY)
            else begin
                timing_errors++;
                if (timing_errors <= 5) begin
                    fail($sformatf("symbol %0d subcarrier %0d layer %0d: cascade latency %0d enabled edges",
                                   group_symbol[slot], subcarrier, layer, delay));
                end else begin
                    error_count++;
                end
            end
        end else begin
            delay = edge_count - sample_edge - layer;
            assert (delay == HEAD_DELAY)
            else begin
                timing_errors++;
                if (timing_errors <= 5) begin
                    fail($sformatf("symbol %0d subcarrier %0d layer %0d: head beat %0d enabled edges after antenna 7",
                                   group_symbol[slot], subcarrier, layer, delay + layer));
                end else begin
                    error_count++;
                end
            end
        end

        // data
        if (group_checked[slot]) begin
            if (checked_count >= expected_length) begin
                fail($sformatf("checked beat %0d beyond the %0d lines of expected.hex",
                               checked_count, expected_length));
            end else if (beat !== expected[checked_count]) begin
                data_errors++;
                if (data_errors <= 8) begin
                    fail($sformatf("symbol %0d subcarrier %0d layer %0d (beat %0d): got %016h, expected %016h",
                                   group_symbol[slot], subcarrier, layer, checked_count,
                                   beat, expected[checked_count]));
                end else begin
                    error_count++;
                end
            end
            if (beat != '0) begin
                layer_nonzero[layer]++;
            end
            checked_count++;
        end else begin
            unchecked_count++;
        end

        if (layer == 0) begin
            if (subcarrier == 0) begin
                group_first[slot] = edge_count;
            end
            group_last[slot] = edge_count;
        end

        group_seen[slot]++;
        if (group_seen[slot] == group_total[slot]) begin
            if (group_total[slot] > LANES) begin
                throughput_edges     += group_last[slot] - group_first[slot];
                throughput_intervals += group_total[slot] / LANES - 1;
            end
            group_head = (group_head + 1) % GROUP_SLOTS;
            group_open--;
        end
    endtask

    function automatic void open_group(input bit checked, input bit upstream, input int position);
        int slot;
        sequence_group = -1;
        if (!role_head && !upstream) begin
            return;
        end
        if (group_open == GROUP_SLOTS) begin
            fail("more than four symbols with output outstanding");
            return;
        end
        slot                 = group_tail;
        group_total[slot]    = SYMBOL_BEATS;
        group_seen[slot]     = 0;
        group_checked[slot]  = checked;
        group_chained[slot]  = !role_head;
        group_position[slot] = position;
        group_symbol[slot]   = symbol_number + 16'd1;
        for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
            group_edge[slot][subcarrier] = -1;
        end
        group_tail     = (group_tail + 1) % GROUP_SLOTS;
        group_open++;
        sequence_group = slot;
    endfunction

    function automatic void check_groups_complete(input string when);
        while (group_open > 0) begin
            if (group_seen[group_head] < group_total[group_head]) begin
                fail($sformatf("%s: symbol %0d delivered %0d of %0d beats", when,
                               group_symbol[group_head], group_seen[group_head], group_total[group_head]));
                if (group_checked[group_head]) begin
                    checked_count += group_total[group_head] - group_seen[group_head];
                end
            end
            group_head = (group_head + 1) % GROUP_SLOTS;
            group_open--;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Weight-load port
    // -------------------------------------------------------------------------

    task automatic drive_load(input bit enabled);
        bit spare_allowed;
        spare_allowed = extra_loads && !script_injects && commits_sent == commits_in_script
                        && enable_hold == 0 && rst_n && !hoist_active;

        if (load_count > 0) begin
            wld_valid = 1;
            wld_data  = load_queue[0];
            if (wld_ready === 1'b1) begin
                note_transfer(load_queue.pop_front());
                last_transfer_cycle = cycle_count;
                loads_sent++;
                load_count--;
                load_wait = 0;
            end else if (!epoch_pending && !core_in_reset) begin
                load_wait++;
                if (load_wait == LOAD_TIMEOUT) begin
                    fail($sformatf("load beat %016h not taken after %0d cycles", load_queue[0], LOAD_TIMEOUT));
                    finish_run();
                end
            end
        end else if (spare_allowed && wld_ready === 1'b1 && $urandom_range(0, 99) < (enabled ? 10 : 50)) begin
            wld_valid = 1;
            wld_data  = spare_load_beat();
            spares_sent++;
        end else begin
            wld_valid = 0;
            wld_data  = random_timing ? {$urandom, $urandom} : '0;
        end
    endtask

    // Track the epoch pending after a commit, so that wld_ready can be checked
    // low until the strobe that makes it current.
    function automatic void note_transfer(input logic [63:0] beat);
        int activation;
        if (beat[63:60] != 4'd3) begin
            return;
        end
        commits_sent++;
        activation = int'(beat[15:0]);
        if (int'(symbol_number) < activation - 1) begin
            pending_symbol = beat[15:0];
        end else begin
            pending_symbol = symbol_number + 16'd2;
        end
        epoch_pending    = 1;
        pending_reported = 0;
    endfunction

    // While samples are sent, beats are offered only in the first enabled
    // edges of a subband, when preparation reads the SRAMs, and with short
    // random gaps. A write held back by a read is then sometimes alone in the
    // write buffer and sometimes behind another.
    task automatic load_gap();
        if (!sequence_active) begin
            return;
        end
        repeat ($urandom_range(0, LOAD_GAP_MAX)) @(negedge clk);
        wait (!sequence_active || edge_count - subband_edge < PREPARE_WINDOW);
    endtask

    // A beat given while an epoch is pending waits on the port for the strobe
    // of a later SYMBOL command, so the script runs on instead of waiting.
    task automatic load_command(input logic [63:0] beat, input bit spaced);
        if (spaced) begin
            load_gap();
        end
        load_queue.push_back(beat);
        load_count++;
        wait (load_count == 0 || epoch_pending);
    endtask

    // -------------------------------------------------------------------------
    // Sample sequencer and upstream cascade
    // -------------------------------------------------------------------------

    task automatic drive_samples(input bit enabled);
        smp_valid = 0;
        smp_sym   = 0;
        smp_sc    = 0;
        seq_sym   = 0;
        smp_data  = random_timing ? $urandom : '0;

        if (enable_hold > 0) begin
            if (first_cycle_sample) begin
                smp_valid          = 1;
                smp_sym            = 1;
                smp_sc             = 1;
                first_cycle_sample = 0;
            end
            return;
        end

        if (!enabled) begin
            if (random_timing) begin
                {smp_valid, smp_sym, smp_sc, seq_sym} = 4'($urandom);
            end
            return;
        end

        if (!sequence_active) begin
            return;
        end

        if (!sequence_full) begin
            seq_sym         = 1;
            symbol_number   = symbol_number + 16'd1;
            window_strobe(0);
            strobe_edge     = edge_count;
            strobe_hold     = sequence_stall;
            strobe_count++;
            sequence_active = 0;
            update_pending_epoch();
            return;
        end

        if (random_timing && $urandom_range(0, 7) == 0) begin
            return;
        end

        if (sequence_subcarrier == 0 && sequence_antenna == 0 && !sequence_ignored) begin
            smp_sym         = 1;
            seq_sym         = 1;
            symbol_number   = symbol_number + 16'd1;
            window_strobe(1);
            if (sequence_short) begin
                output_window = WINDOW_SHORT;
            end
            sequence_symbol = symbol_number;
            strobe_edge     = edge_count;
            strobe_hold     = sequence_stall;
            strobe_count++;
            update_pending_epoch();
        end

        if (sequence_antenna == 0 && sequence_subcarrier % SUBBAND_WIDTH == 0) begin
            subband_edge  = edge_count;
            subband_index = sequence_subcarrier / SUBBAND_WIDTH;
        end

        smp_valid = 1;
        smp_sc    = (sequence_antenna == 0);
        smp_data  = sample_word(sequence_seed, sequence_symbol, sequence_subcarrier, sequence_antenna);

        if (sequence_antenna == ANTENNAS - 1) begin
            if (sequence_group >= 0) begin
                group_edge[sequence_group][sequence_subcarrier] = edge_count;
            end
            if (sequence_upstream && !sequence_ignored) begin
                schedule_upstream(sequence_subcarrier);
            end
        end
        last_sample_edge = edge_count;

        sequence_antenna++;
        if (sequence_antenna == ANTENNAS) begin
            sequence_antenna = 0;
            sequence_subcarrier++;
            if (sequence_subcarrier == sequence_length) begin
                sequence_active = 0;
            end
        end
    endtask

    // Called at every strobe, after the symbol number has advanced. Without
    // random enables, the strobe that cuts a short symbol must come at the
    // enabled edge after its last sample, so that the cut falls at a
    // subcarrier boundary with no edge between.
    function automatic void window_strobe(input bit full);
        case (output_window)
            WINDOW_SHORT: begin
                if (!random_timing) begin
                    assert (edge_count == last_sample_edge + 1)
                    else fail($sformatf("strobe %0d cuts the short symbol %0d enabled edges after its last sample, not 1",
                                        symbol_number, edge_count - last_sample_edge));
                end
                output_window = WINDOW_ERROR;
            end
            WINDOW_ERROR: begin
                if (!full) begin
                    output_window = WINDOW_EMPTY;
                end
            end
            WINDOW_EMPTY: begin
                output_window = WINDOW_NONE;
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void update_pending_epoch();
        if (epoch_pending && symbol_number == pending_symbol) begin
            epoch_pending = 0;
            ready_due     = 1;
        end
    endfunction

    function automatic void schedule_upstream(input int subcarrier);
        int slot;
        for (int layer = 0; layer < LANES; layer++) begin
            if (upstream_count == UPSTREAM_DEPTH) begin
                fail("upstream schedule overflow");
                return;
            end
            slot                = (upstream_head + upstream_count) % UPSTREAM_DEPTH;
            upstream_edge[slot] = edge_count + 6 + 4 * sequence_position + layer;
            upstream_beat[slot] = upstream_word(upstream_seed, sequence_symbol, subcarrier, layer);
            upstream_count++;
        end
    endfunction

    task automatic drive_upstream(input bit enabled);
        csc_in_valid = 0;
        csc_in_data  = random_timing ? {$urandom, $urandom} : '0;

        if (!enabled) begin
            if (random_timing) begin
                csc_in_valid = 1'($urandom);
            end
            return;
        end

        if (upstream_count > 0 && upstream_edge[upstream_head] == edge_count) begin
            csc_in_valid   = 1;
            csc_in_data    = upstream_beat[upstream_head];
            upstream_head  = (upstream_head + 1) % UPSTREAM_DEPTH;
            upstream_count--;
        end
    endtask

    // A short symbol (length below SUBCARRIERS) has no output group: its
    // beats, and those of every symbol up to the one whose strobe closes the
    // window, are counted as undefined.
    task automatic symbol_command(input logic [23:0] arguments, input logic [63:0] seeds, input int length);
        bit full;
        bit checked;
        bit upstream;
        bit cut;
        bit short_symbol;
        int position;
        int stall;
        int strobes_before;

        full         = arguments[0];
        checked      = arguments[1];
        upstream     = arguments[2];
        position     = int'(arguments[7:4]);
        stall        = int'(arguments[23:8]);
        short_symbol = length < SUBCARRIERS;

        wait (!sequence_active);
        wait (edge_count >= symbol_ready_edge);

        sequence_group = -1;
        if (full && !short_symbol) begin
            if (output_window == WINDOW_SHORT || output_window == WINDOW_ERROR) begin
                if (checked) begin
                    fail($sformatf("script line %0d: a checked symbol in the undefined output window of a short symbol",
                                   script_pc + 1));
                end
            end else begin
                open_group(checked, upstream, position);
            end
        end
        if (short_symbol) begin
            short_count++;
            if (!role_head) begin
                fail($sformatf("script line %0d: a short symbol needs the head role", script_pc + 1));
            end
            if (armed_core || armed_ring) begin
                fail($sformatf("script line %0d: a reset in a short symbol", script_pc + 1));
            end
        end
        sequence_length     = length;
        sequence_short      = short_symbol;
        sequence_full       = full;
        sequence_ignored    = 0;
        sequence_upstream   = upstream;
        sequence_position   = position;
        sequence_seed       = seeds[31:0];
        upstream_seed       = seeds[63:32];
        sequence_stall      = stall;
        sequence_subcarrier = 0;
        sequence_antenna    = 0;
        subband_index       = -1;

        cut = armed_core || armed_ring;
        if (cut) begin
            arm_symbol_reset(full);
        end

        strobes_before  = strobe_count;
        sequence_active = 1;

        // The script runs on from the strobe while the samples are sent. A
        // symbol cut by a reset blocks, because the loads behind it are hoisted.
        // An empty symbol with a stall also runs on, so that the commands
        // behind it fall into the stall, and the next strobe keeps the spacing.
        if ((full || stall > 0) && !cut && !short_symbol) begin
            wait (strobe_count != strobes_before);
            if (!full) begin
                symbol_ready_edge = strobe_edge + EMPTY_SYMBOL_EDGES;
            end
            return;
        end

        wait (!sequence_active);

        if (!full) begin
            wait (edge_count >= strobe_edge + EMPTY_SYMBOL_EDGES);
        end

        wait (reset_threads == 0 && !hoist_active);
        if (resume_pc >= 0) begin
            script_pc = resume_pc - 1;
            resume_pc = -1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function automatic void core_reset_flush();
        upstream_count = 0;
        while (group_open > 0) begin
            if (group_checked[group_head] && group_seen[group_head] < group_total[group_head]) begin
                fail($sformatf("checked symbol %0d cut by a core reset after %0d of %0d beats",
                               group_symbol[group_head], group_seen[group_head], group_total[group_head]));
            end
            group_head = (group_head + 1) % GROUP_SLOTS;
            group_open--;
        end
        sequence_group        = -1;
        sequence_ignored      = sequence_active;
        symbol_number         = '0;
        output_window         = WINDOW_NONE;
        role_head             = 0;
        epoch_pending         = 0;
        ready_due             = 0;
        reset_output_reported = 0;
    endfunction

    task automatic start_hoist();
        int first;
        if (hoist_from < 0) begin
            return;
        end
        first        = hoist_from;
        hoist_from   = -1;
        hoist_active = 1;
        fork
            run_hoisted(first);
        join_none
    endtask

    // The caller raises enable_hold beforehand. The port-rule tail releases
    // it PORT_RULE_CYCLES core cycles after rst_n rises. Hoisted loads start
    // at the release, or at the assertion when hoist_in_reset is set, so
    // that a beat is offered throughout the reset.
    task automatic core_pulse(input bit probe, input bit release_enable);
        rst_n         = 0;
        core_in_reset = 1;
        core_reset_flush();
        if (hoist_in_reset) begin
            hoist_in_reset = 0;
            start_hoist();
        end
        #(RESET_LENGTH);
        rst_n              = 1;
        core_in_reset      = 0;
        self_ok_after      = ring_cycle + 8;
        first_cycle_sample = 1;

        start_hoist();
        // The node may still see the core in reset, so either outcome is accepted
        if (probe) begin
            ring_probe(EXPECT_EITHER);
        end
        if (release_enable) begin
            fork
                port_rule_tail();
            join_none
        end
    endtask

    task automatic port_rule_tail();
        repeat (PORT_RULE_CYCLES) @(posedge clk);
        if (!exact_port_rule) begin
            repeat ($urandom_range(0, 12)) @(posedge clk);
        end
        enable_hold--;
    endtask

    function automatic void ring_reset_flush();
        foreach (flight_queue[index]) begin
            close_frame(flight_queue[index]);
        end
        flight_queue.delete();
        if (receive_beat != 0) begin
            close_frame(receive_id);
        end
        receive_beat        = 0;
        last_self_header    = -1000;
        ring_reset_reported = 0;
        sending_beat        = 0;
    endfunction

    // A probe outcome below 0 sends no probe.
    task automatic ring_pulse(input int probe_expect);
        ring_hold++;
        ring_rst_n = 0;
        ring_armed = 1;
        ring_reset_flush();
        #(RESET_LENGTH);
        ring_rst_n = 1;

        // the node leaves reset after the second edge
        repeat (2) @(posedge ring_clk);
        ring_hold--;
        if (probe_expect >= 0) begin
            wait_frame(queue_id_read(probe_expect, 0, 1));
        end
    endtask

    task automatic reset_sequence(input bit do_core, input bit do_ring, input bit mid_frame);
        int  probe;
        real core_delay;
        real ring_delay;

        if (do_core) begin
            enable_hold++;
            @(negedge clk);
        end

        if (mid_frame) begin
            probe = queue_id_read(EXPECT_EITHER, RING_SPACING, 0);
            wait (frame_sent[probe % FRAME_SLOTS] >= 0);
            repeat ($urandom_range(1, 9)) @(posedge ring_clk);
            #(0.2 + $urandom_range(0, 4400) / 1000.0);
        end else if (do_ring && !do_core) begin
            repeat ($urandom_range(1, 20)) @(posedge ring_clk);
            #(0.2 + $urandom_range(0, 4400) / 1000.0);
        end else begin
            #(0.05 + $urandom_range(0, 1500) / 1000.0);
        end

        core_delay = 0.0;
        ring_delay = 0.0;
        if (do_core && do_ring) begin
            if ($urandom_range(0, 1) == 0) begin
                core_delay = $urandom_range(0, 4000) / 1000.0;
            end else begin
                ring_delay = $urandom_range(0, 4000) / 1000.0;
            end
        end

        fork
            begin
                if (do_core) begin
                    #(core_delay);
                    core_pulse(!do_ring, 1);
                end
            end
            begin
                if (do_ring) begin
                    #(ring_delay);
                    ring_pulse(do_core ? EXPECT_EITHER : EXPECT_DONE);
                end
            end
        join
    endtask

    // Both resets land just after a clk edge that left wld_ready,
    // csc_out_valid and ring_out_valid at 1, rst_n CORE_ASSERT_DELAY after
    // the edge and ring_rst_n RING_ASSERT_DELAY after rst_n, while frames to
    // other nodes pass back to back. The enable stays high up to the
    // assertion, and the loads behind the symbol are offered from it.
    task automatic edge_reset_sequence();
        real edge_time;
        bit  found;

        stream_stop = 0;
        fork
            ring_stream();
        join_none

        found = 0;
        for (int edges = 0; edges < EDGE_SEARCH && !found; edges++) begin
            @(posedge clk);
            edge_time = $realtime;
            #(EDGE_LOOK);
            found = wld_ready === 1'b1 && csc_out_valid === 1'b1 && ring_out_valid === 1'b1
                    && ring_rise_time + RING_PERIOD > edge_time + CORE_ASSERT_DELAY + RING_ASSERT_DELAY + EDGE_LOOK;
        end
        if (!found) begin
            stream_stop = 1;
            fail($sformatf("no clk edge in %0d left wld_ready, csc_out_valid and ring_out_valid at 1 for the reset",
                           EDGE_SEARCH));
            return;
        end

        #(CORE_ASSERT_DELAY - EDGE_LOOK);
        $display("rst_n asserted %0.0f ps after the clk edge at %0.3f ns, ring_rst_n %0.0f ps later",
                 CORE_ASSERT_DELAY * 1000.0, edge_time, RING_ASSERT_DELAY * 1000.0);
        enable_hold++;
        hoist_in_reset = 1;
        stream_stop    = 1;
        fork
            core_pulse(0, 1);
            begin
                #(RING_ASSERT_DELAY);
                ring_pulse(EXPECT_EITHER);
            end
            check_reset_assertion(edge_time);
        join
    endtask

    // Outputs from the assertion of each reset up to the next edge of its clock
    task automatic check_reset_assertion(input real edge_time);
        real core_edge;
        real ring_edge;

        #(PORT_SETTLE);
        assert (wld_ready === 1'b0 && csc_out_valid === 1'b0)
        else fail({$sformatf("wld_ready %b and csc_out_valid %b %0.0f ps after rst_n is asserted", wld_ready,
                             csc_out_valid, PORT_SETTLE * 1000.0),
                   ": both must be 0 from the assertion of rst_n"});

        #(RING_ASSERT_DELAY);
        assert (ring_out_valid === 1'b0 && ring_out_sof === 1'b0)
        else fail({$sformatf("ring_out_valid %b and ring_out_sof %b %0.0f ps after ring_rst_n is asserted",
                             ring_out_valid, ring_out_sof, PORT_SETTLE * 1000.0),
                   ": both must be 0 from the assertion of ring_rst_n"});

        core_edge = edge_time + period_ns;
        ring_edge = ring_rise_time + RING_PERIOD;
        fork
            begin
                #(core_edge - EDGE_GUARD - $realtime);
                assert (wld_ready === 1'b0 && csc_out_valid === 1'b0)
                else fail({$sformatf("wld_ready %b and csc_out_valid %b just before the first clk edge",
                                     wld_ready, csc_out_valid),
                           ": both must be 0 from the assertion of rst_n"});
                if (wld_valid !== 1'b1) begin
                    fail("no load beat offered at the first clk edge in reset, so the transfer rule is not checked");
                end else begin
                    assert (wld_ready !== 1'b1)
                    else fail({$sformatf("load beat %016h transferred at the first clk edge after rst_n is asserted",
                                         wld_data),
                               ": no port may accept a transfer while the core is in reset"});
                end
            end
            begin
                #(ring_edge - EDGE_GUARD - $realtime);
                assert (ring_out_valid === 1'b0 && ring_out_sof === 1'b0)
                else fail({$sformatf("ring_out_valid %b and ring_out_sof %b just before the first ring_clk edge",
                                     ring_out_valid, ring_out_sof),
                           ": both must be 0 from the assertion of ring_rst_n"});
            end
        join
    endtask

    // Frames to other nodes, back to back, until stream_stop
    task automatic ring_stream();
        ring_background++;
        while (!stream_stop) begin
            @(posedge ring_clk);
            if (send_queue.size() == 0 && ring_rst_n) begin
                void'(queue_other_frame());
            end
        end
        ring_background--;
    endtask

    // A read of ID with rst_n asserted after ring edge h + cycle, where h
    // takes the header. The request rises at h + 1 at the earliest, and the
    // node sees the acknowledge rise and fall at two later edges, so a read
    // cut before h + 3 is before or in its handshake and ends refused. The
    // data beat leaves at h + 9, so a read cut after it is done.
    task automatic read_cut_reset(input int cycle);
        int id;
        int slot;
        int header;
        int expect_kind;

        wait_ring_idle();
        enable_hold++;
        @(negedge clk);

        if (cycle < HANDSHAKE_EDGES) begin
            expect_kind = EXPECT_REFUSED;
        end else if (cycle > RING_LATENCY) begin
            expect_kind = EXPECT_DONE;
        end else begin
            expect_kind = EXPECT_EITHER;
        end
        id   = queue_frame({1'b0, 1'b0, 6'd0, 8'h00}, CUT_READ_DATA, expect_kind, 16'hFFFF, ID_VALUE, RING_SPACING, 0);
        slot = id % FRAME_SLOTS;
        frame_cut[slot] = cycle;

        wait (frame_sent[slot] >= 0);
        header = frame_sent[slot];
        if (cycle < 0) begin
            #(0.2 + $urandom_range(0, 2000) / 1000.0);
        end else begin
            wait (ring_cycle == header + cycle);
            @(posedge ring_clk);
            #(0.2 + $urandom_range(0, 4600) / 1000.0);
        end
        core_pulse(0, 1);
        wait_frame(id);
    endtask

    // Core reset of the ring run. The first pulse lands while the node holds
    // the request of a read, and the second one holds a whole frame.
    task automatic ring_run_core_reset();
        int first;
        int second;
        int header;

        enable_hold++;
        @(negedge clk);

        first = queue_id_read(EXPECT_REFUSED, RING_SPACING, 0);
        wait (frame_sent[first % FRAME_SLOTS] >= 0);
        header = frame_sent[first % FRAME_SLOTS];
        wait (ring_cycle == header + 2);
        @(posedge ring_clk);
        #(0.1 + $urandom_range(0, 500) / 1000.0);
        core_pulse(0, 0);

        // the second frame enters two ring edges after the assertion
        wait (ring_cycle >= header + RING_SPACING - 2);
        @(posedge ring_clk);
        #1.0;
        second = queue_id_read(EXPECT_REFUSED, RING_SPACING, 1);
        core_pulse(0, 1);

        wait_frame(first);
        wait_frame(second);
    endtask

    task automatic arm_symbol_reset(input bit full);
        int point;
        int offset;
        bit do_core;
        bit do_ring;
        bit mid_frame;
        bit at_edge;

        do_core    = armed_core;
        do_ring    = armed_ring;
        mid_frame  = armed_mid_frame;
        at_edge    = armed_edge;
        armed_core = 0;
        armed_ring = 0;
        armed_edge = 0;
        point      = full ? $urandom_range(SUBBANDS / 4, 3 * SUBBANDS / 4)
                          : $urandom_range(100, EMPTY_SYMBOL_EDGES - 100);
        offset     = $urandom_range(RESET_AFTER_MIN, RESET_AFTER_MAX - 2);
        hoist_from = script_pc + 1;
        reset_threads++;

        fork
            begin
                wait_reset_point(full, point, offset);
                if (at_edge) begin
                    edge_reset_sequence();
                end else begin
                    reset_sequence(do_core, do_ring, mid_frame);
                end
                if (full && subband_index >= 0) begin
                    $display("core reset %0d enabled edges after the first sample of subband %0d",
                             edge_count - subband_edge, subband_index);
                end
                reset_threads--;
            end
        join_none
    endtask

    // A full symbol is cut while the shadow bank of subband point + 1 is
    // prepared. The hold of the enable lets two more enabled edges pass, so
    // the offset stops two short of RESET_AFTER_MAX.
    task automatic wait_reset_point(input bit full, input int point, input int offset);
        if (full) begin
            wait (subband_index >= point || !sequence_active);
            wait (edge_count >= subband_edge + offset || !sequence_active);
        end else begin
            wait (!sequence_active);
            wait (edge_count >= strobe_edge + point);
        end
    endtask

    // Loads that follow a symbol cut by a core reset are sent from the first
    // cycle after the reset. The block ignores the rest of that symbol, so the
    // order of events seen by the block is the one of the script.
    task automatic run_hoisted(input int first_pc);
        int pc;
        pc = first_pc;
        while (script[pc][95:88] == OP_LOAD) begin
            load_command(script[pc][63:0], 0);
            pc++;
        end
        resume_pc    = pc;
        hoist_active = 0;
    endtask

    task automatic reset_command(input logic [23:0] core_arguments,
                                 input logic [23:0] ring_arguments, input bit do_core, input bit do_ring);
        wait (reset_threads == 0);

        if (do_core && core_arguments[CORE_IN_SYMBOL]) begin
            armed_core      = 1;
            armed_ring      = do_ring;
            armed_mid_frame = do_ring && ring_arguments[0];
            armed_edge      = core_arguments[CORE_AT_EDGE];
            return;
        end

        if (do_core && core_arguments[CORE_READ_CUT]) begin
            wait (!sequence_active);
            read_cut_reset(int'($signed(core_arguments[15:8])));
            return;
        end

        if (do_core) begin
            wait (!sequence_active);
            repeat ($urandom_range(0, 31)) @(negedge clk);
            if (ring_extras && !do_ring) begin
                wait_ring_idle();
                ring_run_core_reset();
            end else begin
                reset_sequence(1, do_ring, do_ring && ring_arguments[0]);
            end
            return;
        end

        // a ring reset alone runs beside the traffic that follows
        reset_threads++;
        fork
            begin
                wait_ring_idle();
                reset_sequence(0, 1, ring_arguments[0]);
                reset_threads--;
            end
        join_none
    endtask

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        ring_rise_time = $realtime;
    end

    always @(negedge ring_clk) begin
        ring_cycle++;

        if (ring_armed && !ring_rst_n && ring_low_before) begin
            assert (ring_out_valid == 0)
            else begin
                if (!ring_reset_reported) begin
                    fail("ring_out_valid high while ring_rst_n is asserted");
                end
                ring_reset_reported = 1;
            end
        end

        if (ring_armed && ring_rst_n) begin
            receive_ring();
        end
        drive_ring();
        ring_low_before = !ring_rst_n;
    end

    function automatic int queue_frame(input logic [15:0] header, input logic [15:0] data, input int expect_kind,
                                       input logic [15:0] mask, input logic [15:0] value, input int gap,
                                       input bit forced);
        int id;
        int slot;
        id                  = frame_total;
        slot                = id % FRAME_SLOTS;
        frame_total++;
        frame_header[slot]  = header;
        frame_data[slot]    = data;
        frame_expect[slot]  = expect_kind;
        frame_mask[slot]    = mask;
        frame_value[slot]   = value;
        frame_gap[slot]     = gap;
        frame_forced[slot]  = forced;
        frame_sent[slot]    = -1;
        frame_closed[slot]  = 0;
        frame_cut[slot]     = NO_CUT;
        frame_stall[slot]   = -1;
        frames_open++;
        send_queue.push_back(id);
        return id;
    endfunction

    // Reads of ID change nothing, so they serve as probes around resets
    function automatic int queue_id_read(input int expect_kind, input int gap, input bit forced);
        return queue_frame({1'b0, 1'b0, 6'd0, 8'h00}, 16'($urandom), expect_kind, 16'hFFFF, ID_VALUE, gap, forced);
    endfunction

    function automatic int queue_other_frame();
        logic [15:0] header;
        logic [15:0] data;
        header = {1'($urandom), 1'b0, 6'($urandom_range(1, 63)), 8'($urandom)};
        data   = 16'($urandom);
        return queue_frame(header, data, EXPECT_PASS, 16'hFFFF, data, 0, 0);
    endfunction

    function automatic void close_frame(input int id);
        if (!frame_closed[id % FRAME_SLOTS]) begin
            frame_closed[id % FRAME_SLOTS] = 1;
            frames_open--;
        end
    endfunction

    task automatic wait_frame(input int id);
        wait (frame_closed[id % FRAME_SLOTS]);
    endtask

    task automatic wait_ring_idle();
        wait (frames_open == 0 && ring_background == 0);
    endtask

    task automatic ring_probe(input int expect_kind);
        int id;
        id = queue_id_read(expect_kind, 0, 1);
        ring_background++;
        fork
            begin
                wait_frame(id);
                ring_background--;
            end
        join_none
    endtask

    task automatic drive_ring();
        int  id;
        int  slot;
        bit  self;

        ring_in_valid = 0;
        ring_in_sof   = 0;
        ring_in_data  = '0;

        if (!ring_rst_n) begin
            return;
        end

        if (sending_beat == 1) begin
            ring_in_valid = 1;
            ring_in_data  = frame_data[sending_id % FRAME_SLOTS];
            sending_beat  = 2;
            return;
        end
        if (sending_beat == 2) begin
            ring_in_valid = 1;
            sending_beat  = 0;
            return;
        end

        if (send_queue.size() == 0 || ring_hold > 0) begin
            return;
        end

        id   = send_queue[0];
        slot = id % FRAME_SLOTS;
        self = frame_header[slot][13:8] == 6'd0;
        if (self) begin
            if (ring_cycle < last_self_header + frame_gap[slot]) begin
                return;
            end
            if (!frame_forced[slot] && (core_in_reset || ring_cycle < self_ok_after)) begin
                return;
            end
            if (frame_expect[slot] == EXPECT_SPACING) begin
                frame_expect[slot] = (ring_cycle - last_self_header < RING_SPACING) ? EXPECT_REFUSED : EXPECT_DONE;
            end
            last_self_header = ring_cycle;
        end

        void'(send_queue.pop_front());
        frame_sent[slot] = ring_cycle;
        flight_queue.push_back(id);
        sending_id    = id;
        sending_beat  = 1;
        ring_in_valid = 1;
        ring_in_sof   = 1;
        ring_in_data  = frame_header[slot];
    endtask

    task automatic receive_ring();
        int slot;

        if (receive_beat == 0) begin
            if (ring_out_valid && ring_out_sof) begin
                if (flight_queue.size() == 0) begin
                    fail($sformatf("ring frame %04h returned with nothing in flight", ring_out_data));
                    return;
                end
                receive_id = flight_queue.pop_front();
                slot       = receive_id % FRAME_SLOTS;
                assert (ring_cycle == frame_sent[slot] + RING_LATENCY)
                else fail($sformatf("ring frame %04h returned after %0d cycles", frame_header[slot],
                                    ring_cycle - frame_sent[slot]));
                assert ({ring_out_data[15], ring_out_data[13:0]}
                        == {frame_header[slot][15], frame_header[slot][13:8] - 6'd1, frame_header[slot][7:0]})
                else fail($sformatf("ring header %04h returned as %04h", frame_header[slot], ring_out_data));
                receive_beat = 1;
            end else if (ring_out_valid) begin
                fail("ring beat outside a frame");
            end else if (flight_queue.size() > 0
                         && ring_cycle > frame_sent[flight_queue[0] % FRAME_SLOTS] + RING_LATENCY) begin
                fail($sformatf("ring frame %04h did not return", frame_header[flight_queue[0] % FRAME_SLOTS]));
                close_frame(flight_queue.pop_front());
            end
            return;
        end

        if (!ring_out_valid || ring_out_sof) begin
            fail("ring frame returned short");
            close_frame(receive_id);
            receive_beat = 0;
            return;
        end

        if (receive_beat == 1) begin
            receive_data = ring_out_data;
            receive_beat = 2;
            return;
        end

        judge_frame(receive_id, receive_data, ring_out_data);
        close_frame(receive_id);
        receive_beat = 0;
    endtask

    function automatic void judge_frame(input int id, input logic [15:0] data, input logic [15:0] status);
        int          slot;
        bit          done;
        bit          refused;
        bit          data_ok;
        logic [15:0] header;

        slot    = id % FRAME_SLOTS;
        header  = frame_header[slot];
        done    = status[1:0] == 2'b01;
        refused = status[1:0] == 2'b10;
        data_ok = (data & frame_mask[slot]) == frame_value[slot];
        frames_checked++;
        if (refused) begin
            frames_refused++;
        end

        if (frame_cut[slot] != NO_CUT) begin
            judge_cut_read(slot, data, status);
            return;
        end

        // A design of another lane count shows first in the ID register
        if (done && header[15:0] == 16'h0000 && data !== ID_VALUE) begin
            fail($sformatf("ID mismatch: ID reads %04h, the bench is built for %0d lanes (%04h)",
                           data, LANES, ID_VALUE));
        end

        case (frame_expect[slot])
            EXPECT_PASS: begin
                assert (data == frame_data[slot] && status == 16'h0000)
                else fail($sformatf("frame %04h to another node changed: data %04h status %04h", header, data, status));
            end
            EXPECT_DONE: begin
                if (frame_stall[slot] >= 0) begin
                    assert (done && data_ok)
                    else fail({$sformatf("%s reads %04h (status %04h) in the stall after strobe %0d, expected %04h",
                                         register_name(header[7:0]), data, status, frame_stall[slot],
                                         frame_value[slot]),
                               ": it must change at the edge that takes the strobe"});
                end else begin
                    assert (done && data_ok)
                    else fail($sformatf("frame %04h: status %04h, data %04h (mask %04h, expected %04h)",
                                        header, status, data, frame_mask[slot], frame_value[slot]));
                end
            end
            EXPECT_REFUSED: begin
                assert (refused)
                else fail($sformatf("frame %04h: status %04h, expected refused", header, status));
            end
            default: begin
                assert ((done && data_ok) || refused)
                else fail($sformatf("frame %04h: status %04h, data %04h", header, status, data));
            end
        endcase
    endfunction

    // The outcome of a read is fixed when its data beat leaves the node
    function automatic void judge_cut_read(input int slot, input logic [15:0] data, input logic [15:0] status);
        string when;
        bit    done;
        bit    refused;

        when    = $sformatf("read of ID with rst_n asserted after ring edge h %s %0d",
                            frame_cut[slot] < 0 ? "-" : "+", frame_cut[slot] < 0 ? -frame_cut[slot] : frame_cut[slot]);
        done    = status[1:0] == 2'b01;
        refused = status[1:0] == 2'b10;
        $display("%s: status %04h, data beat %04h", when, status, data);

        if (!done && !refused) begin
            fail($sformatf("%s: status %04h is neither done nor refused", when, status));
        end else if (refused && data !== frame_data[slot]) begin
            fail({$sformatf("%s: refused with data beat %04h, sent as %04h", when, data, frame_data[slot]),
                  ": a refused read passes its data beat unchanged"});
        end else if (done && data !== frame_value[slot]) begin
            fail($sformatf("%s: done with data beat %04h, expected the ID value %04h", when, data, frame_value[slot]));
        end else if (frame_expect[slot] == EXPECT_REFUSED && !refused) begin
            fail($sformatf("%s: done, but rst_n was asserted before the handshake could end", when));
        end else if (frame_expect[slot] == EXPECT_DONE && !done) begin
            fail($sformatf("%s: refused, but its data beat had left before the assertion, so the read is done",
                           when));
        end
    endfunction

    function automatic string register_name(input logic [7:0] address);
        case (address)
            8'h07:   return "SYMBOL";
            8'h08:   return "EPOCH";
            8'h09:   return "EXTRAP";
            default: return (address >= 8'h10 && address < 8'h10 + 8'(LANES))
                            ? $sformatf("ROT_%0d", address - 8'h10) : $sformatf("register %02h", address);
        endcase
    endfunction

    task automatic ring_command(input bit write, input logic [7:0] address, input logic [15:0] data,
                                input logic [15:0] mask, input logic [15:0] value, input bit in_stall);
        int id;
        int others;
        int gap;

        wait (reset_threads == 0);
        wait_ring_idle();

        gap = ring_extras ? RING_SPACING : RING_SPACING + $urandom_range(0, 3);

        // frames to other nodes back to back ahead of this one
        if (ring_extras) begin
            others = $urandom_range(0, 2);
            wait (ring_cycle + 3 * others + 1 >= last_self_header + gap
                  && ring_cycle + 3 * others + 1 >= self_ok_after);
            repeat (others) begin
                void'(queue_other_frame());
            end
        end

        id = queue_frame({write, 1'b0, 6'd0, address}, data, EXPECT_DONE, mask, value, gap, 0);
        if (in_stall) begin
            if (strobe_hold == 0) begin
                fail($sformatf("%s is to be read in a stall, but the enable is not held after strobe %0d",
                               register_name(address), symbol_number));
            end
            frame_stall[id % FRAME_SLOTS] = int'(symbol_number);
        end

        // then one under the minimum spacing, which must be refused
        if (ring_extras) begin
            others = $urandom_range(0, 2);
            repeat (others) begin
                void'(queue_other_frame());
            end
            void'(queue_id_read(EXPECT_SPACING, $urandom_range(3 + 3 * others, RING_SPACING - 1), 0));
        end

        wait_frame(id);
        if (in_stall) begin
            stall_reads++;
            assert (strobe_hold > 0 && int'(symbol_number) == frame_stall[id % FRAME_SLOTS])
            else fail($sformatf("%s read after strobe %0d ended after the stall", register_name(address),
                                frame_stall[id % FRAME_SLOTS]));
        end
        wait_ring_idle();

        if (write && address == 8'h01) begin
            role_head = data[0];
        end
    endtask

    // -------------------------------------------------------------------------
    // Script
    // -------------------------------------------------------------------------

    task automatic run_script();
        logic [95:0] command;
        logic [7:0]  opcode;
        logic [23:0] argument_a;
        logic [63:0] argument_b;
        logic [7:0]  next_opcode;

        script_pc = 0;
        forever begin
            command    = script[script_pc];
            opcode     = command[95:88];
            argument_a = command[87:64];
            argument_b = command[63:0];

            case (opcode)
                OP_RING_WRITE: begin
                    ring_command(1, argument_a[7:0], argument_b[15:0], 16'hFFFF, argument_b[15:0], 0);
                end
                OP_RING_READ: begin
                    ring_command(0, argument_a[7:0], 16'($urandom), argument_b[31:16], argument_b[15:0],
                                 argument_a[READ_IN_STALL]);
                end
                OP_LOAD: begin
                    load_command(argument_b, 1);
                end
                OP_SYMBOL: begin
                    symbol_command(argument_a, argument_b, SUBCARRIERS);
                end
                OP_SHORT_SYMBOL: begin
                    if (argument_a[11:0] == 0 || int'(argument_a[11:0]) >= SUBCARRIERS) begin
                        fail($sformatf("script line %0d: a short symbol of %0d subcarriers", script_pc + 1,
                                       argument_a[11:0]));
                        finish_run();
                        return;
                    end
                    symbol_command(24'd1, argument_b, int'(argument_a[11:0]));
                    if (script[script_pc + 1][95:88] != OP_SYMBOL) begin
                        fail($sformatf("script line %0d: a short symbol needs a SYMBOL command next", script_pc + 1));
                    end
                end
                OP_WAIT: begin
                    wait_edges(int'(argument_a));
                end
                OP_DRAIN: begin
                    drain();
                end
                OP_RESET_CORE, OP_RESET_RING: begin
                    next_opcode = script[script_pc + 1][95:88];
                    if ((opcode == OP_RESET_CORE && next_opcode == OP_RESET_RING)
                        || (opcode == OP_RESET_RING && next_opcode == OP_RESET_CORE)) begin
                        if (opcode == OP_RESET_CORE) begin
                            reset_command(argument_a, script[script_pc + 1][87:64], 1, 1);
                        end else begin
                            reset_command(script[script_pc + 1][87:64], argument_a, 1, 1);
                        end
                        script_pc++;
                    end else if (opcode == OP_RESET_CORE) begin
                        reset_command(argument_a, '0, 1, 0);
                    end else begin
                        reset_command('0, argument_a, 0, 1);
                    end
                end
                OP_EXPECT_COUNT: begin
                    drain();
                    assert (checked_count == int'(argument_b[31:0]))
                    else fail($sformatf("%0d checked beats so far, script expects %0d",
                                        checked_count, argument_b[31:0]));
                end
                OP_END: begin
                    wait (load_count == 0);
                    drain();
                    wait (reset_threads == 0 && !hoist_active);
                    wait_ring_idle();
                    assert (checked_count == expected_length)
                    else fail($sformatf("%0d beats checked, expected.hex holds %0d", checked_count, expected_length));
                    if (report_throughput && throughput_intervals > 0) begin
                        assert (throughput_edges <= 8 * throughput_intervals)
                        else fail("more than 8 enabled cycles per subcarrier");
                    end
                    if (strobe_checks) begin
                        assert (ready_checks > 0 && stall_reads > 0)
                        else fail($sformatf("wld_ready checked after %0d strobes, %0d reads in a stall: both must run",
                                            ready_checks, stall_reads));
                    end
                    if (every_layer) begin
                        foreach (layer_nonzero[layer]) begin
                            assert (layer_nonzero[layer] > 0)
                            else fail($sformatf("layer %0d gave no nonzero checked beat", layer));
                        end
                    end
                    if (case_index + 1 == case_names.size()) begin
                        finish_run();
                        return;
                    end
                    // The next case of the run starts from its first line
                    case_index++;
                    case_name      = case_names[case_index];
                    every_layer    = (case_name == "workload") || (case_name == "roles");
                    checked_before += checked_count;
                    checked_count  = 0;
                    foreach (layer_nonzero[layer]) begin
                        layer_nonzero[layer] = 0;
                    end
                    load_case();
                    script_pc = -1;
                end
                default: begin
                    fail($sformatf("script line %0d: unknown command %024h", script_pc + 1, command));
                    finish_run();
                    return;
                end
            endcase

            script_pc++;
        end
    endtask

    task automatic wait_edges(input int count);
        int target;
        target = edge_count + count;
        wait (edge_count >= target);
    endtask

    task automatic drain();
        wait (!sequence_active);
        wait (edge_count >= last_sample_edge + DRAIN_EDGES);
        check_groups_complete("drain");
    endtask

endmodule
