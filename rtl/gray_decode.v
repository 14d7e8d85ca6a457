// ============================================================================
//  gray_decode.v    Gray code to binary
// ============================================================================

module gray_decode #(
    parameter WIDTH = 10
) (
    input  wire [WIDTH-1:0] gray,
    output wire [WIDTH-1:0] binary
);

    assign binary[WIDTH-1] = gray[WIDTH-1];

    genvar i;

    generate
        for (i = WIDTH - 2; i >= 0; i = i - 1) begin : g_bit
            assign binary[i] = binary[i + 1] ^ gray[i];
        end
    endgenerate

endmodule
