// Record link receiver
`timescale 1ns/1ps
module orr_record_sink (
  input  logic        clk_pay,
  input  logic        rst_pay_n,
  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready
);
  import orr_model_pkg::*;
  import orr_bench_pkg::*;

  bit pending;
  logic [63:0] pending_data;
  bit have_first;
  logic [63:0] first_beat;
  int beats;
  real reset_fall_ns;

  always @(negedge rst_pay_n) reset_fall_ns = $realtime;

  // see the beat that the next rising edge takes
  always @(negedge clk_pay) begin
    if (!rst_pay_n && $realtime - reset_fall_ns > 1.0) begin
      check(!rec_valid, "rec_valid high while rst_pay_n is low");
    end

    // choose the ready level for the next edge
    case (ready_mode)
      0: rec_ready = 1'b1;
      1: rec_ready = 1'b0;
      3: rec_ready = !have_first;
      default: rec_ready = ($urandom_range(99) < ready_percent);
    endcase
    pending = rst_pay_n && rec_valid && rec_ready;
    pending_data = rec_data;
  end

  // take the beat, the receiver restarting on a record boundary after its reset
  always @(posedge clk_pay or negedge rst_pay_n) begin
    if (!rst_pay_n) begin
      pending = 0;
      have_first = 0;
    end else begin
      pay_edges = pay_edges + 1;
      if (pending) begin
        beats = beats + 1;
        if (!have_first) begin
          first_beat = pending_data;
          have_first = 1;
        end else begin
          record_delivered(first_beat, pending_data);
          have_first = 0;
        end
      end
      pending = 0;
    end
  end

  initial begin
    rec_ready = 1'b0;
    pending = 0;
    have_first = 0;
    beats = 0;
    reset_fall_ns = 0.0;
  end

endmodule
