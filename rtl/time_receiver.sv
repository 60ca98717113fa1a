// Time count receiver
module time_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        raw_rst_smp_n,
  input  logic        raw_rst_ref_n,
  input  logic [47:0] gray,
  output logic [47:0] time_count,
  output logic        time_valid,
  output logic        ref_stopped
);

  localparam int QUIET_LIMIT = 6;

  logic [47:0] gray_sync;
  logic [47:0] gray_last_q;
  logic [47:0] binary;
  logic [47:0] time_q;
  logic        changed;
  logic [2:0]  quiet_q;
  logic        stopped;
  logic [1:0]  changes_q;
  logic        valid_rst_n;

  // synchronize each Gray bit
  for (genvar i = 0; i < 48; i++) begin : g_sync
    sync_cell u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (gray[i]),
      .q    (gray_sync[i])
    );
  end

  // convert to binary
  gray_to_binary #(
    .WIDTH(48)
  ) u_binary (
    .gray  (gray_sync),
    .binary(binary)
  );

  always_ff @(posedge clk) begin
    time_q <= binary;
  end

  // watch the synchronized count as the clk_ref heartbeat
  assign changed = |(gray_sync ^ gray_last_q);
  assign stopped = quiet_q == 3'(QUIET_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_last_q <= '0;
      quiet_q <= '0;
    end else begin
      gray_last_q <= gray_sync;
      if (changed) begin
        quiet_q <= '0;
      end else if (!stopped) begin
        quiet_q <= quiet_q + 3'd1;
      end
    end
  end

  // release the valid flag with both raw resets
  reset_sync u_valid_reset (
    .clk        (clk),
    .rst_async_n(raw_rst_smp_n & raw_rst_ref_n),
    .test_mode  (test_mode),
    .rst_n      (valid_rst_n)
  );

  // count changes since the count was last seen stopped
  always_ff @(posedge clk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      changes_q <= '0;
    end else if (stopped) begin
      changes_q <= '0;
    end else if (changed && changes_q != 2'd2) begin
      changes_q <= changes_q + 2'd1;
    end
  end

  assign time_count = time_q;
  assign time_valid = changes_q == 2'd2 && !stopped;
  assign ref_stopped = stopped;

endmodule
