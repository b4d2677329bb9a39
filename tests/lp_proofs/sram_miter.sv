// Release 1.1's SRAM wrapper beside release 1.3's, each on its own macro model.
module sram_miter (
  input logic        clk,
  input logic        rst,
  input logic        req,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic [63:0] read_data,
  input logic [63:0] gold_undefined,
  input logic [63:0] lp_undefined
);

  // WRAPPERS
  logic [63:0] gold_rdata, lp_rdata;
  logic        gold_rvalid, lp_rvalid;
  logic        gold_macro_clk, lp_macro_clk;
  logic        gold_ce, lp_ce;
  logic        gold_we, lp_we;
  logic [7:0]  gold_addr, lp_addr;
  logic [63:0] gold_wd, lp_wd;
  logic [63:0] gold_rd_out, lp_rd_out;
  logic        gold_rd_pending, lp_rd_pending;

  gold_sram u_gold (
    .clk               (clk),
    .rst               (rst),
    .req               (req),
    .we                (we),
    .addr              (addr),
    .wdata             (wdata),
    .rdata             (gold_rdata),
    .rvalid            (gold_rvalid),
    .rd_pending        (gold_rd_pending),
    .\u_macro.clk      (gold_macro_clk),
    .\u_macro.ce_in    (gold_ce),
    .\u_macro.we_in    (gold_we),
    .\u_macro.addr_in  (gold_addr),
    .\u_macro.wd_in    (gold_wd),
    .\u_macro.rd_out   (gold_rd_out)
  );

  lp_sram u_lp (
    .clk               (clk),
    .rst               (rst),
    .req               (req),
    .we                (we),
    .addr              (addr),
    .wdata             (wdata),
    .rdata             (lp_rdata),
    .rvalid            (lp_rvalid),
    .rd_pending        (lp_rd_pending),
    .\u_macro.clk      (lp_macro_clk),
    .\u_macro.ce_in    (lp_ce),
    .\u_macro.we_in    (lp_we),
    .\u_macro.addr_in  (lp_addr),
    .\u_macro.wd_in    (lp_wd),
    .\u_macro.rd_out   (lp_rd_out)
  );

  // MACRO MODELS
  fakeram_ce_model u_gold_macro (
    .clk       (gold_macro_clk),
    .ce_in     (gold_ce),
    .we_in     (gold_we),
    .read_data (read_data),
    .undefined (gold_undefined),
    .rd_out    (gold_rd_out)
  );

  fakeram_ce_model u_lp_macro (
    .clk       (lp_macro_clk),
    .ce_in     (lp_ce),
    .we_in     (lp_we),
    .read_data (read_data),
    .undefined (lp_undefined),
    .rd_out    (lp_rd_out)
  );

  // CLOCK AND RESET
  // clk toggles at every step of the proof, and rst is held until the first rising edge has
  // passed. A flop takes at an edge what its input held in the step before.
  logic       clk_before;
  logic       lp_macro_clk_before;
  logic       gold_ce_before, lp_ce_before;
  logic       gold_we_before, lp_we_before;
  logic [7:0] gold_addr_before, lp_addr_before;
  logic [63:0] gold_wd_before, lp_wd_before;
  logic [1:0] edges = 2'd0;

  always @($global_clock) begin
    clk_before          <= clk;
    lp_macro_clk_before <= lp_macro_clk;
    gold_ce_before      <= gold_ce;
    lp_ce_before        <= lp_ce;
    gold_we_before      <= gold_we;
    lp_we_before        <= lp_we;
    gold_addr_before    <= gold_addr;
    lp_addr_before      <= lp_addr;
    gold_wd_before      <= gold_wd;
    lp_wd_before        <= lp_wd;
    if (clk && !clk_before && edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  wire clk_rise      = clk && !clk_before;
  wire lp_macro_rise = lp_macro_clk && !lp_macro_clk_before;

  always @($global_clock) begin
    if ($initstate) begin
      assume (!clk);
    end else begin
      assume (clk != $past(clk));
    end
  end

  always @* begin
    if (edges == 2'd0) begin
      assume (rst);
    end
  end

  // POWER-UP
  // No reset sets rdata, and the first edge may load it from the macro if rd_pending powers up
  // high, so the registers of either release that the first edge can pass to rdata power up
  // alike. Everything else, the latches of the gates included, powers up free.
  always @* begin
    if ($initstate) begin
      assume (lp_rdata == gold_rdata);
      assume (lp_rd_pending == gold_rd_pending);
      assume (lp_rd_out == gold_rd_out);
    end
  end

  // PORTS
  always @* begin
    if (edges != 2'd0) begin
      assert (lp_rvalid == gold_rvalid);
      assert (lp_rdata == gold_rdata);
    end
  end

  // MACRO ACCESS
  // Release 1.1 clocks its macro with clk. Release 1.3's macro clock must rise exactly at the
  // edges where 1.1's macro has ce_in high, with the same operation, and never between them.
  // PORTS_ONLY leaves this rule out, to show what the ports alone reveal.
`ifndef PORTS_ONLY
  always @* begin
    if (edges != 2'd0) begin
      assert (gold_macro_clk == clk);
      assert (lp_macro_rise == (clk_rise && gold_ce_before));
      if (lp_macro_rise) begin
        assert (lp_ce_before && lp_we_before == gold_we_before && lp_addr_before == gold_addr_before);
        assert (!lp_we_before || lp_wd_before == gold_wd_before);
      end
    end
  end
`endif

endmodule
