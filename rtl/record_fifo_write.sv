// Record FIFO write half
module record_fifo_write (
  input  logic         clk,
  input  logic         wr_rst_n,
  input  logic         sync_pending,
  input  logic         command_pending,
  input  logic [127:0] sync_record,
  input  logic [127:0] command_record,
  input  logic [6:0]   rd_gray,
  output logic         sync_release,
  output logic         command_release,
  output logic         committed,
  output logic         refused,
  output logic [6:0]   wr_gray,
  output logic         fifo_closed,
  output logic         fifo_full,
  output logic [6:0]   fifo_level,
  output logic         rec0_select,
  output logic         rec0_write,
  output logic [7:0]   rec0_addr,
  output logic [31:0]  rec0_wdata
);

  logic         open_q;
  logic         busy_q;
  logic         command_q;
  logic [2:0]   step_q;
  logic [6:0]   wr_ptr_q;
  logic [6:0]   wr_ptr_next;
  logic [6:0]   wr_gray_q;
  logic         select_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic [6:0]   rd_sync;
  logic [6:0]   rd_ptr;
  logic [6:0]   level;
  logic         full;
  logic         start;
  logic         pick_command;
  logic         accept;
  logic         commit;
  logic [127:0] record;

  // synchronize the read pointer
  for (genvar i = 0; i < 7; i++) begin : g_sync
    sync_cell u_sync (
      .clk  (clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray[i]),
      .q    (rd_sync[i])
    );
  end

  gray_to_binary #(
    .WIDTH(7)
  ) u_binary (
    .gray  (rd_sync),
    .binary(rd_ptr)
  );

  assign level = wr_ptr_q - rd_ptr;
  assign full = level == 7'd64;

  // serve the sync slot first, refuse while closed or full
  assign start = !busy_q && (sync_pending || command_pending);
  assign pick_command = !sync_pending;
  assign accept = start && open_q && !full;
  assign refused = start && !accept;
  assign commit = busy_q && step_q == 3'd5;

  assign sync_release = (refused && !pick_command) || (commit && !command_q);
  assign command_release = (refused && pick_command) || (commit && command_q);
  assign committed = commit;

  // advance the pointer and its Gray code at the commit edge
  // The commit comes one edge after the memory takes the last word, which it
  // writes at the falling edge in between, so the read half never sees a slot
  // whose last write is still pending, also when clk_smp stops high. Pointer
  // and Gray code move on the same edge, so a record counted in RECORDS is
  // visible to the read half even if clk_smp stops right after the commit.
  assign wr_ptr_next = commit ? wr_ptr_q + 7'd1 : wr_ptr_q;

  // open one cycle after the crossing reset releases
  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
    end
  end

  // write four words, wait for the last write, then commit the record
  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      busy_q <= 1'b0;
      command_q <= 1'b0;
      step_q <= '0;
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
      select_q <= 1'b0;
    end else begin
      if (accept) begin
        busy_q <= 1'b1;
        command_q <= pick_command;
        step_q <= '0;
      end else if (commit) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
      end
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
      select_q <= busy_q && !step_q[2];
    end
  end

  // register the memory's address and data
  assign record = command_q ? command_record : sync_record;

  always_ff @(posedge clk) begin
    addr_q <= {wr_ptr_q[5:0], step_q[1:0]};
    wdata_q <= record[32*step_q[1:0] +: 32];
  end

  assign wr_gray = wr_gray_q;
  assign fifo_closed = !open_q;
  assign fifo_full = full;
  assign fifo_level = level;
  assign rec0_select = select_q;
  assign rec0_write = select_q;
  assign rec0_addr = addr_q;
  assign rec0_wdata = wdata_q;

endmodule
