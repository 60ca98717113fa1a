// Delay-lock loop
module track_dll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [23:0] early_i,
  input  logic [23:0] early_q,
  input  logic [23:0] late_i,
  input  logic [23:0] late_q,
  input  logic [3:0]  shift,
  output logic [11:0] rate
);

  logic [3:0]  stage_valid;
  logic [23:0] early_abs_i;
  logic [23:0] early_abs_q;
  logic [23:0] late_abs_i;
  logic [23:0] late_abs_q;
  logic [23:0] early_max;
  logic [22:0] early_half;
  logic [23:0] late_max;
  logic [22:0] late_half;
  logic [24:0] early_mag;
  logic [24:0] late_mag;
  logic        error_negative;
  logic [25:0] error_size;
  logic [25:0] mag_sum;
  logic        divide_done;

  // the quotient never exceeds 1024, so its top bits stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] quotient;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sum_zero;
  logic [11:0] error;

  // step the pipeline after each dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else if (clear) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], start};
    end
  end

  // take the magnitudes
  always_ff @(posedge clk) begin
    early_abs_i <= early_i[23] ? -early_i : early_i;
    early_abs_q <= early_q[23] ? -early_q : early_q;
    late_abs_i <= late_i[23] ? -late_i : late_i;
    late_abs_q <= late_q[23] ? -late_q : late_q;
  end

  // order them
  always_ff @(posedge clk) begin
    early_max <= (early_abs_i > early_abs_q) ? early_abs_i : early_abs_q;
    early_half <= (early_abs_i > early_abs_q) ? early_abs_q[23:1] : early_abs_i[23:1];
    late_max <= (late_abs_i > late_abs_q) ? late_abs_i : late_abs_q;
    late_half <= (late_abs_i > late_abs_q) ? late_abs_q[23:1] : late_abs_i[23:1];
  end

  // approximate |z| as max + min / 2
  always_ff @(posedge clk) begin
    early_mag <= {1'b0, early_max} + {2'b00, early_half};
    late_mag <= {1'b0, late_max} + {2'b00, late_half};
  end

  // form the difference and the sum
  always_ff @(posedge clk) begin
    error_negative <= (late_mag > early_mag);
    error_size <= (late_mag > early_mag) ? {1'b0, late_mag - early_mag} : {1'b0, early_mag - late_mag};
    mag_sum <= {1'b0, early_mag} + {1'b0, late_mag};
  end

  assign sum_zero = (mag_sum == 26'd0);

  // divide 1024 times the difference by the sum, truncating
  serial_divider #(
    .DIVIDEND_WIDTH(36),
    .DIVISOR_WIDTH (26)
  ) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (stage_valid[3]),
    .dividend({error_size, 10'd0}),
    .divisor (mag_sum),
    .done    (divide_done),
    .quotient(quotient)
  );

  assign error = error_negative ? -quotient[11:0] : quotient[11:0];

  // set the code rate until the next dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 12'd0;
    end else if (clear) begin
      rate <= 12'd0;
    end else if (divide_done) begin
      if (sum_zero) begin
        rate <= 12'd0;
      end else begin
        rate <= 12'($signed(error) >>> shift);
      end
    end
  end

endmodule
