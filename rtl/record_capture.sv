// Record capture
module record_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_match,
  input  logic         sync_inverted,
  input  logic         capture_cmd,
  input  logic         slip,
  input  logic [1:0]   track_state,
  input  logic [47:0]  time_count,
  input  logic         time_valid,
  input  logic [31:0]  code_phase,
  input  logic [7:0]   carr_phase_top,
  input  logic [23:0]  carr_cycles,
  input  logic         sync_release,
  input  logic         command_release,
  input  logic         committed,
  input  logic         refused,
  output logic         sync_pending,
  output logic         command_pending,
  output logic [127:0] sync_record,
  output logic [127:0] command_record,
  output logic [15:0]  records_committed,
  output logic [15:0]  records_refused
);

  logic         lock;
  logic         slip_seen;
  logic [7:0]   command_sequence;
  logic         sync_take;
  logic         command_take;
  logic [1:0]   dropped;
  logic [15:0]  refused_step;
  logic [7:0]   sequence_q;
  logic         slip_q;
  logic         sync_pending_q;
  logic         command_pending_q;
  logic [59:0]  sync_word0_q;
  logic [63:0]  sync_phase_q;
  logic [58:0]  command_word0_q;
  logic [63:0]  command_phase_q;
  logic [15:0]  committed_q;
  logic [15:0]  refused_q;

  assign lock = track_state == 2'd3;
  assign slip_seen = slip_q || slip;

  // number the sync word first when both come together
  assign command_sequence = sequence_q + {7'd0, sync_match};

  // take a capture into a free slot, drop it otherwise
  assign sync_take = sync_match && !sync_pending_q;
  assign command_take = capture_cmd && !command_pending_q;
  assign dropped = {1'b0, sync_match && sync_pending_q} + {1'b0, capture_cmd && command_pending_q};

  always_ff @(posedge clk) begin
    if (sync_take) begin
      sync_word0_q <= {lock, slip_seen, sync_inverted, time_valid, sequence_q, time_count};
      sync_phase_q <= {carr_cycles, carr_phase_top, code_phase};
    end
    if (command_take) begin
      command_word0_q <= {lock, slip_seen && !sync_match, time_valid, command_sequence, time_count};
      command_phase_q <= {carr_cycles, carr_phase_top, code_phase};
    end
  end

  // hold each slot until the writer releases it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pending_q <= 1'b0;
      command_pending_q <= 1'b0;
    end else begin
      if (sync_take) begin
        sync_pending_q <= 1'b1;
      end else if (sync_release) begin
        sync_pending_q <= 1'b0;
      end
      if (command_take) begin
        command_pending_q <= 1'b1;
      end else if (command_release) begin
        command_pending_q <= 1'b0;
      end
    end
  end

  // number every capture and keep slips for the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= '0;
      slip_q <= 1'b0;
    end else begin
      sequence_q <= command_sequence + {7'd0, capture_cmd};
      if (sync_match || capture_cmd) begin
        slip_q <= 1'b0;
      end else if (slip) begin
        slip_q <= 1'b1;
      end
    end
  end

  // count committed and refused records
  assign refused_step = {14'd0, dropped} + {15'd0, refused};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '0;
      refused_q <= '0;
    end else begin
      if (committed) begin
        committed_q <= committed_q + 16'd1;
      end
      refused_q <= refused_q + refused_step;
    end
  end

  assign sync_pending = sync_pending_q;
  assign command_pending = command_pending_q;
  // place the fields, with SOURCE and the zero bits fixed per slot
  assign sync_record = {sync_phase_q, 3'd0, sync_word0_q[59:57], 1'b0, sync_word0_q[56:0]};
  assign command_record = {command_phase_q, 3'd0, command_word0_q[58:57], 1'b0, 1'b1, command_word0_q[56:0]};
  assign records_committed = committed_q;
  assign records_refused = refused_q;

endmodule
