// =============================================================================
// lpd_scoreboard_pkg.sv -- port checks and lookup prediction
// =============================================================================

package lpd_scoreboard_pkg;

  import lpd_pkg::*;
  import lpd_model_pkg::*;

  // ===========================================================================
  // Port sample
  // ===========================================================================

  typedef struct packed {
    logic                           rst_n;
    logic                           fill_valid;
    logic                           fill_ready;
    logic                           fill_type;
    logic [SLOT_BITS-1:0]           fill_slot;
    logic [1:0]                     fill_mode;
    logic [ENTRIES-1:0]             fill_entry_valid;
    logic [ENTRIES*OFFSET_BITS-1:0] fill_entry_offset;
    logic [LINE_BITS-1:0]           fill_data;
    logic                           fill_ack_valid;
    logic [SLOT_BITS-1:0]           fill_ack_slot;
    logic [ENTRIES-1:0]             fill_ack_spill_valid;
    logic [ENTRIES*OFFSET_BITS-1:0] fill_ack_spill_offset;
    logic                           lookup_valid;
    logic [SLOT_BITS-1:0]           lookup_slot;
    logic [OFFSET_BITS-1:0]         lookup_offset;
    logic                           response_valid;
    logic                           response_hit;
    logic [LINE_BYTES-1:0]          response_vector;
  } port_sample_t;

  typedef logic [ENTRIES-1:0][LINE_BYTES-1:0] vectors_t;

  typedef struct {
    logic [SLOT_BITS-1:0] slot;
    longint               accept_edge;
    logic                 chosen;
    longint               chosen_edge;
    logic                 late_reported;
    line_result_t         result;
  } line_record_t;

  typedef struct {
    longint                 at_edge;
    logic [SLOT_BITS-1:0]   slot;
    logic [OFFSET_BITS-1:0] offset;
    logic                   enable;
    logic                   resolved;
    response_t              expected;
  } lookup_record_t;

  // ===========================================================================
  // Timing rules
  // ===========================================================================

  localparam int SLOTS          = 1 << SLOT_BITS;
  localparam int COMMIT_DELAY   = 8 + LINE_BEATS - 1;
  localparam int RESPONSE_DELAY = 4;
  localparam int SWEEP_LIMIT    = 264;
  localparam int HISTORY        = 8;

  localparam int READY_DELAY    = COMMIT_DELAY - 1;
  localparam int CHOICE_LIMIT   = 3;

  localparam int REPORT_LIMIT = 40;

  class lpd_scoreboard;

    // =========================================================================
    // State
    // =========================================================================

    int unsigned  errors;
    logic         judging;
    logic         in_reset;
    longint       release_edge;
    longint       sweep_done_edge;
    logic         sweep_late_reported;
    config_t      settings;
    vectors_t     store [SLOTS];
    logic [ENTRIES-1:0] store_taken [SLOTS];

    line_record_t bank_lines [BANKS][$];
    int           outstanding [SLOTS];
    longint       accepted_total;
    longint       committed_total;
    longint       accepted_before;
    longint       committed_before;
    logic         ready_before;
    longint       last_line_edge;
    logic [1:0]   last_line_setting;

    lookup_record_t lookups [$];
    longint         request_edges [$];

    logic          rst_history    [HISTORY];
    longint        history_edge   [HISTORY];
    logic [BANKS-1:0] taken_history [HISTORY];

    // =========================================================================
    // Statistics
    // =========================================================================

    longint resets;
    longint lines_committed;
    longint configs_taken;
    longint lookups_taken;
    longint hits;
    longint misses_in_flight;
    longint misses_disabled;
    longint misses_in_sweep;
    longint ready_low_cycles;
    longint choices [CHOICE_LIMIT + 1];
    longint held_heads;
    longint waiting_heads;
    longint commit_time_misses;
    longint order_checks;
    longint spills_seen;
    longint policy_lines;
    longint fill_lines;
    longint setting_changes;
    longint last_config_edge;
    longint entry_cases [4][1 << ENTRIES];
    longint taken_lines [ENTRIES];
    longint taken_spills [ENTRIES];
    longint taken_hits [ENTRIES];
    int     max_occupancy;
    int     max_commit_delay;
    int     max_latency;
    longint mode_lines [4];
    longint entry_patterns [1 << ENTRIES];
    logic [15:0] limits_used;

    longint window_first;
    longint window_last;
    longint window_lines;
    longint window_lookups;
    int     window_latency;

    function new();
      errors = 0;
      judging = 1'b0;
      in_reset = 1'b0;
      release_edge = -1;
      sweep_done_edge = -1;
      sweep_late_reported = 1'b0;
      settings = RESET_CONFIG;
      accepted_total = 0;
      committed_total = 0;
      accepted_before = 0;
      committed_before = 0;
      ready_before = 1'b0;
      last_line_edge = -1;
      for (int i = 0; i < HISTORY; i++) begin
        rst_history[i] = 1'b0;
        history_edge[i] = -1;
        taken_history[i] = '0;
      end
      resets = 0;
      lines_committed = 0;
      configs_taken = 0;
      lookups_taken = 0;
      hits = 0;
      misses_in_flight = 0;
      misses_disabled = 0;
      misses_in_sweep = 0;
      ready_low_cycles = 0;
      for (int i = 0; i <= CHOICE_LIMIT; i++) begin
        choices[i] = 0;
      end
      held_heads = 0;
      waiting_heads = 0;
      commit_time_misses = 0;
      order_checks = 0;
      spills_seen = 0;
      policy_lines = 0;
      fill_lines = 0;
      setting_changes = 0;
      last_config_edge = -1;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < (1 << ENTRIES); j++) begin
          entry_cases[i][j] = 0;
        end
      end
      for (int k = 0; k < ENTRIES; k++) begin
        taken_lines[k] = 0;
        taken_spills[k] = 0;
        taken_hits[k] = 0;
      end
      max_occupancy = 0;
      max_commit_delay = 0;
      max_latency = 0;
      for (int i = 0; i < 4; i++) begin
        mode_lines[i] = 0;
      end
      for (int i = 0; i < (1 << ENTRIES); i++) begin
        entry_patterns[i] = 0;
      end
      limits_used = '0;
      window_first = -1;
      window_last = -1;
      window_lines = 0;
      window_lookups = 0;
      window_latency = 0;
      clear_model();
    endfunction

    // =========================================================================
    // Queries for the stimulus
    // =========================================================================

    function logic sweep_done();
      return !in_reset && sweep_done_edge >= 0;
    endfunction

    function int occupancy();
      return int'(accepted_total - committed_total);
    endfunction

    function logic in_flight(input logic [SLOT_BITS-1:0] slot);
      return outstanding[slot] != 0;
    endfunction

    function vectors_t stored(input logic [SLOT_BITS-1:0] slot);
      return store[slot];
    endfunction

    function logic idle();
      return occupancy() == 0 && lookups.size() == 0;
    endfunction

    // =========================================================================
    // Reporting
    // =========================================================================

    function void report(input longint at_edge, input string message);
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("BENCH ERROR edge %0d: %s", at_edge, message);
      end
    endfunction

    // =========================================================================
    // Reset of the model
    // =========================================================================

    function void clear_model();
      settings = RESET_CONFIG;
      for (int s = 0; s < SLOTS; s++) begin
        store[s] = '0;
        store_taken[s] = '0;
        outstanding[s] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_lines[b].delete();
      end
      lookups.delete();
      request_edges.delete();
      accepted_total = 0;
      committed_total = 0;
      accepted_before = 0;
      committed_before = 0;
      ready_before = 1'b0;
      last_line_edge = -1;
      last_line_setting = 'x;
      sweep_done_edge = -1;
      sweep_late_reported = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        taken_history[i] = '0;
      end
    endfunction

    // =========================================================================
    // History of recent edges
    // =========================================================================

    function void open_history(input longint at_edge);
      int index;
      index = int'(at_edge % HISTORY);
      history_edge[index] = at_edge;
      taken_history[index] = '0;
    endfunction

    function logic rst_at(input longint at_edge);
      int index;
      index = int'(at_edge % HISTORY);
      return history_edge[index] == at_edge && rst_history[index];
    endfunction

    function logic taken_at(input longint at_edge, input int bank);
      int index;
      if (at_edge < 0) begin
        return 1'b0;
      end
      index = int'(at_edge % HISTORY);
      return history_edge[index] == at_edge && taken_history[index][bank];
    endfunction

    // =========================================================================
    // One cycle: outputs registered at edge - 1, inputs taken at edge
    // =========================================================================

    function void sample(input longint at_edge, input port_sample_t ports);
      if (judging) begin
        check_unknown(at_edge - 1, ports);
        choose_lines(at_edge - 1);
        check_acknowledge(at_edge - 1, ports);
        check_ready(at_edge - 1, ports);
        resolve_lookup(at_edge - 1);
        check_response(at_edge - 1, ports);
      end
      take_inputs(at_edge, ports);
    endfunction

    // =========================================================================
    // Output checks
    // =========================================================================

    function void check_unknown(input longint at_edge, input port_sample_t ports);
      if ($isunknown({ports.fill_ready, ports.fill_ack_valid, ports.fill_ack_slot,
                      ports.fill_ack_spill_valid, ports.fill_ack_spill_offset,
                      ports.response_valid, ports.response_hit, ports.response_vector})) begin
        report(at_edge, "unknown value on an output");
      end
    endfunction

    // Two lines of one slot can only be told apart by their spills. Where
    // those agree too, the first is taken, and a swap shows in the store.
    function int committed_position(input int bank, input port_sample_t ports);
      int by_slot;
      by_slot = -1;
      for (int i = 0; i < bank_lines[bank].size(); i++) begin
        if (bank_lines[bank][i].slot == ports.fill_ack_slot) begin
          if (spills_match(bank_lines[bank][i].result, ports)) begin
            return i;
          end
          if (by_slot < 0) begin
            by_slot = i;
          end
        end
      end
      return by_slot;
    endfunction

    function logic spills_match(input line_result_t result, input port_sample_t ports);
      if (ports.fill_ack_spill_valid !== result.spill_valid) begin
        return 1'b0;
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (result.spill_valid[k]
            && ports.fill_ack_spill_offset[OFFSET_BITS * k +: OFFSET_BITS] !== result.spill_offset[k]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void check_acknowledge(input longint at_edge, input port_sample_t ports);
      line_record_t line;
      int           bank;
      int           position;
      int           delay;
      int           due_bank;
      int           due_position;

      committed_before = committed_total;
      if (!rst_at(at_edge) && ports.fill_ack_valid !== 1'b0) begin
        report(at_edge, "fill_ack_valid high during reset");
        return;
      end
      find_due(at_edge, due_bank, due_position);
      if (ports.fill_ack_valid !== 1'b1) begin
        if (ports.fill_ack_slot !== '0 || ports.fill_ack_spill_valid !== '0
            || ports.fill_ack_spill_offset !== '0) begin
          report(at_edge, "acknowledge fields not zero with fill_ack_valid low");
        end
        if (due_bank >= 0 && !bank_lines[due_bank][due_position].late_reported) begin
          bank_lines[due_bank][due_position].late_reported = 1'b1;
          commit_time_misses++;
          report(at_edge, $sformatf("slot 0x%03h accepted at edge %0d and chosen at edge %0d not committed at edge %0d",
                                 bank_lines[due_bank][due_position].slot,
                                 bank_lines[due_bank][due_position].accept_edge,
                                 bank_lines[due_bank][due_position].chosen_edge, at_edge));
        end
        return;
      end

      // Line of the acknowledge among the pending lines of its bank
      bank = int'(ports.fill_ack_slot[BANK_BITS-1:0]);
      if (bank_lines[bank].size() == 0) begin
        report(at_edge, $sformatf("acknowledge of slot 0x%03h with no line of bank %0d in flight",
                               ports.fill_ack_slot, bank));
        return;
      end
      position = committed_position(bank, ports);
      if (position < 0) begin
        report(at_edge, $sformatf("acknowledge of slot 0x%03h with no line of that slot in flight; the oldest line of bank %0d is slot 0x%03h from edge %0d",
                               ports.fill_ack_slot, bank, bank_lines[bank][0].slot, bank_lines[bank][0].accept_edge));
        return;
      end

      // Commit time
      if (due_bank < 0) begin
        commit_time_misses++;
        report(at_edge, $sformatf("commit of slot 0x%03h accepted at edge %0d at edge %0d, where no chosen line is due",
                               ports.fill_ack_slot, bank_lines[bank][position].accept_edge, at_edge));
      end else if (due_bank != bank || due_position != position) begin
        commit_time_misses++;
        report(at_edge, $sformatf("commit of slot 0x%03h accepted at edge %0d at edge %0d, where slot 0x%03h accepted at edge %0d and chosen at edge %0d is due",
                               ports.fill_ack_slot, bank_lines[bank][position].accept_edge, at_edge,
                               bank_lines[due_bank][due_position].slot,
                               bank_lines[due_bank][due_position].accept_edge,
                               bank_lines[due_bank][due_position].chosen_edge));
      end

      // Write order within the bank
      if (bank_lines[bank].size() > 1) begin
        order_checks++;
      end
      bank_order : assert (position == 0) else begin
        report(at_edge, $sformatf("commit of slot 0x%03h from edge %0d passes the older pending line of slot 0x%03h from edge %0d in bank %0d",
                               ports.fill_ack_slot, bank_lines[bank][position].accept_edge,
                               bank_lines[bank][0].slot, bank_lines[bank][0].accept_edge, bank));
        $error("write order of bank %0d broken at edge %0d", bank, at_edge);
      end
      line = bank_lines[bank][position];
      bank_lines[bank].delete(position);
      delay = int'(at_edge - line.accept_edge);
      if (delay < COMMIT_DELAY) begin
        report(at_edge, $sformatf("slot 0x%03h committed %0d edges after acceptance, earliest is %0d",
                               line.slot, delay, COMMIT_DELAY));
      end
      if (delay > max_commit_delay) begin
        max_commit_delay = delay;
      end

      // Spills
      if (ports.fill_ack_spill_valid !== line.result.spill_valid) begin
        report(at_edge, $sformatf("slot 0x%03h spill valid %b, expected %b",
                               line.slot, ports.fill_ack_spill_valid, line.result.spill_valid));
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (line.result.spill_valid[k]) begin
          spills_seen++;
          if (ports.fill_ack_spill_offset[OFFSET_BITS * k +: OFFSET_BITS] !== line.result.spill_offset[k]) begin
            report(at_edge, $sformatf("slot 0x%03h entry %0d spill offset %0d, expected %0d", line.slot, k,
                                   ports.fill_ack_spill_offset[OFFSET_BITS * k +: OFFSET_BITS],
                                   line.result.spill_offset[k]));
          end else if (line.result.taken[k] && line.result.spill_offset[k] != 0
                       && ports.fill_ack_spill_valid[k] === 1'b1) begin
            taken_spills[k]++;
          end
        end
      end

      // Commit
      store[line.slot] = line.result.vectors;
      store_taken[line.slot] = line.result.taken;
      outstanding[line.slot]--;
      committed_total++;
      lines_committed++;
    endfunction

    function void check_ready(input longint at_edge, input port_sample_t ports);
      int occupied;
      int room;

      if (!rst_at(at_edge)) begin
        if (ports.fill_ready !== 1'b0) begin
          report(at_edge, "fill_ready high during reset");
        end
        ready_before = 1'b0;
        accepted_before = accepted_total;
        return;
      end

      // Sweep
      if (sweep_done_edge < 0) begin
        if (ports.fill_ready === 1'b1) begin
          sweep_done_edge = at_edge;
        end else if (at_edge >= release_edge + SWEEP_LIMIT && !sweep_late_reported) begin
          report(at_edge, $sformatf("fill_ready still low %0d edges after reset", at_edge - release_edge));
          sweep_late_reported = 1'b1;
        end
        ready_before = ports.fill_ready;
        accepted_before = accepted_total;
        return;
      end

      // Never a line past the queue depth
      occupied = occupancy();
      if (occupied > max_occupancy) begin
        max_occupancy = occupied;
      end
      if (ports.fill_ready === 1'b1 && occupied >= QUEUE_ENTRIES) begin
        report(at_edge, $sformatf("fill_ready high with %0d lines between acceptance and commit", occupied));
      end
      if (LINE_BEATS > 1 && ports.fill_ready === 1'b1 && last_line_edge == at_edge) begin
        report(at_edge, "fill_ready high in the cycle after a line at half rate");
      end

      // High whenever the queue cannot fill. The room counts the line that
      // may complete at this edge and gives no credit for a commit here.
      room = QUEUE_ENTRIES - int'(accepted_before + (ready_before ? 1 : 0) - committed_before);
      if (ports.fill_ready !== 1'b1) begin
        ready_low_cycles++;
        if (at_edge > sweep_done_edge && room >= 1 && !(LINE_BEATS > 1 && last_line_edge == at_edge)) begin
          report(at_edge, $sformatf("fill_ready low with room for %0d lines", room));
        end
      end
      ready_before = ports.fill_ready;
      accepted_before = accepted_total;
    endfunction

    function void resolve_lookup(input longint at_edge);
      int        index;
      int        bank;
      logic      takes;
      vectors_t  vectors;

      index = -1;
      for (int i = 0; i < lookups.size(); i++) begin
        if (lookups[i].at_edge == at_edge) begin
          index = i;
        end
      end
      if (index < 0) begin
        return;
      end

      // The four terms of a hit, bit aside
      bank = int'(lookups[index].slot[BANK_BITS-1:0]);
      vectors = store[lookups[index].slot];
      takes = 1'b1;
      if (sweep_done_edge < 0 || sweep_done_edge > at_edge) begin
        takes = 1'b0;
        misses_in_sweep++;
      end else if (!lookups[index].enable) begin
        takes = 1'b0;
        misses_disabled++;
      end else if (outstanding[lookups[index].slot] != 0) begin
        takes = 1'b0;
        misses_in_flight++;
      end
      lookups[index].resolved = 1'b1;
      lookups[index].expected = '0;
      if (takes) begin
        lookups_taken++;
        taken_history[int'(at_edge % HISTORY)][bank] = 1'b1;
        lookups[index].expected = pick_vector(vectors, int'(lookups[index].offset));
        if (!vectors_agree(vectors, int'(lookups[index].offset))) begin
          report(at_edge, $sformatf("model fault: vectors of slot 0x%03h disagree above offset %0d",
                                 lookups[index].slot, lookups[index].offset));
        end
        if (lookups[index].expected.hit) begin
          hits++;
          count_taken_hit(lookups[index].slot, vectors, int'(lookups[index].offset));
        end
      end
    endfunction

    // A hit that only the entry added by the policy can give
    function void count_taken_hit(input logic [SLOT_BITS-1:0] slot, input vectors_t vectors, input int target);
      logic [ENTRIES-1:0] holders;
      for (int k = 0; k < ENTRIES; k++) begin
        holders[k] = vectors[k][target];
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (holders == (ENTRIES'(1) << k) && store_taken[slot][k]) begin
          taken_hits[k]++;
        end
      end
    endfunction

    function void check_response(input longint at_edge, input port_sample_t ports);
      lookup_record_t lookup;
      longint         request;
      int             latency;

      if (!rst_at(at_edge) && ports.response_valid !== 1'b0) begin
        report(at_edge, "response_valid high during reset");
        return;
      end
      while (lookups.size() > 0 && lookups[0].at_edge < at_edge - RESPONSE_DELAY) begin
        report(at_edge, $sformatf("lookup from edge %0d lost", lookups[0].at_edge));
        void'(lookups.pop_front());
      end

      // Latency from the request queue alone
      if (ports.response_valid === 1'b1) begin
        if (request_edges.size() == 0) begin
          report(at_edge, "response with no lookup outstanding");
        end else begin
          request = request_edges.pop_front();
          latency = int'(at_edge - request);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (request >= window_first && request <= window_last && latency > window_latency) begin
            window_latency = latency;
          end
        end
      end

      // Prediction
      if (lookups.size() > 0 && lookups[0].at_edge == at_edge - RESPONSE_DELAY) begin
        lookup = lookups.pop_front();
        if (ports.response_valid !== 1'b1) begin
          report(at_edge, $sformatf("no response to the lookup of slot 0x%03h offset %0d from edge %0d",
                                 lookup.slot, lookup.offset, lookup.at_edge));
        end else if (ports.response_hit !== lookup.expected.hit
                     || ports.response_vector !== lookup.expected.vector) begin
          report(at_edge, $sformatf("lookup of slot 0x%03h offset %0d from edge %0d: hit %b vector %016h, expected hit %b vector %016h",
                                 lookup.slot, lookup.offset, lookup.at_edge, ports.response_hit,
                                 ports.response_vector, lookup.expected.hit, lookup.expected.vector));
        end
      end else if (ports.response_valid !== 1'b0) begin
        report(at_edge, "response_valid high with no lookup four edges before");
      end else if (ports.response_hit !== 1'b0 || ports.response_vector !== '0) begin
        report(at_edge, "response fields not zero with response_valid low");
      end
    endfunction

    // =========================================================================
    // Write choice and commit order
    // =========================================================================

    // Choice in the cycle that ends at the edge. The lookups registered one
    // edge before hold their banks in it.
    function void choose_lines(input longint at_edge);
      int heads [$];
      int youngest;
      int position;

      for (int b = 0; b < BANKS; b++) begin
        position = -1;
        for (int i = 0; i < bank_lines[b].size(); i++) begin
          if (!bank_lines[b][i].chosen) begin
            position = i;
            break;
          end
        end
        if (position < 0 || bank_lines[b][position].accept_edge + READY_DELAY > at_edge) begin
          continue;
        end
        if (taken_at(at_edge - 1, b)) begin
          held_heads++;
          continue;
        end
        heads.push_back(b);
      end

      // The youngest of four free heads waits
      if (heads.size() > CHOICE_LIMIT) begin
        youngest = 0;
        foreach (heads[h]) begin
          if (first_unchosen(heads[h]).accept_edge > first_unchosen(heads[youngest]).accept_edge) begin
            youngest = h;
          end
        end
        heads.delete(youngest);
        waiting_heads++;
      end

      foreach (heads[h]) begin
        for (int i = 0; i < bank_lines[heads[h]].size(); i++) begin
          if (!bank_lines[heads[h]][i].chosen) begin
            bank_lines[heads[h]][i].chosen = 1'b1;
            bank_lines[heads[h]][i].chosen_edge = at_edge;
            break;
          end
        end
      end
      choices[heads.size()]++;
    endfunction

    function line_record_t first_unchosen(input int bank);
      foreach (bank_lines[bank][i]) begin
        if (!bank_lines[bank][i].chosen) begin
          return bank_lines[bank][i];
        end
      end
      return bank_lines[bank][0];
    endfunction

    // The oldest line chosen before the edge commits at it
    function void find_due(input longint at_edge, output int bank, output int position);
      longint oldest;
      bank = -1;
      position = -1;
      oldest = -1;
      for (int b = 0; b < BANKS; b++) begin
        foreach (bank_lines[b][i]) begin
          if (bank_lines[b][i].chosen && bank_lines[b][i].chosen_edge < at_edge
              && (oldest < 0 || bank_lines[b][i].accept_edge < oldest)) begin
            oldest = bank_lines[b][i].accept_edge;
            bank = b;
            position = i;
          end
        end
      end
    endfunction

    // =========================================================================
    // Inputs at one edge
    // =========================================================================

    function void take_inputs(input longint at_edge, input port_sample_t ports);
      line_record_t   line;
      lookup_record_t lookup;
      int             index;

      open_history(at_edge);
      index = int'(at_edge % HISTORY);
      rst_history[index] = ports.rst_n === 1'b1;

      // Reset drops lines, lookups and responses
      if (ports.rst_n !== 1'b1) begin
        if (!in_reset) begin
          resets++;
        end
        judging = 1'b1;
        in_reset = 1'b1;
        clear_model();
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = at_edge;
      end
      if (!judging) begin
        return;
      end

      // Beat
      if (ports.fill_valid === 1'b1 && ports.fill_ready === 1'b1) begin
        if (ports.fill_type === 1'b1) begin
          settings.enable = ports.fill_data[0];
          settings.policy = ports.fill_data[1];
          settings.entry_fill = ports.fill_data[2];
          settings.prefix_limit = ports.fill_data[7:4];
          configs_taken++;
          last_config_edge = at_edge;
        end else begin
          line.slot = ports.fill_slot;
          line.accept_edge = at_edge;
          line.chosen = 1'b0;
          line.chosen_edge = -1;
          line.late_reported = 1'b0;
          line.result = resolve_line(ports.fill_data, ports.fill_mode, ports.fill_entry_valid,
                                     ports.fill_entry_offset, settings);
          bank_lines[int'(ports.fill_slot[BANK_BITS-1:0])].push_back(line);
          outstanding[ports.fill_slot]++;
          accepted_total++;
          last_line_edge = at_edge;
          mode_lines[ports.fill_mode]++;
          entry_patterns[ports.fill_entry_valid]++;
          limits_used[settings.prefix_limit] = 1'b1;
          if (settings.policy && ports.fill_entry_valid == '0) begin
            policy_lines++;
          end
          entry_cases[{settings.policy, settings.entry_fill}][ports.fill_entry_valid]++;
          for (int k = 0; k < ENTRIES; k++) begin
            if (line.result.taken[k]) begin
              taken_lines[k]++;
              if (ports.fill_entry_valid != '0) begin
                fill_lines++;
              end
            end
          end
          if (occupancy() > 1 && last_line_setting !== {settings.policy, settings.entry_fill}) begin
            setting_changes++;
          end
          last_line_setting = {settings.policy, settings.entry_fill};
          if (at_edge >= window_first && at_edge <= window_last) begin
            window_lines++;
          end
        end
      end

      // Lookup
      if (ports.lookup_valid === 1'b1) begin
        lookup.at_edge = at_edge;
        lookup.slot = ports.lookup_slot;
        lookup.offset = ports.lookup_offset;
        lookup.enable = settings.enable;
        lookup.resolved = 1'b0;
        lookup.expected = '0;
        lookups.push_back(lookup);
        request_edges.push_back(at_edge);
        if (at_edge >= window_first && at_edge <= window_last) begin
          window_lookups++;
        end
      end
    endfunction

    // =========================================================================
    // Measured window
    // =========================================================================

    function void open_window(input longint first, input longint last);
      window_first = first;
      window_last = last;
      window_lines = 0;
      window_lookups = 0;
      window_latency = 0;
    endfunction

  endclass

endpackage
