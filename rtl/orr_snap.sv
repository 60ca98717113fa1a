// Snapshot writer
module orr_snap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       pair_valid,
  input  logic [7:0] pair_s0,
  input  logic [7:0] pair_s1,
  input  logic       snap_start,
  output logic       snap_busy,
  output logic       snap_complete,
  output logic       snap_select,
  output logic       snap_write,
  output logic [9:0] snap_addr,
  output logic [7:0] snap0_wdata,
  output logic [7:0] snap1_wdata
);

  logic       busy_q;
  logic       complete_q;
  logic       select_q;
  logic       last_held_q;
  logic       last_sent_q;
  logic       begin_capture;
  logic       take;
  logic       last;
  logic       gated_clk;
  logic [9:0] index_q;
  logic [9:0] addr_q;
  logic [7:0] first_q;
  logic [7:0] second_q;

  assign begin_capture = snap_start && !busy_q;
  assign take = busy_q && !last_held_q && !last_sent_q && pair_valid;
  assign last = index_q == 10'd1023;

  // track the capture levels
  // The capture completes two edges after the last pair is registered: the
  // memories take that pair at the next edge and write it at the falling edge
  // after, so the APB window never reads a pair whose write is pending, also
  // when clk_smp stops high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      complete_q <= 1'b0;
      select_q <= 1'b0;
      last_held_q <= 1'b0;
      last_sent_q <= 1'b0;
    end else begin
      if (begin_capture) begin
        busy_q <= 1'b1;
        complete_q <= 1'b0;
      end else if (last_sent_q) begin
        busy_q <= 1'b0;
        complete_q <= 1'b1;
      end
      select_q <= take;
      last_held_q <= take && last;
      last_sent_q <= last_held_q;
    end
  end

  // stop the index and data registers while idle
  clock_gate u_gate (
    .clk      (clk),
    .enable   (busy_q),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (take) begin
      index_q <= index_q + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      addr_q <= index_q;
      first_q <= pair_s0;
      second_q <= pair_s1;
    end
  end

  assign snap_busy = busy_q;
  assign snap_complete = complete_q;
  assign snap_select = select_q;
  assign snap_write = select_q;
  assign snap_addr = addr_q;
  assign snap0_wdata = first_q;
  assign snap1_wdata = second_q;

endmodule
