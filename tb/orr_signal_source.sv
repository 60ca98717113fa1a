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
  longint cycle;
  int first;
  int second;
  logic valid_next;
  logic [15:0] data_next;

  // count edges since the reset port rose, the domain leaving reset on the eighth
  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      edges = 0;
      smp_cycle = -1;
      port_log.delete();
      port_log_first = 0;
      time_log.delete();
    end else begin
      edges = edges + 1;
      smp_edges = smp_edges + 1;
      smp_cycle = (edges >= 8) ? edges - 8 : -1;
      if (smp_cycle == 0) smp_edge0_ns = $realtime;

      // the time count just before each edge, for the count that clk_smp sees
      if (smp_cycle >= 0) time_log.push_back(ref_count < 0 ? 0 : ref_count);
    end

    // the pair driven now stays on the port through cycle edges - 8
    cycle = edges - 8;
    case (valid_mode)
      0: valid_next = 1'b1;
      1: valid_next = 1'b0;
      3: begin
        valid_next = (valid_burst > 0);
        if (valid_burst > 0) valid_burst = valid_burst - 1;
      end
      default: valid_next = ($urandom_range(99) < 70);
    endcase
    case (source_mode)
      // beat signal with uniform noise
      0: begin
        first = source.sample(signal, codes, cycle, 0);
        second = source.sample(signal, codes, cycle, 1);
        if (noise > 0) begin
          first = first + $urandom_range(2 * noise) - noise;
          second = second + $urandom_range(2 * noise) - noise;
        end
        if (first > 127) first = 127;
        if (first < -127) first = -127;
        if (second > 127) second = 127;
        if (second < -127) second = -127;
        data_next = {8'(second), 8'(first)};
      end

      // counting pattern, one step per valid pair
      1: begin
        data_next = 16'(pattern_count);
        if (valid_next) pattern_count = pattern_count + 1;
      end

      default: data_next = 16'h0000;
    endcase
    if (rst_smp_n) begin
      smp_data <= data_next;
      smp_valid <= valid_next;
    end

    // keep what the port shows in each cycle of this reset's run, for the receiver model
    if (rst_smp_n && edges >= 7) begin
      if (port_log.size() == 0) port_log_first = cycle;
      port_log.push_back({valid_next, data_next});
    end
  end

  initial begin
    smp_data = 16'h0000;
    smp_valid = 1'b0;
  end

endmodule
