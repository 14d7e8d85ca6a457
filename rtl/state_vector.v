// ============================================================================
//  state_vector.v    Channel state of all modules, grouped into events
// ============================================================================

module state_vector #(
    parameter NUM_TERMS = 9
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         restart,
    input  wire         record_valid,
    input  wire [1:0]   record_module,
    input  wire [31:0]  record_time,
    input  wire [31:0]  record_channels,
    input  wire         record_last,
    input  wire         record_close,
    output reg          event_valid,
    output reg  [31:0]  event_time,
    output reg  [3:0]   event_modules,
    output wire [127:0] current,
    output wire [127:0] previous,
    output wire [4*NUM_TERMS-1:0] previous_valid
);

    // Each slice is loaded on its own gated clock, which Verilator reports as
    // several drivers of one vector.
    // verilator lint_off MULTIDRIVEN
    reg  [127:0] current_vector;
    // verilator lint_on MULTIDRIVEN

    reg  [127:0] previous_vector;
    reg  [3:0]   seen;
    reg          event_open;

    assign current        = current_vector;
    assign previous       = previous_vector;

    // ------------------------------------------------------------------------
    //  Record decode
    // ------------------------------------------------------------------------

    wire       take        = record_valid & ~restart;
    wire       close       = record_close & ~restart;
    wire       first       = take & ~event_open;
    wire [3:0] module_bit  = 4'd1 << record_module;
    wire [3:0] slice_write = module_bit & {4{take}};

    // ------------------------------------------------------------------------
    //  Current and previous vectors
    // ------------------------------------------------------------------------

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_slice
            wire slice_clock;

            clock_gate u_slice_gate (
                .clock       (clk),
                .enable      (restart | slice_write[m]),
                .test_enable (scan_en),
                .gated_clock (slice_clock)
            );

            always @(posedge slice_clock or negedge rst_n) begin
                if (!rst_n) begin
                    current_vector[32*m +: 32] <= 32'd0;
                end else if (restart) begin
                    current_vector[32*m +: 32] <= 32'd0;
                end else begin
                    current_vector[32*m +: 32] <= record_channels;
                end
            end
        end
    endgenerate

    // The first record of a timestamp saves the vector of the previous event,
    // so previous and current pair up when the last record has been applied.
    wire previous_clock;

    clock_gate u_previous_gate (
        .clock       (clk),
        .enable      (restart | first),
        .test_enable (scan_en),
        .gated_clock (previous_clock)
    );

    always @(posedge previous_clock or negedge rst_n) begin
        if (!rst_n) begin
            previous_vector <= 128'd0;
        end else if (restart) begin
            previous_vector <= 128'd0;
        end else begin
            previous_vector <= current_vector;
        end
    end

    // Each term gets its own copy of the valid bits, because one set would
    // drive 32 compare bits in every term. The copies are kept, or synthesis
    // merges them back into one.
    genvar t;

    generate
        for (t = 0; t < NUM_TERMS; t = t + 1) begin : g_term_valid
            reg [3:0] previous_present;

            (* keep *)
            always @(posedge previous_clock or negedge rst_n) begin
                if (!rst_n) begin
                    previous_present <= 4'd0;
                end else if (restart) begin
                    previous_present <= 4'd0;
                end else begin
                    previous_present <= seen;
                end
            end

            assign previous_valid[4*t +: 4] = previous_present;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen       <= 4'd0;
            event_open <= 1'b0;
        end else if (restart) begin
            seen       <= 4'd0;
            event_open <= 1'b0;
        end else begin
            seen       <= seen | slice_write;
            event_open <= take ? ~record_last : event_open & ~close;
        end
    end

    // ------------------------------------------------------------------------
    //  Event outputs (T1)
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= (take & record_last) | close;
        end
    end

    wire event_clock;

    clock_gate u_event_gate (
        .clock       (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (event_clock)
    );

    always @(posedge event_clock or negedge rst_n) begin
        if (!rst_n) begin
            event_time    <= 32'd0;
            event_modules <= 4'd0;
        end else begin
            event_time    <= record_time;
            event_modules <= (first ? 4'd0 : event_modules) | module_bit;
        end
    end

endmodule
