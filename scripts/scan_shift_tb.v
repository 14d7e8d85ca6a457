// ============================================================================
//  scan_shift_tb.v    Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam MAX_CHAINS = 13;
    localparam PERIOD     = 40.0;

    reg                   clock = 1'b0;
    reg  [MAX_CHAINS-1:0] scan_in = {MAX_CHAINS{1'b0}};
    wire [MAX_CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    //  Block under test
    // ------------------------------------------------------------------------

    // Every functional input is held at 0 and every reset at 1. In test mode
    // the resets come straight from the pins.
    prescott dut (
        .core_clk    (clock),
        .lclk0       (clock),
        .lclk1       (clock),
        .lclk2       (clock),
        .lclk3       (clock),
        .reg_clk     (clock),
        .core_rst_n  (1'b1),
        .link0_rst_n (1'b1),
        .link1_rst_n (1'b1),
        .link2_rst_n (1'b1),
        .link3_rst_n (1'b1),
        .reg_rst_n   (1'b1),
        .link0_data  (16'd0),
        .link0_frame (1'b0),
        .link0_pause (),
        .link1_data  (16'd0),
        .link1_frame (1'b0),
        .link1_pause (),
        .link2_data  (16'd0),
        .link2_frame (1'b0),
        .link2_pause (),
        .link3_data  (16'd0),
        .link3_frame (1'b0),
        .link3_pause (),
        .match_data  (),
        .match_valid (),
        .match_ready (1'b0),
        .cfg_addr    (12'd0),
        .cfg_wdata   (32'd0),
        .cfg_write   (1'b0),
        .cfg_req     (1'b0),
        .cfg_rdata   (),
        .cfg_ack     (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(PERIOD / 2) clock = ~clock;

    // ------------------------------------------------------------------------
    //  Patterns
    // ------------------------------------------------------------------------

    integer chains;
    integer length   [0:MAX_CHAINS-1];
    integer inverted [0:MAX_CHAINS-1];
    integer errors   [0:MAX_CHAINS-1];
    integer first    [0:MAX_CHAINS-1];

    // A walking 1 followed by length zeros, then an alternating pattern of
    // length + 1 bits. Bit t leaves scan_out after edge t + length.
    function pattern(input integer chain, input integer t);
        begin
            if (t <= length[chain])
                pattern = (t == 0);
            else if (t <= 2 * length[chain] + 1)
                pattern = t[0];
            else
                pattern = 1'b0;
        end
    endfunction

    integer chain;
    integer value;
    integer edges;
    integer longest;
    integer passed;
    integer failed;
    reg     expected;

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains > MAX_CHAINS) begin
            $display("scan_shift: no chain count, or more than %0d chains", MAX_CHAINS);
            $fatal(1);
        end
        longest = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: no length for chain %0d", chain);
                $fatal(1);
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
                $display("scan_shift: no polarity for chain %0d", chain);
                $fatal(1);
            end
            inverted[chain] = value;
            errors[chain] = 0;
            first[chain]  = -1;
            if (length[chain] > longest)
                longest = length[chain];
        end

        // Inputs change at the falling edge, outputs are compared before the
        // next rising edge
        for (edges = 0; edges <= 3 * longest + 2; edges = edges + 1) begin
            @(negedge clock);
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (length[chain] > 0 && edges >= length[chain]
                    && edges <= 3 * length[chain] + 1) begin
                    expected = pattern(chain, edges - length[chain]) ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (first[chain] < 0)
                            first[chain] = edges;
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = length[chain] > 0 ? pattern(chain, edges) : 1'b0;
            end
        end

        // ------------------------------------------------------------------------
        //  Results
        // ------------------------------------------------------------------------

        passed = 0;
        failed = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            if (length[chain] <= 0) begin
                $display("chain %2d  broken in the netlist                 FAIL", chain);
                failed = failed + 1;
            end else if (errors[chain] == 0) begin
                $display("chain %2d  %5d registers  %5d bits compared  pass", chain, length[chain],
                         2 * length[chain] + 2);
                passed = passed + 1;
            end else begin
                $display("chain %2d  %5d registers  %5d bits wrong, first after edge %0d  FAIL",
                         chain, length[chain], errors[chain], first[chain]);
                failed = failed + 1;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
