// ============================================================================
//  prefix_adder.v    Brent-Kung adder with its levels kept
// ============================================================================

module prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);
    localparam STAGES = 2 * LEVELS - 1;

    // Synthesis maps a plain adder as a near-ripple chain wherever its own
    // estimate shows slack, which puts 3 ns in front of the merge compares.
    // Each prefix level is kept, so the carries stay 2 log2(WIDTH) - 1 gates
    // deep.
    (* keep *) wire [WIDTH*(STAGES+1)-1:0] generate_bits;
    (* keep *) wire [WIDTH*(STAGES+1)-1:0] propagate_bits;

    assign generate_bits[WIDTH-1:0]  = a & b;
    assign propagate_bits[WIDTH-1:0] = a ^ b;

    genvar stage;
    genvar bit_index;

    generate
        for (stage = 1; stage <= STAGES; stage = stage + 1) begin : g_stage
            // Up the tree at stages 1 to LEVELS, down it after
            localparam LEVEL  = (stage <= LEVELS) ? stage : 2 * LEVELS - stage;
            localparam SPAN   = 1 << (LEVEL - 1);
            localparam STRIDE = 1 << LEVEL;
            localparam FIRST  = (stage <= LEVELS) ? STRIDE - 1 : STRIDE + SPAN - 1;

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                localparam HERE  = WIDTH * stage + bit_index;
                localparam ABOVE = WIDTH * (stage - 1) + bit_index;

                if (bit_index >= FIRST && (bit_index - FIRST) % STRIDE == 0) begin : g_node
                    assign generate_bits[HERE]  = generate_bits[ABOVE]
                                                | (propagate_bits[ABOVE] & generate_bits[ABOVE - SPAN]);
                    assign propagate_bits[HERE] = propagate_bits[ABOVE] & propagate_bits[ABOVE - SPAN];
                end else begin : g_pass
                    assign generate_bits[HERE]  = generate_bits[ABOVE];
                    assign propagate_bits[HERE] = propagate_bits[ABOVE];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = generate_bits[WIDTH*STAGES +: WIDTH];

    assign sum = propagate_bits[WIDTH-1:0] ^ {carry[WIDTH-2:0], 1'b0};

endmodule
