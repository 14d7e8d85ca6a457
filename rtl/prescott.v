// ============================================================================
//  prescott.v    Prescott-CSE top level
// ============================================================================

module prescott #(
    parameter NUM_TERMS = 9
) (
    input  wire        core_clk,
    input  wire        lclk0,
    input  wire        lclk1,
    input  wire        lclk2,
    input  wire        lclk3,
    input  wire        reg_clk,
    input  wire        core_rst_n,
    input  wire        link0_rst_n,
    input  wire        link1_rst_n,
    input  wire        link2_rst_n,
    input  wire        link3_rst_n,
    input  wire        reg_rst_n,
    input  wire [15:0] link0_data,
    input  wire        link0_frame,
    output wire        link0_pause,
    input  wire [15:0] link1_data,
    input  wire        link1_frame,
    output wire        link1_pause,
    input  wire [15:0] link2_data,
    input  wire        link2_frame,
    output wire        link2_pause,
    input  wire [15:0] link3_data,
    input  wire        link3_frame,
    output wire        link3_pause,
    output wire [63:0] match_data,
    output wire        match_valid,
    input  wire        match_ready,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire        cfg_write,
    input  wire        cfg_req,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ack,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [12:0] scan_in,
    output wire [12:0] scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 13'd0;

    // ------------------------------------------------------------------------
    //  Core reset
    // ------------------------------------------------------------------------

    wire core_reset_n;

    reset_sync u_core_reset (
        .clock       (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_reset_n)
    );

    // ------------------------------------------------------------------------
    //  Nets between units
    // ------------------------------------------------------------------------

    wire [3:0]              ended;
    wire [3:0]              overflow_seen;
    wire [3:0]              drained;
    wire [3:0]              queue_valid;
    wire [127:0]            queue_time;
    wire [127:0]            queue_channels;
    wire [3:0]              queue_pop;
    wire [3:0]              head_valid;
    wire [31:0]             last_time;

    wire                    run;
    wire [3:0]              enable;
    wire [3:0]              ended_override;
    wire [2:0]              last_level;
    wire                    restart;
    wire [31:0]             start_time;
    wire [127:0]            time_offsets;
    wire                    offset_write;

    wire                    record_valid;
    wire [1:0]              record_module;
    wire [31:0]             record_time;
    wire [31:0]             record_channels;
    wire                    record_last;
    wire                    record_close;
    wire                    hold;

    wire                    event_valid;
    wire [31:0]             event_time;
    wire [3:0]              event_modules;
    wire [127:0]            current;
    wire [127:0]            previous;
    wire [4*NUM_TERMS-1:0]  previous_valid;

    wire [NUM_TERMS-1:0]    term_hits;
    wire [NUM_TERMS-1:0]    term_write;
    wire [3:0]              term_word;
    wire [31:0]             config_data;
    wire [32*NUM_TERMS-1:0] term_read;

    wire                    sequencer_write;
    wire [2:0]              sequencer_level;
    wire [1:0]              sequencer_word;
    wire [31:0]             sequencer_read;
    wire [2:0]              level;
    wire                    sequence_valid;
    wire [63:0]             sequence_word;

    wire                    request_level;
    wire [11:0]             request_address;
    wire [31:0]             request_wdata;
    wire                    request_write;
    wire                    acknowledge_level;
    wire [31:0]             read_data_hold;

    // ------------------------------------------------------------------------
    //  Link 0
    // ------------------------------------------------------------------------

    wire        ram_write0;
    wire [8:0]  ram_write_address0;
    wire [31:0] ram_channels0;
    wire [31:0] ram_time0;
    wire [9:0]  write_pointer_gray0;
    wire [9:0]  read_pointer_gray0;
    wire        ended_toggle0;
    wire        overflow0;
    wire        ram_read0;
    wire [8:0]  ram_read_address0;
    wire [31:0] read_channels0;
    wire [31:0] read_time0;

    link_receiver u_receiver0 (
        .lclk               (lclk0),
        .core_rst_n         (core_rst_n),
        .link_rst_n         (link0_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .link_data          (link0_data),
        .link_frame         (link0_frame),
        .link_pause         (link0_pause),
        .ram_write          (ram_write0),
        .ram_address        (ram_write_address0),
        .ram_channels       (ram_channels0),
        .ram_time           (ram_time0),
        .write_pointer_gray (write_pointer_gray0),
        .read_pointer_gray  (read_pointer_gray0),
        .ended_toggle       (ended_toggle0),
        .overflow           (overflow0)
    );

    buffer_ram u_ram_channels0 (
        .write_clock   (lclk0),
        .write_enable  (ram_write0),
        .write_address (ram_write_address0),
        .write_data    (ram_channels0),
        .read_clock    (core_clk),
        .read_enable   (ram_read0),
        .read_address  (ram_read_address0),
        .read_data     (read_channels0)
    );

    buffer_ram u_ram_time0 (
        .write_clock   (lclk0),
        .write_enable  (ram_write0),
        .write_address (ram_write_address0),
        .write_data    (ram_time0),
        .read_clock    (core_clk),
        .read_enable   (ram_read0),
        .read_address  (ram_read_address0),
        .read_data     (read_time0)
    );

    buffer_reader u_reader0 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .enable             (enable[0]),
        .write_pointer_gray (write_pointer_gray0),
        .read_pointer_gray  (read_pointer_gray0),
        .ended_toggle       (ended_toggle0),
        .overflow           (overflow0),
        .ended              (ended[0]),
        .overflow_seen      (overflow_seen[0]),
        .read_enable        (ram_read0),
        .read_address       (ram_read_address0),
        .read_channels      (read_channels0),
        .read_time          (read_time0),
        .queue_valid        (queue_valid[0]),
        .queue_time         (queue_time[31:0]),
        .queue_channels     (queue_channels[31:0]),
        .queue_pop          (queue_pop[0]),
        .drained            (drained[0])
    );
    // ------------------------------------------------------------------------
    //  Link 1
    // ------------------------------------------------------------------------

    wire        ram_write1;
    wire [8:0]  ram_write_address1;
    wire [31:0] ram_channels1;
    wire [31:0] ram_time1;
    wire [9:0]  write_pointer_gray1;
    wire [9:0]  read_pointer_gray1;
    wire        ended_toggle1;
    wire        overflow1;
    wire        ram_read1;
    wire [8:0]  ram_read_address1;
    wire [31:0] read_channels1;
    wire [31:0] read_time1;

    link_receiver u_receiver1 (
        .lclk               (lclk1),
        .core_rst_n         (core_rst_n),
        .link_rst_n         (link1_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .link_data          (link1_data),
        .link_frame         (link1_frame),
        .link_pause         (link1_pause),
        .ram_write          (ram_write1),
        .ram_address        (ram_write_address1),
        .ram_channels       (ram_channels1),
        .ram_time           (ram_time1),
        .write_pointer_gray (write_pointer_gray1),
        .read_pointer_gray  (read_pointer_gray1),
        .ended_toggle       (ended_toggle1),
        .overflow           (overflow1)
    );

    buffer_ram u_ram_channels1 (
        .write_clock   (lclk1),
        .write_enable  (ram_write1),
        .write_address (ram_write_address1),
        .write_data    (ram_channels1),
        .read_clock    (core_clk),
        .read_enable   (ram_read1),
        .read_address  (ram_read_address1),
        .read_data     (read_channels1)
    );

    buffer_ram u_ram_time1 (
        .write_clock   (lclk1),
        .write_enable  (ram_write1),
        .write_address (ram_write_address1),
        .write_data    (ram_time1),
        .read_clock    (core_clk),
        .read_enable   (ram_read1),
        .read_address  (ram_read_address1),
        .read_data     (read_time1)
    );

    buffer_reader u_reader1 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .enable             (enable[1]),
        .write_pointer_gray (write_pointer_gray1),
        .read_pointer_gray  (read_pointer_gray1),
        .ended_toggle       (ended_toggle1),
        .overflow           (overflow1),
        .ended              (ended[1]),
        .overflow_seen      (overflow_seen[1]),
        .read_enable        (ram_read1),
        .read_address       (ram_read_address1),
        .read_channels      (read_channels1),
        .read_time          (read_time1),
        .queue_valid        (queue_valid[1]),
        .queue_time         (queue_time[63:32]),
        .queue_channels     (queue_channels[63:32]),
        .queue_pop          (queue_pop[1]),
        .drained            (drained[1])
    );
    // ------------------------------------------------------------------------
    //  Link 2
    // ------------------------------------------------------------------------

    wire        ram_write2;
    wire [8:0]  ram_write_address2;
    wire [31:0] ram_channels2;
    wire [31:0] ram_time2;
    wire [9:0]  write_pointer_gray2;
    wire [9:0]  read_pointer_gray2;
    wire        ended_toggle2;
    wire        overflow2;
    wire        ram_read2;
    wire [8:0]  ram_read_address2;
    wire [31:0] read_channels2;
    wire [31:0] read_time2;

    link_receiver u_receiver2 (
        .lclk               (lclk2),
        .core_rst_n         (core_rst_n),
        .link_rst_n         (link2_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .link_data          (link2_data),
        .link_frame         (link2_frame),
        .link_pause         (link2_pause),
        .ram_write          (ram_write2),
        .ram_address        (ram_write_address2),
        .ram_channels       (ram_channels2),
        .ram_time           (ram_time2),
        .write_pointer_gray (write_pointer_gray2),
        .read_pointer_gray  (read_pointer_gray2),
        .ended_toggle       (ended_toggle2),
        .overflow           (overflow2)
    );

    buffer_ram u_ram_channels2 (
        .write_clock   (lclk2),
        .write_enable  (ram_write2),
        .write_address (ram_write_address2),
        .write_data    (ram_channels2),
        .read_clock    (core_clk),
        .read_enable   (ram_read2),
        .read_address  (ram_read_address2),
        .read_data     (read_channels2)
    );

    buffer_ram u_ram_time2 (
        .write_clock   (lclk2),
        .write_enable  (ram_write2),
        .write_address (ram_write_address2),
        .write_data    (ram_time2),
        .read_clock    (core_clk),
        .read_enable   (ram_read2),
        .read_address  (ram_read_address2),
        .read_data     (read_time2)
    );

    buffer_reader u_reader2 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .enable             (enable[2]),
        .write_pointer_gray (write_pointer_gray2),
        .read_pointer_gray  (read_pointer_gray2),
        .ended_toggle       (ended_toggle2),
        .overflow           (overflow2),
        .ended              (ended[2]),
        .overflow_seen      (overflow_seen[2]),
        .read_enable        (ram_read2),
        .read_address       (ram_read_address2),
        .read_channels      (read_channels2),
        .read_time          (read_time2),
        .queue_valid        (queue_valid[2]),
        .queue_time         (queue_time[95:64]),
        .queue_channels     (queue_channels[95:64]),
        .queue_pop          (queue_pop[2]),
        .drained            (drained[2])
    );
    // ------------------------------------------------------------------------
    //  Link 3
    // ------------------------------------------------------------------------

    wire        ram_write3;
    wire [8:0]  ram_write_address3;
    wire [31:0] ram_channels3;
    wire [31:0] ram_time3;
    wire [9:0]  write_pointer_gray3;
    wire [9:0]  read_pointer_gray3;
    wire        ended_toggle3;
    wire        overflow3;
    wire        ram_read3;
    wire [8:0]  ram_read_address3;
    wire [31:0] read_channels3;
    wire [31:0] read_time3;

    link_receiver u_receiver3 (
        .lclk               (lclk3),
        .core_rst_n         (core_rst_n),
        .link_rst_n         (link3_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .link_data          (link3_data),
        .link_frame         (link3_frame),
        .link_pause         (link3_pause),
        .ram_write          (ram_write3),
        .ram_address        (ram_write_address3),
        .ram_channels       (ram_channels3),
        .ram_time           (ram_time3),
        .write_pointer_gray (write_pointer_gray3),
        .read_pointer_gray  (read_pointer_gray3),
        .ended_toggle       (ended_toggle3),
        .overflow           (overflow3)
    );

    buffer_ram u_ram_channels3 (
        .write_clock   (lclk3),
        .write_enable  (ram_write3),
        .write_address (ram_write_address3),
        .write_data    (ram_channels3),
        .read_clock    (core_clk),
        .read_enable   (ram_read3),
        .read_address  (ram_read_address3),
        .read_data     (read_channels3)
    );

    buffer_ram u_ram_time3 (
        .write_clock   (lclk3),
        .write_enable  (ram_write3),
        .write_address (ram_write_address3),
        .write_data    (ram_time3),
        .read_clock    (core_clk),
        .read_enable   (ram_read3),
        .read_address  (ram_read_address3),
        .read_data     (read_time3)
    );

    buffer_reader u_reader3 (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .restart            (restart),
        .enable             (enable[3]),
        .write_pointer_gray (write_pointer_gray3),
        .read_pointer_gray  (read_pointer_gray3),
        .ended_toggle       (ended_toggle3),
        .overflow           (overflow3),
        .ended              (ended[3]),
        .overflow_seen      (overflow_seen[3]),
        .read_enable        (ram_read3),
        .read_address       (ram_read_address3),
        .read_channels      (read_channels3),
        .read_time          (read_time3),
        .queue_valid        (queue_valid[3]),
        .queue_time         (queue_time[127:96]),
        .queue_channels     (queue_channels[127:96]),
        .queue_pop          (queue_pop[3]),
        .drained            (drained[3])
    );
    // ------------------------------------------------------------------------
    //  Merge and state vector
    // ------------------------------------------------------------------------

    merge u_merge (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .run             (run),
        .restart         (restart),
        .enable          (enable),
        .ended_override  (ended_override),
        .start_time      (start_time),
        .time_offsets    (time_offsets),
        .offset_write    (offset_write),
        .queue_valid     (queue_valid),
        .queue_time      (queue_time),
        .queue_channels  (queue_channels),
        .queue_pop       (queue_pop),
        .drained         (drained),
        .hold            (hold),
        .record_valid    (record_valid),
        .record_module   (record_module),
        .record_time     (record_time),
        .record_channels (record_channels),
        .record_last     (record_last),
        .record_close    (record_close),
        .last_time       (last_time),
        .head_valid      (head_valid)
    );

    state_vector #(
        .NUM_TERMS (NUM_TERMS)
    ) u_state (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .restart         (restart),
        .record_valid    (record_valid),
        .record_module   (record_module),
        .record_time     (record_time),
        .record_channels (record_channels),
        .record_last     (record_last),
        .record_close    (record_close),
        .event_valid     (event_valid),
        .event_time      (event_time),
        .event_modules   (event_modules),
        .current         (current),
        .previous        (previous),
        .previous_valid  (previous_valid)
    );

    // ------------------------------------------------------------------------
    //  Pattern terms
    // ------------------------------------------------------------------------

    genvar i;

    generate
        for (i = 0; i < NUM_TERMS; i = i + 1) begin : g_term
            pattern_term u_term (
                .clk            (core_clk),
                .rst_n          (core_reset_n),
                .scan_en        (scan_en),
                .config_write   (term_write[i]),
                .config_word    (term_word),
                .config_data    (config_data),
                .config_read    (term_read[32*i +: 32]),
                .current        (current),
                .previous       (previous),
                .previous_valid (previous_valid[4*i +: 4]),
                .hit            (term_hits[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Sequencer and match queue
    // ------------------------------------------------------------------------

    sequencer #(
        .NUM_TERMS (NUM_TERMS)
    ) u_sequencer (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .restart       (restart),
        .scan_en       (scan_en),
        .config_write  (sequencer_write),
        .config_level  (sequencer_level),
        .config_word   (sequencer_word),
        .config_data   (config_data),
        .config_read   (sequencer_read),
        .last_level    (last_level),
        .event_valid   (event_valid),
        .event_time    (event_time),
        .event_modules (event_modules),
        .term_hits     (term_hits),
        .match_valid   (sequence_valid),
        .match_word    (sequence_word),
        .level         (level)
    );

    match_fifo u_match (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .write_valid (sequence_valid),
        .write_data  (sequence_word),
        .hold        (hold),
        .match_valid (match_valid),
        .match_data  (match_data),
        .match_ready (match_ready)
    );

    // ------------------------------------------------------------------------
    //  Register file and port
    // ------------------------------------------------------------------------

    register_file #(
        .NUM_TERMS (NUM_TERMS)
    ) u_registers (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .request_level     (request_level),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .request_write     (request_write),
        .acknowledge_level (acknowledge_level),
        .read_data_hold    (read_data_hold),
        .run               (run),
        .enable            (enable),
        .ended_override    (ended_override),
        .last_level        (last_level),
        .restart           (restart),
        .start_time        (start_time),
        .time_offsets      (time_offsets),
        .offset_write      (offset_write),
        .term_write        (term_write),
        .term_word         (term_word),
        .config_data       (config_data),
        .term_read         (term_read),
        .sequencer_write   (sequencer_write),
        .sequencer_level   (sequencer_level),
        .sequencer_word    (sequencer_word),
        .sequencer_read    (sequencer_read),
        .ended             (ended),
        .overflow          (overflow_seen),
        .head_valid        (head_valid),
        .level             (level),
        .record_valid      (record_valid),
        .match_valid       (sequence_valid),
        .last_time         (last_time)
    );

    register_port u_port (
        .clk               (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_write         (cfg_write),
        .cfg_req           (cfg_req),
        .cfg_rdata         (cfg_rdata),
        .cfg_ack           (cfg_ack),
        .request_level     (request_level),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .request_write     (request_write),
        .acknowledge_level (acknowledge_level),
        .read_data_hold    (read_data_hold)
    );

endmodule
