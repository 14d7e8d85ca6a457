// ============================================================================
//  buffer_reader.v    Buffer read issue and prefetch queue
// ============================================================================

module buffer_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire        enable,
    input  wire [9:0]  write_pointer_gray,
    output wire [9:0]  read_pointer_gray,
    input  wire        ended_toggle,
    input  wire        overflow,
    output wire        ended,
    output wire        overflow_seen,
    output wire        read_enable,
    output wire [8:0]  read_address,
    input  wire [31:0] read_channels,
    input  wire [31:0] read_time,
    output wire        queue_valid,
    output wire [31:0] queue_time,
    output wire [31:0] queue_channels,
    input  wire        queue_pop,
    output wire        drained
);

    localparam QUEUE_DEPTH = 5;

    // ------------------------------------------------------------------------
    //  Crossings from the link side
    // ------------------------------------------------------------------------

    wire [9:0] write_pointer_sync;
    wire       ended_toggle_sync;

    sync_cell #(.WIDTH(10)) u_write_pointer_sync (
        .clock    (clk),
        .rst_n    (rst_n),
        .async_in (write_pointer_gray),
        .sync_out (write_pointer_sync)
    );

    sync_cell u_ended_sync (
        .clock    (clk),
        .rst_n    (rst_n),
        .async_in (ended_toggle),
        .sync_out (ended_toggle_sync)
    );

    sync_cell u_overflow_sync (
        .clock    (clk),
        .rst_n    (rst_n),
        .async_in (overflow),
        .sync_out (overflow_seen)
    );

    wire [9:0] write_pointer_binary;

    gray_decode #(.WIDTH(10)) u_write_pointer_decode (
        .gray   (write_pointer_sync),
        .binary (write_pointer_binary)
    );

    reg [9:0] write_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
        end else begin
            write_pointer <= write_pointer_binary;
        end
    end

    // ------------------------------------------------------------------------
    //  Ended flag
    // ------------------------------------------------------------------------

    reg ended_toggle_last;
    reg ended_flag;

    // A marker that arrives in the cycle of a restart counts for the new capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended_toggle_last <= 1'b0;
            ended_flag        <= 1'b0;
        end else begin
            ended_toggle_last <= ended_toggle_sync;
            ended_flag        <= (ended_toggle_sync ^ ended_toggle_last) | (ended_flag & ~restart);
        end
    end

    assign ended = ended_flag;

    // ------------------------------------------------------------------------
    //  Read issue (R0)
    // ------------------------------------------------------------------------

    reg [9:0] issue_pointer;
    reg [2:0] credits;
    reg       read_issued;
    reg [8:0] read_slot;
    reg [9:0] read_pointer;

    // Credits count queue entries that no read in flight has claimed
    wire buffered = write_pointer != issue_pointer;
    wire issue    = enable & buffered & (credits != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pointer <= 10'd0;
            credits       <= QUEUE_DEPTH[2:0];
            read_issued   <= 1'b0;
        end else begin
            issue_pointer <= issue_pointer + {9'd0, issue};
            credits       <= credits - {2'd0, issue} + {2'd0, queue_pop};
            read_issued   <= issue;
        end
    end

    // The read pointer follows the issue pointer by one cycle, so a slot is
    // released only after the macro has read it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot    <= 9'd0;
            read_pointer <= 10'd0;
        end else begin
            read_slot    <= issue_pointer[8:0];
            read_pointer <= issue_pointer ^ (issue_pointer >> 1);
        end
    end

    assign read_enable       = read_issued;
    assign read_address      = read_slot;
    assign read_pointer_gray = read_pointer;

    // ------------------------------------------------------------------------
    //  Read data capture (R1)
    // ------------------------------------------------------------------------

    reg        read_done;
    reg        capture_valid;
    reg [31:0] capture_channels;
    reg [31:0] capture_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done     <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_done     <= read_issued;
            capture_valid <= read_done;
        end
    end

    // Straight from the macro pins, no logic in front of the flip-flops
    always @(posedge clk) begin
        capture_channels <= read_channels;
        capture_time     <= read_time;
    end

    // ------------------------------------------------------------------------
    //  Prefetch queue (R2)
    // ------------------------------------------------------------------------

    reg  [QUEUE_DEPTH-1:0]    entry_valid;
    reg  [32*QUEUE_DEPTH-1:0] entry_time;
    reg  [32*QUEUE_DEPTH-1:0] entry_channels;

    // Entries shift towards the head on a pop, and a new entry lands behind
    // the last valid one. The credits keep the queue from overflowing.
    wire [QUEUE_DEPTH-1:0] valid_behind = {1'b0, entry_valid[QUEUE_DEPTH-1:1]};
    wire [QUEUE_DEPTH-1:0] valid_ahead  = {entry_valid[QUEUE_DEPTH-2:0], 1'b1};
    wire [QUEUE_DEPTH-2:0] shift_in     = {(QUEUE_DEPTH-1){queue_pop}} & entry_valid[QUEUE_DEPTH-1:1];
    wire [QUEUE_DEPTH-1:0] write_slot   = queue_pop ? (entry_valid & ~valid_behind) : (~entry_valid & valid_ahead);
    wire [QUEUE_DEPTH-1:0] write_here   = {QUEUE_DEPTH{capture_valid}} & write_slot;
    wire [QUEUE_DEPTH-1:0] entry_load   = {1'b0, shift_in} | write_here;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {QUEUE_DEPTH{1'b0}};
        end else if (queue_pop) begin
            entry_valid <= valid_behind | write_here;
        end else begin
            entry_valid <= entry_valid | write_here;
        end
    end

    genvar e;

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_entry
            wire entry_clock;

            clock_gate u_entry_gate (
                .clock       (clk),
                .enable      (entry_load[e]),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            if (e < QUEUE_DEPTH - 1) begin : g_inner
                always @(posedge entry_clock) begin
                    if (shift_in[e]) begin
                        entry_time[32*e +: 32]     <= entry_time[32*(e+1) +: 32];
                        entry_channels[32*e +: 32] <= entry_channels[32*(e+1) +: 32];
                    end else begin
                        entry_time[32*e +: 32]     <= capture_time;
                        entry_channels[32*e +: 32] <= capture_channels;
                    end
                end
            end else begin : g_last
                always @(posedge entry_clock) begin
                    entry_time[32*e +: 32]     <= capture_time;
                    entry_channels[32*e +: 32] <= capture_channels;
                end
            end
        end
    endgenerate

    assign queue_valid    = entry_valid[0];
    assign queue_time     = entry_time[31:0];
    assign queue_channels = entry_channels[31:0];

    // ------------------------------------------------------------------------
    //  Drained
    // ------------------------------------------------------------------------

    reg drained_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained_flag <= 1'b0;
        end else begin
            drained_flag <= ended_flag & ~restart & ~buffered & ~read_issued & ~read_done & ~capture_valid & ~entry_valid[0];
        end
    end

    assign drained = drained_flag;

endmodule
