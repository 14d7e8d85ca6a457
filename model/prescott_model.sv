// ============================================================================
//  prescott_model.sv    Transaction-level reference model of Prescott-CSE
// ============================================================================

package prescott_model_pkg;

  localparam int NUM_MODULES = 4;
  localparam int NUM_LEVELS  = 8;
  localparam int MAX_TERMS   = 9;

  // --------------------------------------------------------------------------
  //  Register addresses
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_START   = 12'h001;
  localparam logic [11:0] ADDR_STATUS  = 12'h002;
  localparam logic [11:0] ADDR_RECORDS = 12'h003;
  localparam logic [11:0] ADDR_MATCHES = 12'h004;
  localparam logic [11:0] ADDR_LAST    = 12'h005;
  localparam logic [11:0] ADDR_ID      = 12'h006;
  localparam logic [11:0] ADDR_OFFSET  = 12'h010;
  localparam logic [11:0] ADDR_TERMS   = 12'h100;
  localparam logic [11:0] ADDR_LEVELS  = 12'h200;

  localparam logic [31:0] CONTROL_RUN     = 32'h0000_0001;
  localparam logic [31:0] CONTROL_RESTART = 32'h8000_0000;

  typedef struct packed {
    logic [31:0] channels;
    logic [31:0] timestamp;
  } record_t;

  function automatic logic [11:0] term_address(int term, int kind, int word);
    return ADDR_TERMS + 12'(16 * term + 4 * kind + word);
  endfunction

  function automatic logic [11:0] level_address(int level, int kind);
    return ADDR_LEVELS + 12'(4 * level + kind);
  endfunction

  function automatic logic [31:0] control_word(bit run, logic [3:0] enable, logic [3:0] ended_override,
                                               logic [2:0] last_level, bit restart);
    return {restart, 12'd0, last_level, 4'd0, ended_override, enable, 3'd0, run};
  endfunction

  // --------------------------------------------------------------------------
  //  Model
  // --------------------------------------------------------------------------

  class prescott_model;

    int num_terms;

    // Configuration
    bit          run;
    logic [3:0]  enable;
    logic [3:0]  ended_override;
    logic [2:0]  last_level;
    logic [31:0] start_time;
    logic [31:0] offset [NUM_MODULES];
    logic [127:0] term_value [MAX_TERMS];
    logic [127:0] term_mask  [MAX_TERMS];
    logic [127:0] term_edge  [MAX_TERMS];
    logic [8:0]  level_select [NUM_LEVELS];
    bit          level_any    [NUM_LEVELS];
    logic [31:0] level_window [NUM_LEVELS];
    logic [15:0] level_count  [NUM_LEVELS];

    // Merge state
    record_t     queue [NUM_MODULES][$];
    bit          head_loaded [NUM_MODULES];
    bit          ended [NUM_MODULES];
    logic [31:0] last_time;
    logic [3:0]  event_modules;

    // Event state
    logic [127:0] vector;
    logic [127:0] previous;
    logic [3:0]   previous_valid;

    // Sequencer state
    int          level;
    int          occurrences;
    logic [31:0] entry_time;

    // Counters and output
    logic [15:0] sequence_number;
    logic [31:0] record_count;
    logic [31:0] match_count;
    logic [63:0] expected [$];
    int          total_records;
    int          total_events;

    // Set while a caller adds records that belong together
    bit          hold;

    function new(int terms);
      num_terms = terms;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    //  Resets and restart
    // ------------------------------------------------------------------------

    function void core_reset();
      run = 0;
      enable = '0;
      ended_override = '0;
      last_level = '0;
      start_time = '0;
      for (int m = 0; m < NUM_MODULES; m++) begin
        offset[m] = '0;
        queue[m].delete();
        head_loaded[m] = 0;
        ended[m] = 0;
      end
      for (int i = 0; i < MAX_TERMS; i++) begin
        term_value[i] = '0;
        term_mask[i] = '0;
        term_edge[i] = '0;
      end
      for (int l = 0; l < NUM_LEVELS; l++) begin
        level_select[l] = '0;
        level_any[l] = 0;
        level_window[l] = '0;
        level_count[l] = '0;
      end
      last_time = '0;
      clear_capture();
      expected.delete();
    endfunction

    function void clear_capture();
      event_modules = '0;
      vector = '0;
      previous = '0;
      previous_valid = '0;
      level = 0;
      occurrences = 0;
      entry_time = '0;
      sequence_number = '0;
      record_count = '0;
      match_count = '0;
    endfunction

    // A restart discards the record at each loaded head and keeps the rest
    // of every queue. Records that have left the merge are dealt with before
    // this by evaluate_events and discard_records.
    function void restart();
      last_time = start_time;
      for (int m = 0; m < NUM_MODULES; m++) begin
        if (head_loaded[m])
          void'(queue[m].pop_front());
        head_loaded[m] = 0;
        ended[m] = 0;
      end
      clear_capture();
    endfunction

    // Events whose sequencer decision came before a restart that cut the
    // merge. Their records are emitted in merge order, with hold ignored.
    function void evaluate_events(int count);
      int target;
      target = total_events + count;
      while (total_events < target && next_winner() >= 0)
        emit();
    endfunction

    // Records that had left the merge without a decision when the restart
    // came. They are taken in merge order and go nowhere.
    function void discard_records(int count);
      int winner;
      for (int k = 0; k < count; k++) begin
        winner = next_winner();
        if (winner < 0)
          return;
        last_time = corrected(winner);
        void'(queue[winner].pop_front());
        head_loaded[winner] = 0;
        load_heads();
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Register map
    // ------------------------------------------------------------------------

    function bit term_present(logic [11:0] address);
      int term;
      term = (int'(address) - int'(ADDR_TERMS)) / 16;
      return address >= ADDR_TERMS && address < ADDR_LEVELS && term < num_terms && address[3:0] < 12;
    endfunction

    function bit level_present(logic [11:0] address);
      return address >= ADDR_LEVELS && address < ADDR_LEVELS + 4 * NUM_LEVELS && address[1:0] != 2'd3;
    endfunction

    // Bits of a register that the interface defines
    function logic [31:0] defined_bits(logic [11:0] address);
      if (address == ADDR_CONTROL)
        return 32'h8007_0FF1;
      if (address == ADDR_STATUS)
        return 32'h0007_000F;
      if (address == ADDR_ID)
        return 32'h0000_FFFF;
      if (address == ADDR_START || (address >= ADDR_RECORDS && address <= ADDR_LAST))
        return '1;
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_MODULES)
        return '1;
      if (term_present(address))
        return '1;
      if (level_present(address)) begin
        case (address[1:0])
          2'd0:    return 32'h0001_0000 | ((32'd1 << num_terms) - 1);
          2'd1:    return '1;
          default: return 32'h0000_FFFF;
        endcase
      end
      return '1;
    endfunction

    function bit writable(logic [11:0] address);
      return address == ADDR_CONTROL || address == ADDR_START
          || (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_MODULES)
          || term_present(address) || level_present(address);
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      int term;
      int kind;
      int word;
      int lvl;
      if (address == ADDR_CONTROL) begin
        run = data[0];
        enable = data[7:4];
        ended_override = data[11:8];
        last_level = data[18:16];
        if (data[31])
          restart();
      end else if (address == ADDR_START) begin
        start_time = data;
      end else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_MODULES) begin
        offset[address - ADDR_OFFSET] = data;
      end else if (term_present(address)) begin
        term = (int'(address) - int'(ADDR_TERMS)) / 16;
        kind = int'(address[3:2]);
        word = int'(address[1:0]);
        case (kind)
          0:       term_value[term][32 * word +: 32] = data;
          1:       term_mask[term][32 * word +: 32] = data;
          default: term_edge[term][32 * word +: 32] = data;
        endcase
      end else if (level_present(address)) begin
        lvl = (int'(address) - int'(ADDR_LEVELS)) / 4;
        case (address[1:0])
          2'd0: begin
            level_select[lvl] = data[8:0];
            level_any[lvl] = data[16];
          end
          2'd1:    level_window[lvl] = data;
          default: level_count[lvl] = data[15:0];
        endcase
      end
      merge();
    endfunction

    // Value of a register in its defined bits. Status is exact only once
    // every merge that can happen has happened.
    function logic [31:0] read(logic [11:0] address);
      logic [31:0] value;
      int term;
      int lvl;
      value = '0;
      if (address == ADDR_CONTROL) begin
        value = control_word(run, enable, ended_override, last_level, 0);
      end else if (address == ADDR_START) begin
        value = start_time;
      end else if (address == ADDR_STATUS) begin
        for (int m = 0; m < NUM_MODULES; m++)
          value[m] = ended[m];
        value[18:16] = 3'(level);
      end else if (address == ADDR_RECORDS) begin
        value = record_count;
      end else if (address == ADDR_MATCHES) begin
        value = match_count;
      end else if (address == ADDR_LAST) begin
        value = last_time;
      end else if (address == ADDR_ID) begin
        value = {16'd0, 8'(NUM_LEVELS), 8'(num_terms)};
      end else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + NUM_MODULES) begin
        value = offset[address - ADDR_OFFSET];
      end else if (term_present(address)) begin
        term = (int'(address) - int'(ADDR_TERMS)) / 16;
        case (int'(address[3:2]))
          0:       value = term_value[term][32 * address[1:0] +: 32];
          1:       value = term_mask[term][32 * address[1:0] +: 32];
          default: value = term_edge[term][32 * address[1:0] +: 32];
        endcase
      end else if (level_present(address)) begin
        lvl = (int'(address) - int'(ADDR_LEVELS)) / 4;
        case (address[1:0])
          2'd0:    value = {15'd0, level_any[lvl], 7'd0, level_select[lvl]};
          2'd1:    value = level_window[lvl];
          default: value = {16'd0, level_count[lvl]};
        endcase
      end
      return value & defined_bits(address);
    endfunction

    // ------------------------------------------------------------------------
    //  Streams
    // ------------------------------------------------------------------------

    function void push(int module_number, record_t record);
      queue[module_number].push_back(record);
      total_records++;
      merge();
    endfunction

    function void end_stream(int module_number);
      ended[module_number] = 1;
      merge();
    endfunction

    function logic [31:0] corrected(int module_number);
      return queue[module_number][0].timestamp + offset[module_number];
    endfunction

    function bit finished(int module_number);
      return queue[module_number].size() == 0 && (ended[module_number] || ended_override[module_number]);
    endfunction

    // An enabled module with no record that has not finished
    function bit module_waiting();
      for (int m = 0; m < NUM_MODULES; m++)
        if (enable[m] && queue[m].size() == 0 && !finished(m))
          return 1;
      return 0;
    endfunction

    function bit can_emit();
      if (!run || hold || module_waiting())
        return 0;
      for (int m = 0; m < NUM_MODULES; m++)
        if (enable[m] && queue[m].size() > 0)
          return 1;
      return 0;
    endfunction

    function bit event_continues();
      for (int m = 0; m < NUM_MODULES; m++)
        if (enable[m] && queue[m].size() > 0 && corrected(m) == last_time)
          return 1;
      return 0;
    endfunction

    function bit precedes(logic [31:0] a, logic [31:0] b);
      return (a - last_time) < (b - last_time);
    endfunction

    // ------------------------------------------------------------------------
    //  Merge
    // ------------------------------------------------------------------------

    // A head is loaded while RUN is 1 and stays loaded until it is emitted,
    // even when its module is disabled
    function void load_heads();
      for (int m = 0; m < NUM_MODULES; m++)
        if (run && enable[m] && queue[m].size() > 0)
          head_loaded[m] = 1;
    endfunction

    // An event whose remaining records are no longer at an enabled head is
    // evaluated without them once the merge could take its next record. A
    // record of its time merged later forms an event of its own.
    function void merge();
      load_heads();
      forever begin
        if (!run || hold || module_waiting())
          return;
        if (event_modules != 0 && !event_continues()) begin
          evaluate(last_time);
          event_modules = '0;
        end else if (can_emit()) begin
          emit();
        end else begin
          return;
        end
      end
    endfunction

    function int next_winner();
      int winner;
      winner = -1;
      for (int m = 0; m < NUM_MODULES; m++) begin
        if (enable[m] && queue[m].size() > 0) begin
          if (winner < 0 || precedes(corrected(m), corrected(winner)))
            winner = m;
        end
      end
      return winner;
    endfunction

    function void emit();
      int winner;
      logic [31:0] time_stamp;
      record_t record;
      bit last;
      winner = next_winner();
      time_stamp = corrected(winner);
      record = queue[winner].pop_front();
      head_loaded[winner] = 0;
      load_heads();
      last_time = time_stamp;
      record_count++;
      vector[32 * winner +: 32] = record.channels;
      event_modules[winner] = 1;

      last = 1;
      for (int m = 0; m < NUM_MODULES; m++)
        if (enable[m] && queue[m].size() > 0 && corrected(m) == time_stamp)
          last = 0;
      if (last) begin
        evaluate(time_stamp);
        event_modules = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    //  Terms and sequencer
    // ------------------------------------------------------------------------

    function bit term_hit(int term);
      int m;
      for (int b = 0; b < 128; b++) begin
        m = b / 32;
        if (term_mask[term][b]) begin
          if (!term_edge[term][b]) begin
            if (vector[b] != term_value[term][b])
              return 0;
          end else begin
            if (!previous_valid[m])
              return 0;
            if (term_value[term][b] && !(previous[b] == 0 && vector[b] == 1))
              return 0;
            if (!term_value[term][b] && !(previous[b] == 1 && vector[b] == 0))
              return 0;
          end
        end
      end
      return 1;
    endfunction

    function void evaluate(logic [31:0] time_stamp);
      logic [8:0] hits;
      logic [8:0] select;
      bit condition;
      int limit;
      hits = '0;
      for (int i = 0; i < num_terms; i++)
        hits[i] = term_hit(i);
      total_events++;

      if (level > 0 && level_window[level] != 0 && (time_stamp - entry_time) > level_window[level]) begin
        level = 0;
        occurrences = 0;
      end

      select = level_select[level];
      if (level_any[level])
        condition = (hits & select) != 0;
      else
        condition = select != 0 && (hits & select) == select;

      if (condition) begin
        occurrences++;
        limit = level_count[level] == 0 ? 1 : int'(level_count[level]);
        if (occurrences >= limit) begin
          if (level >= int'(last_level)) begin
            expected.push_back({last_level, hits, event_modules, sequence_number, time_stamp});
            sequence_number++;
            match_count++;
            level = 0;
          end else begin
            level++;
            entry_time = time_stamp;
          end
          occurrences = 0;
        end
      end

      previous = vector;
      previous_valid |= event_modules;
    endfunction

  endclass

endpackage
