// =============================================================================
// ring_node.sv
// Register ring node with fixed 8-cycle delay
// =============================================================================

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_sof,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_sof,

    // Access request into the core
    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [15:0] request_write_data,
    input  logic        acknowledge,
    input  logic [15:0] read_data,
    input  logic        core_in_reset
);

    // Beat tags
    localparam logic [1:0] TAG_NONE     = 2'd0;
    localparam logic [1:0] TAG_DATA     = 2'd1;
    localparam logic [1:0] TAG_REFUSED  = 2'd2;
    localparam logic [1:0] TAG_ACCEPTED = 2'd3;

    // Header to header, for frames to this node
    localparam logic [3:0] SPACING = 4'd11;

    // -------------------------------------------------------------------------
    // Frame decode
    // -------------------------------------------------------------------------

    // Stage 0 is the port register and the output register is the eighth
    // stage. A frame is decoded when its header reaches stage 2, where all
    // three beats are inside the node.
    logic [15:0] line_data  [7];
    logic        line_valid [7];
    logic        line_sof   [7];
    logic [1:0]  beat_tag   [1:6];

    logic        frame_complete;
    logic        addressed;
    logic        busy;
    logic        accept;
    logic [3:0]  spacing_count;
    logic [15:0] header_next;
    logic        releasing;
    logic        access_done;
    logic        access_aborted;
    logic        answered;

    assign frame_complete = line_valid[2] & line_sof[2] & line_valid[1] & ~line_sof[1] & line_valid[0] & ~line_sof[0];
    assign addressed      = frame_complete & (line_data[2][13:8] == 6'd0);
    assign busy           = request | releasing | acknowledge;
    assign accept         = addressed & ~busy & ~core_in_reset & (spacing_count == 4'd0);

    always_comb begin
        header_next = line_data[2];
        if (frame_complete) begin
            header_next[13:8] = line_data[2][13:8] - 6'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Delay line
    // -------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            for (int stage = 0; stage < 7; stage++) begin
                line_valid[stage] <= 1'b0;
            end
        end else begin
            line_valid[0] <= ring_in_valid;
            for (int stage = 1; stage < 7; stage++) begin
                line_valid[stage] <= line_valid[stage-1];
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        line_data[0] <= ring_in_data;
        line_data[1] <= line_data[0];
        line_data[2] <= line_data[1];
        line_data[3] <= header_next;
        for (int stage = 4; stage < 7; stage++) begin
            line_data[stage] <= line_data[stage-1];
        end

        line_sof[0] <= ring_in_sof;
        for (int stage = 1; stage < 7; stage++) begin
            line_sof[stage] <= line_sof[stage-1];
        end
    end

    // The status beat is tagged as it enters stage 1 and the data beat as it
    // enters stage 2, both at the edge that decodes their header.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            for (int stage = 1; stage <= 6; stage++) begin
                beat_tag[stage] <= TAG_NONE;
            end
        end else begin
            if (addressed) begin
                beat_tag[1] <= accept ? TAG_ACCEPTED : TAG_REFUSED;
            end else begin
                beat_tag[1] <= TAG_NONE;
            end

            beat_tag[2] <= accept ? TAG_DATA : beat_tag[1];

            for (int stage = 3; stage <= 6; stage++) begin
                beat_tag[stage] <= beat_tag[stage-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Access handshake
    // -------------------------------------------------------------------------

    // The node stays busy until it sees the acknowledge low. After a ring
    // reset the acknowledge of a withdrawn request can still be high, and a
    // new request must not be taken for an answer to it.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            request        <= 1'b0;
            releasing      <= 1'b0;
            access_done    <= 1'b0;
            access_aborted <= 1'b0;
        end else if (accept) begin
            request        <= 1'b1;
            access_done    <= 1'b0;
            access_aborted <= 1'b0;
        end else begin
            if (request & (acknowledge | core_in_reset)) begin
                request   <= 1'b0;
                releasing <= 1'b1;
            end

            if (releasing & ~acknowledge) begin
                releasing <= 1'b0;
            end

            if (request & acknowledge) begin
                access_done <= 1'b1;
            end

            if ((request | releasing) & core_in_reset) begin
                access_aborted <= 1'b1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (accept) begin
            request_write      <= line_data[2][15];
            request_address    <= line_data[2][7:0];
            request_write_data <= line_data[1];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            spacing_count <= 4'd0;
        end else if (addressed) begin
            spacing_count <= SPACING;
        end else if (spacing_count != 4'd0) begin
            spacing_count <= spacing_count - 4'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    // The outcome of an access is decided when its data beat leaves: it is
    // done only if the access had completed by then. A read is also refused
    // if the node has seen the core in reset by then, counting this edge, and
    // its data beat then passes unchanged; once its data has left, a later
    // core reset no longer changes it. A write is refused if the core is
    // reset at any time before the acknowledge falls.
    logic [15:0] output_next;
    logic        read_kept;

    assign read_kept = access_done & ~access_aborted & ~((request | releasing) & core_in_reset);

    always_comb begin
        output_next = line_data[6];
        case (beat_tag[6])
            TAG_DATA: begin
                if (read_kept & ~request_write) begin
                    output_next = read_data;
                end
            end
            TAG_REFUSED: begin
                output_next[1] = 1'b1;
            end
            TAG_ACCEPTED: begin
                if (answered & (~request_write | ~access_aborted)) begin
                    output_next[0] = 1'b1;
                end else begin
                    output_next[1] = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            answered <= 1'b0;
        end else if (beat_tag[6] == TAG_DATA) begin
            answered <= request_write ? access_done : read_kept;
        end
    end

    // The output valid and first-beat flag registers have a synchronous
    // reset, so they are scan flops; the synchronized ring reset, which rises
    // at the assertion of ring_rst_n, also forces the ports to 0 until the
    // registers have taken their reset.
    logic out_valid_q;
    logic out_sof_q;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid_q <= 1'b0;
            out_sof_q   <= 1'b0;
        end else begin
            out_valid_q <= line_valid[6];
            out_sof_q   <= line_valid[6] & line_sof[6];
        end
    end

    assign ring_out_valid = out_valid_q & ~ring_reset;
    assign ring_out_sof   = out_sof_q & ~ring_reset;

    always_ff @(posedge ring_clk) begin
        ring_out_data <= output_next;
    end

endmodule
