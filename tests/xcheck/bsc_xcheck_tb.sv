// Four-state check that every output of bsc is known once both resets have ended.
`timescale 1ns/1ps

module bsc_xcheck_tb;

  localparam real HALF_PERIOD  = 1.16257 / 2;
  localparam int  RESET_CYCLES = 32;
  localparam int  CHECK_CYCLES = 600;

  // PORTS
  logic        core_clk = 1'b0, ctrl_clk = 1'b0;
  logic        core_rst_n, ctrl_rst_n;
  logic        s_valid = 1'b0, s_first = 1'b0, s_last = 1'b0;
  logic [63:0] s_data = '0;
  logic        rpt_ready = 1'b1, beam_ready = 1'b1;
  logic        ctrl_awvalid = 1'b0, ctrl_wvalid = 1'b0, ctrl_arvalid = 1'b0;
  logic        ctrl_bready = 1'b1, ctrl_rready = 1'b1;
  logic [15:0] ctrl_awaddr = '0, ctrl_araddr = '0;
  logic [2:0]  ctrl_awprot = '0, ctrl_arprot = '0;
  logic [31:0] ctrl_wdata = '0;
  logic [3:0]  ctrl_wstrb = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         s_ready, rpt_valid, rpt_last, beam_valid;
  wire  [63:0] rpt_data;
  wire  [15:0] beam_data;
  wire         ctrl_awready, ctrl_wready, ctrl_bvalid, ctrl_arready, ctrl_rvalid, ctrl_irq;
  wire  [1:0]  ctrl_bresp, ctrl_rresp;
  wire  [31:0] ctrl_rdata;
  wire  [7:0]  scan_out;

  bsc dut (
    .s_valid(s_valid), .s_ready(s_ready), .s_first(s_first), .s_last(s_last), .s_data(s_data),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_last(rpt_last), .rpt_data(rpt_data),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ctrl_clk(ctrl_clk), .ctrl_rst_n(ctrl_rst_n),
    .ctrl_awvalid(ctrl_awvalid), .ctrl_awready(ctrl_awready), .ctrl_awaddr(ctrl_awaddr),
    .ctrl_awprot(ctrl_awprot), .ctrl_wvalid(ctrl_wvalid), .ctrl_wready(ctrl_wready),
    .ctrl_wdata(ctrl_wdata), .ctrl_wstrb(ctrl_wstrb), .ctrl_bvalid(ctrl_bvalid),
    .ctrl_bready(ctrl_bready), .ctrl_bresp(ctrl_bresp), .ctrl_arvalid(ctrl_arvalid),
    .ctrl_arready(ctrl_arready), .ctrl_araddr(ctrl_araddr), .ctrl_arprot(ctrl_arprot),
    .ctrl_rvalid(ctrl_rvalid), .ctrl_rready(ctrl_rready), .ctrl_rdata(ctrl_rdata),
    .ctrl_rresp(ctrl_rresp), .ctrl_irq(ctrl_irq),
    .beam_valid(beam_valid), .beam_ready(beam_ready), .beam_data(beam_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks change in one process, so that a ctrl_clk edge and its core_clk edge land in
  // the same time step of a zero-delay netlist.
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    if (core_clk)
      ctrl_clk = ~ctrl_clk;
  end

  // OUTPUT WATCH
  typedef struct {
    string name;
    logic [63:0] value;
    int width;
  } port_t;

  int errors = 0;
  bit stitched = $test$plusargs("stitched");

  function automatic void check_outputs(int cycle);
    port_t ports [$];
    ports.push_back('{"s_ready", 64'(s_ready), 1});
    ports.push_back('{"rpt_valid", 64'(rpt_valid), 1});
    ports.push_back('{"rpt_last", 64'(rpt_last), 1});
    ports.push_back('{"rpt_data", rpt_data, 64});
    ports.push_back('{"beam_valid", 64'(beam_valid), 1});
    ports.push_back('{"beam_data", 64'(beam_data), 16});
    ports.push_back('{"ctrl_awready", 64'(ctrl_awready), 1});
    ports.push_back('{"ctrl_wready", 64'(ctrl_wready), 1});
    ports.push_back('{"ctrl_arready", 64'(ctrl_arready), 1});
    ports.push_back('{"ctrl_bvalid", 64'(ctrl_bvalid), 1});
    ports.push_back('{"ctrl_bresp", 64'(ctrl_bresp), 2});
    ports.push_back('{"ctrl_rvalid", 64'(ctrl_rvalid), 1});
    ports.push_back('{"ctrl_rdata", 64'(ctrl_rdata), 32});
    ports.push_back('{"ctrl_rresp", 64'(ctrl_rresp), 2});
    ports.push_back('{"ctrl_irq", 64'(ctrl_irq), 1});
    // On a stitched netlist scan_out is the last flop of each chain, which need not have a
    // reset, so +stitched leaves it out.
    if (!stitched)
      ports.push_back('{"scan_out", 64'(scan_out), 8});
    foreach (ports[i]) begin
      string bits = $sformatf("%b", ports[i].value);
      bits = bits.substr(64 - ports[i].width, 63);
      if ($isunknown(ports[i].value)) begin
        errors++;
        if (errors <= 20)
          $display("cycle %0d after reset: %s is %s", cycle, ports[i].name, bits);
      end
    end
  endfunction

  // SEQUENCE
  // +skip_reset leaves both resets inactive from time 0, so the flops keep their unknown start.
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset;
    ctrl_rst_n = skip_reset;
    repeat (RESET_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (errors == 0)
      $display("XCHECK PASS: every output known for %0d core cycles after reset", CHECK_CYCLES);
    else
      $error("XCHECK FAIL: %0d unknown output samples", errors);
    $finish;
  end

endmodule
