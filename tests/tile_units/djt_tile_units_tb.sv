`timescale 1ns/1ps

package djt_tile_units_pkg;
  import djt_model_pkg::*;

  typedef struct {
    int effective_edge;
    int index;
    logic [31:0] value;
  } tile_write_t;

  typedef struct {
    bit valid;
    bit write;
    bit tag;
    logic [15:0] address;
    logic [31:0] data;
    int capture_edge;
    bit error;
    logic [31:0] rdata;
  } tile_request_t;

  class tile_bench;
    int tile_id;
    int current_edge;
    int error_count;
    int check_count;
    int error_limit;
    bit reset_seen;
    bit in_reset;
    logic [63:0] rng_state;

    regs_t regs;
    regs_t snapshot;
    tile_write_t pending[$];

    // crossing in progress
    bit active;
    int slot;
    int slot0_edge;
    crossing_cells_t cells;
    int crossings_complete;
    int crossings_cut;

    // expected register outputs, by the edge that loads them
    logic [11:0] expected_flags[int];
    logic [11:0] held_flags[int];
    logic [23:0] expected_towers[int];
    logic [45:0] expected_west[int];
    logic [45:0] expected_east[int];
    logic [45:0] neighbor_west[int];
    logic [45:0] neighbor_east[int];
    logic [48:0] request_captured[int];

    // stimulus
    int idle_percent;
    int cut_percent;
    int delayed_tower_percent;
    int prompt_tower_percent;
    logic [1535:0] sector_slot;

    // values driven for the next edge
    logic drive_rst_n;
    logic [1:0] drive_slot;
    logic [255:0] drive_cells;
    logic [45:0] drive_west;
    logic [45:0] drive_east;
    logic [48:0] drive_request;
    logic [34:0] drive_response;

    // configuration request in flight
    tile_request_t request;
    bit request_tag;
    int response_edge;
    logic [34:0] response_injected;
    int responses_seen;

    function new(input int id, input int seed);
      tile_id = id;
      rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      repeat (4) void'(random32());
      regs = regs_reset();
      for (int index = REG_OFFSET; index < NUM_REGS; index++)
        if ((index - REG_OFFSET) / 12 != tile_id)
          regs[index] = random32() & 32'h00FF_FFFF;
      snapshot = regs;
      drive_rst_n = 1'b1;
      drive_slot = 2'd3;
      drive_cells = '0;
      drive_west = '0;
      drive_east = '0;
      drive_request = '0;
      drive_response = '0;
      idle_percent = 0;
      cut_percent = 0;
      delayed_tower_percent = 15;
      prompt_tower_percent = 5;
      response_edge = -1;
      error_limit = 30;
    endfunction

    function void fail(input string message);
      error_count++;
      if (error_count <= error_limit)
        $display("TILE ERROR edge %0d: %s", current_edge, message);
    endfunction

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

    // one slot of the whole sector, so that the neighbor columns carry real towers
    function logic [1535:0] make_sector_slot();
      logic [1535:0] data;
      int kind;
      for (int tower = 0; tower < 24; tower++) begin
        kind = int'(random32() % 100);
        for (int d = 0; d < 4; d++) begin
          logic [15:0] word;
          logic [1:0] quality;
          quality = chance(90) ? 2'(random_range(1, 3)) : 2'd0;
          if (kind < delayed_tower_percent && chance(70))
            word = {quality, 6'(random_range(14, 62)), 8'(chance(90) ? random_range(4, 80) : random_range(81, 255))};
          else if (kind < delayed_tower_percent + prompt_tower_percent && chance(70))
            word = {quality, 6'(random_range(0, 10)), 8'(random_range(4, 40))};
          else if (kind >= 97)
            word = 16'(random32());
          else
            word = {quality, 6'(random_range(0, 63)), 8'(random_range(0, 3))};
          data[16 * (4 * tower + d) +: 16] = word;
        end
      end
      return data;
    endfunction

    function logic [45:0] column_word(input towers_t towers, input int phi, input int slot_index);
      if (phi < 0 || phi > 11)
        return '0;
      return neighbor_word(towers[6 * phi + 2 * slot_index], towers[6 * phi + 2 * slot_index + 1]);
    endfunction

    // register decode as seen by one tile
    function bit addressed(input logic [15:0] address);
      return address[15:8] == 8'h01 || address[15:8] == 8'(8'h10 + tile_id);
    endfunction

    function bit responder(input logic [15:0] address);
      return address[15:8] == 8'(8'h10 + tile_id) || (address[15:8] == 8'h01 && tile_id == 0);
    endfunction

    function void capture(input int edge_index, input logic rst_n, input logic [1:0] slot_in,
                          input logic [48:0] request_in);
      crossing_cells_t slot_cells;
      towers_t towers;
      if (!rst_n) begin
        reset_seen = 1'b1;
        in_reset = 1'b1;
        active = 1'b0;
        regs = regs_reset();
        for (int index = REG_OFFSET; index < NUM_REGS; index++)
          if ((index - REG_OFFSET) / 12 != tile_id)
            regs[index] = snapshot[index];
        pending.delete();
        return;
      end
      if (reset_seen)
        request_captured[edge_index] = request_in;

      // the lanes hold their reset values for three edges after a reset
      if (in_reset) begin
        towers = towers_from_cells('0, regs);
        for (int e = edge_index; e < edge_index + 3; e++) begin
          expected_west[e] = column_word(towers, 2 * tile_id, 0);
          expected_east[e] = column_word(towers, 2 * tile_id + 1, 0);
        end
        in_reset = 1'b0;
      end

      // configuration writes reach the tile's stages with the first slot 0 at or after their edge
      if (slot_in == 2'd0 || slot_in == 2'd3)
        while (pending.size() > 0 && pending[0].effective_edge <= edge_index) begin
          tile_write_t w;
          w = pending.pop_front();
          regs[w.index] = w.value;
        end

      if (slot_in == 2'd3) begin
        if (active)
          crossings_cut++;
        active = 1'b0;
        return;
      end
      if (slot_in == 2'd0) begin
        if (active && slot != 2)
          crossings_cut++;
        active = 1'b1;
        slot0_edge = edge_index;
        snapshot = regs;
        cells = '0;
      end else if (!active || int'(slot_in) != slot + 1) begin
        fail($sformatf("bench sent slot %0d after slot %0d", slot_in, slot));
      end
      slot = int'(slot_in);
      cells[slot] = sector_slot;

      // this slot's own towers leave on the neighbor outputs three edges later
      slot_cells = '0;
      slot_cells[slot] = sector_slot;
      towers = towers_from_cells(slot_cells, snapshot);
      expected_west[edge_index + 3] = column_word(towers, 2 * tile_id, slot);
      expected_east[edge_index + 3] = column_word(towers, 2 * tile_id + 1, slot);
      neighbor_west[edge_index + 4] = tile_id == 0 ? 46'd0 : column_word(towers, 2 * tile_id - 1, slot);
      neighbor_east[edge_index + 4] = tile_id == 5 ? 46'd0 : column_word(towers, 2 * tile_id + 2, slot);

      if (slot == 2) begin
        logic [71:0] flags;
        towers = towers_from_cells(cells, snapshot);
        flags = region_flags(towers, snapshot);
        expected_flags[edge_index + 9] = flags[12 * tile_id +: 12];
        held_flags[edge_index + 10] = flags[12 * tile_id +: 12];
        held_flags[edge_index + 11] = flags[12 * tile_id +: 12];
        for (int s = 0; s < 3; s++) begin
          logic [23:0] counts;
          for (int j = 0; j < 4; j++) begin
            tower_t t;
            t = towers[6 * (2 * tile_id + j / 2) + 2 * s + j % 2];
            counts[6 * j +: 6] = {t.prompt_count, t.delayed_count};
          end
          expected_towers[edge_index + 7 + s] = counts;
        end
        crossings_complete++;
        active = 1'b0;
      end
    endfunction

    function void check(input int edge_index, input logic [11:0] flags_out, input logic [23:0] tower_out,
                        input logic [45:0] west_out, input logic [45:0] east_out, input logic [48:0] request_out,
                        input logic [34:0] response_out);
      int loaded;
      loaded = edge_index - 1;
      if (expected_flags.exists(loaded)) begin
        check_count++;
        if (flags_out !== expected_flags[loaded])
          fail($sformatf("flags_out %h, expected %h", flags_out, expected_flags[loaded]));
        expected_flags.delete(loaded);
      end
      if (held_flags.exists(loaded)) begin
        check_count++;
        if (flags_out !== held_flags[loaded])
          fail($sformatf("flags_out %h not held at %h", flags_out, held_flags[loaded]));
        held_flags.delete(loaded);
      end
      if (expected_towers.exists(loaded)) begin
        check_count++;
        if (tower_out !== expected_towers[loaded])
          fail($sformatf("tower_out %h, expected %h", tower_out, expected_towers[loaded]));
        expected_towers.delete(loaded);
      end
      if (expected_west.exists(loaded)) begin
        check_count++;
        if (west_out !== expected_west[loaded])
          fail($sformatf("nbr_w_out %h, expected %h", west_out, expected_west[loaded]));
        expected_west.delete(loaded);
      end
      if (expected_east.exists(loaded)) begin
        check_count++;
        if (east_out !== expected_east[loaded])
          fail($sformatf("nbr_e_out %h, expected %h", east_out, expected_east[loaded]));
        expected_east.delete(loaded);
      end
      if (request_captured.exists(loaded)) begin
        if (request_out !== request_captured[loaded])
          fail($sformatf("cfg_req_out %h, expected the captured request %h", request_out, request_captured[loaded]));
        request_captured.delete(loaded);
      end
      check_response(loaded, response_out);
    endfunction

    function void check_response(input int loaded, input logic [34:0] response_out);
      logic [34:0] expected;
      if (tile_id == 5) begin
        if (response_out[34] !== 1'b1) begin
          if (response_out[34] !== 1'b0)
            fail("cfg_rsp_out valid unknown");
          return;
        end
        if (!request.valid) begin
          fail($sformatf("response %h without a request", response_out));
          return;
        end
        expected = {1'b1, request.tag, request.error, request.rdata};
        check_count++;
        if (response_out !== expected)
          fail($sformatf("request %h: response %h, expected %h", request.address, response_out, expected));
        if (loaded > request.capture_edge + 40)
          fail($sformatf("request %h: response %0d edges after the request", request.address,
                         loaded - request.capture_edge));
        request.valid = 1'b0;
        responses_seen++;
        return;
      end
      if (loaded == response_edge) begin
        expected = response_injected;
        if (request.valid) begin
          expected[32] = expected[32] | request.error;
          expected[31:0] = expected[31:0] | request.rdata;
        end
        check_count++;
        if (response_out !== expected)
          fail($sformatf("request %h: response %h, expected %h", request.address, response_out, expected));
        request.valid = 1'b0;
        responses_seen++;
      end else if (response_out[34] !== 1'b0) begin
        fail($sformatf("cfg_rsp_out %h without a response on cfg_rsp_in", response_out));
      end
    endfunction

    function void drive(input int edge_index, input bit reset, input bit idle_only);
      int next_edge;
      next_edge = edge_index + 1;
      if (reset && drive_rst_n)
        forget_from(edge_index);
      drive_rst_n = !reset;
      if (reset || idle_only) begin
        drive_slot = 2'd3;
      end else if (!active) begin
        drive_slot = chance(idle_percent) ? 2'd3 : 2'd0;
      end else if (slot < 2 && chance(cut_percent)) begin
        drive_slot = 2'd0;
      end else begin
        drive_slot = 2'(slot + 1);
      end
      if (drive_slot == 2'd0) begin
        delayed_tower_percent = chance(10) ? 0 : random_range(1, 12);
        prompt_tower_percent = random_range(0, 15);
      end
      sector_slot = make_sector_slot();
      drive_cells = sector_slot[256 * tile_id +: 256];
      drive_west = tile_id == 0 ? 46'd0 : 46'(random32());
      drive_east = tile_id == 5 ? 46'd0 : 46'(random32());
      if (neighbor_west.exists(next_edge))
        drive_west = neighbor_west[next_edge];
      if (neighbor_east.exists(next_edge))
        drive_east = neighbor_east[next_edge];
      neighbor_west.delete(next_edge);
      neighbor_east.delete(next_edge);
      drive_request = '0;
      drive_response = '0;
      if (response_edge == next_edge)
        drive_response = response_injected;
    endfunction

    // registers cleared by a reset hold no expected values
    function void forget_from(input int edge_index);
      int keys[$];
      foreach (expected_flags[e])
        if (e >= edge_index)
          keys.push_back(e);
      foreach (expected_towers[e])
        if (e >= edge_index)
          keys.push_back(e);
      foreach (held_flags[e])
        if (e >= edge_index)
          keys.push_back(e);
      foreach (expected_west[e])
        if (e >= edge_index)
          keys.push_back(e);
      foreach (keys[i]) begin
        expected_flags.delete(keys[i]);
        held_flags.delete(keys[i]);
        expected_towers.delete(keys[i]);
        expected_west.delete(keys[i]);
        expected_east.delete(keys[i]);
      end
      request.valid = 1'b0;
      response_edge = -1;
    endfunction

    // request on cfg_req_in, registered by the tile at the next edge
    function void issue(input int edge_index, input bit write, input logic [15:0] address, input logic [31:0] data);
      int index;
      bit mapped;
      request_tag = !request_tag;
      request.valid = 1'b1;
      request.write = write;
      request.tag = request_tag;
      request.address = address;
      request.data = data;
      request.capture_edge = edge_index + 1;
      index = reg_index(address);
      mapped = index >= REG_DEPTH_CFG && addressed(address);
      request.error = responder(address) && !mapped;
      request.rdata = 32'd0;
      if (write && mapped) begin
        tile_write_t w;
        w.effective_edge = edge_index + 1 + 6 - tile_id;
        w.index = index;
        w.value = data & reg_field_mask(index);
        pending.push_back(w);
      end
      if (!write && mapped && responder(address))
        request.rdata = regs[index];
      drive_request = {1'b1, write, request_tag, address[15:2], data};
      if (tile_id != 5) begin
        response_edge = edge_index + 1 + 40;
        response_injected = {1'b1, request_tag, 1'b0, 32'd0};
      end
    endfunction
  endclass

endpackage

module djt_tile_units_tb #(
  parameter int NUM_REGION_UNITS = 6
);
  import djt_model_pkg::*;
  import djt_tile_units_pkg::*;

  logic clk;
  logic rst_n;
  logic [2:0] tile_id;
  logic [255:0] cell_in;
  logic [1:0] slot_in;
  wire [23:0] tower_out;
  wire [11:0] flags_out;
  logic [45:0] nbr_w_in;
  logic [45:0] nbr_e_in;
  wire [45:0] nbr_w_out;
  wire [45:0] nbr_e_out;
  logic [48:0] cfg_req_in;
  wire [48:0] cfg_req_out;
  logic [34:0] cfg_rsp_in;
  wire [34:0] cfg_rsp_out;
  wire [7:0] scan_out;

  djt_tile #(
    .NUM_REGION_UNITS(NUM_REGION_UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .tile_id(tile_id),
    .cell_in(cell_in),
    .slot_in(slot_in),
    .tower_out(tower_out),
    .flags_out(flags_out),
    .nbr_w_in(nbr_w_in),
    .nbr_e_in(nbr_e_in),
    .nbr_w_out(nbr_w_out),
    .nbr_e_out(nbr_e_out),
    .cfg_req_in(cfg_req_in),
    .cfg_req_out(cfg_req_out),
    .cfg_rsp_in(cfg_rsp_in),
    .cfg_rsp_out(cfg_rsp_out)
  );

  localparam real PERIOD = 8.316;

  tile_bench bench;
  int current_edge;
  bit started;
  bit reset_request;
  bit idle_only;
  event edge_event;

  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // check and model at the edge, drive 1 ns later
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      current_edge = $rtoi($realtime / PERIOD + 0.5);
      bench.current_edge = current_edge;
      bench.check(current_edge, flags_out, tower_out, nbr_w_out, nbr_e_out, cfg_req_out, cfg_rsp_out);
      bench.capture(current_edge, rst_n, slot_in, cfg_req_in);
      ->edge_event;
      #(1.0);
      bench.drive(current_edge, reset_request, idle_only);
      rst_n = bench.drive_rst_n;
      slot_in = bench.drive_slot;
      cell_in = bench.drive_cells;
      nbr_w_in = bench.drive_west;
      nbr_e_in = bench.drive_east;
      cfg_req_in = bench.drive_request;
      cfg_rsp_in = bench.drive_response;
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(edge_event);
    #(0.5);
  endtask

  // issue at the next drive and wait for the response
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int seen, limit;
    seen = bench.responses_seen;
    @(edge_event);
    #(1.5);
    bench.issue(current_edge, write, address, data);
    cfg_req_in = bench.drive_request;
    cfg_rsp_in = bench.drive_response;
    limit = current_edge + 80;
    while (bench.responses_seen == seen && current_edge < limit)
      wait_edges(1);
    if (bench.responses_seen == seen)
      bench.fail($sformatf("no response to the request at %h", address));
  endtask

  function automatic logic [31:0] random_value(input int index);
    if (index >= REG_DEPTH_CFG && index < REG_WALK)
      return {7'd0, 1'(bench.chance(85)), 4'd0, 4'(bench.random32()) | 4'b1000, 8'(bench.random_range(0, 24)), 2'd0,
              6'(bench.random_range(-6, 30))};
    if (index >= REG_WALK && index < REG_REGION_COUNT_MIN)
      return {12'd0, 5'(bench.random_range(0, 12)), 5'(bench.random_range(0, 12)), 5'(bench.random_range(0, 12)),
              5'(bench.random_range(0, 12))};
    if (index == REG_REGION_COUNT_MIN)
      return 32'(bench.random_range(0, 6));
    if (index == REG_REGION_ET)
      return {2'd0, 14'(bench.random_range(0, 300)), 2'd0, 14'(bench.random_range(0, 150))};
    return {8'd0, 6'(bench.random_range(-20, 20)), 6'(bench.random_range(-20, 20)), 6'(bench.random_range(-20, 20)),
            6'(bench.random_range(-20, 20))};
  endfunction

  function automatic logic [15:0] random_address();
    int index;
    case (bench.random_range(0, 7))
      0: index = REG_DEPTH_CFG + bench.random_range(0, 3);
      1: index = REG_WALK + bench.random_range(0, 15);
      2: index = REG_REGION_COUNT_MIN;
      3: index = REG_REGION_ET;
      default: index = REG_OFFSET + 12 * int'(tile_id) + bench.random_range(0, 11);
    endcase
    return reg_address(index);
  endfunction

  initial begin
    int id, seed, crossings, failures;
    if (!$value$plusargs("tile_id=%d", id))
      id = 5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("crossings=%d", crossings))
      crossings = 300;
    bench = new(id, seed);
    void'($value$plusargs("error_limit=%d", bench.error_limit));
    tile_id = 3'(id);
    slot_in = 2'd3;
    cell_in = '0;
    nbr_w_in = '0;
    nbr_e_in = '0;
    cfg_req_in = '0;
    cfg_rsp_in = '0;
    rst_n = 1'b1;
    reset_request = 1'b0;
    idle_only = 1'b1;
    started = 1'b1;

    // the reset starts high so that its first fall is an event for the tile's registers
    wait_edges(3);
    reset_request = 1'b1;
    wait_edges(6);
    reset_request = 1'b0;
    wait_edges(4);

    // back-to-back crossings with the reset configuration
    idle_only = 1'b0;
    while (bench.crossings_complete < 40)
      wait_edges(1);

    // configuration of this tile and the broadcast range, in mid-traffic
    for (int i = 0; i < 30; i++) begin
      logic [15:0] address;
      address = random_address();
      access(1'b1, address, random_value(reg_index(address)));
      if (bench.chance(40))
        access(1'b0, address, 32'd0);
      wait_edges(bench.random_range(0, 7));
    end

    // requests for other ranges pass through, unmapped offsets report an error
    access(1'b1, 16'h1000 + 16'h0100 * 16'((id + 1) % 6) + 16'h0004, 32'h0000_0FFF);
    access(1'b0, 16'h1000 + 16'h0100 * 16'((id + 3) % 6) + 16'h0008, 32'd0);
    access(1'b1, 16'h1000 + 16'h0100 * 16'(id) + 16'h0030, 32'h0000_0FFF);
    access(1'b0, 16'h1000 + 16'h0100 * 16'(id) + 16'h00FC, 32'd0);
    access(1'b1, 16'h0158, 32'h1);
    access(1'b0, 16'h01FC, 32'd0);
    access(1'b0, 16'h0154, 32'd0);
    access(1'b0, 16'h1000 + 16'h0100 * 16'(id) + 16'h002C, 32'd0);

    // cuts and idle gaps between crossings
    bench.cut_percent = 8;
    bench.idle_percent = 10;
    for (int i = 0; i < 10; i++) begin
      logic [15:0] address;
      address = random_address();
      access(1'b1, address, random_value(reg_index(address)));
      wait_edges(bench.random_range(3, 20));
    end
    bench.cut_percent = 0;
    bench.idle_percent = 0;
    while (bench.crossings_complete < crossings)
      wait_edges(1);

    // resets in mid-traffic restore the reset configuration and clear the lanes
    for (int i = 0; i < 3; i++) begin
      reset_request = 1'b1;
      wait_edges(5);
      reset_request = 1'b0;
      wait_edges(3);
      begin
        int target;
        target = bench.crossings_complete + 10 + bench.random_range(0, 20);
        while (bench.crossings_complete < target)
          wait_edges(1);
        wait_edges(bench.random_range(0, 2));
      end
    end
    idle_only = 1'b1;
    wait_edges(20);

    failures = bench.error_count;
    if (bench.check_count < 1000)
      bench.fail($sformatf("only %0d checks made", bench.check_count));
    $display("tile %0d: %0d crossings complete, %0d cut, %0d checks, %0d responses", id, bench.crossings_complete,
             bench.crossings_cut, bench.check_count, bench.responses_seen);
    if (bench.error_count == 0) begin
      $display("PASS tile %0d at %0d region units", id, NUM_REGION_UNITS);
    end else begin
      $display("FAIL tile %0d at %0d region units (%0d errors)", id, NUM_REGION_UNITS, bench.error_count);
      $fatal(1, "tile unit test failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 40000);
    $display("FAIL (watchdog)");
    $fatal(1, "tile unit test watchdog");
  end

endmodule
