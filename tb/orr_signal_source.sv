// Sample bus driver
`timescale 1ns/1ps
module orr_signal_source (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic [15:0] smp_data,
  output logic        smp_valid
);
  import orr_model_pkg::*;
  import orr_bench_pkg::*;

  longint edges;
  longint port_cycle;
  int first;
  int second;
  logic valid_next;

  // count edges since the reset port rose, the domain leaving reset after eight
  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      edges = 0;
      smp_cycle = -1;
    end else begin
      edges = edges + 1;
      smp_edges = smp_edges + 1;
      smp_cycle = (edges >= 8) ? edges - 8 : -1;
    end
    port_cycle = (edges >= 7) ? edges - 7 : -1;
  end

  // drive the pair that the next edge samples, the edge that starts cycle port_cycle
  always @(posedge clk_smp) begin
    case (valid_mode)
      0: valid_next = 1'b1;
      1: valid_next = 1'b0;
      default: valid_next = ($urandom_range(99) < 70);
    endcase

    case (source_mode)
      // beat signal with uniform noise
      0: begin
        first = source.sample(signal, codes, port_cycle, 0);
        second = source.sample(signal, codes, port_cycle, 1);
        if (noise > 0) begin
          first = first + $urandom_range(2 * noise) - noise;
          second = second + $urandom_range(2 * noise) - noise;
        end
        if (first > 127) first = 127;
        if (first < -127) first = -127;
        if (second > 127) second = 127;
        if (second < -127) second = -127;
        smp_data <= {8'(second), 8'(first)};
      end

      // counting pattern, one step per valid pair
      1: begin
        smp_data <= 16'(pattern_count);
        if (valid_next) pattern_count = pattern_count + 1;
      end

      default: smp_data <= 16'h0000;
    endcase
    smp_valid <= valid_next;
  end

  initial begin
    smp_data = 16'h0000;
    smp_valid = 1'b0;
  end

endmodule
