module region3_flag_miter (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       cell_frame,
  input logic                       status_clear,
  input logic                       commit_arm,
  input logic [1:0]                 slot_free,
  input logic                       scan_en,
  input logic [1:0][3:0][5:0][22:0] towers,
  input logic [5:0]                 count_min,
  input logic [13:0]                et_min,
  input logic [13:0]                prompt_et_max
);

  logic [1:0]      slot;
  logic [9:1][1:0] slot_stage;
  logic [9:2]      bank_stage;
  logic [11:0]     flags_out;
  logic [11:0]     flags_out_mutant;
  logic            settled;

`ifdef FREE_SLOT
  assign slot = slot_free;
`else
  // slot_in as the feeder sends it: the feeder's RTL drives it from a free
  // cell_frame, under the same core reset as the tile, so slot 2 is always
  // followed by slot 0 (cell data does not reach the slot count)
  djt_feeder u_feeder (
    .clk              (clk),
    .rst_n            (rst_n),
    .cell_data        ('0),
    .cell_frame       (cell_frame),
    .status_clear     (status_clear),
    .commit_arm       (commit_arm),
    .cells            (),
    .slot             (slot),
    .crossing         (),
    .crossing_high    (),
    .aligned          (),
    .frame_error      (),
    .capture_slot0    (),
    .capture_slot1    (),
    .capture_slot2    (),
    .write_next       (),
    .write_cut        (),
    .complete         (),
    .mask_commit      (),
    .count_min_commit ()
  );
`endif

  djt_slot_pipeline u_slot_pipeline (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_in    (slot),
    .slot_stage (slot_stage),
    .bank_stage (bank_stage)
  );

  djt_region_array #(
    .NUM_REGION_UNITS (4)
  ) u_region_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_stage    (slot_stage),
    .bank_stage    (bank_stage),
    .towers        (towers),
    .count_min     (count_min),
    .et_min        (et_min),
    .prompt_et_max (prompt_et_max),
    .flags_out     (flags_out)
  );

  djt_region_array_mutant #(
    .NUM_REGION_UNITS (4)
  ) u_region_array_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_stage    (slot_stage),
    .bank_stage    (bank_stage),
    .towers        (towers),
    .count_min     (count_min),
    .et_min        (et_min),
    .prompt_et_max (prompt_et_max),
    .flags_out     (flags_out_mutant)
  );

  // compare from the first clock edge in reset, because both copies start
  // from free register values
  initial settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settled <= 1'b1;
  end

  always_comb begin
    if (settled)
      assert (flags_out == flags_out_mutant);
  end

endmodule
