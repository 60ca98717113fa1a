// Scan flush bench
module scan_flush_tb;

  localparam int DEPTH = 4096;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:DEPTH-1];
  string       pattern_file;
  int          cycles;

  // One test clock on every clock port
  digne_orr dut (
    .clk_smp(clk), .rst_smp_n(1'b1),
    .clk_ref(clk), .rst_ref_n(1'b1),
    .clk_pay(clk), .rst_pay_n(1'b1),
    .clk_apb(clk), .rst_apb_n(1'b1),
    .smp_data('0), .smp_valid(1'b0),
    .apb_paddr('0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata('0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .rec_data(), .rec_valid(), .rec_ready(1'b0),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  // Shift the pattern in and print every chain's output once a cycle
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_flush: +pattern=FILE and +cycles=N are needed");
      $fatal(1);
    end
    if (cycles > DEPTH) begin
      $display("scan_flush: %0d cycles exceed the bench's %0d", cycles, DEPTH);
      $fatal(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("out %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_flush: done");
    $finish;
  end

endmodule
