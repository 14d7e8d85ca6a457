// ============================================================================
//  pattern_term.v    Value, mask and edge compare of one term
// ============================================================================

module pattern_term (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         config_write,
    input  wire [3:0]   config_word,
    input  wire [31:0]  config_data,
    output wire [31:0]  config_read,
    input  wire [127:0] current,
    input  wire [127:0] previous,
    input  wire [3:0]   previous_valid,
    output reg          hit
);

    // ------------------------------------------------------------------------
    //  Configuration words
    // ------------------------------------------------------------------------

    // Words 0 to 3 hold VALUE, 4 to 7 MASK and 8 to 11 EDGE
    wire [383:0] config_bits;

    // The word decode is registered so that each clock gate's enable comes
    // straight from a flip-flop. The write lands one cycle later, while the
    // register port still holds the data.
    reg [11:0] word_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write <= 12'd0;
        end else begin
            word_write <= {12{config_write}} & (12'd1 << config_word);
        end
    end

    genvar w;

    generate
        for (w = 0; w < 12; w = w + 1) begin : g_word
            wire       word_clock;
            reg [31:0] word;

            clock_gate u_gate (
                .clock       (clk),
                .enable      (word_write[w]),
                .test_enable (scan_en),
                .gated_clock (word_clock)
            );

            always @(posedge word_clock or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 32'd0;
                end else begin
                    word <= config_data;
                end
            end

            assign config_bits[32*w +: 32] = word;
        end
    endgenerate

    wire [127:0] value     = config_bits[127:0];
    wire [127:0] mask      = config_bits[255:128];
    wire [127:0] edge_mode = config_bits[383:256];

    assign config_read = (config_word < 4'd12) ? config_bits[32*config_word +: 32] : 32'd0;

    // ------------------------------------------------------------------------
    //  Term compare (T2)
    // ------------------------------------------------------------------------

    wire [127:0] slice_valid = {{32{previous_valid[3]}}, {32{previous_valid[2]}}, {32{previous_valid[1]}}, {32{previous_valid[0]}}};
    wire [127:0] level_match = ~(current ^ value);
    wire [127:0] changed     = slice_valid & (previous ^ value);
    wire [127:0] bit_match   = ~mask | (level_match & (~edge_mode | changed));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit <= 1'b0;
        end else begin
            hit <= &bit_match;
        end
    end

endmodule
