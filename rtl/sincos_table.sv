// Carrier sine and cosine table
module sincos_table (
  input  logic             clk,
  input  logic [7:0]       index,
  output logic signed [5:0] cos_value,
  output logic signed [5:0] sin_negated
);

  logic [6:0] cos_address_q;
  logic       cos_negative_q;
  logic [6:0] sin_address_q;
  logic       sin_negative_q;
  logic [4:0] cos_magnitude_q;
  logic       cos_sign_q;
  logic [4:0] sin_magnitude_q;
  logic       sin_sign_q;
  logic signed [5:0] cos_value_q;
  logic signed [5:0] sin_negated_q;

  logic signed [5:0] cos_positive;
  logic signed [5:0] sin_positive;
  logic [1:0] cos_quadrant;
  logic [1:0] sin_quadrant;
  logic [5:0] offset;

  // Hold round(31 sin(2 pi j / 256)) for the first quarter, j = 0 to 64
  function automatic logic [4:0] quarter_sine(input logic [6:0] address);
    logic [4:0] value;
    case (address)
      7'd0: value = 5'd0;
      7'd1: value = 5'd1;
      7'd2: value = 5'd2;
      7'd3: value = 5'd2;
      7'd4: value = 5'd3;
      7'd5: value = 5'd4;
      7'd6: value = 5'd5;
      7'd7: value = 5'd5;
      7'd8: value = 5'd6;
      7'd9: value = 5'd7;
      7'd10: value = 5'd8;
      7'd11: value = 5'd8;
      7'd12: value = 5'd9;
      7'd13: value = 5'd10;
      7'd14: value = 5'd10;
      7'd15: value = 5'd11;
      7'd16: value = 5'd12;
      7'd17: value = 5'd13;
      7'd18: value = 5'd13;
      7'd19: value = 5'd14;
      7'd20: value = 5'd15;
      7'd21: value = 5'd15;
      7'd22: value = 5'd16;
      7'd23: value = 5'd17;
      7'd24: value = 5'd17;
      7'd25: value = 5'd18;
      7'd26: value = 5'd18;
      7'd27: value = 5'd19;
      7'd28: value = 5'd20;
      7'd29: value = 5'd20;
      7'd30: value = 5'd21;
      7'd31: value = 5'd21;
      7'd32: value = 5'd22;
      7'd33: value = 5'd22;
      7'd34: value = 5'd23;
      7'd35: value = 5'd23;
      7'd36: value = 5'd24;
      7'd37: value = 5'd24;
      7'd38: value = 5'd25;
      7'd39: value = 5'd25;
      7'd40: value = 5'd26;
      7'd41: value = 5'd26;
      7'd42: value = 5'd27;
      7'd43: value = 5'd27;
      7'd44: value = 5'd27;
      7'd45: value = 5'd28;
      7'd46: value = 5'd28;
      7'd47: value = 5'd28;
      7'd48: value = 5'd29;
      7'd49: value = 5'd29;
      7'd50: value = 5'd29;
      7'd51: value = 5'd29;
      7'd52: value = 5'd30;
      7'd53: value = 5'd30;
      7'd54: value = 5'd30;
      7'd55: value = 5'd30;
      7'd56: value = 5'd30;
      default: value = 5'd31;
    endcase
    return value;
  endfunction

  // fold into the first quarter
  assign offset = index[5:0];
  assign cos_quadrant = index[7:6] + 2'd1;
  assign sin_quadrant = index[7:6];

  // Quadrants 1 and 3 run the quarter backwards, from address 64.
  always_ff @(posedge clk) begin
    cos_address_q <= cos_quadrant[0] ? 7'd64 - {1'b0, offset} : {1'b0, offset};
    cos_negative_q <= cos_quadrant[1];
    sin_address_q <= sin_quadrant[0] ? 7'd64 - {1'b0, offset} : {1'b0, offset};
    sin_negative_q <= ~sin_quadrant[1];
  end

  // look up the magnitudes
  always_ff @(posedge clk) begin
    cos_magnitude_q <= quarter_sine(cos_address_q);
    cos_sign_q <= cos_negative_q;
    sin_magnitude_q <= quarter_sine(sin_address_q);
    sin_sign_q <= sin_negative_q;
  end

  // apply the signs
  assign cos_positive = {1'b0, cos_magnitude_q};
  assign sin_positive = {1'b0, sin_magnitude_q};

  always_ff @(posedge clk) begin
    cos_value_q <= cos_sign_q ? -cos_positive : cos_positive;
    sin_negated_q <= sin_sign_q ? -sin_positive : sin_positive;
  end

  assign cos_value = cos_value_q;
  assign sin_negated = sin_negated_q;

endmodule
