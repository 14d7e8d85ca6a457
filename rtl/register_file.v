// ============================================================================
//  register_file.v    Register decode, control, status and read mux
// ============================================================================

module register_file #(
    parameter NUM_TERMS = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      request_level,
    input  wire [11:0]               request_address,
    input  wire [31:0]               request_wdata,
    input  wire                      request_write,
    output wire                      acknowledge_level,
    output wire [31:0]               read_data_hold,
    output wire                      run,
    output wire [3:0]                enable,
    output wire [3:0]                ended_override,
    output wire [2:0]                last_level,
    output wire                      restart,
    output wire [31:0]               start_time,
    output wire [127:0]              time_offsets,
    output wire                      offset_write,
    output wire [NUM_TERMS-1:0]      term_write,
    output wire [3:0]                term_word,
    output wire [31:0]               config_data,
    input  wire [32*NUM_TERMS-1:0]   term_read,
    output wire                      sequencer_write,
    output wire [2:0]                sequencer_level,
    output wire [1:0]                sequencer_word,
    input  wire [31:0]               sequencer_read,
    input  wire [3:0]                ended,
    input  wire [3:0]                overflow,
    input  wire [3:0]                head_valid,
    input  wire [2:0]                level,
    input  wire                      record_valid,
    input  wire                      match_valid,
    input  wire [31:0]               last_time
);

    localparam [11:0] CONTROL_ADDRESS = 12'h000;
    localparam [11:0] START_ADDRESS   = 12'h001;
    localparam [11:0] STATUS_ADDRESS  = 12'h002;
    localparam [11:0] RECORDS_ADDRESS = 12'h003;
    localparam [11:0] MATCHES_ADDRESS = 12'h004;
    localparam [11:0] LAST_ADDRESS    = 12'h005;
    localparam [11:0] ID_ADDRESS      = 12'h006;
    localparam [11:0] OFFSET_ADDRESS  = 12'h010;
    localparam [7:0]  LEVEL_COUNT     = 8'd8;
    localparam [7:0]  TERM_COUNT      = NUM_TERMS[7:0];

    integer k;

    // ------------------------------------------------------------------------
    //  Request crossing
    // ------------------------------------------------------------------------

    wire request_sync;

    sync_cell u_request_sync (
        .clock    (clk),
        .rst_n    (rst_n),
        .async_in (request_level),
        .sync_out (request_sync)
    );

    reg capture_valid;
    reg execute_valid;
    reg acknowledge;

    // One access per request: capture (A), execute (B), acknowledge (C)
    wire access_start = request_sync & ~acknowledge & ~capture_valid & ~execute_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            execute_valid <= 1'b0;
            acknowledge   <= 1'b0;
        end else begin
            capture_valid <= access_start;
            execute_valid <= capture_valid;
            acknowledge   <= execute_valid | (acknowledge & request_sync);
        end
    end

    assign acknowledge_level = acknowledge;

    // ------------------------------------------------------------------------
    //  Access capture (A)
    // ------------------------------------------------------------------------

    wire       access_clock;
    reg [11:0] access_address;
    reg [31:0] access_wdata;
    reg        access_write;

    clock_gate u_access_gate (
        .clock       (clk),
        .enable      (access_start),
        .test_enable (scan_en),
        .gated_clock (access_clock)
    );

    // The port holds these stable while the synchronized request is high
    always @(posedge access_clock) begin
        access_address <= request_address;
        access_wdata   <= request_wdata;
        access_write   <= request_write;
    end

    assign config_data     = access_wdata;
    assign term_word       = access_address[3:0];
    assign sequencer_level = access_address[4:2];
    assign sequencer_word  = access_address[1:0];

    // ------------------------------------------------------------------------
    //  Decode
    // ------------------------------------------------------------------------

    wire [3:0]  term_index  = access_address[7:4];
    wire [15:0] term_select = 16'd1 << term_index;

    wire control_hit   = access_address == CONTROL_ADDRESS;
    wire start_hit     = access_address == START_ADDRESS;
    wire offset_block  = access_address[11:2] == OFFSET_ADDRESS[11:2];
    wire term_hit      = (access_address[11:8] == 4'h1) & (term_index < TERM_COUNT[3:0]) & (access_address[3:0] < 4'd12);
    wire sequencer_hit = (access_address[11:5] == 7'h10) & (access_address[1:0] != 2'd3);

    wire write_strobe = capture_valid & access_write;
    wire read_strobe  = capture_valid & ~access_write;

    // ------------------------------------------------------------------------
    //  Configuration writes (B)
    // ------------------------------------------------------------------------

    reg        run_bit;
    reg [3:0]  enable_bits;
    reg [3:0]  override_bits;
    reg [2:0]  last_level_bits;
    reg        restart_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_bit         <= 1'b0;
            enable_bits     <= 4'd0;
            override_bits   <= 4'd0;
            last_level_bits <= 3'd0;
        end else if (write_strobe & control_hit) begin
            run_bit         <= access_wdata[0];
            enable_bits     <= access_wdata[7:4];
            override_bits   <= access_wdata[11:8];
            last_level_bits <= access_wdata[18:16];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pulse <= 1'b0;
        end else begin
            restart_pulse <= write_strobe & control_hit & access_wdata[31];
        end
    end

    // RUN stays low in the restart cycle, so a restart with RUN at 1 runs
    // only from the next cycle.
    assign run            = run_bit & ~restart_pulse;
    assign enable         = enable_bits;
    assign ended_override = override_bits;
    assign last_level     = last_level_bits;
    assign restart        = restart_pulse;

    wire       start_clock;
    reg [31:0] start_value;

    clock_gate u_start_gate (
        .clock       (clk),
        .enable      (write_strobe & start_hit),
        .test_enable (scan_en),
        .gated_clock (start_clock)
    );

    always @(posedge start_clock or negedge rst_n) begin
        if (!rst_n) begin
            start_value <= 32'd0;
        end else begin
            start_value <= access_wdata;
        end
    end

    assign start_time = start_value;

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_offset
            wire       offset_clock;
            reg [31:0] offset;

            clock_gate u_offset_gate (
                .clock       (clk),
                .enable      (write_strobe & offset_block & (access_address[1:0] == n)),
                .test_enable (scan_en),
                .gated_clock (offset_clock)
            );

            always @(posedge offset_clock or negedge rst_n) begin
                if (!rst_n) begin
                    offset <= 32'd0;
                end else begin
                    offset <= access_wdata;
                end
            end

            assign time_offsets[32*n +: 32] = offset;
        end
    endgenerate

    // Marks the cycle in which new offsets first reach the merge
    reg offset_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_strobe <= 1'b0;
        end else begin
            offset_strobe <= write_strobe & offset_block;
        end
    end

    assign offset_write = offset_strobe;

    // ------------------------------------------------------------------------
    //  Term and level write strobes (B)
    // ------------------------------------------------------------------------

    reg [NUM_TERMS-1:0] term_strobe;
    reg                 sequencer_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_strobe      <= {NUM_TERMS{1'b0}};
            sequencer_strobe <= 1'b0;
        end else begin
            term_strobe      <= {NUM_TERMS{write_strobe & term_hit}} & term_select[NUM_TERMS-1:0];
            sequencer_strobe <= write_strobe & sequencer_hit;
        end
    end

    assign term_write      = term_strobe;
    assign sequencer_write = sequencer_strobe;

    // ------------------------------------------------------------------------
    //  Counters
    // ------------------------------------------------------------------------

    wire       record_clock;
    wire       match_clock;
    reg [31:0] record_count;
    reg [31:0] match_count;

    clock_gate u_record_gate (
        .clock       (clk),
        .enable      (record_valid | restart_pulse),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    clock_gate u_match_gate (
        .clock       (clk),
        .enable      (match_valid | restart_pulse),
        .test_enable (scan_en),
        .gated_clock (match_clock)
    );

    always @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record_count <= 32'd0;
        end else if (restart_pulse) begin
            record_count <= 32'd0;
        end else begin
            record_count <= record_count + 32'd1;
        end
    end

    always @(posedge match_clock or negedge rst_n) begin
        if (!rst_n) begin
            match_count <= 32'd0;
        end else if (restart_pulse) begin
            match_count <= 32'd0;
        end else begin
            match_count <= match_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    //  Read of terms and levels (B)
    // ------------------------------------------------------------------------

    reg [31:0] remote_word;

    always @(*) begin
        remote_word = {32{1'b0}};
        for (k = 0; k < NUM_TERMS; k = k + 1) begin
            remote_word = remote_word | ({32{term_select[k]}} & term_read[32*k +: 32]);
        end
        remote_word = term_hit ? remote_word : ({32{sequencer_hit}} & sequencer_read);
    end

    wire       remote_clock;
    reg [31:0] remote_read;

    clock_gate u_remote_gate (
        .clock       (clk),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clock (remote_clock)
    );

    always @(posedge remote_clock) begin
        remote_read <= remote_word;
    end

    // ------------------------------------------------------------------------
    //  Read data (C)
    // ------------------------------------------------------------------------

    // Source select registered in B, so C is a plain AND-OR
    reg [11:0] read_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= 12'd0;
        end else begin
            read_select[0]  <= control_hit;
            read_select[1]  <= start_hit;
            read_select[2]  <= access_address == STATUS_ADDRESS;
            read_select[3]  <= access_address == RECORDS_ADDRESS;
            read_select[4]  <= access_address == MATCHES_ADDRESS;
            read_select[5]  <= access_address == LAST_ADDRESS;
            read_select[6]  <= access_address == ID_ADDRESS;
            read_select[7]  <= offset_block & (access_address[1:0] == 2'd0);
            read_select[8]  <= offset_block & (access_address[1:0] == 2'd1);
            read_select[9]  <= offset_block & (access_address[1:0] == 2'd2);
            read_select[10] <= offset_block & (access_address[1:0] == 2'd3);
            read_select[11] <= term_hit | sequencer_hit;
        end
    end

    wire [31:0] control_word = {13'd0, last_level_bits, 4'd0, override_bits, enable_bits, 3'd0, run_bit};
    wire [31:0] status_word  = {13'd0, level, 4'd0, head_valid, overflow, ended};
    wire [31:0] id_word      = {16'd0, LEVEL_COUNT, TERM_COUNT};

    wire [31:0] local_word = ({32{read_select[0]}}  & control_word)
                           | ({32{read_select[1]}}  & start_value)
                           | ({32{read_select[2]}}  & status_word)
                           | ({32{read_select[3]}}  & record_count)
                           | ({32{read_select[4]}}  & match_count)
                           | ({32{read_select[5]}}  & last_time)
                           | ({32{read_select[6]}}  & id_word)
                           | ({32{read_select[7]}}  & time_offsets[31:0])
                           | ({32{read_select[8]}}  & time_offsets[63:32])
                           | ({32{read_select[9]}}  & time_offsets[95:64])
                           | ({32{read_select[10]}} & time_offsets[127:96])
                           | ({32{read_select[11]}} & remote_read);

    wire       hold_clock;
    reg [31:0] read_value;

    clock_gate u_hold_gate (
        .clock       (clk),
        .enable      (execute_valid & ~access_write),
        .test_enable (scan_en),
        .gated_clock (hold_clock)
    );

    // Not reset: an acknowledge already on its way to the port must carry
    // the data of its own access through a core reset.
    always @(posedge hold_clock) begin
        read_value <= local_word;
    end

    assign read_data_hold = read_value;

endmodule
