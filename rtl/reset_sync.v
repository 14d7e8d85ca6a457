// ============================================================================
//  reset_sync.v    Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
    input  wire clock,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clock or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the reset to the pin so that scan controls it
    assign rst_n = test_mode ? async_rst_n : stage2;

endmodule
