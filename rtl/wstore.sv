// =============================================================================
// wstore.sv
// Weight SRAMs, read queue and ECC counters
// =============================================================================

module wstore (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        advance,

    // Reads from weight preparation
    input  logic        read_valid,
    input  logic [2:0]  read_sram,
    input  logic [7:0]  read_address,
    output logic        word_valid,
    output logic [47:0] word_data,
    input  logic        word_take,

    // Writes from the loader
    input  logic        write_valid,
    input  logic [2:0]  write_sram,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic        write_grant,

    // Error counters
    input  logic        corrected_clear,
    input  logic        uncorrectable_clear,
    input  logic        last_error_clear,
    output logic [15:0] corrected_count,
    output logic [15:0] uncorrectable_count,
    output logic [15:0] last_error
);

    localparam int SRAMS = 8;
    localparam int QUEUE_DEPTH = 3;

    // =========================================================================
    // Arbitration
    // =========================================================================

    logic read_take;

    assign read_take = advance & read_valid;
    assign write_grant = write_valid & ~(read_take & (read_sram == write_sram));

    // =========================================================================
    // SRAMs
    // =========================================================================

    logic [SRAMS-1:0] decoded_corrected;
    logic [SRAMS-1:0] decoded_uncorrectable;
    logic [47:0]      decoded_data [SRAMS];

    for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
        logic read_hit;
        logic write_hit;

        assign read_hit = read_take & (read_sram == 3'(sram));
        assign write_hit = write_grant & (write_sram == 3'(sram));

        sram_256x64 u_sram (
            .clk                (clk),
            .reset              (reset),
            .test_enable        (test_enable),
            .access             (read_hit | write_hit),
            .write              (~read_hit),
            .address            (read_hit ? read_address : write_address),
            .write_data         (write_data),
            .read_data          (decoded_data[sram]),
            .read_corrected     (decoded_corrected[sram]),
            .read_uncorrectable (decoded_uncorrectable[sram])
        );
    end

    // =========================================================================
    // Read tag
    // =========================================================================

    // Each read is followed to the cycle in which its word leaves the wrapper.
    // The first stage loads at an enabled edge, the other two at every edge.
    logic       issued_valid;
    logic [2:0] issued_sram;
    logic [7:0] issued_address;
    logic       accessed_valid;
    logic [2:0] accessed_sram;
    logic [7:0] accessed_address;
    logic       returned_valid;
    logic [2:0] returned_sram;
    logic [7:0] returned_address;
    logic       issued_clk;
    logic       accessed_clk;
    logic       returned_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
            accessed_valid <= 1'b0;
            returned_valid <= 1'b0;
        end else begin
            issued_valid <= read_take;
            accessed_valid <= issued_valid;
            returned_valid <= accessed_valid;
        end
    end

    clock_gate u_issued_gate (
        .clk         (clk),
        .enable      (read_take),
        .test_enable (test_enable),
        .gated_clk   (issued_clk)
    );

    always_ff @(posedge issued_clk) begin
        issued_sram <= read_sram;
        issued_address <= read_address;
    end

    clock_gate u_accessed_gate (
        .clk         (clk),
        .enable      (issued_valid),
        .test_enable (test_enable),
        .gated_clk   (accessed_clk)
    );

    always_ff @(posedge accessed_clk) begin
        accessed_sram <= issued_sram;
        accessed_address <= issued_address;
    end

    clock_gate u_returned_gate (
        .clk         (clk),
        .enable      (accessed_valid),
        .test_enable (test_enable),
        .gated_clk   (returned_clk)
    );

    always_ff @(posedge returned_clk) begin
        returned_sram <= accessed_sram;
        returned_address <= accessed_address;
    end

    // =========================================================================
    // Word select
    // =========================================================================

    logic [SRAMS-1:0] select;
    logic [47:0]      arriving_data;
    logic             arriving_corrected;
    logic             arriving_uncorrectable;

    always_comb begin
        for (int sram = 0; sram < SRAMS; sram++) begin
            select[sram] = returned_valid & (returned_sram == 3'(sram));
        end
    end

    always_comb begin
        arriving_data = '0;
        for (int sram = 0; sram < SRAMS; sram++) begin
            arriving_data = arriving_data | ({48{select[sram]}} & decoded_data[sram]);
        end
    end

    assign arriving_corrected = |(select & decoded_corrected);
    assign arriving_uncorrectable = |(select & decoded_uncorrectable);

    // =========================================================================
    // Read queue
    // =========================================================================

    logic [47:0] queue_data [QUEUE_DEPTH];
    logic [1:0]  queue_count;
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic        queue_push;
    logic        queue_pop;
    logic [47:0] arriving_word;

    assign arriving_word = arriving_uncorrectable ? 48'd0 : arriving_data;

    assign queue_pop = advance & word_take & (queue_count != 2'd0);
    assign queue_push = returned_valid & ~(advance & word_take & (queue_count == 2'd0));

    assign word_valid = (queue_count != 2'd0) | returned_valid;
    assign word_data = (queue_count != 2'd0) ? queue_data[queue_head] : arriving_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else begin
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
            if (queue_push) begin
                queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
            end
        end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_push & (queue_tail == 2'(entry))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        logic [47:0] entry_data;

        always_ff @(posedge entry_clk) begin
            entry_data <= arriving_word;
        end

        assign queue_data[entry] = entry_data;
    end

    // =========================================================================
    // Error counters
    // =========================================================================

    logic       corrected_event;
    logic       uncorrectable_event;
    logic       last_valid;
    logic       last_uncorrectable;
    logic [2:0] last_sram;
    logic [7:0] last_address;

    assign corrected_event = returned_valid & arriving_corrected;
    assign uncorrectable_event = returned_valid & arriving_uncorrectable;

    // A clear and an event in one cycle leave the event counted
    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_count <= 16'd0;
        end else if (corrected_clear) begin
            corrected_count <= 16'(corrected_event);
        end else if (corrected_event & (corrected_count != 16'hFFFF)) begin
            corrected_count <= corrected_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            uncorrectable_count <= 16'd0;
        end else if (uncorrectable_clear) begin
            uncorrectable_count <= 16'(uncorrectable_event);
        end else if (uncorrectable_event & (uncorrectable_count != 16'hFFFF)) begin
            uncorrectable_count <= uncorrectable_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            last_valid <= 1'b0;
            last_uncorrectable <= 1'b0;
            last_sram <= 3'd0;
            last_address <= 8'd0;
        end else if (corrected_event | uncorrectable_event) begin
            last_valid <= 1'b1;
            last_uncorrectable <= uncorrectable_event;
            last_sram <= returned_sram;
            last_address <= returned_address;
        end else if (last_error_clear) begin
            last_valid <= 1'b0;
            last_uncorrectable <= 1'b0;
            last_sram <= 3'd0;
            last_address <= 8'd0;
        end
    end

    assign last_error = {last_valid, last_uncorrectable, 3'd0, last_sram, last_address};

endmodule
