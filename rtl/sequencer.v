// ============================================================================
//  sequencer.v    Eight-level trigger sequencer over term hits
// ============================================================================

module sequencer #(
    parameter NUM_TERMS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 restart,
    input  wire                 scan_en,
    input  wire                 config_write,
    input  wire [2:0]           config_level,
    input  wire [1:0]           config_word,
    input  wire [31:0]          config_data,
    output wire [31:0]          config_read,
    input  wire [2:0]           last_level,
    input  wire                 event_valid,
    input  wire [31:0]          event_time,
    input  wire [3:0]           event_modules,
    input  wire [NUM_TERMS-1:0] term_hits,
    output reg                  match_valid,
    output reg  [63:0]          match_word,
    output wire [2:0]           level
);

    localparam COMBINE_BITS = NUM_TERMS + 1;
    localparam ABSENT_TERMS = 9 - NUM_TERMS;

    // ------------------------------------------------------------------------
    //  Level configuration
    // ------------------------------------------------------------------------

    wire [8*COMBINE_BITS-1:0] combine_bits;
    wire [255:0]              window_bits;
    wire [127:0]              count_bits;
    wire [255:0]              config_words;

    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_level
            localparam [2:0]        LEVEL       = n;
            wire                    level_write = config_write & (config_level == LEVEL);
            wire                    combine_clock;
            wire                    window_clock;
            wire                    count_clock;
            reg  [COMBINE_BITS-1:0] combine;
            reg  [31:0]             window;
            reg  [15:0]             count_limit;

            clock_gate u_combine_gate (
                .clock       (clk),
                .enable      (level_write & (config_word == 2'd0)),
                .test_enable (scan_en),
                .gated_clock (combine_clock)
            );

            clock_gate u_window_gate (
                .clock       (clk),
                .enable      (level_write & (config_word == 2'd1)),
                .test_enable (scan_en),
                .gated_clock (window_clock)
            );

            clock_gate u_count_gate (
                .clock       (clk),
                .enable      (level_write & (config_word == 2'd2)),
                .test_enable (scan_en),
                .gated_clock (count_clock)
            );

            // ANY in bit 16, SELECT in bits 8:0
            always @(posedge combine_clock or negedge rst_n) begin
                if (!rst_n) begin
                    combine <= {COMBINE_BITS{1'b0}};
                end else begin
                    combine <= {config_data[16], config_data[NUM_TERMS-1:0]};
                end
            end

            always @(posedge window_clock or negedge rst_n) begin
                if (!rst_n) begin
                    window <= 32'd0;
                end else begin
                    window <= config_data;
                end
            end

            always @(posedge count_clock or negedge rst_n) begin
                if (!rst_n) begin
                    count_limit <= 16'd0;
                end else begin
                    count_limit <= config_data[15:0];
                end
            end

            wire [8:0] select_field = {{ABSENT_TERMS{1'b0}}, combine[NUM_TERMS-1:0]};

            assign combine_bits[COMBINE_BITS*n +: COMBINE_BITS] = combine;
            assign window_bits[32*n +: 32]                      = window;
            assign count_bits[16*n +: 16]                       = count_limit;

            assign config_words[32*n +: 32] = (config_word == 2'd0) ? {15'd0, combine[NUM_TERMS], 7'd0, select_field}
                                            : (config_word == 2'd1) ? window
                                            : (config_word == 2'd2) ? {16'd0, count_limit}
                                            : 32'd0;
        end
    endgenerate

    assign config_read = config_words[32*config_level +: 32];

    // ------------------------------------------------------------------------
    //  Sequencer state
    // ------------------------------------------------------------------------

    reg  [2:0]  current_level;
    reg  [15:0] occurrences;
    reg  [31:0] entry_time;
    reg  [15:0] sequence_number;

    assign level = current_level;

    // ------------------------------------------------------------------------
    //  Event stage aligned with the term hits (T2)
    // ------------------------------------------------------------------------

    reg         stage_valid;
    reg  [31:0] stage_time;
    reg  [3:0]  stage_modules;
    reg  [31:0] elapsed_stay;
    reg  [31:0] elapsed_enter;
    reg         entered;
    reg  [31:0] window_current;

    // Decision outcome of the event now in S1, used by the bypasses below
    wire        enter;
    wire        timeout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= event_valid & ~restart;
        end
    end

    // Elapsed time is computed a stage early against both entry times the
    // decision in S1 can leave behind. The event then in S1 becomes the entry
    // time when that decision enters a level, which the entered flag records.

    wire stage_clock;

    clock_gate u_stage_gate (
        .clock       (clk),
        .enable      (event_valid),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
    );

    always @(posedge stage_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_time    <= 32'd0;
            stage_modules <= 4'd0;
            elapsed_stay  <= 32'd0;
            elapsed_enter <= 32'd0;
        end else begin
            stage_time    <= event_time;
            stage_modules <= event_modules;
            elapsed_stay  <= event_time - entry_time;
            elapsed_enter <= event_time - stage_time;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entered <= 1'b0;
        end else begin
            entered <= enter;
        end
    end

    // WINDOW of the level in force, reloaded every cycle so that a register
    // write reaches it. On entry it takes the window of the new level.
    wire [2:0]  level_above = current_level + 3'd1;
    wire [31:0] window_here = window_bits[32*current_level +: 32];
    wire [31:0] window_up   = window_bits[32*level_above +: 32];
    wire [31:0] window_one  = window_bits[63:32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_current <= 32'd0;
        end else if (enter) begin
            window_current <= timeout ? window_one : window_up;
        end else begin
            window_current <= window_here;
        end
    end

    // ------------------------------------------------------------------------
    //  Level decision (S1)
    // ------------------------------------------------------------------------

    wire [COMBINE_BITS-1:0] combine_here = combine_bits[COMBINE_BITS*current_level +: COMBINE_BITS];
    wire [COMBINE_BITS-1:0] combine_zero = combine_bits[COMBINE_BITS-1:0];
    wire [15:0]             limit_here   = count_bits[16*current_level +: 16];
    wire [15:0]             limit_zero   = count_bits[15:0];

    wire [NUM_TERMS-1:0] select_here = combine_here[NUM_TERMS-1:0];
    wire [NUM_TERMS-1:0] select_zero = combine_zero[NUM_TERMS-1:0];
    wire                 any_here    = combine_here[NUM_TERMS];
    wire                 any_zero    = combine_zero[NUM_TERMS];

    wire condition_here = any_here ? |(term_hits & select_here) : (&(term_hits | ~select_here) & |select_here);
    wire condition_zero = any_zero ? |(term_hits & select_zero) : (&(term_hits | ~select_zero) & |select_zero);

    // A COUNT of 0 acts as 1
    wire [16:0] occurrences_next = {1'b0, occurrences} + 17'd1;
    wire        reached_here     = occurrences_next >= {1'b0, limit_here};
    wire        reached_zero     = limit_zero <= 16'd1;

    wire [31:0] elapsed = entered ? elapsed_enter : elapsed_stay;

    assign timeout = stage_valid & (current_level != 3'd0) & (|window_current) & (elapsed > window_current);

    wire condition = timeout ? condition_zero : condition_here;
    wire reached   = timeout ? reached_zero : reached_here;
    wire at_last   = timeout ? (last_level == 3'd0) : (current_level >= last_level);
    wire pass      = stage_valid & condition & reached;
    wire matched   = pass & at_last;

    assign enter = pass & ~at_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_level <= 3'd0;
        end else if (restart | matched) begin
            current_level <= 3'd0;
        end else if (enter) begin
            current_level <= timeout ? 3'd1 : level_above;
        end else if (timeout) begin
            current_level <= 3'd0;
        end
    end

    wire occurrence_clock;
    wire entry_clock;

    clock_gate u_occurrence_gate (
        .clock       (clk),
        .enable      (restart | stage_valid),
        .test_enable (scan_en),
        .gated_clock (occurrence_clock)
    );

    always @(posedge occurrence_clock or negedge rst_n) begin
        if (!rst_n) begin
            occurrences <= 16'd0;
        end else if (restart | pass) begin
            occurrences <= 16'd0;
        end else if (condition) begin
            occurrences <= timeout ? 16'd1 : occurrences_next[15:0];
        end else if (timeout) begin
            occurrences <= 16'd0;
        end
    end

    clock_gate u_entry_gate (
        .clock       (clk),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
    );

    always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry_time <= 32'd0;
        end else begin
            entry_time <= stage_time;
        end
    end

    // ------------------------------------------------------------------------
    //  Match word
    // ------------------------------------------------------------------------

    wire [8:0] hits_field = {{ABSENT_TERMS{1'b0}}, term_hits};

    wire sequence_clock;
    wire match_clock;

    clock_gate u_sequence_gate (
        .clock       (clk),
        .enable      (restart | matched),
        .test_enable (scan_en),
        .gated_clock (sequence_clock)
    );

    always @(posedge sequence_clock or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= 16'd0;
        end else if (restart) begin
            sequence_number <= 16'd0;
        end else begin
            sequence_number <= sequence_number + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= matched & ~restart;
        end
    end

    clock_gate u_match_gate (
        .clock       (clk),
        .enable      (matched),
        .test_enable (scan_en),
        .gated_clock (match_clock)
    );

    always @(posedge match_clock or negedge rst_n) begin
        if (!rst_n) begin
            match_word <= 64'd0;
        end else begin
            match_word <= {last_level, hits_field, stage_modules, sequence_number, stage_time};
        end
    end

endmodule
