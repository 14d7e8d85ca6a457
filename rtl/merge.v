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
    reg  [31:0]  reference_time;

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
    //  Winner from registered bits
    // ------------------------------------------------------------------------

    wire [3:0] candidate = head_present & enable;
    wire [3:0] waiting   = enable & ~head_present & ~drained & ~ended_override;
    wire       emit      = run & ~restart & ~hold & ~|waiting & |candidate;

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

    wire [3:0] taken = winner & {4{emit}};

    reg  [31:0] winner_time;
    reg  [31:0] winner_channels;

    always @(*) begin : select_record
        integer k;
        winner_time     = 32'd0;
        winner_channels = 32'd0;
        for (k = 0; k < 4; k = k + 1) begin
            winner_time     = winner_time | ({32{winner[k]}} & head_time[32*k +: 32]);
            winner_channels = winner_channels | ({32{winner[k]}} & head_channels[32*k +: 32]);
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
    wire       fill_allowed = run & ~restart & ~emit;
    wire [3:0] load         = (taken & queue_valid) | (fill_lowest & {4{fill_allowed}});

    assign queue_pop = load;

    // ------------------------------------------------------------------------
    //  Compares of each queue entry against the other heads
    // ------------------------------------------------------------------------

    // The compares use T from before this cycle's emission of W. Within the
    // span limit W lies less than 2^31 after T and the refill n less than 2^31
    // after W, so (n - T) = (W - T) + (n - W) without wrap, and every other
    // head h has (h - T) >= (W - T). Subtracting (W - T) from both sides of a
    // compare gives the order from W, so the matrix stays valid as T moves.
    //
    // x precedes y in distance from T exactly when (x < y) ^ (x < T) ^ (y < T),
    // which keeps the three compares parallel.

    wire [3:0] queue_below;
    wire [3:0] head_below;
    wire [5:0] order_from_first;
    wire [5:0] order_from_second;
    wire [5:0] equal_from_first;
    wire [5:0] equal_from_second;
    wire [5:0] load_first;
    wire [5:0] load_second;

    genvar a;
    genvar b;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_below
            assign queue_below[a] = queue_time[32*a +: 32] < reference_time;
            assign head_below[a]  = head_time[32*a +: 32] < reference_time;
        end

        for (a = 0; a < 3; a = a + 1) begin : g_first
            for (b = a + 1; b < 4; b = b + 1) begin : g_second
                wire [31:0] queue_first  = queue_time[32*a +: 32];
                wire [31:0] queue_second = queue_time[32*b +: 32];
                wire [31:0] head_first   = head_time[32*a +: 32];
                wire [31:0] head_second  = head_time[32*b +: 32];

                wire first_before  = (queue_first < head_second) ^ queue_below[a] ^ head_below[b];
                wire second_before = (queue_second < head_first) ^ queue_below[b] ^ head_below[a];

                assign equal_from_first[pair(a, b)]  = queue_first == head_second;
                assign equal_from_second[pair(a, b)] = queue_second == head_first;
                assign order_from_first[pair(a, b)]  = first_before | equal_from_first[pair(a, b)];
                assign order_from_second[pair(a, b)] = ~second_before;
                assign load_first[pair(a, b)]        = load[a];
                assign load_second[pair(a, b)]       = load[b];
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
            order <= (load_first & order_from_first) | (load_second & order_from_second) | (~load_first & ~load_second & order);
            equal <= (load_first & equal_from_first) | (load_second & equal_from_second) | (~load_first & ~load_second & equal);
        end
    end

    // ------------------------------------------------------------------------
    //  Heads and T
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_present <= 4'd0;
        end else if (restart) begin
            head_present <= 4'd0;
        end else begin
            head_present <= (head_present & ~taken) | load;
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
        end else begin
            record_valid <= emit;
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
