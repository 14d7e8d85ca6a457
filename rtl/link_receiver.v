// ============================================================================
//  link_receiver.v    Link capture, record assembly and buffer write
// ============================================================================

module link_receiver (
    input  wire        lclk,
    input  wire        core_rst_n,
    input  wire        link_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] link_data,
    input  wire        link_frame,
    output reg         link_pause,
    output wire        ram_write,
    output wire [8:0]  ram_address,
    output wire [31:0] ram_channels,
    output wire [31:0] ram_time,
    output wire [9:0]  write_pointer_gray,
    input  wire [9:0]  read_pointer_gray,
    output wire        ended_toggle,
    output wire        overflow
);

    // ------------------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------------------

    wire rst_n;
    wire link_reset_n;

    reset_sync u_core_reset (
        .clock       (lclk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    reset_sync u_link_reset (
        .clock       (lclk),
        .async_rst_n (link_rst_n),
        .test_mode   (test_mode),
        .rst_n       (link_reset_n)
    );

    reg link_reset_early;
    reg link_reset;

    reg pause_hold_early;
    reg pause_hold;

    // The link reset asserts without a clock, so two flip-flops retime it
    // before it acts as a synchronous reset of the control state. The core
    // reset leaves them inactive, so that a record may start on the fifth
    // beat after it. A second pair leaves the core reset asserted and holds
    // only the pause, which must stay up while the link reset is held.
    always @(posedge lclk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset_early <= 1'b0;
            link_reset       <= 1'b0;
            pause_hold_early <= 1'b1;
            pause_hold       <= 1'b1;
        end else begin
            link_reset_early <= ~link_reset_n;
            link_reset       <= link_reset_early;
            pause_hold_early <= ~link_reset_n;
            pause_hold       <= pause_hold_early;
        end
    end

    // ------------------------------------------------------------------------
    //  Lane capture
    // ------------------------------------------------------------------------

    reg [15:0] capture_data;
    reg        capture_frame;

    always @(posedge lclk) begin
        capture_data  <= link_data;
        capture_frame <= link_frame;
    end

    // ------------------------------------------------------------------------
    //  Frame history
    // ------------------------------------------------------------------------

    reg [5:0] frame_history;

    always @(posedge lclk or negedge rst_n) begin
        if (!rst_n) begin
            frame_history <= 6'b111111;
        end else if (link_reset) begin
            frame_history <= 6'b111111;
        end else begin
            frame_history <= {frame_history[4:0], capture_frame};
        end
    end

    // Oldest sample first, the newest is the beat in capture_frame
    wire [6:0] frame_window    = {frame_history, capture_frame};
    wire       record_complete = frame_window == 7'b0001000;
    wire       marker_complete = frame_window == 7'b0001111;

    // ------------------------------------------------------------------------
    //  Beat assembly
    // ------------------------------------------------------------------------

    // Each beat register holds the latest beat at its position after a
    // frame-high beat, which is the record's own beat when it completes.
    wire channel_low_load  = capture_frame;
    wire channel_high_load = frame_history[0] & ~capture_frame;
    wire time_low_load     = frame_history[1] & ~frame_history[0] & ~capture_frame;

    wire channel_low_clock;
    wire channel_high_clock;
    wire time_low_clock;
    wire record_clock;

    clock_gate u_channel_low_gate (
        .clock       (lclk),
        .enable      (channel_low_load),
        .test_enable (scan_en),
        .gated_clock (channel_low_clock)
    );

    clock_gate u_channel_high_gate (
        .clock       (lclk),
        .enable      (channel_high_load),
        .test_enable (scan_en),
        .gated_clock (channel_high_clock)
    );

    clock_gate u_time_low_gate (
        .clock       (lclk),
        .enable      (time_low_load),
        .test_enable (scan_en),
        .gated_clock (time_low_clock)
    );

    clock_gate u_record_gate (
        .clock       (lclk),
        .enable      (record_complete),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    reg [15:0] channel_low;
    reg [15:0] channel_high;
    reg [15:0] time_low;
    reg [31:0] record_channels;
    reg [31:0] record_time;

    always @(posedge channel_low_clock) begin
        channel_low <= capture_data;
    end

    always @(posedge channel_high_clock) begin
        channel_high <= capture_data;
    end

    always @(posedge time_low_clock) begin
        time_low <= capture_data;
    end

    always @(posedge record_clock) begin
        record_channels <= {channel_high, channel_low};
        record_time     <= {capture_data, time_low};
    end

    assign ram_channels = record_channels;
    assign ram_time     = record_time;

    // ------------------------------------------------------------------------
    //  Fill and pause
    // ------------------------------------------------------------------------

    wire [9:0] read_pointer_sync;
    reg  [9:0] write_pointer;

    sync_cell #(.WIDTH(10)) u_read_pointer_sync (
        .clock    (lclk),
        .rst_n    (rst_n),
        .async_in (read_pointer_gray),
        .sync_out (read_pointer_sync)
    );

    wire [9:0] read_pointer_binary;

    gray_decode #(.WIDTH(10)) u_read_pointer_decode (
        .gray   (read_pointer_sync),
        .binary (read_pointer_binary)
    );

    // The fill never exceeds 512, so bit 9 alone marks a full buffer
    wire [9:0] fill        = write_pointer - read_pointer_binary;
    wire       buffer_full = fill[9];

    always @(posedge lclk or negedge rst_n) begin
        if (!rst_n) begin
            link_pause <= 1'b1;
        end else begin
            link_pause <= link_reset | pause_hold | buffer_full | (fill[8] & fill[7]);
        end
    end

    // ------------------------------------------------------------------------
    //  Write pipeline
    // ------------------------------------------------------------------------

    reg record_ready;
    reg marker_ready;
    reg write_strobe;
    reg overflow_flag;
    reg ended_flip;

    // The write decision waits one stage behind the assembled record, so a
    // record completed on or after the first edge of a link reset meets the
    // retimed reset here and is dropped.
    always @(posedge lclk or negedge rst_n) begin
        if (!rst_n) begin
            record_ready <= 1'b0;
            marker_ready <= 1'b0;
            write_strobe <= 1'b0;
        end else if (link_reset) begin
            record_ready <= 1'b0;
            marker_ready <= 1'b0;
            write_strobe <= 1'b0;
        end else begin
            record_ready <= record_complete;
            marker_ready <= marker_complete;
            write_strobe <= record_ready & ~buffer_full;
        end
    end

    // Overflow and ended survive a link reset
    always @(posedge lclk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_flag <= 1'b0;
            ended_flip    <= 1'b0;
        end else begin
            overflow_flag <= overflow_flag | (record_ready & buffer_full & ~link_reset);
            ended_flip    <= ended_flip ^ (marker_ready & ~link_reset);
        end
    end

    assign ram_write    = write_strobe;
    assign overflow     = overflow_flag;
    assign ended_toggle = ended_flip;

    // ------------------------------------------------------------------------
    //  Write pointer
    // ------------------------------------------------------------------------

    wire       pointer_clock;
    wire [9:0] write_pointer_next = write_pointer + 10'd1;
    reg  [9:0] write_pointer_code;

    clock_gate u_pointer_gate (
        .clock       (lclk),
        .enable      (write_strobe),
        .test_enable (scan_en),
        .gated_clock (pointer_clock)
    );

    // The pointer steps on the edge that writes the macro
    always @(posedge pointer_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer      <= 10'd0;
            write_pointer_code <= 10'd0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_code <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    assign ram_address        = write_pointer[8:0];
    assign write_pointer_gray = write_pointer_code;

endmodule
