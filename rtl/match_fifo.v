// ============================================================================
//  match_fifo.v    Match queue and valid/ready output register
// ============================================================================

module match_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [63:0] write_data,
    output reg         hold,
    output reg         match_valid,
    output reg  [63:0] match_data,
    input  wire        match_ready
);

    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] fill;

    // ------------------------------------------------------------------------
    //  Entries
    // ------------------------------------------------------------------------

    wire [1023:0] entry_bits;

    genvar e;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            localparam [3:0] INDEX = e;

            wire       entry_clock;
            reg [63:0] entry;

            clock_gate u_gate (
                .clock       (clk),
                .enable      (write_valid & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= write_data;
            end

            assign entry_bits[64*e +: 64] = entry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Output register
    // ------------------------------------------------------------------------

    // match_ready reaches only the load enable, the read pointer and the fill
    // count, so a word moves on every edge where valid and ready are both 1.
    wire stored = |fill;
    wire take   = stored & (match_ready | ~match_valid);

    wire output_clock;

    clock_gate u_output_gate (
        .clock       (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            match_data <= 64'd0;
        end else begin
            match_data <= entry_bits[64*read_pointer +: 64];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= stored | (match_valid & ~match_ready);
        end
    end

    // ------------------------------------------------------------------------
    //  Pointers and fill
    // ------------------------------------------------------------------------

    wire [4:0] fill_up   = fill + 5'd1;
    wire [4:0] fill_down = fill - 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            fill          <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, write_valid};
            read_pointer  <= read_pointer + {3'd0, take};
            fill          <= take ? (write_valid ? fill : fill_down) : (write_valid ? fill_up : fill);
        end
    end

    // ------------------------------------------------------------------------
    //  Hold
    // ------------------------------------------------------------------------

    // Hold when 5 or fewer entries are free. A merge decision in cycle c is
    // written here on the fifth edge after it (M2, T1, T2, S1, S2), and the
    // hold it sees was computed from the fill of cycle c-1. Decisions in
    // cycles c-5 to c can all land after that fill, so a decision is allowed
    // only while the fill is at most 10: 10 + 6 = 16.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= fill >= 5'd11;
        end
    end

endmodule
