// Record link
module record_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] held_record,
  input  logic         held_full,
  input  logic         rec_ready,
  output logic         load,
  output logic [63:0]  rec_data,
  output logic         rec_valid,
  output logic [31:0]  delivered
);

  logic        load_q;
  logic        valid_q;
  logic        second_q;
  logic        take;
  logic [63:0] low_q;
  logic [63:0] high_q;
  logic [31:0] delivered_q;

  assign take = valid_q && rec_ready;

  // register the load under this domain's reset alone, so that a
  // clear of the crossing in mid-load moves the whole record or none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      valid_q <= 1'b0;
      second_q <= 1'b0;
      delivered_q <= '0;
    end else begin
      load_q <= held_full && !valid_q && !load_q;
      if (load_q) begin
        valid_q <= 1'b1;
        second_q <= 1'b0;
      end else if (take) begin
        second_q <= !second_q;
        if (second_q) begin
          valid_q <= 1'b0;
          delivered_q <= delivered_q + 32'd1;
        end
      end
    end
  end

  // send bits 63:0 first, then move the upper half down
  always_ff @(posedge clk) begin
    if (load_q) begin
      low_q <= held_record[63:0];
      high_q <= held_record[127:64];
    end else if (take) begin
      low_q <= high_q;
    end
  end

  assign load = load_q;
  assign rec_data = low_q;
  assign rec_valid = valid_q;
  assign delivered = delivered_q;

endmodule
