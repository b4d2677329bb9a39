// Release 1.1's top and release 1.3's side by side, compared at every core cycle.
module bsc #(
  parameter int BUTTERFLY_ENGINES = 2
) (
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
  input  logic        ctrl_clk,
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

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int OUT_BITS = 1 + 1 + 1 + 64 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 16 + 8;

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] lp_out;

  // RELEASE 1.3
  // Its outputs drive the ports, so the bench's own checks judge release 1.3.
  lp_bsc #(
    .BUTTERFLY_ENGINES (BUTTERFLY_ENGINES)
  ) u_lp (
    .s_valid, .s_ready, .s_first, .s_last, .s_data,
    .rpt_valid, .rpt_ready, .rpt_last, .rpt_data,
    .core_clk, .core_rst_n, .ctrl_clk, .ctrl_rst_n,
    .ctrl_awvalid, .ctrl_awready, .ctrl_awaddr, .ctrl_awprot,
    .ctrl_wvalid, .ctrl_wready, .ctrl_wdata, .ctrl_wstrb,
    .ctrl_bvalid, .ctrl_bready, .ctrl_bresp,
    .ctrl_arvalid, .ctrl_arready, .ctrl_araddr, .ctrl_arprot,
    .ctrl_rvalid, .ctrl_rready, .ctrl_rdata, .ctrl_rresp, .ctrl_irq,
    .beam_valid, .beam_ready, .beam_data,
    .scan_en, .scan_in, .scan_out
  );

  assign lp_out = {s_ready, rpt_valid, rpt_last, rpt_data, ctrl_awready, ctrl_wready, ctrl_bvalid,
                   ctrl_bresp, ctrl_arready, ctrl_rvalid, ctrl_rdata, ctrl_rresp, ctrl_irq,
                   beam_valid, beam_data, scan_out};

  // RELEASE 1.1
  logic        g_s_ready, g_rpt_valid, g_rpt_last;
  logic [63:0] g_rpt_data;
  logic        g_awready, g_wready, g_bvalid, g_arready, g_rvalid, g_irq, g_beam_valid;
  logic [1:0]  g_bresp, g_rresp;
  logic [31:0] g_rdata;
  logic [15:0] g_beam_data;
  logic [7:0]  g_scan_out;

  gold_bsc #(
    .BUTTERFLY_ENGINES (BUTTERFLY_ENGINES)
  ) u_gold (
    .s_valid, .s_ready(g_s_ready), .s_first, .s_last, .s_data,
    .rpt_valid(g_rpt_valid), .rpt_ready, .rpt_last(g_rpt_last), .rpt_data(g_rpt_data),
    .core_clk, .core_rst_n, .ctrl_clk, .ctrl_rst_n,
    .ctrl_awvalid, .ctrl_awready(g_awready), .ctrl_awaddr, .ctrl_awprot,
    .ctrl_wvalid, .ctrl_wready(g_wready), .ctrl_wdata, .ctrl_wstrb,
    .ctrl_bvalid(g_bvalid), .ctrl_bready, .ctrl_bresp(g_bresp),
    .ctrl_arvalid, .ctrl_arready(g_arready), .ctrl_araddr, .ctrl_arprot,
    .ctrl_rvalid(g_rvalid), .ctrl_rready, .ctrl_rdata(g_rdata), .ctrl_rresp(g_rresp), .ctrl_irq(g_irq),
    .beam_valid(g_beam_valid), .beam_ready, .beam_data(g_beam_data),
    .scan_en, .scan_in, .scan_out(g_scan_out)
  );

  assign gold_out = {g_s_ready, g_rpt_valid, g_rpt_last, g_rpt_data, g_awready, g_wready, g_bvalid,
                     g_bresp, g_arready, g_rvalid, g_rdata, g_rresp, g_irq,
                     g_beam_valid, g_beam_data, g_scan_out};

  // COMPARISON
  // Both clocks rise together in every bench here, so the middle of the core cycle is quiet.
  // Comparison starts once both resets have been seen low and then high for four cycles, and
  // goes on through any later reset.
  longint compared;
  longint mismatches;
  longint words;                    // report words taken while compared
  bit     reset_seen;
  int     settle;

  initial begin
    compared   = 0;
    mismatches = 0;
    words      = 0;
    reset_seen = 1'b0;
    settle     = 0;
  end

  always @(negedge core_clk) begin
    if (settle < 4) begin
      if (core_rst_n === 1'b0 && ctrl_rst_n === 1'b0) begin
        reset_seen = 1'b1;
      end else if (reset_seen && core_rst_n === 1'b1 && ctrl_rst_n === 1'b1) begin
        settle++;
      end
    end else begin
      compared++;
      if (g_rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        words++;
      end
      if (lp_out !== gold_out) begin
        mismatches++;
        if (mismatches <= 10) begin
          $error("lockstep: outputs differ at %0t: release 1.1 %h, release 1.3 %h, bits %h",
                 $time, gold_out, lp_out, gold_out ^ lp_out);
        end
      end
    end
  end

  final begin
    $display("LOCKSTEP compared %0d mismatches %0d words %0d", compared, mismatches, words);
  end

endmodule
