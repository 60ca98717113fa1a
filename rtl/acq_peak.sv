// Acquisition peak search
module acq_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [31:0] value,
  input  logic [9:0]  phase,
  input  logic [10:0] window_length,
  input  logic [7:0]  threshold,
  output logic        done,
  output logic        detected,
  output logic [31:0] bin_peak,
  output logic [9:0]  bin_phase,
  output logic [31:0] bin_mean
);

  logic [39:0] total;
  logic        divide_start;
  logic        divide_done;
  logic        judging;

  // the mean never exceeds the peak, so the top quotient bits stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] quotient;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]  multiply_steps;
  logic [7:0]  ratio;
  logic [39:0] product;
  logic        compare;

  // keep the largest value, the first on a tie, and the sum
  always_ff @(posedge clk) begin
    if (update) begin
      if (bin_first || value > bin_peak) begin
        bin_peak <= value;
        bin_phase <= phase;
      end
      if (bin_first) begin
        total <= {8'd0, value};
      end else begin
        total <= total + {8'd0, value};
      end
    end
  end

  // divide the sum by the window once the bin is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      judging <= 1'b0;
    end else if (clear) begin
      divide_start <= 1'b0;
      judging <= 1'b0;
    end else begin
      divide_start <= update & bin_last;
      if (divide_start) begin
        judging <= 1'b1;
      end else if (done) begin
        judging <= 1'b0;
      end
    end
  end

  serial_divider #(
    .DIVIDEND_WIDTH(40),
    .DIVISOR_WIDTH (11)
  ) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .dividend(total),
    .divisor (window_length),
    .done    (divide_done),
    .quotient(quotient)
  );

  // multiply the mean by the ratio, one ratio bit per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_steps <= 4'd0;
      compare <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      multiply_steps <= 4'd0;
      compare <= 1'b0;
      done <= 1'b0;
    end else begin
      compare <= (multiply_steps == 4'd1);
      done <= compare;
      if (divide_done && judging) begin
        multiply_steps <= 4'd8;
      end else if (multiply_steps != 4'd0) begin
        multiply_steps <= multiply_steps - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      bin_mean <= quotient[31:0];
      ratio <= threshold;
      product <= 40'd0;
    end else if (multiply_steps != 4'd0) begin
      ratio <= {ratio[6:0], 1'b0};
      if (ratio[7]) begin
        product <= {product[38:0], 1'b0} + {8'd0, bin_mean};
      end else begin
        product <= {product[38:0], 1'b0};
      end
    end
  end

  // detect when 16 PEAK >= R MEAN and PEAK is above 0
  always_ff @(posedge clk) begin
    if (compare) begin
      detected <= ({4'd0, bin_peak, 4'd0} >= product) & (bin_peak != 32'd0);
    end
  end

endmodule
