// ============================================================================
//  four_state_tb.v    Unknown outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    reg        core_clk    = 1'b0;
    reg  [3:0] lclk        = 4'b0;
    reg        reg_clk     = 1'b0;
    reg        core_rst_n  = 1'b1;
    reg  [3:0] link_rst_n  = 4'hf;
    reg        reg_rst_n   = 1'b1;

    wire [3:0]  pause;
    wire [63:0] match_data;
    wire        match_valid;
    wire [31:0] cfg_rdata;
    wire        cfg_ack;
    wire [12:0] scan_out;

    // ------------------------------------------------------------------------
    //  Block under test
    // ------------------------------------------------------------------------

    // Inputs other than clocks and resets are held at 0, as are scan_en and
    // test_mode, so the reset synchronizers are in use.
    prescott dut (
        .core_clk    (core_clk),
        .lclk0       (lclk[0]),
        .lclk1       (lclk[1]),
        .lclk2       (lclk[2]),
        .lclk3       (lclk[3]),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .link0_rst_n (link_rst_n[0]),
        .link1_rst_n (link_rst_n[1]),
        .link2_rst_n (link_rst_n[2]),
        .link3_rst_n (link_rst_n[3]),
        .reg_rst_n   (reg_rst_n),
        .link0_data  (16'd0),
        .link0_frame (1'b0),
        .link0_pause (pause[0]),
        .link1_data  (16'd0),
        .link1_frame (1'b0),
        .link1_pause (pause[1]),
        .link2_data  (16'd0),
        .link2_frame (1'b0),
        .link2_pause (pause[2]),
        .link3_data  (16'd0),
        .link3_frame (1'b0),
        .link3_pause (pause[3]),
        .match_data  (match_data),
        .match_valid (match_valid),
        .match_ready (1'b0),
        .cfg_addr    (12'd0),
        .cfg_wdata   (32'd0),
        .cfg_write   (1'b0),
        .cfg_req     (1'b0),
        .cfg_rdata   (cfg_rdata),
        .cfg_ack     (cfg_ack),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (13'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    //  Clocks
    // ------------------------------------------------------------------------

    // The link clocks start at different phases, as from four oscillators
    always #4.1665 core_clk = ~core_clk;
    always #10.0   reg_clk  = ~reg_clk;

    initial begin
        #1.3 forever #5.0 lclk[0] = ~lclk[0];
    end
    initial begin
        #3.1 forever #5.0 lclk[1] = ~lclk[1];
    end
    initial begin
        #0.7 forever #5.0 lclk[2] = ~lclk[2];
    end
    initial begin
        #4.4 forever #5.0 lclk[3] = ~lclk[3];
    end

    // ------------------------------------------------------------------------
    //  Checks
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    integer unknown;
    integer scan_out_shown = 0;

    // One-bit outputs and data buses are judged. scan_out follows the last
    // register of each chain, which need not have a reset, so it is only
    // shown.
    task count_unknown(input show);
        integer link;
        begin
            unknown = 0;
            for (link = 0; link < 4; link = link + 1)
                if (pause[link] !== 1'b0 && pause[link] !== 1'b1) begin
                    if (show) $display("  link%0d_pause is %b", link, pause[link]);
                    unknown = unknown + 1;
                end
            if (match_valid !== 1'b0 && match_valid !== 1'b1) begin
                if (show) $display("  match_valid is %b", match_valid);
                unknown = unknown + 1;
            end
            if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
                if (show) $display("  cfg_ack is %b", cfg_ack);
                unknown = unknown + 1;
            end
            if (^match_data === 1'bx) begin
                if (show) $display("  match_data is %h", match_data);
                unknown = unknown + 1;
            end
            if (^cfg_rdata === 1'bx) begin
                if (show) $display("  cfg_rdata is %h", cfg_rdata);
                unknown = unknown + 1;
            end
            if (show && !scan_out_shown && ^scan_out === 1'bx) begin
                $display("  scan_out is %b, not judged", scan_out);
                scan_out_shown = 1;
            end
        end
    endtask

    task check(input string moment);
        begin
            count_unknown(1);
            if (unknown == 0) begin
                $display("%0s: every output known  pass", moment);
                passed = passed + 1;
            end else begin
                $display("%0s: %0d outputs unknown  FAIL", moment, unknown);
                failed = failed + 1;
            end
        end
    endtask

    task drive_reset(input integer which, input value);
        case (which)
            0:          core_rst_n = value;
            1, 2, 3, 4: link_rst_n[which-1] = value;
            5:          reg_rst_n = value;
        endcase
    endtask

    task wait_clock(input integer which);
        case (which)
            0:          @(negedge core_clk);
            1, 2, 3, 4: @(negedge lclk[which-1]);
            5:          @(negedge reg_clk);
        endcase
    endtask

    // Each reset is held for eight cycles of its own clock and released
    // half a cycle away from the edge
    task pulse_reset(input integer which);
        begin
            wait_clock(which);
            drive_reset(which, 1'b0);
            repeat (8) wait_clock(which);
            drive_reset(which, 1'b1);
        end
    endtask

    function string reset_name(input integer which);
        case (which)
            0:       reset_name = "core_rst_n";
            1:       reset_name = "link0_rst_n";
            2:       reset_name = "link1_rst_n";
            3:       reset_name = "link2_rst_n";
            4:       reset_name = "link3_rst_n";
            default: reset_name = "reg_rst_n";
        endcase
    endfunction

    // Twenty reg_clk cycles let every reset synchronizer and every crossing
    // of the released state settle.
    task settle;
        repeat (20) @(posedge reg_clk);
    endtask

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    integer which;

    initial begin
        repeat (4) @(posedge reg_clk);

        // A netlist whose registers do not start unknown cannot show
        // anything here
        count_unknown(0);
        if (unknown == 0) begin
            $display("at power-up: every output known, so the simulation is not four-state  FAIL");
            failed = failed + 1;
        end else begin
            $display("at power-up: %0d outputs unknown, as expected", unknown);
        end

        // Power-up, every register unknown, the resets one after another
        for (which = 0; which < 6; which = which + 1)
            pulse_reset(which);
        settle;
        check("after every reset, one by one");

        // Each reset alone, once the block is out of reset
        for (which = 0; which < 6; which = which + 1) begin
            pulse_reset(which);
            settle;
            check({"after ", reset_name(which), " alone"});
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
