// Edges at which wcg's first reset has taken effect, for the netlist trace comparison
`timescale 1ns/1ps

module wcg_reset_mark (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic presetn
);

  // The third consecutive edge with the reset input low is the one at which
  // the synchronous-reset flops take their values: the synchronizer's stage0
  // follows on the first, the reset copies on the second.
  localparam int EFFECT_EDGE = 3;

  int     file;
  string  path;
  longint clk_cycle;
  longint pclk_cycle;
  int     clk_low_edges;
  int     pclk_low_edges;
  bit     clk_marked;
  bit     pclk_marked;

  initial begin
    if (!$value$plusargs("reset_file=%s", path))
      $fatal(1, "reset mark: no +reset_file");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "reset mark: cannot open %s", path);
  end

  final $fclose(file);

  // Cycle numbers count every edge from 0, as the port trace does.
  always @(posedge clk) begin
    clk_low_edges = rst_n ? 0 : clk_low_edges + 1;
    if (!clk_marked && clk_low_edges == EFFECT_EDGE) begin
      $fwrite(file, "clk %0d\n", clk_cycle);
      $fflush(file);
      clk_marked = 1'b1;
    end
    clk_cycle++;
  end

  always @(posedge pclk) begin
    pclk_low_edges = presetn ? 0 : pclk_low_edges + 1;
    if (!pclk_marked && pclk_low_edges == EFFECT_EDGE) begin
      $fwrite(file, "pclk %0d\n", pclk_cycle);
      $fflush(file);
      pclk_marked = 1'b1;
    end
    pclk_cycle++;
  end

endmodule

bind wcg wcg_reset_mark u_reset_mark (
  .clk     (clk),
  .pclk    (pclk),
  .rst_n   (rst_n),
  .presetn (presetn)
);
