// Record FIFO read half
module record_fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_rst_n,
  input  logic [6:0]   wr_gray,
  input  logic         load,
  input  logic         smp_stopped,
  input  logic         smp_changed,
  input  logic [31:0]  rec1_rdata,
  output logic [6:0]   rd_gray,
  output logic [127:0] held_record,
  output logic         held_full,
  output logic [6:0]   pay_level,
  output logic         drain_stop,
  output logic         rec1_select,
  output logic [7:0]   rec1_addr
);

  logic [6:0]   wr_sync;
  logic [6:0]   wr_ptr;
  logic [6:0]   wr_seen_q;
  logic [6:0]   rd_ptr_q;
  logic [6:0]   rd_gray_q;
  logic [6:0]   level;
  logic         start;
  logic         reading_q;
  logic         issuing_q;
  logic [1:0]   word_q;
  logic         request_q;
  logic         request_last_q;
  logic [7:0]   addr_q;
  logic         wait_q;
  logic         wait_last_q;
  logic         arrive_q;
  logic         arrive_last_q;
  logic [31:0]  rdata_q;
  logic [127:0] held_q;
  logic         held_full_q;
  logic         drain_q;

  // synchronize the write pointer
  for (genvar i = 0; i < 7; i++) begin : g_sync
    sync_cell u_sync (
      .clk  (clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[i]),
      .q    (wr_sync[i])
    );
  end

  gray_to_binary #(
    .WIDTH(7)
  ) u_binary (
    .gray  (wr_sync),
    .binary(wr_ptr)
  );

  // Hold the last write pointer seen before clk_smp was seen stopped: the write half is
  // then cleared, and the read half must drain the records it had seen committed.
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_seen_q <= '0;
    end else if (!smp_stopped) begin
      wr_seen_q <= wr_ptr;
    end
  end

  assign level = wr_seen_q - rd_ptr_q;

  // fetch the next committed record while the held registers are free
  assign start = !reading_q && !held_full_q && level != 7'd0;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reading_q <= 1'b0;
      issuing_q <= 1'b0;
      word_q <= '0;
      request_q <= 1'b0;
      request_last_q <= 1'b0;
      wait_q <= 1'b0;
      wait_last_q <= 1'b0;
      arrive_q <= 1'b0;
      arrive_last_q <= 1'b0;
      held_full_q <= 1'b0;
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
    end else begin
      if (start) begin
        reading_q <= 1'b1;
        issuing_q <= 1'b1;
        word_q <= '0;
      end else begin
        if (arrive_last_q) begin
          reading_q <= 1'b0;
        end
        if (issuing_q) begin
          word_q <= word_q + 2'd1;
          if (word_q == 2'd3) begin
            issuing_q <= 1'b0;
          end
        end
      end

      // follow each read through the memory
      request_q <= issuing_q;
      request_last_q <= issuing_q && word_q == 2'd3;
      wait_q <= request_q;
      wait_last_q <= request_last_q;
      arrive_q <= wait_q;
      arrive_last_q <= wait_last_q;

      // free the record once the link has loaded it
      if (arrive_last_q) begin
        held_full_q <= 1'b1;
      end else if (load) begin
        held_full_q <= 1'b0;
      end
      if (load) begin
        rd_ptr_q <= rd_ptr_q + 7'd1;
      end
      rd_gray_q <= rd_ptr_q ^ (rd_ptr_q >> 1);
    end
  end

  // register the read data with nothing in front, then shift it in
  always_ff @(posedge clk) begin
    addr_q <= {rd_ptr_q[5:0], word_q};
    rdata_q <= rec1_rdata;
    if (arrive_q) begin
      held_q <= {rdata_q, held_q[127:32]};
    end
  end

  // stop the crossing once drained or once clk_smp is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= smp_stopped && (drain_q || level == 7'd0 || smp_changed);
    end
  end

  assign rd_gray = rd_gray_q;
  assign held_record = held_q;
  assign held_full = held_full_q;
  assign pay_level = level;
  assign drain_stop = drain_q;
  assign rec1_select = request_q;
  assign rec1_addr = addr_q;

endmodule
