// Port trace of wcg for the mutant comparison
`timescale 1ns/1ps

module wcg_port_trace (
  input logic         clk,
  input logic         pclk,
  input logic         req_valid,
  input logic         req_ready,
  input logic [127:0] req_data,
  input logic         tap_valid,
  input logic         tap_ready,
  input logic [63:0]  tap_data,
  input logic [7:0]   tap_id,
  input logic         tap_last,
  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [11:0]  paddr,
  input logic [31:0]  pwdata,
  input logic [31:0]  prdata,
  input logic         pready,
  input logic         pslverr,
  input logic [7:0]   scan_out
);

  int     file;
  string  path;
  longint clk_cycle;
  longint pclk_cycle;
  bit     scan_seen;
  logic [7:0] scan_last;

  initial begin
    if (!$value$plusargs("trace_file=%s", path))
      $fatal(1, "port trace: no +trace_file");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot open %s", path);
  end

  final $fclose(file);

  // Lines starting with C are the cycle trace, with T the transfer trace.
  // Values are those before the edge, as the bench and the design see them.
  task automatic sample_ports(string clock, longint cycle);
    $fwrite(file, "C %s %0d %b %b %h %h %b %h %b %b %h\n", clock, cycle, req_ready, tap_valid,
            tap_data, tap_id, tap_last, prdata, pready, pslverr, scan_out);
    if (!scan_seen || scan_out !== scan_last)
      $fwrite(file, "T out scan_out %h\n", scan_out);
    scan_seen = 1'b1;
    scan_last = scan_out;
  endtask

  // Core clock
  always @(posedge clk) begin
    sample_ports("clk", clk_cycle);
    clk_cycle++;
    if (req_valid && req_ready)
      $fwrite(file, "T req %h\n", req_data);
    if (tap_valid && tap_ready)
      $fwrite(file, "T tap %h %h %b\n", tap_data, tap_id, tap_last);
  end

  // APB clock
  always @(posedge pclk) begin
    sample_ports("pclk", pclk_cycle);
    pclk_cycle++;
    if (psel && penable && pready && pwrite)
      $fwrite(file, "T apb write %h %h %b\n", paddr, pwdata, pslverr);
    if (psel && penable && pready && !pwrite)
      $fwrite(file, "T apb read %h %h %b\n", paddr, prdata, pslverr);
  end

endmodule

bind wcg wcg_port_trace u_port_trace (
  .clk       (clk),
  .pclk      (pclk),
  .req_valid (req_valid),
  .req_ready (req_ready),
  .req_data  (req_data),
  .tap_valid (tap_valid),
  .tap_ready (tap_ready),
  .tap_data  (tap_data),
  .tap_id    (tap_id),
  .tap_last  (tap_last),
  .psel      (psel),
  .penable   (penable),
  .pwrite    (pwrite),
  .paddr     (paddr),
  .pwdata    (pwdata),
  .prdata    (prdata),
  .pready    (pready),
  .pslverr   (pslverr),
  .scan_out  (scan_out)
);
