// Random stimulus at every input of the top, for the lockstep pair.
`timescale 1ns/1ps
module bsc_random_tb;

  logic        s_valid, s_first, s_last;
  logic [63:0] s_data;
  logic        rpt_ready;
  logic        core_clk, core_rst_n, ctrl_clk, ctrl_rst_n;
  logic        ctrl_awvalid, ctrl_wvalid, ctrl_bready, ctrl_arvalid, ctrl_rready;
  logic [15:0] ctrl_awaddr, ctrl_araddr;
  logic [2:0]  ctrl_awprot, ctrl_arprot;
  logic [31:0] ctrl_wdata;
  logic [3:0]  ctrl_wstrb;
  logic        beam_ready;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire         s_ready, rpt_valid, rpt_last;
  wire  [63:0] rpt_data;
  wire         ctrl_awready, ctrl_wready, ctrl_bvalid, ctrl_arready, ctrl_rvalid, ctrl_irq;
  wire  [1:0]  ctrl_bresp, ctrl_rresp;
  wire  [31:0] ctrl_rdata;
  wire         beam_valid;
  wire  [15:0] beam_data;
  wire  [7:0]  scan_out;

  bsc dut (.*);

  // CLOCKS
  // ctrl_clk runs at half the core rate with its rising edge on a core rising edge.
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #0.5;
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // STIMULUS
  // The control addresses are drawn mostly from the register window, so that the registers are
  // written and read often. A reset of either domain comes about once in 20,000 cycles.
  int unsigned cycles;
  int unsigned seed;
  int unsigned ready_mode;

  function automatic logic [15:0] ctrl_address();
    logic [15:0] address;
    address = 16'($urandom);
    if ($urandom_range(3) != 0) begin
      address = {8'h00, address[7:2], 2'b00};
    end
    return address;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    {s_valid, s_first, s_last, s_data, rpt_ready, beam_ready} = '0;
    {ctrl_awvalid, ctrl_wvalid, ctrl_bready, ctrl_arvalid, ctrl_rready} = '0;
    {ctrl_awaddr, ctrl_araddr, ctrl_awprot, ctrl_arprot, ctrl_wdata, ctrl_wstrb} = '0;
    {scan_en, scan_in} = '0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 4096 == 0) ready_mode = $urandom_range(2);

      s_valid <= ($urandom_range(3) != 0);
      s_first <= ($urandom_range(63) == 0);
      s_last  <= ($urandom_range(63) == 0);
      s_data  <= {$urandom, $urandom};

      // rpt_ready toggles every cycle, stays low so that the FIFO fills, or is random.
      case (ready_mode)
        0: rpt_ready <= ~rpt_ready;
        1: rpt_ready <= ($urandom_range(15) == 0);
        default: rpt_ready <= $urandom_range(1);
      endcase
      beam_ready <= $urandom_range(1);

      if (ctrl_clk) begin
        ctrl_awvalid <= $urandom_range(1);
        ctrl_awaddr  <= ctrl_address();
        ctrl_awprot  <= 3'($urandom);
        ctrl_wvalid  <= $urandom_range(1);
        ctrl_wdata   <= $urandom;
        ctrl_wstrb   <= 4'($urandom);
        ctrl_bready  <= $urandom_range(1);
        ctrl_arvalid <= $urandom_range(1);
        ctrl_araddr  <= ctrl_address();
        ctrl_arprot  <= 3'($urandom);
        ctrl_rready  <= $urandom_range(1);
      end
      scan_en <= 1'b0;
      scan_in <= 8'($urandom);

      if ($urandom_range(19999) == 0) core_rst_n <= 1'b0;
      else if ($urandom_range(7) == 0) core_rst_n <= 1'b1;
      if (ctrl_clk) begin
        if ($urandom_range(9999) == 0) ctrl_rst_n <= 1'b0;
        else if ($urandom_range(3) == 0) ctrl_rst_n <= 1'b1;
      end
    end
    $finish;
  end

endmodule
