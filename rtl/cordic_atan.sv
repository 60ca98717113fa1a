// Iterative CORDIC arctangent
module cordic_atan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  output logic        done,
  output logic [14:0] phase
);

  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] ROTATE = 5'd1;
  localparam logic [4:0] MEASURE = 5'd2;
  localparam logic [4:0] SCALE = 5'd3;
  localparam logic [4:0] FIRST = 5'd4;
  localparam logic [4:0] LAST = 5'd19;

  // Half a phase unit starts the angle, so that its top bits come out rounded.
  // The angle is kept modulo half a cycle, so the turn of a left-half vector adds nothing.
  localparam logic [18:0] ROUNDING = 19'd8;

  logic [4:0]         step_q;
  logic               done_q;
  logic signed [24:0] x_q;
  logic signed [24:0] y_q;
  logic [18:0]        z_q;
  logic [4:0]         shift_q;

  logic [3:0]         iteration;
  logic [23:0]        sign_change;
  logic [4:0]         leading;
  logic signed [24:0] x_scaled;
  logic signed [24:0] y_scaled;
  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;
  logic [18:0]        angle;

  // Hold round(2^20 atan(2^-i) / 2 pi), the angle of step i in 2^-20 cycles
  function automatic logic [18:0] step_angle(input logic [3:0] index);
    logic [18:0] value;
    case (index)
      4'd0: value = 19'd131072;
      4'd1: value = 19'd77376;
      4'd2: value = 19'd40884;
      4'd3: value = 19'd20753;
      4'd4: value = 19'd10417;
      4'd5: value = 19'd5213;
      4'd6: value = 19'd2607;
      4'd7: value = 19'd1304;
      4'd8: value = 19'd652;
      4'd9: value = 19'd326;
      4'd10: value = 19'd163;
      4'd11: value = 19'd81;
      4'd12: value = 19'd41;
      4'd13: value = 19'd20;
      4'd14: value = 19'd10;
      default: value = 19'd5;
    endcase
    return value;
  endfunction

  // sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= (step_q == LAST) && !cancel && !start;
      if (cancel) begin
        step_q <= IDLE;
      end else if (start) begin
        step_q <= ROTATE;
      end else if (step_q == LAST) begin
        step_q <= IDLE;
      end else if (step_q != IDLE) begin
        step_q <= step_q + 5'd1;
      end
    end
  end

  // count bits that a common left shift can drop
  assign sign_change = (x_q[24:1] ^ x_q[23:0]) | (y_q[24:1] ^ y_q[23:0]);

  always_comb begin
    leading = 5'd24;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (sign_change[bit_index]) begin
        leading = 5'(23 - bit_index);
      end
    end
  end

  // normalize, leaving two bits for the CORDIC gain
  assign x_scaled = (x_q <<< shift_q) >>> 2;
  assign y_scaled = (y_q <<< shift_q) >>> 2;

  // rotate towards the positive x axis
  assign iteration = step_q[3:0] - 4'd4;
  assign x_shifted = x_q >>> iteration;
  assign y_shifted = y_q >>> iteration;
  assign angle = step_angle(iteration);

  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= {in_i[23], in_i};
      y_q <= {in_q[23], in_q};
    end else if (step_q == ROTATE) begin
      z_q <= ROUNDING;
      if (x_q[24]) begin
        x_q <= -x_q;
        y_q <= -y_q;
      end
    end else if (step_q == MEASURE) begin
      shift_q <= leading;
    end else if (step_q == SCALE) begin
      x_q <= x_scaled;
      y_q <= y_scaled;
    end else if (step_q >= FIRST) begin
      if (y_q[24]) begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        z_q <= z_q - angle;
      end else begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        z_q <= z_q + angle;
      end
    end
  end

  assign done = done_q;
  assign phase = z_q[18:4];

endmodule
