// The block in the clock and reset environment of the Uzhhorod-BSC plan (section "Clocks,
// resets and modes"), for the mutant proofs.
module bsc_env (
  input  logic        s_valid,
  output logic        s_ready,
  input  logic        s_first,
  input  logic        s_last,
  input  logic [63:0] s_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,

  input  logic        ctrl_awvalid,
  output logic        ctrl_awready,
  input  logic [15:0] ctrl_awaddr,
  input  logic [2:0]  ctrl_awprot,
  input  logic        ctrl_wvalid,
  output logic        ctrl_wready,
  input  logic [31:0] ctrl_wdata,
  input  logic [3:0]  ctrl_wstrb,
  output logic        ctrl_bvalid,
  input  logic        ctrl_bready,
  output logic [1:0]  ctrl_bresp,
  input  logic        ctrl_arvalid,
  output logic        ctrl_arready,
  input  logic [15:0] ctrl_araddr,
  input  logic [2:0]  ctrl_arprot,
  output logic        ctrl_rvalid,
  input  logic        ctrl_rready,
  output logic [31:0] ctrl_rdata,
  output logic [1:0]  ctrl_rresp,
  output logic        ctrl_irq,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [15:0] beam_data,

  input  logic [7:0]  scan_in
);

  // CONTROL CLOCK
  // A clock gate with a latch that is open while core_clk is low passes every other rising
  // edge of core_clk, so ctrl_clk is core_clk divided by 2 with aligned rising edges.
  logic ctrl_phase;
  logic ctrl_enable;
  logic ctrl_clk;

  always_ff @(posedge core_clk) begin
    ctrl_phase <= !ctrl_phase;
  end

  always_latch begin
    if (!core_clk) begin
      ctrl_enable = ctrl_phase;
    end
  end

  assign ctrl_clk = core_clk & ctrl_enable;

  // RESETS
  // Both resets are held for the first 16 core cycles after power-up. Later a reset input
  // that goes low holds its pin low for 15 more core cycles, so that every reset lasts the
  // least of 16 core cycles that the plan gives, or longer.
  logic [4:0] start_count = 5'd0;
  logic       started;
  logic [3:0] core_hold;
  logic [3:0] ctrl_hold;
  logic       core_pin_n;
  logic       ctrl_pin_n;

  assign started = start_count[4];

  always_ff @(posedge core_clk) begin
    if (!started) begin
      start_count <= start_count + 5'd1;
    end
    if (!core_rst_n) begin
      core_hold <= 4'd15;
    end else if (core_hold != 4'd0) begin
      core_hold <= core_hold - 4'd1;
    end
    if (!ctrl_rst_n) begin
      ctrl_hold <= 4'd15;
    end else if (ctrl_hold != 4'd0) begin
      ctrl_hold <= ctrl_hold - 4'd1;
    end
  end

  assign core_pin_n = started && core_rst_n && (core_hold == 4'd0);
  assign ctrl_pin_n = started && ctrl_rst_n && (ctrl_hold == 4'd0);

`ifdef ACK_INVARIANT
  // INVARIANT
  // The register file's acknowledge is low at every control edge at which the slave, out of
  // reset, holds a read response.
  always_ff @(posedge core_clk) begin
    if (ctrl_phase && !u_bsc.rst_ctrl_axi && u_bsc.u_ctrl_axi.state == 3'd7) begin
      assert (!u_bsc.ctl_ack);
    end
  end

`endif
  // BLOCK
  logic [7:0] scan_out_unused;

  bsc u_bsc (
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_first      (s_first),
    .s_last       (s_last),
    .s_data       (s_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_pin_n),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (ctrl_pin_n),
    .ctrl_awvalid (ctrl_awvalid),
    .ctrl_awready (ctrl_awready),
    .ctrl_awaddr  (ctrl_awaddr),
    .ctrl_awprot  (ctrl_awprot),
    .ctrl_wvalid  (ctrl_wvalid),
    .ctrl_wready  (ctrl_wready),
    .ctrl_wdata   (ctrl_wdata),
    .ctrl_wstrb   (ctrl_wstrb),
    .ctrl_bvalid  (ctrl_bvalid),
    .ctrl_bready  (ctrl_bready),
    .ctrl_bresp   (ctrl_bresp),
    .ctrl_arvalid (ctrl_arvalid),
    .ctrl_arready (ctrl_arready),
    .ctrl_araddr  (ctrl_araddr),
    .ctrl_arprot  (ctrl_arprot),
    .ctrl_rvalid  (ctrl_rvalid),
    .ctrl_rready  (ctrl_rready),
    .ctrl_rdata   (ctrl_rdata),
    .ctrl_rresp   (ctrl_rresp),
    .ctrl_irq     (ctrl_irq),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out_unused)
  );

endmodule
