// ============================================================================
//  merge.v    Four-way timestamp merge of the queue heads
// ============================================================================

module merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run,
    input  wire         restart,
    input  wire [3:0]   enable,
    input  wire [3:0]   ended_override,
    input  wire [31:0]  start_time,
    input  wire [127:0] time_offsets,
    input  wire         offset_write,
    input  wire [3:0]   queue_valid,
    input  wire [127:0] queue_time,
    input  wire [127:0] queue_channels,
    output wire [3:0]   queue_pop,
    input  wire [3:0]   drained,
    input  wire         hold,
    output reg          record_valid,
    output reg  [1:0]   record_module,
    output reg  [31:0]  record_time,
    output reg  [31:0]  record_channels,
    output reg          record_last,
    output reg          record_close,
    output wire [31:0]  last_time,
    output wire [3:0]   head_valid
);

    // Pair p of modules a < b, in the order 01 02 03 12 13 23
    function integer pair;
        input integer a;
        input integer b;
        begin
            pair = a * (7 - a) / 2 + b - a - 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    //  State
    // ------------------------------------------------------------------------

    reg  [3:0]   head_present;
    reg  [3:0]   head_at_reference;
    reg  [31:0]  reference_time;
    reg          event_open;
    reg  [3:0]   enable_seen;
    reg  [3:0]   revalue_pending;

    // Each head is loaded on its own gated clock, which Verilator reports as
    // several drivers of one vector.
    // verilator lint_off MULTIDRIVEN
    reg  [127:0] head_time;
    reg  [127:0] head_channels;
    // verilator lint_on MULTIDRIVEN

    // Bit p: module a of pair p precedes module b; equal timestamps
    reg  [5:0]   order;
    reg  [5:0]   equal;

    assign last_time  = reference_time;
    assign head_valid = head_present;

    // ------------------------------------------------------------------------
    //  Corrected timestamps
    // ------------------------------------------------------------------------

    // Queue entries and heads keep the timestamp as received, so an OFFSET
    // write reaches every record that has not left the merge.
    wire [127:0] queue_corrected;
    wire [127:0] head_corrected;

    genvar a;
    genvar b;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_correct
            prefix_adder u_queue_adder (
                .a   (queue_time[32*a +: 32]),
                .b   (time_offsets[32*a +: 32]),
                .sum (queue_corrected[32*a +: 32])
            );

            prefix_adder u_head_adder (
                .a   (head_time[32*a +: 32]),
                .b   (time_offsets[32*a +: 32]),
                .sum (head_corrected[32*a +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Winner from registered bits
    // ------------------------------------------------------------------------

    wire [3:0] candidate = head_present & enable;
    wire [3:0] waiting   = enable & ~head_present & ~drained & ~ended_override;

    reg  [3:0] winner;
    reg  [3:0] tied;

    always @(*) begin : select_winner
        integer k;
        integer j;
        for (k = 0; k < 4; k = k + 1) begin
            winner[k] = candidate[k];
            tied[k]   = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                if (j < k) begin
                    winner[k] = winner[k] & (~candidate[j] | ~order[pair(j, k)]);
                    tied[k]   = tied[k] | (candidate[j] & equal[pair(j, k)]);
                end else if (j > k) begin
                    winner[k] = winner[k] & (~candidate[j] | order[pair(k, j)]);
                    tied[k]   = tied[k] | (candidate[j] & equal[pair(k, j)]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Matrix revaluation
    // ------------------------------------------------------------------------

    // An OFFSET write changes the corrected times, and a head that was
    // disabled while T moved holds a row computed against an older T. Rows
    // without a winner can only come from records beyond the span limit. In
    // each case every head's row is computed again, one head a cycle. A write
    // holds the merge from its own cycle on. A missing winner takes nothing
    // anyway, and it is kept out of the hold, which lies on the refill path.
    wire [3:0] enable_rise   = enable & ~enable_seen;
    wire       no_winner     = |candidate & ~|winner & ~|revalue_pending;
    wire       revalue_start = offset_write | |enable_rise | no_winner;
    wire       revalue_busy  = offset_write | |enable_rise | |revalue_pending;
    wire [3:0] revalue       = revalue_pending & (~revalue_pending + 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen     <= 4'd0;
            revalue_pending <= 4'd0;
        end else begin
            enable_seen     <= enable;
            revalue_pending <= restart ? 4'd0 : revalue_start ? head_present : revalue_pending & ~revalue;
        end
    end

    // ------------------------------------------------------------------------
    //  Emission and event end
    // ------------------------------------------------------------------------

    // The open event ends without a record when no enabled head holds its
    // time any more, which only a change of ENABLE or OFFSET can cause.
    wire able  = run & ~restart & ~hold & ~revalue_busy & ~|waiting;
    wire close = able & event_open & ~|(candidate & head_at_reference);
    wire offer = able & ~close & |candidate;
    wire emit  = offer & |winner;

    wire [3:0] taken = winner & {4{offer}};

    reg  [31:0] winner_time;
    reg  [31:0] winner_channels;
    reg  [3:0]  winner_equal;

    always @(*) begin : select_record
        integer k;
        integer j;
        winner_time     = 32'd0;
        winner_channels = 32'd0;
        winner_equal    = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            winner_time     = winner_time | ({32{winner[k]}} & head_corrected[32*k +: 32]);
            winner_channels = winner_channels | ({32{winner[k]}} & head_channels[32*k +: 32]);
            for (j = 0; j < 4; j = j + 1) begin
                if (j < k)
                    winner_equal[j] = winner_equal[j] | (winner[k] & equal[pair(j, k)]);
                else if (j > k)
                    winner_equal[j] = winner_equal[j] | (winner[k] & equal[pair(k, j)]);
            end
        end
    end

    wire [1:0] winner_module = {winner[3] | winner[2], winner[3] | winner[1]};
    wire       winner_last   = ~|(winner & tied);

    // ------------------------------------------------------------------------
    //  Head loads
    // ------------------------------------------------------------------------

    // One head loads per cycle. An emission refills only the winner, otherwise
    // the lowest enabled empty head with a queue entry is filled.
    wire [3:0] fill_request = enable & ~head_present & queue_valid;
    wire [3:0] fill_lowest  = fill_request & (~fill_request + 4'd1);
    wire       fill_allowed = run & ~restart & ~offer & ~revalue_busy;
    wire [3:0] load         = (taken & queue_valid) | (fill_lowest & {4{fill_allowed}});

    assign queue_pop = load;

    // A row is computed for a loaded head or for the head being revalued
    wire [3:0]   update = load | revalue;
    reg  [127:0] compare_time;

    always @(*) begin : select_compare
        integer k;
        for (k = 0; k < 4; k = k + 1)
            compare_time[32*k +: 32] = revalue[k] ? head_corrected[32*k +: 32] : queue_corrected[32*k +: 32];
    end

    // ------------------------------------------------------------------------
    //  Compares of each new row against the other heads
    // ------------------------------------------------------------------------

    // The compares use T from before this cycle's emission of W. Within the
    // span limit W lies less than 2^31 after T and the refill n less than 2^31
    // after W, so (n - T) = (W - T) + (n - W) without wrap, and every other
    // head h has (h - T) >= (W - T). Subtracting (W - T) from both sides of a
    // compare gives the order from W, so the matrix stays valid as T moves.
    //
    // x precedes y in distance from T exactly when (x < y) ^ (x < T) ^ (y < T),
    // which keeps the three compares parallel.

    wire [3:0] compare_below;
    wire [3:0] compare_at_reference;
    wire [3:0] head_below;
    wire [5:0] order_from_first;
    wire [5:0] order_from_second;
    wire [5:0] equal_from_first;
    wire [5:0] equal_from_second;
    wire [5:0] update_first;
    wire [5:0] update_second;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_below
            assign compare_below[a]        = compare_time[32*a +: 32] < reference_time;
            assign compare_at_reference[a] = compare_time[32*a +: 32] == reference_time;
            assign head_below[a]           = head_corrected[32*a +: 32] < reference_time;
        end

        for (a = 0; a < 3; a = a + 1) begin : g_first
            for (b = a + 1; b < 4; b = b + 1) begin : g_second
                wire [31:0] compare_first  = compare_time[32*a +: 32];
                wire [31:0] compare_second = compare_time[32*b +: 32];
                wire [31:0] head_first     = head_corrected[32*a +: 32];
                wire [31:0] head_second    = head_corrected[32*b +: 32];

                wire first_before  = (compare_first < head_second) ^ compare_below[a] ^ head_below[b];
                wire second_before = (compare_second < head_first) ^ compare_below[b] ^ head_below[a];

                assign equal_from_first[pair(a, b)]  = compare_first == head_second;
                assign equal_from_second[pair(a, b)] = compare_second == head_first;
                assign order_from_first[pair(a, b)]  = first_before | equal_from_first[pair(a, b)];
                assign order_from_second[pair(a, b)] = ~second_before;
                assign update_first[pair(a, b)]      = update[a];
                assign update_second[pair(a, b)]     = update[b];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Order and equality matrix
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= 6'd0;
            equal <= 6'd0;
        end else begin
            order <= (update_first & order_from_first) | (update_second & order_from_second)
                   | (~update_first & ~update_second & order);
            equal <= (update_first & equal_from_first) | (update_second & equal_from_second)
                   | (~update_first & ~update_second & equal);
        end
    end

    // ------------------------------------------------------------------------
    //  Heads, T and the open event
    // ------------------------------------------------------------------------

    // A head holds T's time when it equals the last winner or, loaded or
    // revalued without an emission, when its compare against T says so. A
    // module's refill never equals its own last record.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_present      <= 4'd0;
            head_at_reference <= 4'd0;
            event_open        <= 1'b0;
        end else if (restart) begin
            head_present      <= 4'd0;
            head_at_reference <= 4'd0;
            event_open        <= 1'b0;
        end else begin
            head_present      <= (head_present & ~taken) | load;
            head_at_reference <= emit ? winner_equal & ~update
                               : (update & compare_at_reference) | (~update & head_at_reference);
            event_open        <= emit ? ~winner_last : event_open & ~close;
        end
    end

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_head
            wire head_clock;

            clock_gate u_head_gate (
                .clock       (clk),
                .enable      (load[a]),
                .test_enable (scan_en),
                .gated_clock (head_clock)
            );

            always @(posedge head_clock) begin
                head_time[32*a +: 32]     <= queue_time[32*a +: 32];
                head_channels[32*a +: 32] <= queue_channels[32*a +: 32];
            end
        end
    endgenerate

    wire reference_clock;

    clock_gate u_reference_gate (
        .clock       (clk),
        .enable      (restart | emit),
        .test_enable (scan_en),
        .gated_clock (reference_clock)
    );

    always @(posedge reference_clock or negedge rst_n) begin
        if (!rst_n) begin
            reference_time <= 32'd0;
        end else if (restart) begin
            reference_time <= start_time;
        end else begin
            reference_time <= winner_time;
        end
    end

    // ------------------------------------------------------------------------
    //  Record register (M2)
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_close <= 1'b0;
        end else begin
            record_valid <= emit;
            record_close <= close;
        end
    end

    wire record_clock;

    clock_gate u_record_gate (
        .clock       (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    always @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record_module   <= 2'd0;
            record_time     <= 32'd0;
            record_channels <= 32'd0;
            record_last     <= 1'b0;
        end else begin
            record_module   <= winner_module;
            record_time     <= winner_time;
            record_channels <= winner_channels;
            record_last     <= winner_last;
        end
    end

endmodule
