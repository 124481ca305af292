// =============================================================================
// chain_eight_tb.sv
// Eight instances cascaded head to tail on one ring
// =============================================================================

`timescale 1ns / 1ps

module chain_eight_tb;

    // The lane count and top come from the level's bench defines
    `define CHAIN_STRING(text) `"text`"

    localparam int          COUNT              = 8;
    localparam int          LANES              = `SCAMANDER_LANES;
    localparam logic [15:0] ID_VALUE           = 16'h5C10 + 16'(LANES);
    localparam string       TOP_NAME           = `CHAIN_STRING(`SCAMANDER_TOP);

    localparam real         CLK_HALF           = 0.45211;
    localparam real         RING_HALF          = 2.5;
    localparam real         RESET_LENGTH       = 25.0;
    localparam int          PORT_RULE          = 8;
    localparam int          RING_SETTLE        = 8;

    localparam int          ANTENNAS           = 8;
    localparam int          EMPTY_SYMBOL_EDGES = 2100;
    localparam int          DRAIN_EDGES        = 64;
    localparam int          LOAD_TIMEOUT       = 5000;
    localparam int          RING_HOP_CYCLES    = 8;
    localparam int          RING_TIMEOUT       = 400;
    localparam int          MAX_ERRORS         = 20;

    localparam int          LOAD_DEPTH         = 2048;
    localparam int          FRAMES             = 3 * COUNT;

    // Settings file, one word a line
    localparam int          SET_CTRL           = 0;
    localparam int          SET_SEED           = COUNT;
    localparam int          SET_FIRST_LOADS    = 2 * COUNT;
    localparam int          SET_SECOND_LOADS   = 3 * COUNT;
    localparam int          SET_SUBCARRIERS    = 4 * COUNT;
    localparam int          SET_SYMBOL         = 4 * COUNT + 1;
    localparam int          SET_WORDS          = 4 * COUNT + 2;

    localparam logic [7:0]  ADDRESS_ID         = 8'h00;
    localparam logic [7:0]  ADDRESS_CTRL       = 8'h01;

    // -------------------------------------------------------------------------
    // Chain
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;
    logic        seq_adv_en;
    logic        seq_sym;
    logic        smp_valid;
    logic        smp_sym;
    logic        smp_sc;

    logic [31:0] smp_data  [COUNT];
    logic [63:0] wld_data  [COUNT];
    logic        wld_valid [COUNT];
    wire         wld_ready [COUNT];
    wire  [16:0] scan_out  [COUNT];

    // Joint n links position n - 1 to position n. The head's cascade input
    // is tied low, and the ring enters at the head and leaves at the tail.
    wire  [63:0] csc_data   [COUNT + 1];
    wire         csc_valid  [COUNT + 1];
    wire  [15:0] ring_data  [COUNT + 1];
    wire         ring_valid [COUNT + 1];
    wire         ring_sof   [COUNT + 1];

    logic [15:0] ring_in_data;
    logic        ring_in_valid;
    logic        ring_in_sof;

    assign csc_data[0]   = '0;
    assign csc_valid[0]  = 1'b0;
    assign ring_data[0]  = ring_in_data;
    assign ring_valid[0] = ring_in_valid;
    assign ring_sof[0]   = ring_in_sof;

    for (genvar position = 0; position < COUNT; position++) begin : chain
        `SCAMANDER_TOP u (
            .clk            (clk),
            .rst_n          (rst_n),
            .ring_clk       (ring_clk),
            .ring_rst_n     (ring_rst_n),
            .scan_en        (1'b0),
            .scan_in        (17'd0),
            .scan_out       (scan_out[position]),
            .smp_data       (smp_data[position]),
            .smp_valid      (smp_valid),
            .smp_sym        (smp_sym),
            .smp_sc         (smp_sc),
            .seq_adv_en     (seq_adv_en),
            .seq_sym        (seq_sym),
            .wld_data       (wld_data[position]),
            .wld_valid      (wld_valid[position]),
            .wld_ready      (wld_ready[position]),
            .csc_in_data    (csc_data[position]),
            .csc_in_valid   (csc_valid[position]),
            .csc_out_data   (csc_data[position + 1]),
            .csc_out_valid  (csc_valid[position + 1]),
            .ring_in_data   (ring_data[position]),
            .ring_in_valid  (ring_valid[position]),
            .ring_in_sof    (ring_sof[position]),
            .ring_out_data  (ring_data[position + 1]),
            .ring_out_valid (ring_valid[position + 1]),
            .ring_out_sof   (ring_sof[position + 1])
        );
    end

    initial begin
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        #(1.3);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Settings and reporting
    // -------------------------------------------------------------------------

    logic [63:0] settings   [SET_WORDS];
    logic [63:0] load_beats [COUNT * LOAD_DEPTH];
    string       folder;
    int          beats_file;
    int          cycle_limit;
    int          error_count;
    int          cycles;
    int          beats_seen;
    int          position_beats [COUNT];
    int          frames_back;
    bit          started;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= MAX_ERRORS) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    task automatic finish_run(input string reason);
        $display("RESULT cycles=%0d beats=%0d frames=%0d errors=%0d", cycles, beats_seen, frames_back, error_count);
        $display("BENCH DONE (%s)", reason);
        $fclose(beats_file);
        $finish;
    endtask

    // -------------------------------------------------------------------------
    // Advance enable and samples
    // -------------------------------------------------------------------------

    // Inputs change on the falling edge. An edge is enabled when seq_adv_en
    // was 1 at the edge before, so the value driven one falling edge earlier
    // tells whether the coming rising edge takes the inputs.
    logic        enable_driven;
    int          edge_count;
    logic [15:0] symbol_number;

    bit          symbol_active;
    bit          symbol_full;
    int          subcarrier;
    int          antenna;
    int          subcarriers;
    int          strobe_edge;
    int          last_sample_edge;
    int          sample_edge [4096];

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

    function automatic logic [31:0] sample_word(input logic [31:0] seed, input logic [15:0] symbol,
                                                input int carrier, input int index);
        return hash32(seed + 32'h9e3779b9 * {16'd0, symbol} + 32'(8 * carrier + index));
    endfunction

    // Icarus may take the clock's start value as a falling edge at time 0,
    // so the edges up to the end of the resets are ignored.
    always @(negedge clk) begin
        if (started) begin
            core_cycle();
        end
    end

    task automatic core_cycle();
        bit enabled;
        enabled = enable_driven;
        cycles++;
        if (enabled) begin
            edge_count++;
        end
        if (cycle_limit > 0 && cycles > cycle_limit) begin
            fail($sformatf("cycle limit of %0d reached", cycle_limit));
            finish_run("cycle limit");
        end

        watch_outputs(enabled);
        drive_loads();
        drive_samples(enabled);
        seq_adv_en = enable_driven;
    endtask

    task automatic drive_samples(input bit enabled);
        smp_valid = 1'b0;
        smp_sym   = 1'b0;
        smp_sc    = 1'b0;
        seq_sym   = 1'b0;
        for (int position = 0; position < COUNT; position++) begin
            smp_data[position] = '0;
        end
        if (!enabled || !symbol_active) begin
            return;
        end

        if (!symbol_full) begin
            seq_sym       = 1'b1;
            symbol_number = symbol_number + 16'd1;
            strobe_edge   = edge_count;
            symbol_active = 1'b0;
            return;
        end

        if (subcarrier == 0 && antenna == 0) begin
            smp_sym       = 1'b1;
            seq_sym       = 1'b1;
            symbol_number = symbol_number + 16'd1;
            strobe_edge   = edge_count;
        end
        smp_valid = 1'b1;
        smp_sc    = antenna == 0;
        for (int position = 0; position < COUNT; position++) begin
            smp_data[position] = sample_word(settings[SET_SEED + position][31:0], symbol_number, subcarrier, antenna);
        end
        if (antenna == ANTENNAS - 1) begin
            sample_edge[subcarrier] = edge_count;
        end
        last_sample_edge = edge_count;

        antenna++;
        if (antenna == ANTENNAS) begin
            antenna = 0;
            subcarrier++;
            if (subcarrier == subcarriers) begin
                symbol_active = 1'b0;
            end
        end
    endtask

    // An empty symbol is its strobe alone, and the next strobe may come only
    // after the parameter set and first bank of its successor are ready.
    task automatic empty_symbol();
        symbol_full   = 1'b0;
        symbol_active = 1'b1;
        wait (!symbol_active);
        wait (edge_count >= strobe_edge + EMPTY_SYMBOL_EDGES);
    endtask

    task automatic full_symbol();
        subcarrier    = 0;
        antenna       = 0;
        symbol_full   = 1'b1;
        symbol_active = 1'b1;
        wait (!symbol_active);
    endtask

    // -------------------------------------------------------------------------
    // Cascade outputs
    // -------------------------------------------------------------------------

    // Every position's output is written with its subcarrier, layer and the
    // enabled edges since that subcarrier's antenna 7 was driven. A beat is
    // taken just before the next enabled edge, which may replace it.
    task automatic watch_outputs(input bit enabled);
        int carrier;
        int layer;
        for (int position = 0; position < COUNT; position++) begin
            if (rst_n && (^csc_valid[position + 1] === 1'bx || ^wld_ready[position] === 1'bx)) begin
                fail($sformatf("position %0d: csc_out_valid or wld_ready unknown", position));
            end
            if (enabled && rst_n && csc_valid[position + 1] === 1'b1) begin
                carrier = position_beats[position] / LANES;
                layer   = position_beats[position] % LANES;
                if (carrier >= subcarriers) begin
                    fail($sformatf("position %0d: beat %0d beyond the %0d subcarriers sent",
                                   position, position_beats[position], subcarriers));
                end else begin
                    $fdisplay(beats_file, "%0d %0d %0d %0d %016h", position, carrier, layer,
                              edge_count - sample_edge[carrier], csc_data[position + 1]);
                end
                position_beats[position]++;
                beats_seen++;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Weight load
    // -------------------------------------------------------------------------

    int load_next [COUNT];
    int load_end  [COUNT];
    int load_wait [COUNT];
    bit loads_busy;

    task automatic drive_loads();
        bit busy;
        busy = 1'b0;
        for (int position = 0; position < COUNT; position++) begin
            busy |= load_next[position] < load_end[position];
            if (load_next[position] < load_end[position]) begin
                wld_valid[position] = 1'b1;
                wld_data[position]  = load_beats[position * LOAD_DEPTH + load_next[position]];
                if (wld_ready[position] === 1'b1) begin
                    load_next[position]++;
                    load_wait[position] = 0;
                end else begin
                    load_wait[position]++;
                    if (load_wait[position] == LOAD_TIMEOUT) begin
                        fail($sformatf("position %0d: load beat %0d not taken in %0d cycles",
                                       position, load_next[position], LOAD_TIMEOUT));
                        finish_run("load timeout");
                    end
                end
            end else begin
                wld_valid[position] = 1'b0;
                wld_data[position]  = '0;
            end
        end
        loads_busy = busy;
    endtask

    // The last beat is taken at the rising edge after the falling edge that
    // saw wld_ready, and loads_busy falls at the falling edge after that.
    task automatic load(input int first, input int count_key);
        for (int position = 0; position < COUNT; position++) begin
            load_next[position] = first == 0 ? 0 : int'(settings[SET_FIRST_LOADS + position]);
            load_end[position]  = load_next[position] + int'(settings[count_key + position]);
        end
        loads_busy = 1'b1;
        wait (!loads_busy);
    endtask

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    // A frame to position p carries hop count p and returns from the tail
    // after COUNT nodes of RING_HOP_CYCLES each, its hop count COUNT lower.
    logic [15:0] frame_header [FRAMES];
    logic [15:0] frame_data   [FRAMES];
    logic [15:0] frame_expect [FRAMES];
    int          frame_sent   [FRAMES];
    int          frames_queued;
    int          frames_sent;
    int          ring_cycle;
    int          send_beat;
    int          receive_beat;
    logic [15:0] receive_header;
    logic [15:0] receive_data;

    function automatic void queue_frame(input bit write, input int position, input logic [7:0] address,
                                        input logic [15:0] data, input logic [15:0] expected);
        frame_header[frames_queued] = {write, 1'b0, 6'(position), address};
        frame_data[frames_queued]   = data;
        frame_expect[frames_queued] = expected;
        frames_queued++;
    endfunction

    always @(negedge ring_clk) begin
        if (started) begin
            ring_step();
        end
    end

    task automatic ring_step();
        ring_cycle++;
        ring_in_valid = 1'b0;
        ring_in_sof   = 1'b0;
        ring_in_data  = '0;
        if (ring_rst_n && send_beat == 0 && frames_sent < frames_queued) begin
            ring_in_valid = 1'b1;
            ring_in_sof   = 1'b1;
            ring_in_data  = frame_header[frames_sent];
            frame_sent[frames_sent] = ring_cycle;
            send_beat = 1;
        end else if (send_beat == 1) begin
            ring_in_valid = 1'b1;
            ring_in_data  = frame_data[frames_sent];
            send_beat = 2;
        end else if (send_beat == 2) begin
            ring_in_valid = 1'b1;
            send_beat = 0;
            frames_sent++;
        end
        if (ring_rst_n) begin
            receive_ring();
        end
    endtask

    task automatic receive_ring();
        logic [15:0] header;
        logic [15:0] returned;
        int          frame;

        if (receive_beat == 0) begin
            if (ring_valid[COUNT] === 1'b1 && ring_sof[COUNT] === 1'b1) begin
                receive_header = ring_data[COUNT];
                receive_beat = 1;
            end else if (ring_valid[COUNT] !== 1'b0) begin
                fail($sformatf("ring beat %h outside a frame at the tail", ring_data[COUNT]));
            end
            return;
        end
        if (ring_valid[COUNT] !== 1'b1 || ring_sof[COUNT] !== 1'b0) begin
            fail("ring frame returned short");
            receive_beat = 0;
            return;
        end
        if (receive_beat == 1) begin
            receive_data = ring_data[COUNT];
            receive_beat = 2;
            return;
        end

        receive_beat = 0;
        frame = frames_back;
        frames_back++;
        if (frame >= frames_sent) begin
            fail($sformatf("ring frame %h returned with none in flight", receive_header));
            return;
        end
        header   = frame_header[frame];
        returned = {header[15:14], header[13:8] - 6'(COUNT), header[7:0]};
        if (ring_cycle - 2 - frame_sent[frame] != COUNT * RING_HOP_CYCLES) begin
            fail($sformatf("ring frame %h returned after %0d cycles, not %0d", header,
                           ring_cycle - 2 - frame_sent[frame], COUNT * RING_HOP_CYCLES));
        end
        if (receive_header !== returned || receive_data !== frame_expect[frame] || ring_data[COUNT] !== 16'h0001) begin
            fail($sformatf("ring frame %h %h returned as %h %h status %h, expected %h %h status 0001", header,
                           frame_data[frame], receive_header, receive_data, ring_data[COUNT], returned,
                           frame_expect[frame]));
        end
    endtask

    // Frames to different positions may follow back to back, and a round of
    // COUNT frames keeps each position's frames 3 COUNT cycles apart.
    task automatic configure();
        for (int position = 0; position < COUNT; position++) begin
            queue_frame(1'b0, position, ADDRESS_ID, 16'(position), ID_VALUE);
        end
        for (int position = 0; position < COUNT; position++) begin
            queue_frame(1'b1, position, ADDRESS_CTRL, settings[SET_CTRL + position][15:0],
                        settings[SET_CTRL + position][15:0]);
        end
        for (int position = 0; position < COUNT; position++) begin
            queue_frame(1'b0, position, ADDRESS_CTRL, 16'hFFFF, settings[SET_CTRL + position][15:0]);
        end
        fork
            begin
                wait (frames_back == frames_queued);
            end
            begin
                repeat (RING_TIMEOUT) @(posedge ring_clk);
                fail($sformatf("%0d of %0d ring frames returned", frames_back, frames_queued));
                finish_run("ring timeout");
            end
        join_any
        disable fork;
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        int final_edge;

        if (!$value$plusargs("folder=%s", folder)) begin
            $display("ERROR: no +folder=");
            $finish;
        end
        if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
            cycle_limit = 0;
        end
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/loads.hex"}, load_beats);
        beats_file = $fopen({folder, "/beats.txt"}, "w");
        subcarriers = int'(settings[SET_SUBCARRIERS]);
        if ($isunknown(settings[SET_WORDS - 1]) || subcarriers < 1 || subcarriers > $size(sample_edge)) begin
            $display("ERROR: no usable settings in %s", folder);
            $finish;
        end
        $display("chain of %0d %s, %0d lanes, %0d subcarriers of symbol %0d", COUNT,
                 TOP_NAME, LANES, subcarriers, settings[SET_SYMBOL]);

        error_count = 0;
        cycles = 0;
        beats_seen = 0;
        enable_driven = 1'b0;
        edge_count = 0;
        symbol_number = '0;
        symbol_active = 1'b0;
        symbol_full = 1'b0;
        strobe_edge = 0;
        frames_queued = 0;
        frames_sent = 0;
        frames_back = 0;
        ring_cycle = 0;
        send_beat = 0;
        receive_beat = 0;
        loads_busy = 1'b0;
        seq_adv_en = 1'b0;
        seq_sym = 1'b0;
        smp_valid = 1'b0;
        smp_sym = 1'b0;
        smp_sc = 1'b0;
        ring_in_data = '0;
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        for (int position = 0; position < COUNT; position++) begin
            smp_data[position] = '0;
            wld_data[position] = '0;
            wld_valid[position] = 1'b0;
            load_next[position] = 0;
            load_end[position] = 0;
            load_wait[position] = 0;
            position_beats[position] = 0;
        end

        // Resets, and the advance enable low for the port rule after them
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        started = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (PORT_RULE) @(negedge clk);
        enable_driven = 1'b1;
        repeat (RING_SETTLE) @(posedge ring_clk);

        // Roles over the ring beside the first epoch's load
        fork
            configure();
            load(0, SET_FIRST_LOADS);
        join

        // First epoch current at strobe 2, the second at strobe 4
        empty_symbol();
        empty_symbol();
        load(1, SET_SECOND_LOADS);
        empty_symbol();
        if (symbol_number + 16'd1 != settings[SET_SYMBOL][15:0]) begin
            fail($sformatf("the samples would go to symbol %0d, the model's is %0d", symbol_number + 16'd1,
                           settings[SET_SYMBOL]));
        end
        full_symbol();

        // The tail's last beat, then a drain in which nothing more may come
        final_edge = last_sample_edge + DRAIN_EDGES + 4 * COUNT + LANES;
        wait (edge_count >= final_edge);
        finish_run("end of sequence");
    end

endmodule
