// stand-in for the region unit: its flag is a free bit in every cycle, and the
// same bit in both copies of the array because the miter leaves count_min free,
// so a proof with it covers every flag sequence that the real unit can give
module djt_region_unit #(
  parameter int NUM_UNITS = 6,
  parameter int UNIT = 0,
  parameter int GROUPS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][5:0][22:0] towers,
  input  logic [GROUPS-1:0]     issue_group,
  input  logic [5:0]            count_min,
  input  logic [13:0]           et_min,
  input  logic [13:0]           prompt_et_max,
  output logic                  flag
);

  assign flag = count_min[UNIT];

endmodule
