// ============================================================================
//  register_port.v    Host register port and request crossing
// ============================================================================

module register_port (
    input  wire        clk,
    input  wire        reg_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_req,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_ack,
    output wire        request_level,
    output wire [11:0] request_address,
    output wire [31:0] request_wdata,
    output wire        request_write,
    input  wire        acknowledge_level,
    input  wire [31:0] read_data_hold
);

    // ------------------------------------------------------------------------
    //  Reset and acknowledge crossing
    // ------------------------------------------------------------------------

    wire rst_n;
    wire acknowledge_sync;

    reset_sync u_reset (
        .clock       (clk),
        .async_rst_n (reg_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    sync_cell u_acknowledge_sync (
        .clock    (clk),
        .rst_n    (rst_n),
        .async_in (acknowledge_level),
        .sync_out (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    //  Start after reset
    // ------------------------------------------------------------------------

    reg settle_early;
    reg settle;
    reg port_ready;

    // The synchronizer is cleared by the reset, so the port waits until it
    // has carried a real sample of the acknowledge, and that sample is low.
    // A request that reached the core before the reset has then completed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_early <= 1'b0;
            settle       <= 1'b0;
            port_ready   <= 1'b0;
        end else begin
            settle_early <= 1'b1;
            settle       <= settle_early;
            port_ready   <= port_ready | (settle & ~acknowledge_sync);
        end
    end

    // ------------------------------------------------------------------------
    //  Handshake
    // ------------------------------------------------------------------------

    reg request_sampled;
    reg request;

    wire start  = request_sampled & ~request & ~cfg_ack & ~acknowledge_sync & port_ready;
    wire finish = request & acknowledge_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_sampled <= 1'b0;
            request         <= 1'b0;
            cfg_ack         <= 1'b0;
        end else begin
            request_sampled <= cfg_req;
            request         <= start | (request & ~acknowledge_sync);
            cfg_ack         <= finish | (cfg_ack & request_sampled);
        end
    end

    assign request_level = request;

    // ------------------------------------------------------------------------
    //  Held access and read data
    // ------------------------------------------------------------------------

    reg [11:0] held_address;
    reg [31:0] held_wdata;
    reg        held_write;

    wire held_clock;

    clock_gate u_held_gate (
        .clock       (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    // Not reset, so that a request already seen by the core keeps its own
    // address and data through a port reset.
    always @(posedge held_clock) begin
        held_address <= cfg_addr;
        held_wdata   <= cfg_wdata;
        held_write   <= cfg_write;
    end

    assign request_address = held_address;
    assign request_wdata   = held_wdata;
    assign request_write   = held_write;

    wire read_data_clock;

    clock_gate u_read_data_gate (
        .clock       (clk),
        .enable      (finish & ~held_write),
        .test_enable (scan_en),
        .gated_clock (read_data_clock)
    );

    always @(posedge read_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_data_hold;
        end
    end

endmodule
