// APB3 master
`timescale 1ns/1ps
module orr_apb_master (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import orr_bench_pkg::*;

  // times of the last access, for the record model
  real setup_ns;
  real end_ns;
  longint setup_ref_count;
  longint end_ref_count;
  longint setup_smp_cycle;
  longint end_smp_cycle;
  longint request_smp_cycle;
  longint strobe_cycle;
  int accesses;
  int give_up_cycles;
  bit reset_seen;

  int edges_out;
  real reset_fall_ns;

  // values to drive from an access cycle on, against the APB rule that holds them stable
  bit          move_armed;
  int          move_cycle;
  bit          move_write;
  logic [11:0] move_address;
  logic [31:0] move_data;
  bit          move_done;

  // catch a reset pulse shorter than a clock period
  always @(negedge rst_apb_n) begin
    reset_seen = 1;
    reset_fall_ns = $realtime;
  end

  // count edges since the reset port rose; the domain is out after eight
  always @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) edges_out = 0;
    else if (edges_out < 1000) edges_out = edges_out + 1;
  end

  // Drive one access at the falling edges; ended is 0 when it was abandoned
  task automatic access(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output bit          error,
    output int          cycles,
    output bit          ended
  );
    read_data = 32'h0;
    error = 0;
    ended = 0;
    reset_seen = 0;
    move_done = 0;

    // setup cycle, once the domain is out of reset
    @(negedge clk_apb);
    while (edges_out < 8) @(negedge clk_apb);
    #1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    cycles = 1;
    setup_ns = $realtime;
    setup_ref_count = ref_count;
    setup_smp_cycle = smp_cycle;
    accesses = accesses + 1;

    // access cycles until ready
    @(negedge clk_apb);
    #1;
    apb_penable = 1'b1;
    cycles = 2;
    forever begin
      #1;
      if (!rst_apb_n || reset_seen) break;
      if (move_armed && cycles == move_cycle) begin
        apb_paddr = move_address;
        apb_pwrite = move_write;
        apb_pwdata = move_data;
        move_done = 1;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge clk_apb);
        ended = 1;
        break;
      end
      if (cycles >= give_up_cycles) break;
      @(negedge clk_apb);
      cycles = cycles + 1;
    end

    // return to idle
    end_ns = $realtime;
    end_ref_count = ref_count;
    end_smp_cycle = smp_cycle;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    move_armed = 0;
  endtask

  // a bridged access acts in clk_smp in the cycle started by the third clk_smp edge after the
  // clk_apb edge that ends its setup cycle, once the last acknowledge has fallen
  always @(posedge clk_apb) begin
    if (apb_psel && !apb_penable) begin
      request_smp_cycle = smp_cycle;
      strobe_cycle = (smp_cycle >= 0) ? smp_cycle + 3 : -1;
    end
  end

  // check that no access ends while the domain is in reset
  always @(negedge clk_apb) begin
    if (!rst_apb_n && $realtime - reset_fall_ns > 1.0) begin
      check(!apb_pready, "apb_pready high while rst_apb_n is low");
    end
  end

  initial begin
    apb_paddr = 12'h000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    accesses = 0;
    edges_out = 0;
    reset_fall_ns = 0.0;
    give_up_cycles = 40;
    move_armed = 0;
    move_done = 0;
  end

endmodule
