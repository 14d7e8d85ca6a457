// ============================================================================
//  prescott_tb.sv    Self-checking top-level testbench of Prescott-CSE
// ============================================================================

`timescale 1ns/1ps

import prescott_model_pkg::*;

// ============================================================================
//  Pins
// ============================================================================

interface prescott_pins;

  logic        core_clk;
  logic [3:0]  lclk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        link0_rst_n;
  logic        link1_rst_n;
  logic        link2_rst_n;
  logic        link3_rst_n;
  logic        reg_rst_n;
  logic [15:0] link_data [4];
  logic [3:0]  link_frame;
  wire  [3:0]  link_pause;
  wire  [63:0] match_data;
  wire         match_valid;
  logic        match_ready;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_req;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  logic        scan_en;
  logic        test_mode;
  logic [12:0] scan_in;
  wire  [12:0] scan_out;

  // The link resets are scalars, because in Verilator a write from class
  // code to one bit of a vector does not reach a port bound to that bit
  function automatic logic link_rst_n(int n);
    case (n)
      0:       return link0_rst_n;
      1:       return link1_rst_n;
      2:       return link2_rst_n;
      default: return link3_rst_n;
    endcase
  endfunction

  // Clock control
  bit          clocks_started = 1'b0;
  real         core_period_ns;
  real         lclk_phase_ns [4];
  bit          lclk_running [4];

endinterface

// ============================================================================
//  Stimulus records
// ============================================================================

typedef enum logic [1:0] {
  ITEM_RECORD,
  ITEM_MARKER,
  ITEM_IDLE
} item_kind_t;

typedef struct {
  item_kind_t  kind;
  int          beats;
  logic [31:0] channels;
  logic [31:0] timestamp;
  int unsigned start_edge;
  bit          exact;
} item_t;

// Edges of a link count from 1, and a beat driven after edge k is sampled
// on edge k + 1
typedef struct {
  item_kind_t  kind;
  logic [31:0] channels;
  logic [31:0] timestamp;
  int unsigned first_edge;
  int unsigned last_edge;
} sent_t;

// Edge counts of a reset: edges up to fall were sampled before it was
// asserted, edges up to rise before it was released
typedef struct {
  int unsigned fall;
  int unsigned rise;
  bit          stopped;
  bit          core;
} window_t;

// ============================================================================
//  Bench
// ============================================================================

class prescott_bench;

  virtual prescott_pins pins;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_LOW     = 2;
  localparam int READY_PATTERN = 3;

  localparam int PRESENT   = 0;
  localparam int UNCERTAIN = 1;
  localparam int DROPPED   = 2;

  // Term that hits on every event and drives level 0 in most runs
  localparam int ALWAYS_TERM = 0;

  // --------------------------------------------------------------------------
  //  Run state
  // --------------------------------------------------------------------------

  string         test_name;
  int unsigned   seed;
  real           period_ns;
  real           watchdog_us;
  int            errors;
  bit            finished;
  prescott_model model;
  int            num_terms;
  logic [31:0]   random_state;
  int unsigned   core_cycle;

  // --------------------------------------------------------------------------
  //  Links
  // --------------------------------------------------------------------------

  item_t         tx_queue [4][$];
  sent_t         sent [4][$];
  item_t         tx_item [4];
  int            tx_remaining [4];
  int            tx_position [4];
  int            tx_zeros [4];
  int unsigned   tx_first_edge [4];
  int            tx_beat [4];
  bit            tx_hold [4];
  bit            tx_ignore_pause [4];
  bit            tx_active [4];
  int unsigned   lclk_edges [4];
  bit            pause_seen [4];
  int unsigned   pause_limit [4];
  int            pause_count [4];
  int            records_sent [4];
  int            reset_edges [4];
  int            release_edges [4];
  bit            link_reset_seen [4];
  bit            core_reset_seen [4];
  bit            defer_model;
  bit            pause_forbidden;
  window_t       reset_windows [4][$];
  int            uncertain_records;
  int            uncertain_kept;

  // --------------------------------------------------------------------------
  //  Match stream
  // --------------------------------------------------------------------------

  int            ready_mode;
  int            ready_percent;
  logic [63:0]   observed [$];
  logic [63:0]   capture_words [$];
  int            compared;
  int            transfers;
  int unsigned   transfer_cycle [$];
  bit            offered;
  logic [63:0]   offered_word;
  bit            outputs_judged;

  // --------------------------------------------------------------------------
  //  Register port
  // --------------------------------------------------------------------------

  bit            access_active;
  int            accesses;
  bit            cfg_ack_before;

  // Stimulus helpers of the runs
  logic [31:0]   next_time [4];
  logic [11:0]   check_addresses [$];

  function new(virtual prescott_pins pins);
    this.pins = pins;
    errors = 0;
    finished = 0;
    core_cycle = 0;
    defer_model = 0;
    pause_forbidden = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    compared = 0;
    transfers = 0;
    offered = 0;
    offered_word = '0;
    outputs_judged = 0;
    access_active = 0;
    accesses = 0;
    cfg_ack_before = 0;
    uncertain_records = 0;
    uncertain_kept = 0;
    for (int n = 0; n < 4; n++) begin
      tx_item[n] = '{ITEM_IDLE, 0, '0, '0, 0, 0};
      tx_remaining[n] = 0;
      tx_position[n] = 0;
      tx_zeros[n] = 0;
      tx_first_edge[n] = 0;
      tx_beat[n] = -1;
      tx_hold[n] = 0;
      tx_ignore_pause[n] = 0;
      tx_active[n] = 0;
      lclk_edges[n] = 0;
      pause_seen[n] = 0;
      pause_limit[n] = 0;
      pause_count[n] = 0;
      records_sent[n] = 0;
      reset_edges[n] = 0;
      release_edges[n] = 0;
      link_reset_seen[n] = 0;
      core_reset_seen[n] = 0;
    end
  endfunction

  // ==========================================================================
  //  Reporting
  // ==========================================================================

  function real now_us();
    return $realtime / 1000.0;
  endfunction

  function void end_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR at %0.3f us: %s", now_us(), message);
    if (errors >= 8)
      end_run();
  endfunction

  function void check_watchdog();
    if (!finished && now_us() > watchdog_us) begin
      for (int n = 0; n < 4; n++)
        $display("link %0d: %0d items queued, %0d beats left, pause %b, %0d records sent", n,
                 tx_queue[n].size(), tx_remaining[n], pins.link_pause[n], records_sent[n]);
      $display("%0d match words expected, %0d observed", model.expected.size(), observed.size());
      fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
      end_run();
    end
  endfunction

  // ==========================================================================
  //  Random numbers
  // ==========================================================================

  function logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  //  Link transmitters
  // ==========================================================================

  function void item_sent(int n, item_t item, int unsigned first_edge, int unsigned last_edge);
    sent_t entry;
    entry.kind = item.kind;
    entry.channels = item.channels;
    entry.timestamp = item.timestamp;
    entry.first_edge = first_edge;
    entry.last_edge = last_edge;
    sent[n].push_back(entry);
    if (item.exact && first_edge != item.start_edge)
      fail($sformatf("stimulus: record of link %0d started on edge %0d, not %0d", n, first_edge,
                     item.start_edge));
    if (item.kind == ITEM_RECORD)
      records_sent[n]++;
    if (!defer_model) begin
      if (item.kind == ITEM_RECORD)
        model.push(n, {item.channels, item.timestamp});
      else
        model.end_stream(n);
      compare_pending();
    end
  endfunction

  // One rising edge of lclkN: the beat to drive until the next edge
  function void link_edge(int n, output logic frame, output logic [15:0] word);
    bit may_start;
    bit in_reset;
    lclk_edges[n]++;
    in_reset = !pins.core_rst_n || !pins.link_rst_n(n);

    // Pause as the module sees it, obeyed within 64 beats
    if (pins.link_pause[n] && !in_reset) begin
      if (!pause_seen[n])
        pause_limit[n] = lclk_edges[n] + 32'(random_range(0, 64));
      pause_seen[n] = 1;
    end else begin
      pause_seen[n] = 0;
    end

    // Pause during each reset, from three edges after it falls, and until
    // the frame history has cleared after the release
    if (in_reset) begin
      reset_edges[n]++;
      release_edges[n] = 0;
      link_reset_seen[n] = !pins.link_rst_n(n);
      core_reset_seen[n] = !pins.core_rst_n;
    end else if (link_reset_seen[n] || core_reset_seen[n]) begin
      release_edges[n]++;
      if (outputs_judged && reset_edges[n] + release_edges[n] > 3 && !pins.link_pause[n]
          && release_edges[n] <= (link_reset_seen[n] ? 4 : 2) - (pins.test_mode ? 2 : 0))
        fail($sformatf("link%0d_pause is 0 on edge %0d after a reset was released", n, release_edges[n]));
      if (release_edges[n] >= (link_reset_seen[n] ? 4 : 2) - (pins.test_mode ? 2 : 0)) begin
        link_reset_seen[n] = 0;
        core_reset_seen[n] = 0;
        reset_edges[n] = 0;
      end
    end else begin
      reset_edges[n] = 0;
    end
    if (outputs_judged && in_reset && reset_edges[n] > 3 && !pins.link_pause[n])
      fail($sformatf("link%0d_pause is 0 on edge %0d of a reset", n, reset_edges[n]));
    if (pins.link_pause[n] && !in_reset) begin
      pause_count[n]++;
      if (pause_forbidden)
        fail($sformatf("link%0d_pause asserted while four full links stream", n));
    end

    // Next item, with the pause holding back records only
    if (tx_remaining[n] == 0 && tx_queue[n].size() > 0) begin
      may_start = 1;
      if (tx_queue[n][0].kind != ITEM_IDLE) begin
        if (tx_zeros[n] < 3 || tx_hold[n] || lclk_edges[n] + 1 < tx_queue[n][0].start_edge)
          may_start = 0;
        if (tx_queue[n][0].kind == ITEM_RECORD && pause_seen[n] && !tx_ignore_pause[n]
            && !tx_queue[n][0].exact && lclk_edges[n] + 1 > pause_limit[n])
          may_start = 0;
      end
      if (may_start) begin
        tx_item[n] = tx_queue[n].pop_front();
        tx_remaining[n] = tx_item[n].kind == ITEM_IDLE ? tx_item[n].beats : 4;
        tx_position[n] = 0;
        tx_first_edge[n] = lclk_edges[n] + 1;
      end
    end

    frame = 0;
    word = 16'(random32());
    tx_beat[n] = -1;
    if (tx_remaining[n] > 0) begin
      case (tx_item[n].kind)
        ITEM_RECORD: begin
          tx_beat[n] = tx_position[n];
          frame = tx_position[n] == 0;
          case (tx_position[n])
            0:       word = tx_item[n].channels[15:0];
            1:       word = tx_item[n].channels[31:16];
            2:       word = tx_item[n].timestamp[15:0];
            default: word = tx_item[n].timestamp[31:16];
          endcase
        end
        ITEM_MARKER: frame = 1;
        default:     frame = 0;
      endcase
      tx_position[n]++;
      tx_remaining[n]--;
      if (tx_remaining[n] == 0 && tx_item[n].kind != ITEM_IDLE)
        item_sent(n, tx_item[n], tx_first_edge[n], lclk_edges[n] + 1);
    end
    tx_zeros[n] = frame ? 0 : tx_zeros[n] + 1;
    tx_active[n] = tx_remaining[n] > 0 || tx_queue[n].size() > 0;
  endfunction

  function void send_record(int n, logic [31:0] channels, logic [31:0] timestamp,
                            int unsigned start_edge = 0);
    tx_queue[n].push_back('{ITEM_RECORD, 4, channels, timestamp, start_edge, 0});
    tx_active[n] = 1;
  endfunction

  function void send_marker(int n);
    tx_queue[n].push_back('{ITEM_MARKER, 4, '0, '0, 0, 0});
    tx_active[n] = 1;
  endfunction

  function void send_idle(int n, int beats);
    tx_queue[n].push_back('{ITEM_IDLE, beats, '0, '0, 0, 0});
    tx_active[n] = 1;
  endfunction

  task wait_links_idle(real timeout_us = 200.0);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (tx_active[0] || tx_active[1] || tx_active[2] || tx_active[3]) begin
      #50;
      if ($realtime > limit) begin
        fail("link transmitters did not finish");
        return;
      end
    end
    #40;
  endtask

  function void set_link_reset(int n, logic level);
    case (n)
      0:       pins.link0_rst_n = level;
      1:       pins.link1_rst_n = level;
      2:       pins.link2_rst_n = level;
      default: pins.link3_rst_n = level;
    endcase
  endfunction

  task wait_core_cycles(int cycles);
    repeat (cycles) @(posedge pins.core_clk);
  endtask

  // ==========================================================================
  //  Match sink and scoreboard
  // ==========================================================================

  function string word_text(logic [63:0] word);
    return $sformatf("TIME %08h SEQUENCE %0d MODULES %04b HITS %09b LEVEL %0d",
                     word[31:0], word[47:32], word[51:48], word[60:52], word[63:61]);
  endfunction

  function void compare_pending();
    logic [63:0] got;
    logic [63:0] want;
    if (defer_model)
      return;
    while (observed.size() > 0 && model.expected.size() > 0) begin
      got = observed.pop_front();
      want = model.expected.pop_front();
      compared++;
      if (got !== want)
        fail($sformatf("match word %0d is %s, expected %s", compared, word_text(got), word_text(want)));
    end
  endfunction

  // One rising edge of core_clk: the match_ready to drive until the next edge
  function void core_edge(output logic ready);
    core_cycle++;
    if (outputs_judged && pins.core_rst_n) begin
      if (pins.match_valid && pins.match_ready) begin
        observed.push_back(pins.match_data);
        capture_words.push_back(pins.match_data);
        transfers++;
        transfer_cycle.push_back(core_cycle);
        compare_pending();
      end
      if (offered && (!pins.match_valid || pins.match_data !== offered_word))
        fail("match word withdrawn or changed before it was taken");
      offered = pins.match_valid && !pins.match_ready;
      offered_word = pins.match_data;
    end else begin
      offered = 0;
      if (outputs_judged && pins.match_valid !== 1'b0)
        fail("match_valid is not 0 during core reset");
    end

    case (ready_mode)
      READY_ALWAYS:  ready = 1;
      READY_RANDOM:  ready = chance(ready_percent);
      READY_PATTERN: ready = (core_cycle % 6) inside {0, 1, 4, 5};
      default:       ready = 0;
    endcase
  endfunction

  // Every expected word has arrived and no other word follows
  task check_matches_done(real timeout_us = 100.0);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (model.expected.size() > 0) begin
      #100;
      if ($realtime > limit) begin
        fail($sformatf("%0d expected match words did not arrive, next %s", model.expected.size(),
                       word_text(model.expected[0])));
        model.expected.delete();
        break;
      end
    end
    #1000;
    if (observed.size() > 0) begin
      fail($sformatf("%0d unexpected match words, first %s", observed.size(), word_text(observed[0])));
      observed.delete();
    end
  endtask

  // ==========================================================================
  //  Register port
  // ==========================================================================

  // Gives up without completing when reg_rst_n is asserted
  task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                  output logic [31:0] read_data, output bit completed,
                  input bit immediate = 0, input real timeout_us = 20.0);
    real limit;
    completed = 0;
    read_data = '0;
    if (!immediate) begin
      @(posedge pins.reg_clk);
      #1;
    end
    if (!pins.reg_rst_n)
      return;
    access_active = 1;
    pins.cfg_addr = address;
    pins.cfg_wdata = data;
    pins.cfg_write = write;
    pins.cfg_req = 1;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      @(posedge pins.reg_clk);
      if (!pins.reg_rst_n) begin
        pins.cfg_req = 0;
        access_active = 0;
        return;
      end
      if (pins.cfg_ack)
        break;
      if ($realtime > limit) begin
        fail($sformatf("no cfg_ack for the access to %03h", address));
        pins.cfg_req = 0;
        access_active = 0;
        return;
      end
    end
    read_data = pins.cfg_rdata;
    #1;
    pins.cfg_req = 0;
    forever begin
      @(posedge pins.reg_clk);
      if (!pins.cfg_ack || !pins.reg_rst_n)
        break;
      if (pins.cfg_rdata !== read_data)
        fail($sformatf("cfg_rdata changed while cfg_ack was 1, address %03h", address));
      if ($realtime > limit + 2000.0) begin
        fail("cfg_ack stays 1 after cfg_req fell");
        break;
      end
    end
    access_active = 0;
    accesses++;
    completed = 1;
  endtask

  // One rising edge of reg_clk
  function void reg_edge();
    if (outputs_judged) begin
      if (pins.cfg_ack && !cfg_ack_before && !access_active)
        fail("cfg_ack rose with no access in progress");
      if (pins.cfg_ack && !pins.reg_rst_n)
        fail("cfg_ack is 1 during reg_rst_n");
    end
    cfg_ack_before = pins.cfg_ack;
  endfunction

  task reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    model.write(address, data);
    compare_pending();
    reg_access(1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write of %03h did not complete", address));
  endtask

  task reg_read(logic [11:0] address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %03h did not complete", address));
  endtask

  task reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address,
                     data, expected, mask));
  endtask

  // Registers as the model gives them, in their defined bits
  task reg_expect_model(logic [11:0] address, string what);
    reg_expect(address, model.read(address), model.defined_bits(address), what);
  endtask

  task control(bit run, logic [3:0] enable, logic [3:0] ended_override = '0,
               logic [2:0] last_level = '0, bit restart = 0);
    reg_write(ADDR_CONTROL, control_word(run, enable, ended_override, last_level, restart));
  endtask

  task set_term(int term, logic [127:0] value, logic [127:0] mask, logic [127:0] edges);
    for (int word = 0; word < 4; word++) begin
      reg_write(term_address(term, 0, word), value[32 * word +: 32]);
      reg_write(term_address(term, 1, word), mask[32 * word +: 32]);
      reg_write(term_address(term, 2, word), edges[32 * word +: 32]);
    end
  endtask

  task set_level(int level, logic [8:0] select, bit any, logic [31:0] window, logic [15:0] count);
    reg_write(level_address(level, 0), {15'd0, any, 7'd0, select});
    reg_write(level_address(level, 1), window);
    reg_write(level_address(level, 2), {16'd0, count});
  endtask

  // ==========================================================================
  //  Start of a run
  // ==========================================================================

  // Links 0 and 1 share a phase in the ended run, so that their first
  // records reach the merge in one core cycle
  function void set_clock_phases();
    for (int n = 0; n < 4; n++) begin
      pins.lclk_running[n] = 1;
      pins.lclk_phase_ns[n] = 1.3 + 2.45 * n;
    end
    if (test_name == "ended")
      pins.lclk_phase_ns[1] = pins.lclk_phase_ns[0];
  endfunction

  task start_bench();
    logic [31:0] id;
    pins.scan_en = 0;
    pins.test_mode = 0;
    pins.scan_in = '0;
    pins.match_ready = 0;
    pins.cfg_addr = '0;
    pins.cfg_wdata = '0;
    pins.cfg_write = 0;
    pins.cfg_req = 0;
    pins.core_rst_n = 1;
    for (int n = 0; n < 4; n++)
      set_link_reset(n, 1);
    pins.reg_rst_n = 1;
    for (int n = 0; n < 4; n++) begin
      pins.link_frame[n] = 0;
      pins.link_data[n] = '0;
    end
    model = new(8);
    pins.core_period_ns = period_ns;
    set_clock_phases();
    pins.clocks_started = 1;

    // The resets fall only once every synchronizer has clocked in a 1, so
    // that flip-flops on gated clocks see the edge of their asynchronous
    // reset from any starting state
    #100;
    pins.core_rst_n = 0;
    for (int n = 0; n < 4; n++)
      set_link_reset(n, 0);
    pins.reg_rst_n = 0;
    #200;
    outputs_judged = 1;
    for (int n = 0; n < 4; n++) begin
      set_link_reset(n, 1);
      #7.9;
    end
    pins.core_rst_n = 1;
    #13.7;
    pins.reg_rst_n = 1;
    #100;

    reg_read(ADDR_ID, id);
    num_terms = int'(id[7:0]);
    if (id[15:8] != 8'd8 || num_terms < 6 || num_terms > 9)
      fail($sformatf("ID reads %08h", id));
    if (num_terms < 6 || num_terms > MAX_TERMS)
      num_terms = 8;
    model = new(num_terms);
    $display("NUM_TERMS %0d", num_terms);
  endtask

  // ==========================================================================
  //  Captures
  // ==========================================================================

  // A capture starts with a restart, and every module sends from here on
  task begin_capture(logic [31:0] start_time, logic [3:0] enable, logic [2:0] last_level = '0,
                     bit run = 1);
    reg_write(ADDR_START, start_time);
    control(0, enable, '0, last_level, 1);
    capture_words.delete();
    for (int n = 0; n < 4; n++)
      sent[n].delete();
    control(run, enable, '0, last_level, 0);
  endtask

  // Status and counters once every module has finished and the merge is idle
  task check_settled(string what);
    logic [31:0] status;
    logic [31:0] records;

    // Records after the last match may still be merging
    for (int k = 0; k < 100; k++) begin
      reg_read(ADDR_RECORDS, records);
      if (records == model.record_count)
        break;
      #200;
    end
    if (records !== model.record_count)
      fail($sformatf("%s: RECORD_COUNT is %0d, expected %0d", what, records, model.record_count));
    reg_expect(ADDR_RECORDS, model.record_count, '1, {what, ", RECORD_COUNT"});
    reg_expect(ADDR_MATCHES, model.match_count, '1, {what, ", MATCH_COUNT"});
    reg_expect(ADDR_LAST, model.last_time, '1, {what, ", T"});
    reg_read(ADDR_STATUS, status);
    for (int m = 0; m < 4; m++)
      if (status[m] !== model.ended[m])
        fail($sformatf("%s: STATUS.ENDED is %04b", what, status[3:0]));
    if (status[11:8] !== 4'd0)
      fail($sformatf("%s: STATUS.HEADS is %04b after the capture", what, status[11:8]));
    if (status[18:16] !== 3'(model.level))
      fail($sformatf("%s: STATUS.LEVEL is %0d, expected %0d", what, status[18:16], model.level));
  endtask

  task end_capture(string what, real timeout_us = 100.0);
    for (int n = 0; n < 4; n++)
      if (model.enable[n])
        send_marker(n);
    wait_links_idle();
    check_matches_done(timeout_us);
    check_settled(what);
  endtask

  // ==========================================================================
  //  Runs
  // ==========================================================================

  `include "prescott_tests.svh"

  task main();
    watchdog_us = 400.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0F0F);
    if (random_state == 0)
      random_state = 1;
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    start_bench();
    run_test();
    $display("%0d match words compared, %0d register accesses", compared, accesses);
    end_run();
  endtask

endclass

// ============================================================================
//  Top
// ============================================================================

module prescott_tb;

  prescott_pins  pins ();
  prescott_bench bench;

  // --------------------------------------------------------------------------
  //  Reset and test pins
  // --------------------------------------------------------------------------

  // The reset and test pins reach the block through copies made here. A
  // netlist gate whose inputs are all pins written from class code (the NAND
  // of core_rst_n and test_mode) is evaluated by Verilator 5.046 only at time
  // zero, so in test mode every core-domain reset would stay asserted.
  logic core_rst_n_pin;
  logic link0_rst_n_pin;
  logic link1_rst_n_pin;
  logic link2_rst_n_pin;
  logic link3_rst_n_pin;
  logic reg_rst_n_pin;
  logic scan_en_pin;
  logic test_mode_pin;

  always begin
    core_rst_n_pin  = pins.core_rst_n;
    link0_rst_n_pin = pins.link0_rst_n;
    link1_rst_n_pin = pins.link1_rst_n;
    link2_rst_n_pin = pins.link2_rst_n;
    link3_rst_n_pin = pins.link3_rst_n;
    reg_rst_n_pin   = pins.reg_rst_n;
    scan_en_pin     = pins.scan_en;
    test_mode_pin   = pins.test_mode;
    @(pins.core_rst_n or pins.link0_rst_n or pins.link1_rst_n or pins.link2_rst_n
      or pins.link3_rst_n or pins.reg_rst_n or pins.scan_en or pins.test_mode);
  end

  prescott dut (
    .core_clk    (pins.core_clk),
    .lclk0       (pins.lclk[0]),
    .lclk1       (pins.lclk[1]),
    .lclk2       (pins.lclk[2]),
    .lclk3       (pins.lclk[3]),
    .reg_clk     (pins.reg_clk),
    .core_rst_n  (core_rst_n_pin),
    .link0_rst_n (link0_rst_n_pin),
    .link1_rst_n (link1_rst_n_pin),
    .link2_rst_n (link2_rst_n_pin),
    .link3_rst_n (link3_rst_n_pin),
    .reg_rst_n   (reg_rst_n_pin),
    .link0_data  (pins.link_data[0]),
    .link0_frame (pins.link_frame[0]),
    .link0_pause (pins.link_pause[0]),
    .link1_data  (pins.link_data[1]),
    .link1_frame (pins.link_frame[1]),
    .link1_pause (pins.link_pause[1]),
    .link2_data  (pins.link_data[2]),
    .link2_frame (pins.link_frame[2]),
    .link2_pause (pins.link_pause[2]),
    .link3_data  (pins.link_data[3]),
    .link3_frame (pins.link_frame[3]),
    .link3_pause (pins.link_pause[3]),
    .match_data  (pins.match_data),
    .match_valid (pins.match_valid),
    .match_ready (pins.match_ready),
    .cfg_addr    (pins.cfg_addr),
    .cfg_wdata   (pins.cfg_wdata),
    .cfg_write   (pins.cfg_write),
    .cfg_req     (pins.cfg_req),
    .cfg_rdata   (pins.cfg_rdata),
    .cfg_ack     (pins.cfg_ack),
    .scan_en     (scan_en_pin),
    .test_mode   (test_mode_pin),
    .scan_in     (pins.scan_in),
    .scan_out    (pins.scan_out)
  );

  // --------------------------------------------------------------------------
  //  Clocks
  // --------------------------------------------------------------------------

  initial begin
    pins.core_clk = 0;
    wait (pins.clocks_started);
    forever begin
      #(pins.core_period_ns / 2.0);
      pins.core_clk = 1;
      #(pins.core_period_ns / 2.0);
      pins.core_clk = 0;
    end
  end

  initial begin
    pins.reg_clk = 0;
    wait (pins.clocks_started);
    #3.1;
    forever begin
      #10.0;
      pins.reg_clk = 1;
      #10.0;
      pins.reg_clk = 0;
    end
  end

  // A stopped lclkN stays low and keeps its phase
  for (genvar n = 0; n < 4; n++) begin : link_clock
    initial begin
      pins.lclk[n] = 0;
      wait (pins.clocks_started);
      #(pins.lclk_phase_ns[n]);
      forever begin
        pins.lclk[n] = pins.lclk_running[n];
        #5.0;
        pins.lclk[n] = 0;
        #5.0;
      end
    end

    always @(posedge pins.lclk[n]) begin
      logic        frame;
      logic [15:0] word;
      bench.link_edge(n, frame, word);
      pins.link_frame[n] <= frame;
      pins.link_data[n]  <= word;
    end
  end

  // --------------------------------------------------------------------------
  //  Sink, register port checks and watchdog
  // --------------------------------------------------------------------------

  always @(posedge pins.core_clk) begin
    logic ready;
    bench.core_edge(ready);
    pins.match_ready <= ready;
  end

  always @(posedge pins.reg_clk)
    bench.reg_edge();

  initial begin
    bench = new(pins);
    fork
      bench.main();
      forever begin
        #1000;
        bench.check_watchdog();
      end
    join_any
  end

endmodule
