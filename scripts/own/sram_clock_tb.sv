// =============================================================================
// sram_clock_tb.sv
// Gated SRAM clocks watched under the random-enable workload
// =============================================================================

`timescale 1ns / 1ps

module sram_clock_monitor #(
    parameter int INDEX  = 0,
    parameter int LISTED = 4
) (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        armed,
    input  logic        macro_clk,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] read_data,
    input  logic        load_clk
);

    int          cycles;
    int          access_edges;
    int          gated_cycles;
    int          idle_edges;
    int          missed_edges;
    int          extra_edges;
    int          unknown_enables;
    int          reads;
    int          writes;
    int          loads;
    int          stray_loads;
    int          lost_reads;
    int          word_errors;
    int          unwritten_reads;
    int          test_cycles;
    int          test_missed;
    int          unknown_clocks;
    int          errors;

    int          macro_count;
    int          judged_count;
    int          unknown_count;
    int          judged_unknown;
    int          load_count;
    int          judged_loads;

    logic        enable_at_edge;
    logic        write_at_edge;
    logic [7:0]  address_at_edge;
    logic [63:0] data_at_edge;
    logic        test_at_edge;
    bit          read_before;
    logic [63:0] returned_word;

    logic [63:0] shadow  [256];
    bit          written [256];

    initial begin
        cycles          = 0;
        access_edges    = 0;
        gated_cycles    = 0;
        idle_edges      = 0;
        missed_edges    = 0;
        extra_edges     = 0;
        unknown_enables = 0;
        reads           = 0;
        writes          = 0;
        loads           = 0;
        stray_loads     = 0;
        lost_reads      = 0;
        word_errors     = 0;
        unwritten_reads = 0;
        test_cycles     = 0;
        test_missed     = 0;
        unknown_clocks  = 0;
        errors          = 0;
        macro_count     = 0;
        judged_count    = 0;
        unknown_count   = 0;
        judged_unknown  = 0;
        load_count      = 0;
        judged_loads    = 0;
        read_before     = 0;
        returned_word   = '0;
        test_at_edge    = 1'b0;
        foreach (written[word]) begin
            written[word] = 0;
            shadow[word]  = '0;
        end
    end

    function automatic void report(input string message);
        errors++;
        if (errors <= LISTED) begin
            $display("ERROR at %0.3f ns: SRAM %0d %s", $realtime, INDEX, message);
        end
    endfunction

    // A rise to X is no edge for the macro, and is counted apart
    always @(posedge macro_clk) begin
        if (macro_clk === 1'b1) begin
            macro_count++;
        end else begin
            unknown_count++;
        end
    end

    // Flop outputs switch 20 ps after the edge in the cell models, so these
    // are the values that the macro samples.
    always @(posedge clk) begin
        enable_at_edge  = chip_enable;
        write_at_edge   = write_enable;
        address_at_edge = address;
        data_at_edge    = write_data;
        test_at_edge    = test_mode;
    end

    // Decoder loads
    always @(posedge load_clk) begin
        load_count++;
        if (armed && test_mode === 1'b0) begin
            loads++;
            if (!read_before) begin
                stray_loads++;
                report($sformatf("decoder loaded %h with no read at the edge before", read_data));
            end else if (read_data !== returned_word) begin
                word_errors++;
                report($sformatf("decoder loaded %h, the read returned %h", read_data, returned_word));
            end
        end
    end

    // Each cycle is judged at the falling edge that ends its high phase
    always @(negedge clk) begin
        int edges;
        int unknown;
        int cycle_loads;
        bit was_read;

        edges          = macro_count - judged_count;
        judged_count   = macro_count;
        unknown        = unknown_count - judged_unknown;
        judged_unknown = unknown_count;
        cycle_loads    = load_count - judged_loads;
        judged_loads   = load_count;
        was_read       = 0;

        if ((test_at_edge === 1'b1 || armed) && unknown > 0) begin
            unknown_clocks++;
            report("macro clock pin rose to X");
        end

        if (test_at_edge === 1'b1) begin
            test_cycles++;
            if (edges != 1) begin
                test_missed++;
                report($sformatf("%0d macro edges in a shift cycle", edges));
            end
        end else if (armed) begin
            cycles++;
            if (read_before && cycle_loads == 0) begin
                lost_reads++;
                report("read word never loaded by the decoder");
            end

            if (edges > 1) begin
                extra_edges++;
                report($sformatf("%0d macro edges in one cycle", edges));
            end
            if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1) begin
                unknown_enables++;
                report("ce_in unknown at the clock edge");
            end else if (enable_at_edge && edges == 0) begin
                missed_edges++;
                report($sformatf("%s of word %0d got no macro edge",
                                 write_at_edge ? "write" : "read", address_at_edge));
            end else if (!enable_at_edge && edges > 0) begin
                idle_edges++;
                report("macro edge with ce_in low");
            end else if (enable_at_edge) begin
                access_edges++;
            end else begin
                gated_cycles++;
            end

            // The shadow array takes every access that the macro should have seen
            if (enable_at_edge === 1'b1) begin
                if ($isunknown(write_at_edge) || $isunknown(address_at_edge)) begin
                    unknown_enables++;
                    report("write enable or address unknown in an access");
                end else if (write_at_edge) begin
                    writes++;
                    shadow[address_at_edge]  = data_at_edge;
                    written[address_at_edge] = 1;
                end else begin
                    reads++;
                    was_read      = 1;
                    returned_word = read_data;
                    if (!written[address_at_edge]) begin
                        unwritten_reads++;
                    end else if (read_data !== shadow[address_at_edge]) begin
                        word_errors++;
                        report($sformatf("read of word %0d returned %h, written %h",
                                         address_at_edge, read_data, shadow[address_at_edge]));
                    end
                end
            end
        end
        read_before = was_read;
    end

    final begin
        $display({"SRAM %0d cycles=%0d access=%0d gated=%0d idle=%0d missed=%0d extra=%0d unknown=%0d ",
                  "reads=%0d writes=%0d loads=%0d stray=%0d lost=%0d words=%0d unwritten=%0d ",
                  "test=%0d test_missed=%0d unknown_clocks=%0d errors=%0d"},
                 INDEX, cycles, access_edges, gated_cycles, idle_edges, missed_edges, extra_edges, unknown_enables,
                 reads, writes, loads, stray_loads, lost_reads, word_errors, unwritten_reads,
                 test_cycles, test_missed, unknown_clocks, errors);
    end

endmodule


module sram_clock_tb;

    localparam int SCAN_EDGES = 12;
    localparam int ARM_EDGES  = 4;

    random_enable_tb bench ();

    // -------------------------------------------------------------------------
    // Shift mode, then functional mode
    // -------------------------------------------------------------------------

    // Scan enable is forced while the core reset is held, so that the
    // workload still starts from a reset block. Judging starts once the
    // reset has cleared enable_q and read_pending again.
    logic armed;
    logic scan_done;

    initial begin
        armed     = 1'b0;
        scan_done = 1'b0;
        wait (bench.rst_n === 1'b0);
        repeat (2) @(negedge bench.clk);
        force bench.dut.scan_en = 1'b1;
        repeat (SCAN_EDGES) @(negedge bench.clk);
        release bench.dut.scan_en;
        scan_done = 1'b1;
        repeat (ARM_EDGES) @(negedge bench.clk);
        if (bench.rst_n !== 1'b0) begin
            $display("ERROR: the core reset ended before judging started");
        end
        armed = 1'b1;
    end

    final begin
        $display("SCAN edges=%0d done=%0d armed=%0d", SCAN_EDGES, scan_done, armed);
    end

    // -------------------------------------------------------------------------
    // Monitors
    // -------------------------------------------------------------------------

    sram_clock_monitor #(.INDEX(0)) u_monitor_0 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[0].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[0].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(1)) u_monitor_1 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[1].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[1].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(2)) u_monitor_2 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[2].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[2].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(3)) u_monitor_3 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[3].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[3].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(4)) u_monitor_4 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[4].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[4].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(5)) u_monitor_5 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[5].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[5].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(6)) u_monitor_6 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[6].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[6].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

    sram_clock_monitor #(.INDEX(7)) u_monitor_7 (
        .clk          (bench.clk),
        .test_mode    (bench.dut.scan_en),
        .armed        (armed),
        .macro_clk    (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .clk),
        .chip_enable  (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .ce_in),
        .write_enable (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .we_in),
        .address      (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .addr_in),
        .write_data   (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .wd_in),
        .read_data    (bench.dut.\u_wstore.g_sram[7].u_sram.u_macro .rd_out),
        .load_clk     (bench.dut.\u_wstore.g_sram[7].u_sram.u_ecc_dec.u_output_gate.u_icg .GCLK)
    );

endmodule
