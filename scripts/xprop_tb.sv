// X propagation bench
`timescale 1ns/1ps
module xprop_tb;

  localparam int SETTLE_CYCLES = 16;
  localparam int READY_CYCLES = 64;

  logic        clk_smp = 1'b0;
  logic        clk_ref = 1'b0;
  logic        clk_pay = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        rst_pay_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [15:0] scan_out;

  // Domains whose outputs are judged
  logic        apb_live = 1'b0;
  logic        pay_live = 1'b0;
  int          unknowns = 0;
  int          reads = 0;
  int          beats = 0;

  always #6.1 clk_smp = ~clk_smp;
  always #12.2 clk_ref = ~clk_ref;
  always #10.0 clk_pay = ~clk_pay;
  always #20.0 clk_apb = ~clk_apb;

  digne_orr dut (
    .clk_smp(clk_smp), .rst_smp_n(rst_smp_n),
    .clk_ref(clk_ref), .rst_ref_n(rst_ref_n),
    .clk_pay(clk_pay), .rst_pay_n(rst_pay_n),
    .clk_apb(clk_apb), .rst_apb_n(rst_apb_n),
    .smp_data(16'h0000), .smp_valid(1'b0),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .rec_data(rec_data), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // Judge the APB outputs at every clk_apb edge
  always @(posedge clk_apb) begin
    if (apb_live && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns++;
      $error("xprop: unknown apb_pready %b or apb_pslverr %b at %0t", apb_pready, apb_pslverr, $time);
    end
    if (apb_live && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) begin
      reads++;
      if ($isunknown(apb_prdata)) begin
        unknowns++;
        $error("xprop: unknown apb_prdata %h reading 0x%03h at %0t", apb_prdata, apb_paddr, $time);
      end
    end
  end

  // Judge the record link at every clk_pay edge
  always @(posedge clk_pay) begin
    if (pay_live && $isunknown(rec_valid)) begin
      unknowns++;
      $error("xprop: unknown rec_valid at %0t", $time);
    end
    if (pay_live && rec_valid === 1'b1) begin
      beats++;
      if ($isunknown(rec_data)) begin
        unknowns++;
        $error("xprop: unknown rec_data %h at %0t", rec_data, $time);
      end
    end
  end

  // One APB access, driven after the rising edge
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_apb);
    #1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READY_CYCLES);
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $error("xprop: no apb_pready within %0d cycles at 0x%03h", READY_CYCLES, address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_range(input logic [11:0] first, input logic [11:0] last);
    for (logic [12:0] address = {1'b0, first}; address <= {1'b0, last}; address += 13'd4) begin
      access(1'b0, address[11:0], 32'h0);
    end
  endtask

  // Release a reset, then wait until its domain has left reset
  task automatic release_reset(input int domain);
    case (domain)
      0: begin rst_smp_n = 1'b1; repeat (SETTLE_CYCLES) @(posedge clk_smp); end
      1: begin rst_ref_n = 1'b1; repeat (SETTLE_CYCLES) @(posedge clk_ref); end
      2: begin rst_pay_n = 1'b1; repeat (SETTLE_CYCLES) @(posedge clk_pay); pay_live = 1'b1; end
      default: begin rst_apb_n = 1'b1; repeat (SETTLE_CYCLES) @(posedge clk_apb); apb_live = 1'b1; end
    endcase
    $display("xprop: reset %0d released and settled at %0t", domain, $time);
  endtask

  initial begin
    int records_wait;

    // clk_apb first, with every bridge's far side still in reset
    #103;
    release_reset(3);
    read_range(12'h000, 12'h010);
    access(1'b0, 12'h080, 32'h0);
    access(1'b0, 12'h100, 32'h0);
    access(1'b0, 12'h180, 32'h0);

    // The record link, then the sample and reference domains
    #37;
    release_reset(2);
    #11;
    release_reset(1);
    #7;
    release_reset(0);

    // Every register of every domain
    read_range(12'h000, 12'h010);
    read_range(12'h080, 12'h0E4);
    read_range(12'h100, 12'h108);
    read_range(12'h180, 12'h188);

    // Scratch registers and a code word, written and read back
    access(1'b1, 12'h010, 32'hA5A5_0F0F);
    access(1'b1, 12'h0E4, 32'h1234_5678);
    access(1'b1, 12'h108, 32'h0BAD_F00D);
    access(1'b1, 12'h188, 32'hCAFE_0001);
    access(1'b1, 12'h400, 32'h8000_0001);
    access(1'b0, 12'h010, 32'h0);
    access(1'b0, 12'h0E4, 32'h0);
    access(1'b0, 12'h108, 32'h0);
    access(1'b0, 12'h188, 32'h0);
    access(1'b0, 12'h400, 32'h0);

    // Two captured records onto the link
    access(1'b1, 12'h080, 32'h0000_0001);
    access(1'b1, 12'h084, 32'h0000_0004);
    access(1'b1, 12'h084, 32'h0000_0004);
    records_wait = 0;
    while (beats < 4 && records_wait < 400) begin
      @(posedge clk_pay);
      records_wait++;
    end

    // A second clk_apb reset while the other domains run
    apb_live = 1'b0;
    rst_apb_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    #5;
    release_reset(3);
    read_range(12'h000, 12'h010);
    read_range(12'h080, 12'h08C);

    if (reads == 0 || beats == 0) begin
      $error("xprop: %0d reads and %0d record beats judged, which is too few", reads, beats);
    end
    $display("xprop: done, %0d reads, %0d record beats, %0d unknown", reads, beats, unknowns);
    $finish;
  end

endmodule
