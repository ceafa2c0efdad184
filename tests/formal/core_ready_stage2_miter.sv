module core_ready_stage2_miter (
  input logic        axi_clk,
  input logic        axi_rst_n,
  input logic        test_mode,
  input logic        s_axi_awvalid,
  input logic [15:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic [15:0] s_axi_araddr,
  input logic        s_axi_rready,
  input logic        rsp_valid,
  input logic        rsp_tag,
  input logic        rsp_error,
  input logic [31:0] rsp_rdata,
  input logic        cfg_busy,
  input logic        core_in_reset
);

  logic         axi_int_rst_n;
  logic [89:0] outputs;
  logic [89:0] outputs_mutant;
  logic         settled;

  djt_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_int_rst_n)
  );

  djt_axi_slave u_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_int_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (outputs[0]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (outputs[1]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (outputs[2]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (outputs[4:3]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (outputs[5]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (outputs[6]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (outputs[38:7]),
    .s_axi_rresp   (outputs[40:39]),
    .req_valid     (outputs[41]),
    .req_tag       (outputs[42]),
    .req_write     (outputs[43]),
    .req_addr      (outputs[57:44]),
    .req_wdata     (outputs[89:58]),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .cfg_busy      (cfg_busy),
    .core_in_reset (core_in_reset)
  );

  djt_axi_slave_mutant u_slave_mutant (
    .axi_clk       (axi_clk),
    .rst_n         (axi_int_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (outputs_mutant[0]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (outputs_mutant[1]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (outputs_mutant[2]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (outputs_mutant[4:3]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (outputs_mutant[5]),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (outputs_mutant[6]),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (outputs_mutant[38:7]),
    .s_axi_rresp   (outputs_mutant[40:39]),
    .req_valid     (outputs_mutant[41]),
    .req_tag       (outputs_mutant[42]),
    .req_write     (outputs_mutant[43]),
    .req_addr      (outputs_mutant[57:44]),
    .req_wdata     (outputs_mutant[89:58]),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .cfg_busy      (cfg_busy),
    .core_in_reset (core_in_reset)
  );

`ifndef FREE_TEST_MODE
  // functional mode: the specification holds test_mode low, and high only in
  // scan shift, so the reset synchronizer is never bypassed here
  always_comb assume (!test_mode);
`endif

  // compare from the first axi_clk edge in reset, because both copies start
  // from free register values
  initial settled = 1'b0;

  always_ff @(posedge axi_clk) begin
    if (!axi_int_rst_n)
      settled <= 1'b1;
  end

  always_comb begin
    if (settled)
      assert (outputs == outputs_mutant);
  end

endmodule
