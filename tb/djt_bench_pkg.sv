`timescale 1ns/1ps

package djt_bench_pkg;
  import djt_model_pkg::*;

  localparam int PROFILE_PHYSICS = 0;
  localparam int PROFILE_RANDOM = 1;
  localparam int PROFILE_FULL = 2;
  localparam int PROFILE_HOT = 3;
  localparam int PROFILE_EXTREME = 4;
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_BOTH = 2;

  typedef struct {
    int handshake_edge;
    int index;
    logic [31:0] value;
  } pending_write_t;

  typedef struct {
    int slot2_edge;
    int crossing;
    logic [79:0] word;
  } expected_trigger_t;

  typedef struct {
    int write_edge;
    int crossing;
    logic [511:0] record;
    bit cut;
  } record_write_t;

  typedef struct {
    int crossing;
    int accept_edge;
    int queue_edge;
    int read_edge;
    bit error;
    logic [511:0] record;
  } request_t;

  typedef struct {
    int id;
    int kind;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [15:0] read_address;
    int w_lag;
    int ar_lag;
    bit auto_check;
  } axi_command_t;

  typedef struct {
    bit done;
    bit aborted;
    int write_edge;
    int read_edge;
    int b_edge;
    int r_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit write_rejected;
    bit read_rejected;
    logic [31:0] read_expected;
    logic [31:0] read_live_at_handshake;
  } axi_result_t;

  class djt_bench;
    string test_name;
    bit debug;
    int current_edge;
    int error_count;
    int check_count;
    event edge_event;

    // values driven on the design inputs
    logic drive_test_mode;
    logic drive_rst_n;
    logic [1535:0] drive_cell_data;
    logic drive_cell_frame;
    logic drive_l1a;
    logic drive_ro_ready;
    logic drive_axi_rst_n;
    logic drive_awvalid;
    logic [15:0] drive_awaddr;
    logic drive_wvalid;
    logic [31:0] drive_wdata;
    logic [3:0] drive_wstrb;
    logic drive_arvalid;
    logic [15:0] drive_araddr;
    logic drive_bready;
    logic drive_rready;


    function void fail(input string message);
      error_count++;
      if (error_count <= 40)
        $display("BENCH ERROR edge %0d: %s", current_edge, message);
      if (error_count == 40)
        $display("BENCH ERROR further errors suppressed");
    endfunction

    // random numbers (xorshift, independent of the simulator's seeding)
    function logic [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0];
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(random32() % 32'd100) < percent;
    endfunction

    logic [63:0] rng_state;

    // model state of the core domain
    regs_t regs_arch;
    regs_t regs_datapath;

    pending_write_t pending_writes[$];

    bit core_sync_first;
    bit core_internal_rst_n;
    bit core_level_previous;
    int core_reset_assert[$];
    int core_reset_release[$];
    int core_release_edge;

    bit model_aligned;
    int model_slot;
    int model_crossing;
    crossing_cells_t model_cells;
    regs_t model_snapshot;
    bit model_frame_error;
    int model_drop_count;
    int model_readout_error_count;

    expected_trigger_t expected_triggers[$];

    record_write_t pending_records[$];
    logic [511:0] record_data[int];
    int record_edge[int];
    bit record_cut[int];

    request_t accepts_in_flight[$];
    request_t requests[$];
    request_t readout;
    bit readout_active;
    int readout_beat;
    int last_beat7_edge;
    int last_record_write_edge;
    int drops;

    // statistics
    int crossings_complete;
    int crossings_cut;
    int triggers_seen;
    int window_triggers;
    int window_first_edge;
    int window_last_edge;
    bit window_open;
    int measured_latency;
    int records_read;
    int records_error;
    int accepts;
    int max_sector_count;
    int all_flagged_crossings;
    int sector_flag_crossings;
    longint flagged_total;
    int saturated_low_cells;
    int saturated_high_cells;
    int invalid_time_cells;
    int full_scale_cells;
    int config_boundaries;
    int config_boundaries_new_seen;
    int config_boundaries_old_seen;
    int write_phase_hits[3];
    bit previous_complete_valid;
    crossing_cells_t previous_cells;
    regs_t previous_snapshot;
    crossing_result_t previous_result;
    int response_max_latency;
    int reset_responses_required;
    int reset_responses_either;
    int reset_responses_slverr;
    int ro_busy_seen;
    logic [79:0] model_trig_word;
    int trigger_edges[$];
    int beat0_edges[$];
    bit beat0_errors[$];
    logic previous_ro_valid;
    logic previous_ro_ready;
    bit port_beat_first;
    int changed_registers[$];
    int power_up_offset;

    // stimulus controls, set by the tests between edges
    int data_profile;
    int frame_percent;
    int first_frame_delay;
    int cut_request;
    int frame_storm;
    int storm_first_edge;
    int storm_first_cut;
    int storm_last_edge;
    int l1a_per_mille;
    int l1a_max_outstanding;
    int l1a_burst;
    int l1a_spacing;
    int ro_ready_percent;
    bit ro_ready_hold_low;
    int core_reset_request;
    int core_reset_count;
    bit junk_in_reset;
    int full_time;
    int hot_towers[$];
    int hot_time;
    int hot_et;
    int last_l1a_edge;
    bit l1a_at_release;
    int last_request_crossing;
    int delayed_tower_percent;
    int prompt_tower_percent;
    int random_tower_percent;

    // sampled outputs (just before each edge)
    logic sampled_trig_valid;
    logic [79:0] sampled_trig_word;
    logic sampled_ro_valid;
    logic [63:0] sampled_ro_data;
    logic sampled_ro_last;
    logic sampled_ro_error;
    logic sampled_ro_busy;
    logic sampled_awready;
    logic sampled_wready;
    logic sampled_arready;
    logic sampled_bvalid;
    logic [1:0] sampled_bresp;
    logic sampled_rvalid;
    logic [1:0] sampled_rresp;
    logic [31:0] sampled_rdata;

    // readout outputs of the model after the latest edge
    logic model_ro_valid;
    logic [63:0] model_ro_data;
    logic model_ro_last;
    logic model_ro_error;
    logic model_ro_busy;
    int model_ro_crossing;
    int model_ro_beat;
    int model_ro_read_edge;
    int model_ro_accept_edge;

    // top register read, valued after the edge that follows its handshake
    int read_capture_edge;
    int read_capture_id;
    int read_capture_index;

    function new(input string name, input int seed);
      test_name = name;
      drive_test_mode = name == "testmode";
      core_level_previous = 1'b1;
      axi_level_previous = 1'b1;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      repeat (4) void'(random32());
      case (seed % 6)
        0: power_up_offset = 2;
        1: power_up_offset = -2;
        2: power_up_offset = 3;
        3: power_up_offset = -3;
        4: power_up_offset = 4;
        default: power_up_offset = -4;
      endcase
      drive_rst_n = 1'b1;
      drive_cell_data = '0;
      drive_cell_frame = 1'b0;
      drive_l1a = 1'b0;
      drive_ro_ready = 1'b0;
      drive_axi_rst_n = 1'b1;
      drive_awvalid = 1'b0;
      drive_awaddr = '0;
      drive_wvalid = 1'b0;
      drive_wdata = '0;
      drive_wstrb = '0;
      drive_arvalid = 1'b0;
      drive_araddr = '0;
      drive_bready = 1'b0;
      drive_rready = 1'b0;
      core_sync_first = 1'b1;
      core_internal_rst_n = 1'b1;
      model_trig_word = '0;
      previous_ro_valid = 1'b0;
      previous_ro_ready = 1'b0;
      port_beat_first = 1'b1;
      storm_first_edge = -1;
      storm_first_cut = -1;
      storm_last_edge = -1;
      axi_sync_first = 1'b1;
      axi_internal_rst_n = 1'b1;
      model_core_clear(0);
      measured_latency = -1;
      core_release_edge = 1 << 30;
      axi_ignore_until = -1;
      axi_release_edge = -1;
      axi_first_ready_edge = -1;
      last_l1a_edge = -100;
      data_profile = PROFILE_PHYSICS;
      delayed_tower_percent = 15;
      prompt_tower_percent = 5;
      random_tower_percent = 2;
      frame_percent = 100;
      first_frame_delay = random_range(0, 5);
      l1a_max_outstanding = 4;
      l1a_spacing = 2;
      ro_ready_percent = 100;
      bready_percent = 100;
      rready_percent = 100;
      axi_gap_max = 2;
      read_capture_edge = -1;
      core_sample(1'b0, '0, 1'b0, '0, 1'b0, 1'b0, 1'b0);
      axi_sample(1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 32'd0);
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      previous_bresp = 2'd0;
      previous_rresp = 2'd0;
      previous_rdata = 32'd0;
      previous_bready = 1'b0;
      previous_rready = 1'b0;
      model_cells = '0;
      model_snapshot = regs_datapath;
      previous_cells = '0;
      previous_snapshot = regs_datapath;
      previous_result = '0;
    endfunction

    function void report_state();
      $display("state: aligned %0d, crossing %0d, requests %0d", model_aligned, model_crossing,
               outstanding_requests());
      $display("state: AXI active %0d, kind %0d, addresses %h %h, pending %0d %0d %0d, done %0d %0d, queued %0d",
               axi_active, axi_current.kind, axi_current.write_address, axi_current.read_address, aw_pending,
               w_pending, ar_pending, b_done, r_done, axi_queue.size());
      $display("state: sampled awready %b wready %b arready %b bvalid %b rvalid %b", sampled_awready, sampled_wready,
               sampled_arready, sampled_bvalid, sampled_rvalid);
    endfunction

    // core reset helpers
    function bit core_in_reset_at(input int edge_index);
      for (int i = 0; i < core_reset_assert.size(); i++)
        if (core_reset_assert[i] <= edge_index
            && (core_reset_release[i] < 0 || edge_index <= core_reset_release[i]))
          return 1'b1;
      return 1'b0;
    endfunction

    function int core_reset_between(input int after_edge, input int until_edge);
      for (int i = 0; i < core_reset_assert.size(); i++)
        if (core_reset_assert[i] > after_edge && core_reset_assert[i] <= until_edge)
          return core_reset_assert[i];
      return -1;
    endfunction

    function bit core_blocks_address(input int edge_index);
      for (int i = 0; i < core_reset_assert.size(); i++)
        if (core_reset_assert[i] + 10 <= edge_index
            && (core_reset_release[i] < 0 || edge_index <= core_reset_release[i] + 6))
          return 1'b1;
      return 1'b0;
    endfunction

    function bit core_reset_recent(input int edge_index, input int window);
      for (int i = 0; i < core_reset_assert.size(); i++)
        if (core_reset_assert[i] <= edge_index + RESPONSE_BOUND
            && (core_reset_release[i] < 0 || core_reset_release[i] + window >= edge_index))
          return 1'b1;
      return 1'b0;
    endfunction

    function int outstanding_requests();
      return accepts_in_flight.size() + requests.size() + (readout_active ? 1 : 0);
    endfunction

    // core model cleared by a reset
    function void model_core_clear(input int edge_index);
      model_aligned = 1'b0;
      model_slot = 0;
      model_crossing = -1;
      model_frame_error = 1'b0;
      model_drop_count = 0;
      model_readout_error_count = 0;
      regs_arch = regs_reset();
      regs_datapath = regs_reset();
      pending_writes.delete();
      while (expected_triggers.size() > 0
             && expected_triggers[expected_triggers.size() - 1].slot2_edge + TRIGGER_LATENCY >= edge_index)
        void'(expected_triggers.pop_back());
      pending_records.delete();
      record_data.delete();
      record_edge.delete();
      record_cut.delete();
      accepts_in_flight.delete();
      requests.delete();
      readout_active = 1'b0;
      readout_beat = 0;
      last_beat7_edge = -100;
      last_record_write_edge = -100;
      model_ro_valid = 1'b0;
      model_ro_data = 64'd0;
      model_ro_last = 1'b0;
      model_ro_error = 1'b0;
      model_ro_busy = 1'b0;
      model_ro_crossing = 0;
      model_ro_beat = 0;
      model_ro_read_edge = -1;
      model_ro_accept_edge = -1;
      previous_complete_valid = 1'b0;
    endfunction

    // configuration writes reach the datapath WRITE_EFFECT_DELAY edges after the handshake
    function void model_apply_writes(input int edge_index);
      while (pending_writes.size() > 0 && pending_writes[0].handshake_edge + WRITE_EFFECT_DELAY <= edge_index) begin
        pending_write_t entry;
        entry = pending_writes.pop_front();
        if (entry.index == REG_STATUS) begin
          if (entry.value[0])
            model_frame_error = 1'b0;
        end else begin
          regs_datapath[entry.index] = entry.value;
        end
        if (model_aligned)
          write_phase_hits[(model_slot + 1) % 3]++;
      end
    endfunction

    function void model_start_crossing(input int edge_index, input logic [1535:0] data);
      model_slot = 0;
      model_cells = '0;
      model_cells[0] = data;
      model_snapshot = regs_datapath;
    endfunction

    function void model_complete_crossing(input int edge_index);
      crossing_result_t result;
      crossing_result_t alternative;
      crossing_stats_t stats;
      expected_trigger_t trigger;
      record_write_t record_write;
      result = crossing_eval(model_cells, model_snapshot);
      trigger.slot2_edge = edge_index;
      trigger.crossing = model_crossing;
      trigger.word = result.word;
      expected_triggers.push_back(trigger);
      record_write.write_edge = edge_index + RECORD_DELAY;
      record_write.crossing = model_crossing;
      record_write.record = result.record;
      record_write.cut = 1'b0;
      pending_records.push_back(record_write);
      crossings_complete++;

      stats = crossing_stats(model_cells, model_snapshot);
      saturated_low_cells += int'(stats.saturated_low);
      saturated_high_cells += int'(stats.saturated_high);
      invalid_time_cells += int'(stats.invalid_time);
      full_scale_cells += int'(stats.full_scale);
      if (int'(result.word[78:72]) > max_sector_count)
        max_sector_count = int'(result.word[78:72]);
      if (result.flags == {72{1'b1}})
        all_flagged_crossings++;
      if (result.word[79])
        sector_flag_crossings++;
      flagged_total += longint'(result.word[78:72]);

      // a configuration boundary counts as seen when either crossing next to it would differ
      if (previous_complete_valid && previous_snapshot != model_snapshot) begin
        config_boundaries++;
        alternative = crossing_eval(model_cells, previous_snapshot);
        if (alternative != result)
          config_boundaries_new_seen++;
        alternative = crossing_eval(previous_cells, model_snapshot);
        if (alternative != previous_result)
          config_boundaries_old_seen++;
      end
      previous_complete_valid = 1'b1;
      previous_cells = model_cells;
      previous_snapshot = model_snapshot;
      previous_result = result;
    endfunction

    function void model_feeder(input int edge_index, input logic frame, input logic [1535:0] data);
      int due;
      record_write_t record_write;
      if (!model_aligned) begin
        if (frame) begin
          model_aligned = 1'b1;
          model_crossing = 0;
          model_start_crossing(edge_index, data);
        end
        return;
      end
      due = (model_slot + 1) % 3;
      if (due == 0) begin
        model_crossing++;
        model_start_crossing(edge_index, data);
      end else if (frame) begin
        model_frame_error = 1'b1;
        record_write.write_edge = edge_index + RECORD_DELAY;
        record_write.crossing = model_crossing;
        record_write.record = '1;
        record_write.cut = 1'b1;
        pending_records.push_back(record_write);
        crossings_cut++;
        model_crossing++;
        model_start_crossing(edge_index, data);
      end else begin
        model_cells[due] = data;
        model_slot = due;
        if (due == 2)
          model_complete_crossing(edge_index);
      end
    endfunction

    function void model_accept(input int edge_index);
      request_t request;
      request.crossing = model_aligned ? model_crossing - int'(regs_datapath[REG_L1A_LATENCY][8:0])
                                       : -1 - int'(regs_datapath[REG_L1A_LATENCY][8:0]);
      request.accept_edge = edge_index;
      request.queue_edge = edge_index + 2;
      request.read_edge = -1;
      request.error = 1'b0;
      request.record = '0;
      accepts_in_flight.push_back(request);
      if (debug)
        $display("accept at %0d for crossing %0d", edge_index, request.crossing);
      last_request_crossing = request.crossing;
      accepts++;
    endfunction

    function void model_record_writes(input int edge_index);
      while (pending_records.size() > 0 && pending_records[0].write_edge <= edge_index) begin
        record_write_t entry;
        entry = pending_records.pop_front();
        record_data[entry.crossing] = entry.record;
        record_edge[entry.crossing] = entry.write_edge;
        record_cut[entry.crossing] = entry.cut;
        last_record_write_edge = entry.write_edge;
      end
    endfunction

    // queue entry or drop, the read of the head and the beats into the output register
    function void model_readout(input int edge_index);
      while (accepts_in_flight.size() > 0 && accepts_in_flight[0].queue_edge <= edge_index) begin
        request_t request;
        request = accepts_in_flight.pop_front();
        if (requests.size() >= QUEUE_DEPTH) begin
          drops++;
          if (model_drop_count < 65535)
            model_drop_count++;
          if (debug)
            $display("accept at %0d dropped", request.accept_edge);
        end else begin
          requests.push_back(request);
        end
      end

      if (!model_ro_valid || drive_ro_ready === 1'b1) begin
        if (readout_active && edge_index >= readout.read_edge + 2) begin
          model_ro_valid = 1'b1;
          model_ro_data = readout.error ? 64'd0 : readout.record[64 * readout_beat +: 64];
          model_ro_last = readout_beat == 7;
          model_ro_error = readout.error;
          model_ro_crossing = readout.crossing;
          model_ro_beat = readout_beat;
          model_ro_read_edge = readout.read_edge;
          model_ro_accept_edge = readout.accept_edge;
          if (readout_beat == 0 && readout.error) begin
            records_error++;
            if (model_readout_error_count < 65535)
              model_readout_error_count++;
          end
          if (readout_beat == 7) begin
            readout_active = 1'b0;
            last_beat7_edge = edge_index;
            records_read++;
          end
          readout_beat++;
        end else begin
          model_ro_valid = 1'b0;
        end
      end

      if (requests.size() > 0 && !readout_active && readout_ready(requests[0], edge_index)) begin
        int crossing;
        readout = requests.pop_front();
        crossing = readout.crossing;
        readout.read_edge = edge_index;
        readout.error = crossing < 0 || record_cut[crossing]
                        || (record_edge.exists(crossing + 512) && record_edge[crossing + 512] < edge_index);
        readout.record = readout.error ? '0 : record_data[crossing];
        readout_active = 1'b1;
        readout_beat = 0;
        if (debug)
          $display("read of crossing %0d (accepted at %0d) at %0d%s", crossing, readout.accept_edge, edge_index,
                   readout.error ? " as an error" : "");
      end

      model_ro_busy = requests.size() >= 7;
    endfunction

    function bit readout_ready(input request_t request, input int edge_index);
      if (edge_index < request.queue_edge + 2 || edge_index < last_beat7_edge + 2)
        return 1'b0;
      if (last_record_write_edge == edge_index)
        return 1'b0;
      if (request.crossing < 0)
        return 1'b1;
      return record_edge.exists(request.crossing) && record_edge[request.crossing] < edge_index;
    endfunction

    // output checks
    function void check_triggers(input int edge_index, input bit in_reset);
      int registered;
      registered = edge_index - 1;
      if (in_reset) begin
        if (sampled_trig_valid !== 1'b0)
          fail("trig_valid not low while the core is in reset");
        if (sampled_trig_word !== 80'd0)
          fail($sformatf("trig_word %h while the core is in reset", sampled_trig_word));
        model_trig_word = '0;
        return;
      end
      if (sampled_trig_valid === 1'b1) begin
        model_trig_word = sampled_trig_word;
        trigger_edges.push_back(registered);
        if (expected_triggers.size() == 0) begin
          fail($sformatf("unexpected trigger word %h", sampled_trig_word));
        end else begin
          expected_trigger_t expected;
          int latency;
          expected = expected_triggers.pop_front();
          latency = registered - expected.slot2_edge;
          check_count++;
          if (latency != TRIGGER_LATENCY)
            fail($sformatf("crossing %0d: trigger latency %0d", expected.crossing, latency));
          if (measured_latency < 0)
            measured_latency = latency;
          else if (latency != measured_latency)
            fail($sformatf("trigger latency not constant: %0d then %0d", measured_latency, latency));
          if (sampled_trig_word !== expected.word)
            fail($sformatf("crossing %0d: trig_word %h, expected %h", expected.crossing, sampled_trig_word,
                           expected.word));
          triggers_seen++;
          if (window_open) begin
            if (window_triggers == 0)
              window_first_edge = registered;
            window_last_edge = registered;
            window_triggers++;
          end
        end
      end else if (sampled_trig_valid !== 1'b0) begin
        fail("trig_valid unknown");
      end else if (sampled_trig_word !== model_trig_word) begin
        fail($sformatf("trig_word changed to %h without trig_valid, last word %h", sampled_trig_word,
                       model_trig_word));
      end
      while (expected_triggers.size() > 0 && expected_triggers[0].slot2_edge + 16 < registered) begin
        fail($sformatf("crossing %0d: trigger word missing", expected_triggers[0].crossing));
        void'(expected_triggers.pop_front());
      end
    endfunction

    function string readout_context();
      string text;
      text = $sformatf("last beat loaded: crossing %0d beat %0d, accepted at %0d, read at %0d", model_ro_crossing,
                       model_ro_beat, model_ro_accept_edge, model_ro_read_edge);
      if (readout_active)
        text = $sformatf("%s; crossing %0d accepted at %0d, read at %0d, next beat %0d", text, readout.crossing,
                         readout.accept_edge, readout.read_edge, readout_beat);
      else if (requests.size() > 0)
        text = $sformatf("%s; head crossing %0d accepted at %0d, not read", text, requests[0].crossing,
                         requests[0].accept_edge);
      return text;
    endfunction

    // every readout output against the model, after the previous edge
    function void check_readout(input int edge_index, input bit in_reset);
      logic expected_valid, expected_last, expected_error, expected_busy;
      logic [63:0] expected_data;
      expected_valid = in_reset ? 1'b0 : model_ro_valid;
      expected_data = in_reset ? 64'd0 : model_ro_data;
      expected_last = in_reset ? 1'b0 : model_ro_last;
      expected_error = in_reset ? 1'b0 : model_ro_error;
      expected_busy = in_reset ? 1'b0 : model_ro_busy;
      if (sampled_ro_busy === 1'b1)
        ro_busy_seen++;
      if (sampled_ro_valid !== expected_valid)
        fail($sformatf("after edge %0d: ro_valid %b, expected %b (%s)", edge_index - 1,
                       sampled_ro_valid, expected_valid, readout_context()));
      else if (sampled_ro_data !== expected_data || sampled_ro_last !== expected_last
               || sampled_ro_error !== expected_error)
        fail($sformatf("after edge %0d: ro_data %h last %b error %b, expected %h %b %b (%s)", edge_index - 1,
                       sampled_ro_data, sampled_ro_last, sampled_ro_error, expected_data, expected_last,
                       expected_error, readout_context()));
      else if (expected_valid)
        check_count++;
      if (sampled_ro_busy !== expected_busy)
        fail($sformatf("after edge %0d: ro_busy %b, expected %b with %0d requests waiting", edge_index - 1,
                       sampled_ro_busy, expected_busy, requests.size()));

      // beats as loaded at the port, beat 0 of each readout with its edge and error flag
      if (in_reset) begin
        port_beat_first = 1'b1;
      end else if (sampled_ro_valid === 1'b1 && (previous_ro_valid !== 1'b1 || previous_ro_ready === 1'b1)) begin
        if (port_beat_first) begin
          beat0_edges.push_back(edge_index - 1);
          beat0_errors.push_back(sampled_ro_error);
        end
        port_beat_first = sampled_ro_last;
      end
      previous_ro_valid = in_reset ? 1'b0 : sampled_ro_valid;
      previous_ro_ready = drive_ro_ready;
    endfunction

    // one core edge
    function void core_step(input int edge_index);
      bit old_internal, new_internal, capture;
      if (drive_test_mode) begin
        core_step_bypassed(edge_index);
        return;
      end
      old_internal = core_internal_rst_n;
      new_internal = core_sync_first;
      core_sync_first = drive_rst_n;
      core_internal_rst_n = new_internal;

      if (core_reset_assert.size() > 0) begin
        check_triggers(edge_index, !old_internal);
        check_readout(edge_index, !old_internal);
      end

      if (old_internal && !new_internal) begin
        if (debug)
          $display("core reset asserted at %0d", edge_index);
        core_reset_assert.push_back(edge_index);
        core_reset_release.push_back(-1);
      end
      if (!old_internal && new_internal) begin
        if (core_reset_release.size() > 0)
          core_reset_release[core_reset_release.size() - 1] = edge_index;
        core_release_edge = edge_index;
        if (debug)
          $display("core reset released at %0d", edge_index);
      end
      if (!new_internal)
        model_core_clear(edge_index);

      capture = old_internal && new_internal;
      if (capture)
        model_capture(edge_index);
      capture_read_value(edge_index);
    endfunction

    function void model_capture(input int edge_index);
      model_apply_writes(edge_index);
      model_feeder(edge_index, drive_cell_frame, drive_cell_data);
      if (drive_l1a === 1'b1)
        model_accept(edge_index);
      model_record_writes(edge_index);
      model_readout(edge_index);
    endfunction

    function void capture_read_value(input int edge_index);
      axi_result_t result;
      if (edge_index != read_capture_edge || !axi_results.exists(read_capture_id))
        return;
      result = axi_results[read_capture_id];
      result.read_expected = read_live(read_capture_index);
      axi_results[read_capture_id] = result;
      read_capture_edge = -1;
    endfunction

    // with test_mode high the port reset clears the registers as soon as it is driven, one edge earlier
    function void core_step_bypassed(input int edge_index);
      bit level;
      level = drive_rst_n;
      if (core_reset_assert.size() > 0) begin
        check_triggers(edge_index, !level);
        check_readout(edge_index, !level);
      end
      if (core_level_previous && !level) begin
        core_reset_assert.push_back(edge_index - 1);
        core_reset_release.push_back(-1);
      end
      if (!core_level_previous && level && core_reset_release.size() > 0)
        core_reset_release[core_reset_release.size() - 1] = edge_index - 1;
      if (!level)
        model_core_clear(edge_index - 1);
      core_level_previous = level;
      core_internal_rst_n = level;
      core_sync_first = level;
      if (level)
        model_capture(edge_index);
      capture_read_value(edge_index);
    endfunction

    // cell data
    function logic [15:0] make_cell(input int kind);
      logic [7:0] et;
      logic [5:0] cell_time;
      logic [1:0] quality;
      quality = chance(90) ? 2'(random_range(1, 3)) : 2'd0;
      case (kind)
        1: begin
          et = 8'(random_range(4, 40));
          cell_time = 6'(random_range(0, 10));
        end
        2: begin
          et = chance(90) ? 8'(random_range(4, 70)) : 8'(random_range(71, 255));
          cell_time = 6'(random_range(16, 62));
        end
        3: begin
          return 16'(random32());
        end
        default: begin
          et = 8'(random_range(0, 3));
          cell_time = 6'(random_range(0, 63));
        end
      endcase
      if (chance(3))
        cell_time = 6'd63;
      return {quality, cell_time, et};
    endfunction

    function logic [1535:0] make_slot(input int slot);
      logic [1535:0] data;
      int tower_kind, cell_kind, r;
      data = '0;
      for (int k = 0; k < 6; k++)
        for (int p = 0; p < 2; p++)
          for (int e = 0; e < 2; e++) begin
            r = 6 * (2 * k + p) + 2 * slot + e;
            if (data_profile == PROFILE_PHYSICS) begin
              tower_kind = int'(random32() % 100);
              if (tower_kind < delayed_tower_percent)
                tower_kind = 2;
              else if (tower_kind < delayed_tower_percent + prompt_tower_percent)
                tower_kind = 1;
              else if (tower_kind < delayed_tower_percent + prompt_tower_percent + random_tower_percent)
                tower_kind = 3;
              else
                tower_kind = 0;
            end
            for (int d = 0; d < 4; d++) begin
              logic [15:0] cell_word;
              case (data_profile)
                PROFILE_PHYSICS: begin
                  cell_kind = tower_kind;
                  if ((tower_kind == 1 || tower_kind == 2) && chance(30))
                    cell_kind = 0;
                  cell_word = make_cell(cell_kind);
                end
                PROFILE_RANDOM: cell_word = 16'(random32());
                PROFILE_FULL: cell_word = {2'(random_range(1, 3)), 6'(full_time), 8'd255};
                PROFILE_HOT: begin
                  cell_word = 16'd0;
                  foreach (hot_towers[i])
                    if (hot_towers[i] == r)
                      cell_word = {2'd3, 6'(hot_time), 8'(hot_et)};
                end
                PROFILE_EXTREME: begin
                  case (random_range(0, 4))
                    0: cell_word[13:8] = 6'd0;
                    1: cell_word[13:8] = 6'd1;
                    2: cell_word[13:8] = 6'd62;
                    3: cell_word[13:8] = 6'd63;
                    default: cell_word[13:8] = 6'(random32());
                  endcase
                  cell_word[7:0] = chance(30) ? 8'd255 : 8'(random32());
                  cell_word[15:14] = 2'(random32());
                end
                default: cell_word = 16'd0;
              endcase
              data[16 * (16 * k + 8 * p + 4 * e + d) +: 16] = cell_word;
            end
          end
      return data;
    endfunction

    // core inputs for the next edge
    function void core_drive(input int edge_index);
      int next_edge, due;
      bit frame, request_l1a, capture_next;
      next_edge = edge_index + 1;

      if (core_reset_count > 0) begin
        drive_rst_n = 1'b0;
        core_reset_count--;
      end else if (core_reset_request > 0) begin
        drive_rst_n = 1'b0;
        core_reset_count = core_reset_request - 1;
        core_reset_request = 0;
      end else begin
        drive_rst_n = 1'b1;
      end

      if (drive_test_mode && drive_rst_n && !core_level_previous)
        core_release_edge = edge_index;
      capture_next = drive_test_mode ? drive_rst_n : core_internal_rst_n && core_sync_first;

      due = model_aligned ? (model_slot + 1) % 3 : 0;
      if (due == 0 && data_profile == PROFILE_PHYSICS) begin
        delayed_tower_percent = chance(10) ? 0 : random_range(1, 10);
        prompt_tower_percent = random_range(0, 15);
        random_tower_percent = random_range(0, 3);
      end
      drive_cell_data = make_slot(due);

      // the internal reset still holds two edges after the port rises, so junk is driven there too
      if (drive_rst_n == 1'b0 || (junk_in_reset && !capture_next)) begin
        frame = junk_in_reset && chance(30);
        request_l1a = junk_in_reset && chance(30);
      end else begin
        if (model_aligned && capture_next) begin
          if (cut_request != 0 && due == cut_request) begin
            frame = 1'b1;
            cut_request = 0;
          end else if (frame_storm > 0) begin
            frame = 1'b1;
            if (storm_first_edge < 0)
              storm_first_edge = next_edge;
            if (storm_first_cut < 0 && due != 0)
              storm_first_cut = next_edge;
            storm_last_edge = next_edge;
            frame_storm--;
          end else begin
            frame = due == 0 && chance(frame_percent);
          end
        end else begin
          frame = first_frame_delay >= 0 && capture_next && next_edge >= core_release_edge + 1 + first_frame_delay;
        end
        request_l1a = 1'b0;
        if (l1a_at_release && capture_next && next_edge == core_release_edge + 1) begin
          request_l1a = 1'b1;
          l1a_at_release = 1'b0;
        end else if (l1a_burst > 0) begin
          request_l1a = 1'b1;
          l1a_burst--;
        end else if (l1a_per_mille > 0 && int'(random32() % 1000) < l1a_per_mille
                     && outstanding_requests() < l1a_max_outstanding
                     && next_edge - last_l1a_edge > l1a_spacing) begin
          request_l1a = 1'b1;
        end
      end
      drive_cell_frame = frame;
      drive_l1a = request_l1a;
      if (request_l1a)
        last_l1a_edge = next_edge;
      drive_ro_ready = !ro_ready_hold_low && chance(ro_ready_percent);
    endfunction

    function void core_sample(input logic trig_valid, input logic [79:0] trig_word, input logic ro_valid,
                              input logic [63:0] ro_data, input logic ro_last, input logic ro_error,
                              input logic ro_busy);
      sampled_trig_valid = trig_valid;
      sampled_trig_word = trig_word;
      sampled_ro_valid = ro_valid;
      sampled_ro_data = ro_data;
      sampled_ro_last = ro_last;
      sampled_ro_error = ro_error;
      sampled_ro_busy = ro_busy;
    endfunction

    // AXI4-Lite master and the configuration model

    axi_command_t axi_queue[$];
    axi_result_t axi_results[int];
    int axi_next_id;
    axi_command_t axi_current;
    bit axi_active;
    int axi_phase;
    bit aw_pending, w_pending, ar_pending;
    bit aw_done, w_done, ar_done, b_done, r_done;
    int aw_edge, w_edge, ar_edge;
    int axi_release_edge;
    int axi_first_ready_edge;
    int b_first_edge, r_first_edge;
    bit write_modeled, read_modeled;
    int axi_gap;
    int axi_gap_max;
    int bready_percent;
    int rready_percent;
    bit axi_sync_first;
    bit axi_internal_rst_n;
    bit axi_level_previous;
    int axi_reset_request;
    int axi_reset_count;
    int axi_ignore_until;
    int axi_reset_assert[$];
    bit axi_hold_valid_in_reset;
    logic previous_bvalid, previous_rvalid;
    logic [1:0] previous_bresp, previous_rresp;
    logic [31:0] previous_rdata;
    logic previous_bready, previous_rready;

    function logic [31:0] read_live(input int index);
      case (index)
        REG_ID: return ID_VALUE;
        REG_STATUS: return {30'd0, model_aligned, model_frame_error};
        REG_DROP_COUNT: return 32'(model_drop_count);
        REG_READOUT_ERROR_COUNT: return 32'(model_readout_error_count);
        default: return regs_arch[index];
      endcase
    endfunction

    function bit axi_reset_recent(input int edge_index);
      foreach (axi_reset_assert[i])
        if (axi_reset_assert[i] <= edge_index && axi_reset_assert[i] + 200 >= edge_index)
          return 1'b1;
      return 1'b0;
    endfunction

    function void model_write(input int h);
      int index;
      logic [31:0] value;
      axi_result_t result;
      result = axi_results[axi_current.id];
      result.write_edge = h;
      index = reg_index(axi_current.write_address);
      result.write_rejected = write_rejected(axi_current.write_address, axi_current.write_data,
                                             axi_current.write_strobe);
      if (!result.write_rejected && !core_in_reset_at(h)) begin
        pending_write_t entry;
        value = axi_current.write_data & reg_field_mask(index);
        if (index != REG_STATUS)
          regs_arch[index] = value;
        entry.handshake_edge = h;
        entry.index = index;
        entry.value = value;
        pending_writes.push_back(entry);
      end
      axi_results[axi_current.id] = result;
    endfunction

    function void model_read(input int h);
      int index;
      axi_result_t result;
      result = axi_results[axi_current.id];
      result.read_edge = h;
      index = reg_index(axi_current.read_address);
      result.read_rejected = index < 0;
      result.read_expected = index < 0 ? 32'd0 : read_live(index);
      result.read_live_at_handshake = result.read_expected;
      axi_results[axi_current.id] = result;
      if (index >= 0 && reg_volatile(index)) begin
        read_capture_edge = h + 1;
        read_capture_id = axi_current.id;
        read_capture_index = index;
      end
    endfunction

    // a core reset during the access allows SLVERR, and one that reaches the chain to tile 5 early requires it
    function bit response_must_error(input int h, input int t, input logic [15:0] address,
                                               output bit either);
      int assert_edge;
      either = 1'b0;
      assert_edge = core_reset_between(h, t);
      if (assert_edge < 0)
        return 1'b0;
      if (address[15:8] == 8'h15 && assert_edge <= h + 8)
        return 1'b1;
      either = 1'b1;
      return 1'b0;
    endfunction

    function void count_reset_response(input bit required, input bit either, input logic [1:0] response);
      if (required)
        reset_responses_required++;
      if (either)
        reset_responses_either++;
      if ((required || either) && response === 2'b10)
        reset_responses_slverr++;
    endfunction

    function void check_write_response(input int t);
      axi_result_t result;
      bit either, must_error;
      int latency;
      result = axi_results[axi_current.id];
      result.b_edge = t;
      result.bresp = sampled_bresp;
      axi_results[axi_current.id] = result;
      latency = b_first_edge - result.write_edge;
      if (latency > response_max_latency)
        response_max_latency = latency;
      if (latency > RESPONSE_BOUND && !core_reset_recent(result.write_edge, 100)
          && !axi_reset_recent(result.write_edge))
        fail($sformatf("write %h: response %0d core cycles after the handshake", axi_current.write_address,
                       latency));
      if (!axi_current.auto_check)
        return;
      check_count++;
      must_error = response_must_error(result.write_edge, t, axi_current.write_address, either)
                   || core_in_reset_at(result.write_edge);
      either = either && !must_error;
      count_reset_response(must_error && !result.write_rejected, either, sampled_bresp);
      if (sampled_bresp !== 2'b00 && sampled_bresp !== 2'b10)
        fail($sformatf("write %h: bresp %b", axi_current.write_address, sampled_bresp));
      else if (either)
        ;
      else if ((result.write_rejected || must_error) && sampled_bresp !== 2'b10)
        fail($sformatf("write %h data %h strobe %h: OKAY, expected SLVERR", axi_current.write_address,
                       axi_current.write_data, axi_current.write_strobe));
      else if (!(result.write_rejected || must_error) && sampled_bresp !== 2'b00)
        fail($sformatf("write %h data %h: SLVERR, expected OKAY", axi_current.write_address,
                       axi_current.write_data));
    endfunction

    function void check_read_response(input int t);
      axi_result_t result;
      bit either, must_error, rejected;
      int index, latency;
      logic [31:0] expected;
      result = axi_results[axi_current.id];
      result.r_edge = t;
      result.rresp = sampled_rresp;
      result.rdata = sampled_rdata;
      axi_results[axi_current.id] = result;
      latency = r_first_edge - result.read_edge;
      if (axi_current.kind == AXI_BOTH && b_first_edge > result.read_edge)
        latency = r_first_edge - b_first_edge;
      if (latency > response_max_latency)
        response_max_latency = latency;
      if (latency > RESPONSE_BOUND && !core_reset_recent(result.read_edge, 100)
          && !axi_reset_recent(result.read_edge))
        fail($sformatf("read %h: response %0d core cycles after the handshake", axi_current.read_address,
                       latency));
      if (!axi_current.auto_check)
        return;
      check_count++;
      index = reg_index(axi_current.read_address);
      must_error = response_must_error(result.read_edge, t, axi_current.read_address, either)
                   || core_in_reset_at(result.read_edge);
      either = either && !must_error;
      count_reset_response(must_error && reg_index(axi_current.read_address) >= 0, either, sampled_rresp);
      rejected = result.read_rejected || must_error;
      if (sampled_rresp === 2'b10) begin
        if (sampled_rdata !== 32'd0)
          fail($sformatf("read %h: SLVERR with data %h", axi_current.read_address, sampled_rdata));
        if (!rejected && !either)
          fail($sformatf("read %h: SLVERR, expected OKAY", axi_current.read_address));
      end else if (sampled_rresp === 2'b00) begin
        if (rejected)
          fail($sformatf("read %h: OKAY, expected SLVERR (handshake %0d, response %0d)", axi_current.read_address,
                         result.read_edge, t));
        else if (reg_volatile(index) && either) begin
          if (sampled_rdata !== result.read_expected && sampled_rdata !== result.read_live_at_handshake
              && sampled_rdata !== read_live(index))
            fail($sformatf("read %h: data %h, expected %h, %h or %h", axi_current.read_address, sampled_rdata,
                           result.read_expected, result.read_live_at_handshake, read_live(index)));
        end else if (reg_volatile(index)) begin
          if (sampled_rdata !== result.read_expected)
            fail($sformatf("read %h: data %h, expected %h after edge %0d", axi_current.read_address, sampled_rdata,
                           result.read_expected, result.read_edge + 1));
        end else if (either) begin
          if (sampled_rdata !== result.read_expected)
            fail($sformatf("read %h: data %h, expected %h", axi_current.read_address, sampled_rdata,
                           result.read_expected));
        end else begin
          expected = read_live(index);
          if (sampled_rdata !== expected)
            fail($sformatf("read %h: data %h, expected %h", axi_current.read_address, sampled_rdata, expected));
        end
      end else begin
        fail($sformatf("read %h: rresp %b", axi_current.read_address, sampled_rresp));
      end
    endfunction

    function void axi_finish(input bit aborted);
      axi_result_t result;
      result = axi_results[axi_current.id];
      if (!aborted && axi_current.kind == AXI_BOTH) begin
        if (aw_edge <= ar_edge && r_first_edge <= result.b_edge)
          fail($sformatf("read %h answered at %0d, before the B handshake at %0d of the write accepted ahead of it",
                         axi_current.read_address, r_first_edge, result.b_edge));
        if (aw_edge > ar_edge && b_first_edge <= result.r_edge)
          fail($sformatf("write %h answered at %0d, before the R handshake at %0d of the read accepted ahead of it",
                         axi_current.write_address, b_first_edge, result.r_edge));
      end
      result.done = 1'b1;
      result.aborted = aborted;
      axi_results[axi_current.id] = result;
      axi_active = 1'b0;
      aw_pending = 1'b0;
      w_pending = 1'b0;
      ar_pending = 1'b0;
      axi_gap = axi_gap_max > 0 ? random_range(0, axi_gap_max) : 0;
    endfunction

    function void axi_step(input int edge_index);
      bit old_internal, new_internal;
      old_internal = axi_internal_rst_n;
      new_internal = axi_sync_first;
      axi_sync_first = drive_axi_rst_n;
      axi_internal_rst_n = new_internal;

      // with test_mode high the slave follows the port reset directly
      if (drive_test_mode) begin
        old_internal = drive_axi_rst_n;
        new_internal = drive_axi_rst_n;
        axi_sync_first = drive_axi_rst_n;
        axi_internal_rst_n = drive_axi_rst_n;
        if (axi_level_previous && !drive_axi_rst_n)
          axi_reset_assert.push_back(edge_index - 2);
        axi_level_previous = drive_axi_rst_n;
      end

      if (!old_internal && axi_reset_assert.size() > 0) begin
        if (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0 || sampled_bvalid !== 1'b0
            || sampled_rvalid !== 1'b0)
          fail("AXI ready or response valid not low while the slave is in reset");
      end
      if (old_internal && !new_internal && !drive_test_mode)
        axi_reset_assert.push_back(edge_index);
      if (!old_internal && new_internal && !drive_test_mode) begin
        axi_release_edge = edge_index - 2;
        axi_first_ready_edge = -1;
      end

      // the slave still takes handshakes at the edge after which its reset asserts, and an access whose
      // handshakes are all done by then reaches the core with its response discarded
      if (old_internal && !new_internal && axi_active)
        axi_handshakes(edge_index);

      // a held access survives the reset only if the slave had not taken it
      if (old_internal && !new_internal && axi_active
          && ((axi_current.kind != AXI_READ && (aw_done || w_done)) || (axi_current.kind != AXI_WRITE && ar_done)))
        axi_finish(1'b1);
      if (debug && old_internal != new_internal)
        $display("AXI reset %s at %0d", new_internal ? "released" : "asserted", edge_index);
      if (!(old_internal && new_internal) || axi_reset_assert.size() == 0) begin
        previous_bvalid = 1'b0;
        previous_rvalid = 1'b0;
        return;
      end

      check_ready_rules(edge_index);

      // responses, checked before this edge's handshakes
      if (sampled_bvalid === 1'b1) begin
        if (edge_index <= axi_ignore_until)
          ;
        else if (!(axi_active && write_modeled && !b_done))
          fail("bvalid without an outstanding write");
        else begin
          if (b_first_edge < 0)
            b_first_edge = edge_index;
        end
        if (edge_index > axi_ignore_until && axi_active && write_modeled && !b_done && drive_bready) begin
          b_done = 1'b1;
          if (debug)
            $display("edge %0d: B %b handshake", edge_index, sampled_bresp);
          check_write_response(edge_index);
        end
      end
      if (sampled_rvalid === 1'b1) begin
        if (edge_index <= axi_ignore_until)
          ;
        else if (!(axi_active && read_modeled && !r_done))
          fail("rvalid without an outstanding read");
        else begin
          if (r_first_edge < 0)
            r_first_edge = edge_index;
        end
        if (edge_index > axi_ignore_until && axi_active && read_modeled && !r_done && drive_rready) begin
          r_done = 1'b1;
          if (debug)
            $display("edge %0d: R %b %h handshake", edge_index, sampled_rresp, sampled_rdata);
          check_read_response(edge_index);
        end
      end
      if (previous_bvalid === 1'b1 && !previous_bready && edge_index > axi_ignore_until + 2
          && (sampled_bvalid !== 1'b1 || sampled_bresp !== previous_bresp))
        fail("write response not held while bready is low");
      if (previous_rvalid === 1'b1 && !previous_rready && edge_index > axi_ignore_until + 2
          && (sampled_rvalid !== 1'b1 || sampled_rresp !== previous_rresp || sampled_rdata !== previous_rdata))
        fail("read response not held while rready is low");
      previous_bvalid = sampled_bvalid;
      previous_rvalid = sampled_rvalid;
      previous_bresp = sampled_bresp;
      previous_rresp = sampled_rresp;
      previous_rdata = sampled_rdata;
      previous_bready = drive_bready;
      previous_rready = drive_rready;

      if (axi_active) begin
        axi_handshakes(edge_index);
        if ((axi_current.kind == AXI_READ || b_done) && (axi_current.kind == AXI_WRITE || r_done))
          axi_finish(1'b0);
      end
    endfunction

    // handshakes, with the write modeled ahead of a read taken at the same edge
    function void axi_handshakes(input int edge_index);
      if (aw_pending && sampled_awready === 1'b1) begin
        aw_pending = 1'b0;
        aw_done = 1'b1;
        aw_edge = edge_index;
        if (core_blocks_address(edge_index))
          fail("write address accepted while the core is in reset");
      end
      if (w_pending && sampled_wready === 1'b1) begin
        w_pending = 1'b0;
        w_done = 1'b1;
        w_edge = edge_index;
      end
      if (ar_pending && sampled_arready === 1'b1) begin
        ar_pending = 1'b0;
        ar_done = 1'b1;
        ar_edge = edge_index;
        if (core_blocks_address(edge_index))
          fail("read address accepted while the core is in reset");
      end
      if (debug && aw_edge == edge_index && axi_current.kind != AXI_READ)
        $display("edge %0d: AW %h handshake", edge_index, axi_current.write_address);
      if (debug && w_edge == edge_index && axi_current.kind != AXI_READ)
        $display("edge %0d: W %h handshake", edge_index, axi_current.write_data);
      if (debug && ar_edge == edge_index && axi_current.kind != AXI_WRITE)
        $display("edge %0d: AR %h handshake", edge_index, axi_current.read_address);
      if (aw_done && w_done && !write_modeled) begin
        write_modeled = 1'b1;
        model_write(edge_index);
      end
      if (ar_done && !read_modeled) begin
        read_modeled = 1'b1;
        model_read(edge_index);
      end
    endfunction

    // registered ready outputs against the access held by the slave
    function void check_ready_rules(input int edge_index);
      bit ready_seen, write_held, read_held, data_held;
      ready_seen = sampled_awready === 1'b1 || sampled_wready === 1'b1 || sampled_arready === 1'b1;

      // after an AXI reset the core-ready synchronizer must sample the flag twice
      if (!drive_test_mode && axi_release_edge >= 0 && edge_index >= axi_release_edge + 4) begin
        if (ready_seen && axi_first_ready_edge < 0)
          axi_first_ready_edge = edge_index - 2;
        if (edge_index <= axi_release_edge + 8 && ready_seen)
          fail($sformatf("ready high after edge %0d, AXI reset released at port edge %0d (earliest rise %0d)",
                         edge_index - 2, axi_release_edge, axi_release_edge + 8));
      end

      if (!axi_active || edge_index <= axi_ignore_until)
        return;
      write_held = axi_current.kind != AXI_READ && aw_done && aw_edge < edge_index && !b_done;
      read_held = axi_current.kind != AXI_WRITE && ar_done && ar_edge < edge_index && !r_done;
      data_held = axi_current.kind != AXI_READ && w_done && w_edge < edge_index && !b_done;
      if ((write_held || read_held) && (sampled_awready === 1'b1 || sampled_arready === 1'b1))
        fail($sformatf("awready %b arready %b while the slave holds %s address", sampled_awready, sampled_arready,
                       write_held ? "a write" : "a read"));
      // a read held behind a write finds the slave idle after the B handshake, so wready may rise
      if (read_held && aw_done && aw_edge >= 0 && aw_edge <= ar_edge)
        read_held = 1'b0;
      if ((data_held || read_held) && sampled_wready === 1'b1)
        fail($sformatf("wready high while the slave holds %s", data_held ? "a write data beat" : "only a read"));
    endfunction

    function void axi_drive(input int edge_index);
      if (axi_reset_count > 0) begin
        axi_reset_count--;
      end else if (axi_reset_request > 0) begin
        axi_reset_count = axi_reset_request - 1;
        axi_reset_request = 0;
        drive_axi_rst_n = 1'b0;
        axi_ignore_until = edge_index + 4;
        if (axi_active)
          axi_finish(1'b1);
      end else begin
        drive_axi_rst_n = 1'b1;
      end
      if (axi_reset_count > 0)
        drive_axi_rst_n = 1'b0;

      if (!axi_active && axi_queue.size() > 0 && (drive_axi_rst_n || axi_hold_valid_in_reset)) begin
        if (axi_gap > 0) begin
          axi_gap--;
        end else begin
          axi_result_t result;
          axi_current = axi_queue.pop_front();
          axi_active = 1'b1;
          axi_phase = 0;
          aw_pending = 1'b0;
          w_pending = 1'b0;
          ar_pending = 1'b0;
          aw_done = axi_current.kind == AXI_READ;
          w_done = axi_current.kind == AXI_READ;
          ar_done = axi_current.kind == AXI_WRITE;
          b_done = 1'b0;
          r_done = 1'b0;
          b_first_edge = -1;
          r_first_edge = -1;
          aw_edge = -1;
          w_edge = -1;
          ar_edge = -1;
          write_modeled = axi_current.kind == AXI_READ;
          read_modeled = axi_current.kind == AXI_WRITE;
          result = '{default: 0};
          axi_results[axi_current.id] = result;
          if (axi_current.kind != AXI_READ) begin
            aw_pending = axi_current.w_lag >= 0;
            w_pending = axi_current.w_lag <= 0;
          end
          ar_pending = axi_current.kind != AXI_WRITE && axi_current.ar_lag <= 0;
        end
      end else if (axi_active) begin
        axi_phase++;
        if (!aw_done && !aw_pending && axi_phase >= -axi_current.w_lag)
          aw_pending = 1'b1;
        if (!w_done && !w_pending && axi_phase >= axi_current.w_lag)
          w_pending = 1'b1;
        if (!ar_done && !ar_pending && axi_phase >= axi_current.ar_lag)
          ar_pending = 1'b1;
      end

      if (drive_axi_rst_n == 1'b0 && !axi_hold_valid_in_reset && axi_active)
        axi_finish(1'b1);

      drive_awvalid = aw_pending;
      drive_awaddr = aw_pending ? axi_current.write_address : 16'(random32());
      drive_wvalid = w_pending;
      drive_wdata = w_pending ? axi_current.write_data : random32();
      drive_wstrb = w_pending ? axi_current.write_strobe : 4'(random32());
      drive_arvalid = ar_pending;
      drive_araddr = ar_pending ? axi_current.read_address : 16'(random32());
      drive_bready = chance(bready_percent);
      drive_rready = chance(rready_percent);
    endfunction

    function void axi_sample(input logic awready, input logic wready, input logic arready, input logic bvalid,
                             input logic [1:0] bresp, input logic rvalid, input logic [1:0] rresp,
                             input logic [31:0] rdata);
      sampled_awready = awready;
      sampled_wready = wready;
      sampled_arready = arready;
      sampled_bvalid = bvalid;
      sampled_bresp = bresp;
      sampled_rvalid = rvalid;
      sampled_rresp = rresp;
      sampled_rdata = rdata;
    endfunction

    // random datapath setting that keeps region flags in play
    function logic [31:0] random_setting(input int index);
      case (index)
        REG_L1A_LATENCY: return 32'(random_range(L1A_LATENCY_MIN, 200));
        REG_SECTOR_COUNT_MIN: return 32'(random_range(0, 12));
        REG_REGION_MASK0, REG_REGION_MASK1, REG_REGION_MASK2: return random32() | random32();
        REG_REGION_COUNT_MIN: return 32'(random_range(0, 6));
        REG_REGION_ET: return {2'd0, 14'(random_range(0, 300)), 2'd0, 14'(random_range(0, 150))};
        default: begin
          if (index >= REG_DEPTH_CFG && index < REG_WALK)
            return {7'd0, 1'(chance(85)), 4'd0, 4'(random32()) | 4'b1000, 8'(random_range(0, 24)), 2'd0,
                    6'(random_range(-6, 30))};
          if (index >= REG_WALK && index < REG_REGION_COUNT_MIN)
            return {12'd0, 5'(random_range(0, 12)), 5'(random_range(0, 12)), 5'(random_range(0, 12)),
                    5'(random_range(0, 12))};
          if (index >= REG_OFFSET)
            return {8'd0, 6'(random_range(-16, 16)), 6'(random_range(-16, 16)), 6'(random_range(-16, 16)),
                    6'(random_range(-16, 16))};
          return random32();
        end
      endcase
    endfunction

    function int random_datapath_register();
      case (random_range(0, 9))
        0: return REG_SECTOR_COUNT_MIN;
        1: return REG_REGION_MASK0 + random_range(0, 2);
        2, 3: return REG_DEPTH_CFG + random_range(0, 3);
        4: return REG_WALK + random_range(0, 15);
        5: return REG_REGION_COUNT_MIN;
        6: return REG_REGION_ET;
        default: return REG_OFFSET + random_range(0, 71);
      endcase
    endfunction

    function void report();
      real cycles_per_crossing;
      $display("crossings %0d complete, %0d cut; trigger words %0d; records %0d (%0d with ro_error)",
               crossings_complete, crossings_cut, triggers_seen, records_read, records_error);
      $display("accepts %0d, %0d dropped; ro_busy samples %0d; largest flagged count %0d; all-flagged crossings %0d",
               accepts, drops, ro_busy_seen, max_sector_count, all_flagged_crossings);
      if (crossings_complete > 0)
        $display("mean flagged count %0.1f, sector flag set in %0d crossings",
                 real'(flagged_total) / crossings_complete, sector_flag_crossings);
      $display("cells saturated low %0d, high %0d; time code 63 %0d; ET 255 %0d", saturated_low_cells,
               saturated_high_cells, invalid_time_cells, full_scale_cells);
      $display("configuration boundaries %0d, seen on the new side %0d, on the old side %0d; phases %0d %0d %0d",
               config_boundaries, config_boundaries_new_seen, config_boundaries_old_seen, write_phase_hits[0],
               write_phase_hits[1], write_phase_hits[2]);
      $display("longest AXI response %0d core cycles; checks %0d", response_max_latency, check_count);
      if (reset_responses_required + reset_responses_either > 0)
        $display("responses around core resets: %0d required SLVERR, %0d free, %0d SLVERR given",
                 reset_responses_required, reset_responses_either, reset_responses_slverr);
      if (test_name == "workload") begin
        if (window_triggers < 201) begin
          fail($sformatf("throughput window holds only %0d trigger words", window_triggers));
        end else begin
          cycles_per_crossing = real'(window_last_edge - window_first_edge) / real'(window_triggers - 1);
          $display("FIGURE cycles_per_crossing %0.3f", cycles_per_crossing);
        end
        $display("FIGURE latency_cycles %0d", measured_latency);
      end
    endfunction

    function int axi_issue(input int kind, input logic [15:0] write_address, input logic [31:0] write_data,
                                     input logic [3:0] write_strobe, input logic [15:0] read_address,
                                     input int w_lag, input bit auto_check, input int ar_lag = 0);
      axi_command_t command;
      command.id = axi_next_id;
      command.kind = kind;
      command.write_address = write_address;
      command.write_data = write_data;
      command.write_strobe = write_strobe;
      command.read_address = read_address;
      command.w_lag = w_lag;
      command.ar_lag = ar_lag;
      command.auto_check = auto_check;
      axi_results[command.id] = '{default: 0};
      axi_queue.push_back(command);
      axi_next_id++;
      return command.id;
    endfunction

    // test helpers
    task wait_edges(input int count);
      repeat (count) @(edge_event);
      #(0.5);
    endtask

    task wait_until_edge(input int edge_index);
      while (current_edge < edge_index)
        wait_edges(1);
    endtask

    task wait_crossings(input int count);
      int target;
      target = model_crossing + count;
      while (model_crossing < target)
        wait_edges(1);
    endtask

    task axi_wait(input int id);
      int limit;
      limit = current_edge + 4000;
      while (!axi_results[id].done) begin
        if (current_edge > limit) begin
          fail($sformatf("AXI access %0d never completed", id));
          return;
        end
        wait_edges(1);
      end
    endtask

    task axi_write(input logic [15:0] address, input logic [31:0] data);
      int id;
      id = axi_issue(AXI_WRITE, address, data, 4'hF, 16'd0, random_range(-1, 1), 1'b1);
      axi_wait(id);
    endtask

    task axi_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
      int id;
      id = axi_issue(AXI_WRITE, address, data, strobe, 16'd0, 0, 1'b1);
      axi_wait(id);
    endtask

    task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      int id;
      id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, address, 0, 1'b1);
      axi_wait(id);
      data = axi_results[id].rdata;
      response = axi_results[id].rresp;
    endtask

    task axi_check_read(input logic [15:0] address);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
    endtask

    task expect_register(input logic [15:0] address, input logic [31:0] expected);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== 2'b00 || data !== expected)
        fail($sformatf("register %h reads %h (%b), expected %h", address, data, response, expected));
    endtask

    task wait_readout_idle();
      int limit;
      limit = current_edge + 6000;
      while ((outstanding_requests() > 0 || model_ro_valid) && current_edge < limit)
        wait_edges(1);
      if (outstanding_requests() > 0)
        fail($sformatf("readout did not drain, %0d requests left", outstanding_requests()));
      wait_edges(4);
    endtask

    task core_reset(input int length);
      core_reset_request = length;
      wait_edges(1);
      while (core_reset_count > 0 || !core_internal_rst_n)
        wait_edges(1);
    endtask

    task wait_aligned(input int crossings);
      int limit;
      limit = current_edge + 200;
      while (!model_aligned && current_edge < limit)
        wait_edges(1);
      if (!model_aligned)
        fail("no alignment after reset");
      wait_crossings(crossings);
    endtask

    task axi_reset(input int axi_cycles);
      axi_reset_request = axi_cycles;
      wait_edges(2);
      while (axi_reset_count > 0 || !axi_internal_rst_n)
        wait_edges(1);
    endtask

    task issue_l1a(input int count);
      l1a_burst = count;
      while (l1a_burst > 0)
        wait_edges(1);
      wait_edges(1);
    endtask

    task quiet_traffic();
      l1a_per_mille = 0;
      wait_readout_idle();
    endtask

    // tests
    task test_workload();
      int target;
      for (int i = 0; i < 6; i++) begin
        int index;
        index = random_datapath_register();
        axi_write(reg_address(index), random_setting(index));
      end
      axi_write(reg_address(REG_L1A_LATENCY), 32'(random_range(8, 64)));
      axi_write(reg_address(REG_SECTOR_COUNT_MIN), 32'(random_range(8, 16)));
      l1a_per_mille = 40;
      ro_ready_percent = 80;
      frame_percent = 97;
      wait_crossings(20);
      window_open = 1'b1;
      target = triggers_seen + 600;
      while (triggers_seen < target)
        wait_edges(1);
      window_open = 1'b0;
      quiet_traffic();
      expect_register(reg_address(REG_DROP_COUNT), 32'd0);
      expect_register(reg_address(REG_READOUT_ERROR_COUNT), 32'(model_readout_error_count));
      expect_register(reg_address(REG_STATUS), 32'h2);
      if (records_read < 20)
        fail($sformatf("only %0d records read out", records_read));
    endtask

    task test_config();
      logic [31:0] data;
      logic [1:0] response;
      int id;

      // one register in every tile, then broadcast and top registers
      for (int k = 0; k < 6; k++) begin
        int index;
        index = REG_OFFSET + 12 * k + random_range(0, 11);
        axi_write(reg_address(index), random_setting(index));
        axi_check_read(reg_address(index));
      end
      for (int index = REG_DEPTH_CFG; index <= REG_REGION_ET; index++) begin
        axi_write(reg_address(index), random_setting(index));
        axi_check_read(reg_address(index));
      end
      for (int index = REG_L1A_LATENCY; index <= REG_REGION_MASK2; index++) begin
        axi_write(reg_address(index), random_setting(index));
        axi_check_read(reg_address(index));
      end
      expect_register(16'h0000, ID_VALUE);
      l1a_per_mille = 20;
      ro_ready_percent = 90;

      // mid-traffic writes at every slot phase
      for (int i = 0; i < 70; i++) begin
        int index;
        axi_gap_max = random_range(0, 5);
        index = random_datapath_register();
        if (chance(20))
          index = REG_OFFSET + random_range(0, 71);
        axi_write(reg_address(index), random_setting(index));
        if (chance(30))
          axi_check_read(reg_address(index));
        if (chance(10))
          axi_write(reg_address(REG_L1A_LATENCY), 32'(random_range(8, 480)));
      end
      axi_gap_max = 2;

      // full-scale values and all-ones writes read back through the field masks
      axi_write(16'h0154, 32'hFFFF_FFFF);
      axi_check_read(16'h0154);
      axi_write(16'h1534, 32'hFFFF_FFFF);
      axi_check_read(16'h1534);
      axi_write(16'h1000 + 16'h0100 * 16'(random_range(0, 5)) + 16'h2C, 32'hFFFF_FFFF);
      axi_write(16'h0100, 32'hFFFF_FFFF);
      axi_check_read(16'h0100);
      axi_write(16'h014C, 32'hFFFF_FFFF);
      axi_check_read(16'h014C);
      axi_write(16'h0150, 32'hFFFF_FFFF);
      axi_check_read(16'h0150);
      axi_write(16'h000C, 32'hFFFF_FFFF);
      axi_check_read(16'h000C);
      axi_write(16'h0018, 32'hFFFF_FFFF);
      axi_check_read(16'h0018);

      // SLVERR for unmapped, misaligned, partial-strobe, read-only and out-of-range writes
      axi_write(16'h0024, 32'h1);
      axi_write(16'h00FC, 32'h1);
      axi_write(16'h0158, 32'h1);
      axi_write(16'h01FC, 32'h1);
      axi_write(16'h0200, 32'h1);
      axi_write(16'h0FFC, 32'h1);
      axi_write(16'h1030, 32'h1);
      axi_write(16'h10FC, 32'h1);
      axi_write(16'h1530, 32'h1);
      axi_write(16'h1600, 32'h1);
      axi_write(16'h2000, 32'h1);
      axi_write(16'hFFFC, 32'h1);
      axi_write(16'h1001, 32'h1);
      axi_write(16'h0102, 32'h1);
      axi_write(16'h000F, 32'h1);
      axi_write_strobe(16'h1004, 32'h0012_3456, 4'h7);
      axi_write_strobe(16'h0104, 32'h0102_0304, 4'hE);
      axi_write_strobe(16'h0008, 32'd64, 4'h1);
      axi_write_strobe(16'h1524, 32'h0000_0FFF, 4'h0);
      axi_write(16'h0000, 32'h0);
      axi_write(16'h001C, 32'h5);
      axi_write(16'h0020, 32'h5);
      axi_write(16'h0008, 32'd7);
      axi_write(16'h0008, 32'd481);
      axi_write(16'h0008, 32'd511);
      axi_write(16'h0008, 32'd0);
      axi_write(16'h0008, 32'd8);
      axi_check_read(16'h0008);
      axi_write(16'h0008, 32'd480);
      axi_check_read(16'h0008);
      axi_check_read(16'h0024);
      axi_check_read(16'h0158);
      axi_check_read(16'h1030);
      axi_check_read(16'h1600);
      axi_check_read(16'hFFFC);
      axi_check_read(16'h1002);
      axi_check_read(16'h0003);
      axi_check_read(16'h1004);
      axi_check_read(16'h0104);
      axi_check_read(16'h1524);

      // read and write presented in the same cycle, the write first
      for (int i = 0; i < 6; i++) begin
        int index;
        logic [31:0] value;
        index = i < 3 ? REG_OFFSET + random_range(0, 71) : random_datapath_register();
        value = random_setting(index);
        id = axi_issue(AXI_BOTH, reg_address(index), value, 4'hF, reg_address(index), 0, 1'b1);
        axi_wait(id);
        if (axi_results[id].rdata !== (value & reg_field_mask(index)))
          fail($sformatf("read with write to %h: %h, expected the new value %h", reg_address(index),
                         axi_results[id].rdata, value & reg_field_mask(index)));
      end
      id = axi_issue(AXI_BOTH, 16'h0008, 32'd300, 4'hF, 16'h0100, 0, 1'b1);
      axi_wait(id);

      // an address held without its data keeps a read back, a data beat held alone does not
      for (int i = 0; i < 8; i++) begin
        int index;
        logic [31:0] value, expected;
        case (i % 4)
          0: index = REG_OFFSET + random_range(0, 71);
          1: index = REG_L1A_LATENCY;
          2: index = REG_SECTOR_COUNT_MIN;
          default: index = random_datapath_register();
        endcase
        value = index == REG_L1A_LATENCY ? 32'(random_range(8, 480)) : random_setting(index);
        if (i < 4) begin
          expected = value & reg_field_mask(index);
          id = axi_issue(AXI_BOTH, reg_address(index), value, 4'hF, reg_address(index), random_range(3, 8), 1'b1,
                         i % 2 == 0 ? random_range(1, 2) : 0);
        end else begin
          expected = regs_arch[index];
          id = axi_issue(AXI_BOTH, reg_address(index), value, 4'hF, reg_address(index), -random_range(3, 8), 1'b1);
        end
        axi_wait(id);
        if (axi_results[id].rdata !== expected)
          fail($sformatf("read with %s write to %h: %h, expected %h", i < 4 ? "an earlier" : "a later",
                         reg_address(index), axi_results[id].rdata, expected));
      end

      // write and response channels with back-pressure
      bready_percent = 40;
      rready_percent = 40;
      for (int i = 0; i < 10; i++) begin
        int index;
        index = random_datapath_register();
        id = axi_issue(AXI_WRITE, reg_address(index), random_setting(index), 4'hF, 16'd0, random_range(-3, 3),
                       1'b1);
        axi_wait(id);
        axi_check_read(reg_address(index));
      end
      bready_percent = 100;
      rready_percent = 100;

      // sticky status bit cleared by a write of one
      cut_request = 1;
      wait_crossings(3);
      expect_register(16'h0004, 32'h3);
      axi_write(16'h0004, 32'h2);
      expect_register(16'h0004, 32'h3);
      axi_write(16'h0004, 32'h1);
      expect_register(16'h0004, 32'h2);

      quiet_traffic();
      expect_register(reg_address(REG_READOUT_ERROR_COUNT), 32'(model_readout_error_count));
      for (int i = 0; i < 3; i++)
        if (write_phase_hits[i] == 0)
          fail($sformatf("no configuration write took effect at slot phase %0d", i));
      if (config_boundaries_new_seen < 20 || config_boundaries_old_seen < 20)
        fail($sformatf("configuration boundaries seen in the output: %0d new side, %0d old side",
                       config_boundaries_new_seen, config_boundaries_old_seen));
    endtask

    // towers 0, 1, 6 and 7 of a tile pass through all sixteen of its lanes
    task write_lane_offsets(input int mode);
      for (int i = 0; i < 24; i++) begin
        int index;
        logic [31:0] value;
        index = REG_OFFSET + 12 * (i / 4) + (i % 4 < 2 ? i % 4 : i % 4 + 4);
        case (mode)
          0: value = {8'd0, 6'h1F, 6'h1F, 6'h1F, 6'h1F};
          1: value = {8'd0, 6'h20, 6'h20, 6'h20, 6'h20};
          2: value = {8'd0, 6'h1F, 6'h20, 6'h1F, 6'h20};
          default: value = 32'd0;
        endcase
        axi_write(reg_address(index), value);
      end
    endtask

    task test_edges();
      // every ET at 255, every region flagged, the sector count at its limits
      data_profile = PROFILE_FULL;
      full_time = 40;
      axi_write(16'h0154, {2'd0, 14'd0, 2'd0, 14'd9180});
      axi_write(16'h0150, 32'd36);
      axi_write(16'h000C, 32'd72);
      wait_crossings(6);
      axi_write(16'h0154, {2'd0, 14'd0, 2'd0, 14'd1});
      axi_write(16'h0150, 32'd1);
      wait_crossings(6);
      axi_write(16'h000C, 32'd73);
      wait_crossings(4);
      axi_write(16'h000C, 32'd127);
      wait_crossings(4);
      axi_write(16'h000C, 32'd0);
      axi_write(16'h0154, {2'd0, 14'h3FFF, 2'd0, 14'h3FFF});
      wait_crossings(4);
      axi_write(16'h0154, {2'd0, 14'd9180, 2'd0, 14'd0});
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'b1, 4'd0, 4'b1111, 8'd255, 2'd0, 6'h20});
      wait_crossings(6);
      if (all_flagged_crossings == 0)
        fail("no crossing had all 72 regions flagged");
      if (max_sector_count != 72)
        fail($sformatf("largest flagged count %0d", max_sector_count));

      // saturation at both ends of time, offset and walk
      data_profile = PROFILE_EXTREME;
      axi_write(16'h0154, {2'd0, 14'd200, 2'd0, 14'd10});
      axi_write(16'h0150, 32'd2);
      axi_write(16'h000C, 32'd3);
      for (int g = 0; g < 16; g++)
        axi_write(16'h0110 + 16'(4 * g), {12'd0, 5'd31, 5'd31, 5'd31, 5'd31});
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'b1, 4'd0, 4'b1111, 8'd0, 2'd0, 6'h20});
      write_lane_offsets(0);
      wait_crossings(8);
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'b1, 4'd0, 4'b1111, 8'd0, 2'd0, 6'h21});
      wait_crossings(8);
      for (int g = 0; g < 16; g++)
        axi_write(16'h0110 + 16'(4 * g), 32'd0);
      write_lane_offsets(1);
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'b1, 4'd0, 4'b1111, 8'd0, 2'd0, 6'h1F});
      wait_crossings(8);
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'b1, 4'd0, 4'b1111, 8'd0, 2'd0, 6'h1E});
      wait_crossings(8);
      write_lane_offsets(2);
      for (int g = 0; g < 16; g++)
        axi_write(16'h0110 + 16'(4 * g), {12'd0, 5'(random32()), 5'd31, 5'd0, 5'(random32())});
      wait_crossings(8);
      if (saturated_low_cells == 0 || saturated_high_cells == 0)
        fail($sformatf("saturation not reached: %0d low, %0d high", saturated_low_cells, saturated_high_cells));
      write_lane_offsets(3);

      // one hot tower at a time at the sector edges and tile borders
      for (int d = 0; d < 4; d++)
        axi_write(16'h0100 + 16'(4 * d), 32'h010E_0408);
      for (int g = 0; g < 16; g++)
        axi_write(16'h0110 + 16'(4 * g), 32'd0);
      axi_write(16'h0154, {2'd0, 14'd40, 2'd0, 14'd20});
      axi_write(16'h0150, 32'd1);
      axi_write(16'h000C, 32'd1);
      data_profile = PROFILE_HOT;
      hot_time = 50;
      hot_et = 120;
      for (int i = 0; i < 14; i++) begin
        int eta, phi;
        hot_towers.delete();
        case (i)
          0: begin eta = 0; phi = 0; end
          1: begin eta = 5; phi = 0; end
          2: begin eta = 0; phi = 11; end
          3: begin eta = 5; phi = 11; end
          default: begin eta = random_range(0, 5); phi = random_range(0, 11); end
        endcase
        if (i >= 4 && i < 9)
          phi = 2 * (i - 3) - (i % 2);
        hot_towers.push_back(6 * phi + eta);
        if (i >= 9)
          hot_towers.push_back(random_range(0, 71));
        wait_crossings(3);
      end

      // time code 63, quality masks and depth enables
      data_profile = PROFILE_PHYSICS;
      for (int i = 0; i < 12; i++) begin
        int d;
        d = random_range(0, 3);
        axi_write(16'h0100 + 16'(4 * d), {7'd0, 1'(chance(70)), 4'd0, 4'(random32()), 8'(random_range(0, 10)), 2'd0,
                                          6'(random_range(0, 20))});
        wait_crossings(random_range(1, 4));
      end
      data_profile = PROFILE_RANDOM;
      wait_crossings(12);
      if (invalid_time_cells == 0 || full_scale_cells == 0)
        fail("time code 63 or ET 255 never seen");
      data_profile = PROFILE_PHYSICS;
      quiet_traffic();
    endtask

    task test_readout();
      int drops_before, errors_before, busy_accept, drop_accept, before_reset;
      bit mixed_pattern[9] = '{0, 1, 1, 0, 1, 0, 0, 1, 0};

      // latency 8, single and back-to-back accepts
      axi_write(16'h0008, 32'd8);
      l1a_per_mille = 60;
      l1a_spacing = 2;
      ro_ready_percent = 70;
      wait_crossings(40);
      l1a_per_mille = 0;
      wait_readout_idle();
      ro_ready_percent = 100;
      issue_l1a(8);
      wait_readout_idle();
      for (int i = 0; i < 8; i++) begin
        l1a_burst = 1;
        wait_crossings(1);
      end
      wait_readout_idle();

      // latency 480 once enough crossings exist
      axi_write(16'h0008, 32'd480);
      while (model_crossing < 500)
        wait_edges(3);
      ro_ready_percent = 60;
      issue_l1a(8);
      wait_readout_idle();
      for (int i = 0; i < 8; i++) begin
        l1a_burst = 1;
        wait_crossings(1);
      end
      wait_readout_idle();

      // bursts beyond the queue with ro_ready held low, DROP_COUNT past 16
      ro_ready_hold_low = 1'b1;
      drops_before = drops;
      issue_l1a(16);
      wait_edges(30);
      if (sampled_ro_busy !== 1'b1)
        fail("ro_busy low with the queue full");
      if (drops - drops_before != 16 - QUEUE_DEPTH - 1)
        fail($sformatf("%0d of 16 accepts into an idle stalled readout dropped", drops - drops_before));
      expect_register(16'h001C, 32'(model_drop_count));
      issue_l1a(24);
      wait_edges(4);
      expect_register(16'h001C, 32'(model_drop_count));
      if (model_drop_count < 17)
        fail($sformatf("only %0d accepts dropped", model_drop_count));
      ro_ready_hold_low = 1'b0;
      ro_ready_percent = 100;
      wait_readout_idle();
      expect_register(16'h001C, 32'(model_drop_count));

      // one accept at a time into a stalled readout: ro_busy rises two accepts ahead of the first drop
      ro_ready_hold_low = 1'b1;
      busy_accept = -1;
      drop_accept = -1;
      for (int i = 1; i <= 14 && drop_accept < 0; i++) begin
        drops_before = drops;
        issue_l1a(1);
        wait_edges(4);
        expect_register(16'h001C, 32'(model_drop_count));
        if (drops != drops_before)
          drop_accept = i;
        if (busy_accept < 0 && sampled_ro_busy === 1'b1)
          busy_accept = i;
      end
      if (busy_accept < 0 || drop_accept < 0 || drop_accept - busy_accept != 2)
        fail($sformatf("stalled readout: ro_busy after accept %0d, first drop at accept %0d", busy_accept,
                       drop_accept));
      ro_ready_hold_low = 1'b0;
      wait_readout_idle();
      expect_register(16'h001C, 32'(model_drop_count));

      // ro_ready held low until the head records are overwritten
      errors_before = records_error;
      ro_ready_hold_low = 1'b1;
      for (int i = 0; i < 5; i++) begin
        l1a_burst = 1;
        wait_crossings(2);
      end
      wait_crossings(40);
      ro_ready_hold_low = 1'b0;
      ro_ready_percent = 50;
      wait_readout_idle();
      if (records_error == errors_before)
        fail("no overrun seen after holding ro_ready low");
      expect_register(16'h0020, 32'(model_readout_error_count));

      // accepts for crossings before the last reset, READOUT_ERROR_COUNT past 16
      ro_ready_percent = 100;
      core_reset(8);
      l1a_burst = 2;
      wait_aligned(3);
      for (int i = 0; i < 3; i++) begin
        issue_l1a(8);
        wait_readout_idle();
      end
      expect_register(16'h0020, 32'(model_readout_error_count));
      if (model_readout_error_count < 26)
        fail($sformatf("%0d error readouts for accepts before the reset, expected 26", model_readout_error_count));

      // requests before the reset mixed in the queue with valid ones
      // latency 300 puts the address of a request before the reset about 200 crossings ahead of the record
      // writes, so only its own flag can make it readable while it waits
      ro_ready_hold_low = 1'b1;
      foreach (mixed_pattern[i]) begin
        axi_write(16'h0008, mixed_pattern[i] ? 32'd300 : 32'd8);
        issue_l1a(1);
      end
      wait_edges(4);
      before_reset = 0;
      foreach (requests[i])
        if (requests[i].crossing < 0)
          before_reset++;
      if (requests.size() != QUEUE_DEPTH || before_reset < 3 || requests.size() - before_reset < 3)
        fail($sformatf("queue holds %0d requests, %0d of them before the reset", requests.size(), before_reset));
      ro_ready_hold_low = 1'b0;
      ro_ready_percent = 60;
      wait_readout_idle();
      expect_register(16'h0020, 32'(model_readout_error_count));
      l1a_per_mille = 30;
      ro_ready_percent = 75;
      wait_crossings(60);

      // frames in every cycle for longer than the buffer, so the waiting records are overwritten
      // run last, because the marks then fill every address and would hide a wrong read of an older record
      while (model_crossing < 260)
        wait_edges(3);
      level1_frame_storm(random_range(560, 640), 200, 1'b1);
      quiet_traffic();
    endtask

    function logic [31:0] reset_value(input int index);
      regs_t regs;
      regs = regs_reset();
      return regs[index];
    endfunction

    // a setting inside the field mask that differs from the reset value
    function logic [31:0] changed_setting(input int index);
      logic [31:0] value;
      value = random_setting(index) & reg_field_mask(index);
      if (value == reset_value(index))
        value ^= 32'h1;
      return value;
    endfunction

    // a state far from reset: settings changed, frame_error set, both counters counted, the queue full behind
    // a stalled readout and an access on its way
    task reset_pair_setup();
      changed_registers.delete();
      l1a_per_mille = 30;
      ro_ready_percent = 80;
      if (model_crossing > 400)
        core_reset(8);
      wait_aligned(1);
      axi_write(16'h0008, 32'd480);
      changed_registers.push_back(REG_L1A_LATENCY);
      changed_registers.push_back(REG_SECTOR_COUNT_MIN);
      changed_registers.push_back(REG_REGION_MASK0 + random_range(0, 2));
      changed_registers.push_back(REG_DEPTH_CFG + random_range(0, 3));
      changed_registers.push_back(REG_WALK + random_range(0, 15));
      changed_registers.push_back(chance(50) ? REG_REGION_COUNT_MIN : REG_REGION_ET);
      changed_registers.push_back(REG_OFFSET + random_range(0, 11));
      changed_registers.push_back(REG_OFFSET + 60 + random_range(0, 11));
      for (int i = 1; i < changed_registers.size(); i++)
        axi_write(reg_address(changed_registers[i]), changed_setting(changed_registers[i]));
      cut_request = random_range(1, 2);
      wait_crossings(3);

      // accepts for crossings before the last reset are read at once, as errors
      ro_ready_hold_low = 1'b1;
      issue_l1a(11);
      wait_edges(4);
      if (model_drop_count == 0 || model_readout_error_count == 0 || !model_frame_error)
        fail($sformatf("state before the resets: DROP_COUNT %0d, READOUT_ERROR_COUNT %0d, frame_error %0d",
                       model_drop_count, model_readout_error_count, model_frame_error));

      case (random_range(0, 2))
        0: void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h1524, 0, 1'b1));
        1: void'(axi_issue(AXI_WRITE, 16'h0150, 32'd5, 4'hF, 16'd0, random_range(-1, 1), 1'b1));
        default: void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0008, 0, 1'b1));
      endcase
      while (axi_queue.size() > 0)
        wait_edges(1);
      wait_edges(random_range(0, 16));
    endtask

    // both resets at the minimum length, the core reset starting and ending offset core cycles after the AXI
    // reset, then an access held through both and taken at the first edge the slave allows
    task reset_pair(input int offset, input int first_kind);
      int axi_start, axi_high, core_high, core_ready_edge, expected_edge, handshake, id, index, limit;
      logic [31:0] value, data;
      logic [1:0] response;
      bit write;

      axi_start = current_edge + (offset < 0 ? -offset : 0);
      axi_start += axi_start % 2;
      if (offset < 0) begin
        wait_until_edge(axi_start + offset);
        core_reset_request = 8;
      end
      wait_until_edge(axi_start);
      axi_reset_request = 4;
      if (offset >= 0) begin
        wait_until_edge(axi_start + offset);
        core_reset_request = 8;
      end

      // first edges that sample each port high, and the first handshake after both (B + 2 and g + 10)
      axi_high = axi_start + 10;
      core_high = axi_start + offset + 9;
      core_ready_edge = core_high + 7 + (core_high + 7) % 2;
      expected_edge = axi_high + 10 > core_ready_edge + 2 ? axi_high + 10 : core_ready_edge + 2;

      while (core_internal_rst_n || axi_internal_rst_n)
        wait_edges(1);
      ro_ready_hold_low = 1'b0;
      l1a_per_mille = 0;
      first_frame_delay = random_range(0, 2);
      write = first_kind == 0;
      case (first_kind)
        0: index = chance(50) ? REG_REGION_ET : REG_OFFSET + 60 + random_range(0, 11);
        1: index = REG_OFFSET + 12 * random_range(0, 5) + random_range(0, 11);
        default: index = chance(50) ? REG_L1A_LATENCY : REG_ID;
      endcase
      value = changed_setting(index);
      axi_hold_valid_in_reset = 1'b1;
      axi_gap = 0;
      if (write)
        id = axi_issue(AXI_WRITE, reg_address(index), value, 4'hF, 16'd0, 0, 1'b1);
      else
        id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, reg_address(index), 0, 1'b1);

      // no ready from the AXI reset's assertion until the first edge that the slave may take
      limit = expected_edge + 200;
      while (!axi_results[id].done && current_edge < limit) begin
        if (current_edge % 2 == 0 && current_edge >= axi_start + 6 && current_edge < expected_edge
            && (sampled_awready === 1'b1 || sampled_wready === 1'b1 || sampled_arready === 1'b1))
          fail($sformatf("resets ending %0d cycles apart: ready high before edge %0d, first allowed at %0d",
                         offset, current_edge, expected_edge));
        wait_edges(1);
      end
      axi_hold_valid_in_reset = 1'b0;
      if (!axi_results[id].done) begin
        fail($sformatf("resets ending %0d cycles apart: the first access never completed", offset));
        return;
      end
      handshake = write ? axi_results[id].write_edge : axi_results[id].read_edge;
      $display("resets ending %0d cycles apart from edge %0d: first %s of %h at %0d", offset, axi_high - 2,
               write ? "write" : "read", reg_address(index), handshake);
      if (handshake != expected_edge)
        fail($sformatf("resets ending %0d cycles apart: first handshake at %0d, expected %0d", offset, handshake,
                       expected_edge));
      if (write && axi_results[id].bresp !== 2'b00)
        fail($sformatf("resets ending %0d cycles apart: first write %h answered %b", offset, reg_address(index),
                       axi_results[id].bresp));
      if (!write && (axi_results[id].rresp !== 2'b00 || axi_results[id].rdata !== reset_value(index)))
        fail($sformatf("resets ending %0d cycles apart: first read %h gives %h (%b), expected %h", offset,
                       reg_address(index), axi_results[id].rdata, axi_results[id].rresp, reset_value(index)));

      // every setting back at reset, apart from the write just made, which took effect
      foreach (changed_registers[i])
        if (!(write && changed_registers[i] == index))
          expect_register(reg_address(changed_registers[i]), reset_value(changed_registers[i]));
      if (write)
        expect_register(reg_address(index), value);
      expect_register(16'h001C, 32'd0);
      expect_register(16'h0020, 32'd0);
      axi_read(16'h0004, data, response);
      if (data[0] !== 1'b0)
        fail("frame_error still set after both resets");
      wait_aligned(2);
      l1a_per_mille = 30;
    endtask

    // one reset during a transfer to tile 5, offset in core cycles after the handshake
    task reset_during_transfer(input int kind, input bit write, input int offset);
      int id, h;
      logic [15:0] target;
      target = write ? 16'h1500 + 16'(4 * random_range(0, 5)) : 16'h1524;
      if (write)
        id = axi_issue(AXI_WRITE, target, random_setting(REG_OFFSET), 4'hF, 16'd0, 0, 1'b1);
      else
        id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, target, 0, 1'b1);
      while (!axi_results[id].done && !(write ? axi_results[id].write_edge > 0 : axi_results[id].read_edge > 0))
        wait_edges(1);
      h = write ? axi_results[id].write_edge : axi_results[id].read_edge;
      wait_until_edge(h + offset);
      if (kind != 1)
        core_reset_request = 8;
      if (kind != 0)
        axi_reset_request = 4;
      if (kind == 0)
        axi_wait(id);

      // the first access after the reset, queued so that it starts in the first possible cycle
      if (kind != 0) begin
        void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, chance(50) ? 16'h1528 : 16'h0000, 0, 1'b1));
        first_frame_delay = random_range(0, 2);
      end else begin
        void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0008, 0, 1'b1));
        first_frame_delay = 0;
      end
      if (kind != 1)
        l1a_at_release = 1'b1;
      wait_edges(24);
      while (axi_queue.size() > 0 || axi_active)
        wait_edges(1);
      if (kind != 1) begin
        wait_aligned(2);
        axi_write(16'h1528, 32'h0055_5555);
      end
      axi_check_read(target);
      wait_crossings(2);
    endtask

    task test_reset();
      int read_length, write_length, id;

      // resets from a running state, at the minimum length, before anything else
      l1a_per_mille = 30;
      ro_ready_percent = 80;
      junk_in_reset = 1'b1;
      axi_write(16'h1528, 32'h0055_5555);
      axi_write(16'h1524, 32'h00AA_AAAA);

      // transfer lengths without a reset
      id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h1524, 0, 1'b1);
      axi_wait(id);
      read_length = axi_results[id].r_edge - axi_results[id].read_edge;
      id = axi_issue(AXI_WRITE, 16'h1520, 32'h0012_3456, 4'hF, 16'd0, 0, 1'b1);
      axi_wait(id);
      write_length = axi_results[id].b_edge - axi_results[id].write_edge;
      $display("transfer to tile 5: read %0d, write %0d core cycles", read_length, write_length);

      // AXI reset alone, core reset alone, both, in each cycle of a read and of a write
      for (int kind = 1; kind >= 0; kind--)
        for (int write = 0; write < 2; write++)
          for (int offset = 0; offset <= (write != 0 ? write_length : read_length) + 1; offset++) begin
            reset_during_transfer(kind, write != 0, offset);
          end
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= (write != 0 ? write_length : read_length) + 1; offset += 2) begin
          axi_write(16'h1524, 32'h00AA_AAAA);
          reset_during_transfer(2, write != 0, offset);
        end

      // AXI reset alone with the core running, a held address waits for the core-ready synchronizer
      axi_hold_valid_in_reset = 1'b1;
      for (int i = 0; i < 4; i++) begin
        int release_edge;
        axi_reset_request = 4 + i % 2;
        wait_edges(2);
        while (axi_internal_rst_n)
          wait_edges(1);
        if (i % 2 == 0)
          id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, i < 2 ? 16'h0000 : 16'h1524, 0, 1'b1);
        else
          id = axi_issue(AXI_WRITE, i < 2 ? 16'h0010 : 16'h1528, 32'h0055_5555, 4'hF, 16'd0, i < 2 ? 0 : 2, 1'b1);
        while (axi_reset_count > 0 || !axi_internal_rst_n)
          wait_edges(1);
        release_edge = axi_release_edge;
        axi_wait(id);
        $display("AXI reset released at %0d: first ready at %0d, handshake at %0d", release_edge,
                 axi_first_ready_edge, i % 2 == 0 ? axi_results[id].read_edge : axi_results[id].write_edge);
        if (axi_first_ready_edge < release_edge + 8)
          fail($sformatf("ready rose at %0d after an AXI reset released at %0d", axi_first_ready_edge, release_edge));
        wait_edges(random_range(2, 8));
      end
      axi_hold_valid_in_reset = 1'b0;

      // a long core reset: accesses wait, the slave takes no address while the core is in reset
      id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0154, 0, 1'b1);
      core_reset_request = 60;
      wait_edges(20);
      void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0000, 0, 1'b1));
      void'(axi_issue(AXI_WRITE, 16'h0100, 32'h0104_0A05, 4'hF, 16'd0, 0, 1'b1));
      first_frame_delay = 1;
      while (axi_queue.size() > 0 || axi_active)
        wait_edges(1);
      wait_aligned(4);
      axi_check_read(16'h0100);

      // both resets at once, long, with the master holding a request through the AXI reset
      axi_hold_valid_in_reset = 1'b1;
      void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0004, 0, 1'b1));
      core_reset_request = 20;
      axi_reset_request = 10;
      wait_edges(60);
      axi_hold_valid_in_reset = 1'b0;
      while (axi_queue.size() > 0 || axi_active)
        wait_edges(1);
      wait_aligned(4);

      // both resets ending two to four core cycles apart in both orders, a write first, then reads
      for (int i = 0; i < 12; i++) begin
        reset_pair_setup();
        reset_pair((2 + i / 2 % 3) * (i % 2 == 0 ? 1 : -1), i < 6 ? 0 : 1 + i % 2);
      end
      quiet_traffic();
    endtask

    // frames in every cycle during accept traffic: every crossing is cut after one slot, a mark record is
    // written at every edge, and the queue waits for the edge after the last mark
    task level1_frame_storm(input int length, input int latency, input bit overwrite);
      int accepts_before, drops_before, reads_before, read_count, first_read, id;
      int mark_first, mark_last, good, bad, first_crossing;

      axi_write(16'h0008, 32'(latency));
      axi_write(16'h0004, 32'h1);
      expect_register(16'h0004, 32'h2);
      l1a_per_mille = 0;
      wait_readout_idle();
      accepts_before = accepts;
      drops_before = drops;
      reads_before = records_read;
      read_count = beat0_edges.size();
      storm_first_edge = -1;
      storm_first_cut = -1;
      storm_last_edge = -1;
      frame_storm = length + 100;
      while (storm_first_edge < 0)
        wait_edges(1);
      first_crossing = model_crossing;

      // one request read before the first mark, the rest waiting behind it until the queue is full
      wait_until_edge(storm_first_edge + 4);
      l1a_burst = 3;
      l1a_per_mille = 100;
      l1a_max_outstanding = 40;
      l1a_spacing = 1;
      wait_edges(16);
      expect_register(16'h0004, 32'h3);
      if (!overwrite) begin
        int index;
        index = random_datapath_register();
        axi_write(reg_address(index), random_setting(index));
      end
      l1a_burst = 12;

      // the last frame falls on the edge at which a clear of frame_error acts, and the bit stays set
      wait_until_edge(storm_first_edge + length - 20);
      id = axi_issue(AXI_WRITE, 16'h0004, 32'h1, 4'hF, 16'd0, 0, 1'b1);
      while (axi_results[id].write_edge <= 0 && !axi_results[id].done)
        wait_edges(1);
      frame_storm = axi_results[id].write_edge + WRITE_EFFECT_DELAY - current_edge;
      axi_wait(id);
      while (frame_storm > 0)
        wait_edges(1);
      if (storm_last_edge != axi_results[id].write_edge + WRITE_EFFECT_DELAY)
        fail($sformatf("last frame at %0d, STATUS clear at %0d", storm_last_edge,
                       axi_results[id].write_edge + WRITE_EFFECT_DELAY));
      wait_edges(2);
      if (requests.size() != QUEUE_DEPTH || sampled_ro_busy !== 1'b1)
        fail($sformatf("%0d requests waiting and ro_busy %b at the end of the frames", requests.size(),
                       sampled_ro_busy));
      foreach (requests[i])
        if (overwrite && requests[i].crossing >= first_crossing)
          fail($sformatf("request for crossing %0d waits, not one before the frames", requests[i].crossing));
      l1a_per_mille = 0;
      l1a_max_outstanding = 4;
      l1a_spacing = 2;

      mark_first = storm_first_cut + RECORD_DELAY;
      mark_last = storm_last_edge + RECORD_DELAY;
      wait_until_edge(mark_last + 20);

      // without back-pressure on an idle readout, beat 0 loads two edges after the read
      first_read = -1;
      for (int i = read_count; i < beat0_edges.size(); i++) begin
        if (beat0_edges[i] >= mark_first + 2 && beat0_edges[i] <= mark_last + 2)
          fail($sformatf("beat 0 loaded at %0d, read between the mark records at %0d and %0d", beat0_edges[i],
                         mark_first, mark_last));
        if (first_read < 0 && beat0_edges[i] > mark_last + 2)
          first_read = beat0_edges[i] - 2;
      end
      if (first_read != mark_last + 1)
        fail($sformatf("first read after the frames at %0d, expected %0d", first_read, mark_last + 1));
      foreach (trigger_edges[i])
        if (trigger_edges[i] >= storm_first_edge + TRIGGER_LATENCY && trigger_edges[i] <= storm_last_edge + 14)
          fail($sformatf("trigger word at %0d while frames arrived in every cycle", trigger_edges[i]));
      if (trigger_edges.size() == 0 || trigger_edges[trigger_edges.size() - 1] < storm_last_edge + 15)
        fail("no trigger word once the frames spaced out again");

      // every request that was not dropped is read out, checked beat by beat against the model
      wait_readout_idle();
      good = 0;
      bad = 0;
      for (int i = read_count; i < beat0_edges.size(); i++)
        if (beat0_edges[i] > mark_last + 2) begin
          if (beat0_errors[i])
            bad++;
          else
            good++;
        end
      $display("frames in every cycle from %0d to %0d: %0d accepts, %0d dropped, %0d read after them, %0d as errors",
               storm_first_edge, storm_last_edge, accepts - accepts_before, drops - drops_before, good + bad, bad);
      if (drops == drops_before)
        fail("no accept dropped while the reads waited");
      if (records_read - reads_before != accepts - accepts_before - (drops - drops_before))
        fail($sformatf("%0d records read for %0d accepts, %0d dropped", records_read - reads_before,
                       accepts - accepts_before, drops - drops_before));
      if (overwrite ? good != 0 || bad != QUEUE_DEPTH : good == 0 || bad == 0)
        fail($sformatf("after the frames %0d records read as valid and %0d as errors", good, bad));
      expect_register(16'h001C, 32'(model_drop_count));
      expect_register(16'h0020, 32'(model_readout_error_count));
      expect_register(16'h0004, 32'h3);
      axi_write(16'h0004, 32'h1);
      expect_register(16'h0004, 32'h2);
    endtask

    task test_frame();
      // first frame at each phase after a reset
      l1a_per_mille = 0;
      for (int phase = 0; phase < 6; phase++) begin
        first_frame_delay = phase;
        core_reset(8);
        wait_aligned(4);
        expect_register(16'h0004, 32'h2);
      end

      // frames left out at slot 0 are not errors
      frame_percent = 0;
      wait_crossings(10);
      frame_percent = 50;
      wait_crossings(10);
      frame_percent = 100;
      expect_register(16'h0004, 32'h2);

      // off-count frames at slot 1 and slot 2, then read the cut crossings back
      axi_write(16'h0008, 32'd8);
      ro_ready_percent = 100;
      for (int slot = 1; slot <= 2; slot++) begin
        int cut_crossing;
        wait_crossings(2);
        cut_request = slot;
        while (cut_request != 0)
          wait_edges(1);
        wait_edges(1);
        cut_crossing = model_crossing - 1;
        while (model_crossing < cut_crossing + 8)
          wait_edges(1);
        l1a_burst = 1;
        wait_edges(2);
        if (last_request_crossing != cut_crossing)
          fail("cut crossing request not issued as planned");
        wait_readout_idle();
        expect_register(16'h0004, 32'h3);
        axi_write(16'h0004, 32'h1);
        expect_register(16'h0004, 32'h2);
      end
      expect_register(16'h0020, 32'(model_readout_error_count));
      if (crossings_cut < 2 || records_error < 2)
        fail("cut crossings not read out as errors");

      // two cuts in a row and a cut right after alignment
      cut_request = 1;
      wait_crossings(1);
      cut_request = 2;
      wait_crossings(3);
      first_frame_delay = 2;
      core_reset(8);
      while (!model_aligned)
        wait_edges(1);
      cut_request = 1;
      wait_crossings(4);
      expect_register(16'h0004, 32'h3);

      // frames in every cycle, requests for crossings before and during them
      l1a_per_mille = 30;
      wait_crossings(12);
      level1_frame_storm(random_range(80, 120), 8, 1'b0);
      l1a_per_mille = 30;
      wait_crossings(30);
      quiet_traffic();
    endtask

    // the reset synchronizers bypassed: resets act on the port level in both domains
    task test_testmode();
      int id;
      l1a_per_mille = 30;
      ro_ready_percent = 80;
      axi_write(16'h0008, 32'(random_range(8, 40)));
      for (int i = 0; i < 8; i++) begin
        int index;
        index = random_datapath_register();
        axi_write(reg_address(index), random_setting(index));
        wait_crossings(random_range(1, 4));
      end
      axi_write(16'h1524, 32'h00AA_AAAA);
      wait_crossings(30);

      id = axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h1524, 0, 1'b1);
      wait_edges(6);
      axi_reset_request = 4;
      void'(axi_issue(AXI_READ, 16'd0, 32'd0, 4'd0, 16'h0000, 0, 1'b1));
      wait_edges(30);
      axi_check_read(16'h1524);

      id = axi_issue(AXI_WRITE, 16'h1520, 32'h0012_3456, 4'hF, 16'd0, 0, 1'b1);
      wait_edges(4);
      core_reset_request = 8;
      axi_wait(id);
      l1a_at_release = 1'b1;
      first_frame_delay = 0;
      wait_aligned(6);
      axi_check_read(16'h1520);
      axi_write(16'h0008, 32'd8);
      wait_crossings(20);

      first_frame_delay = 2;
      core_reset_request = 8;
      axi_reset_request = 4;
      wait_edges(30);
      wait_aligned(20);
      quiet_traffic();
      expect_register(reg_address(REG_READOUT_ERROR_COUNT), 32'(model_readout_error_count));
    endtask

    task test_random();
      l1a_per_mille = 30;
      ro_ready_percent = 70;
      frame_percent = 95;
      for (int i = 0; i < 30; i++) begin
        int index;
        axi_gap_max = random_range(0, 4);
        index = random_datapath_register();
        axi_write(reg_address(index), random_setting(index));
        if (chance(15))
          data_profile = random_range(0, 1);
        if (chance(5))
          cut_request = random_range(1, 2);
        wait_crossings(random_range(1, 6));
      end
      data_profile = PROFILE_PHYSICS;
      quiet_traffic();
      expect_register(reg_address(REG_READOUT_ERROR_COUNT), 32'(model_readout_error_count));
    endtask

    task run();
      // both resets start high so that the synchronizers see them fall, then run at the minimum length
      wait_edges(4);
      if (test_name == "reset") begin
        reset_pair(power_up_offset, 0);
      end else begin
        core_reset_request = random_range(8, 12);
        axi_reset_request = random_range(4, 6);
        wait_edges(2);
        while (core_reset_count > 0 || !core_internal_rst_n || !axi_internal_rst_n)
          wait_edges(1);
      end
      wait_aligned(4);

      case (test_name)
        "workload": test_workload();
        "config": test_config();
        "edges": test_edges();
        "readout": test_readout();
        "reset": test_reset();
        "frame": test_frame();
        "random": test_random();
        "testmode": test_testmode();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_edges(24);

      report();
      if (check_count < 100)
        fail($sformatf("only %0d checks made", check_count));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
    endtask

  endclass

endpackage
