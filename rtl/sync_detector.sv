// Sync-word detector
module sync_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dump_valid,
  input  logic        dump_lock,
  input  logic        prompt_sign,
  input  logic        in_lock,
  input  logic        sync_enable,
  input  logic [31:0] sync_word,
  input  logic [5:0]  sync_len,
  output logic        match,
  output logic        inverted
);

  logic        symbol_valid;
  logic [30:0] history_q;
  logic [31:0] history;
  logic [5:0]  length;
  logic [31:0] mask;
  logic [31:0] difference;
  logic [5:0]  fresh_q;
  logic        enough;
  logic        found;
  logic        found_inverted;

  // take one symbol per lock dump, 1 for a negative prompt
  assign symbol_valid = dump_valid && dump_lock;
  assign history = {history_q, prompt_sign};

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      history_q <= history[30:0];
    end
  end

  // map 0 and lengths above 32 to 32
  assign length = (sync_len == 6'd0 || sync_len > 6'd32) ? 6'd32 : sync_len;

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign mask[i] = 6'(i) < length;
  end

  // compare the last symbols with the word and its inverse
  assign difference = (history ^ sync_word) & mask;
  assign found = difference == 32'd0;
  assign found_inverted = difference == mask;

  // count symbols since the last match within one lock
  assign enough = {1'b0, fresh_q} + 7'd1 >= {1'b0, length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= '0;
    end else if (match) begin
      fresh_q <= '0;
    end else if (symbol_valid) begin
      if (fresh_q != 6'd32) begin
        fresh_q <= fresh_q + 6'd1;
      end
    end else if (!in_lock) begin
      fresh_q <= '0;
    end
  end

  assign match = symbol_valid && sync_enable && enough && (found || found_inverted);
  assign inverted = found_inverted;

endmodule
