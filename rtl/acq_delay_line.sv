// Acquisition code delay line
module acq_delay_line #(
  parameter int N = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch,
  input  logic [9:0]   first_chip,
  input  logic         shift,
  input  logic         code_ack,
  input  logic [31:0]  code_word,
  output logic         code_req,
  output logic [4:0]   code_index,
  output logic [N-1:0] taps
);

  typedef enum logic [1:0] {
    KIND_BELOW = 2'd0,
    KIND_FIRST = 2'd1,
    KIND_NEXT  = 2'd2
  } kind_t;

  logic [1:0]  sequence_step;
  kind_t       request_kind;
  kind_t       read_kind;
  kind_t       data_kind;
  logic [9:0]  first_q;
  logic [31:0] word_below;
  logic [31:0] word_current;
  logic [31:0] word_next;
  logic [4:0]  position;
  logic [4:0]  current_index;
  logic [63:0] pair_words;
  logic [63:0] aligned;
  logic [63:0] feed_words;
  logic        feed_chip;
  logic        load;
  logic        wrap;

  // fetch the words around the first chip of a period, then one word ahead of the feed
  assign load = code_ack & (data_kind == KIND_FIRST);
  assign wrap = shift & ~load & (position == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= 2'd0;
      code_req <= 1'b0;
      request_kind <= KIND_BELOW;
      read_kind <= KIND_BELOW;
      data_kind <= KIND_BELOW;
    end else begin
      read_kind <= request_kind;
      data_kind <= read_kind;
      if (fetch) begin
        sequence_step <= 2'd1;
        code_req <= 1'b1;
        request_kind <= KIND_BELOW;
      end else if (sequence_step == 2'd1) begin
        sequence_step <= 2'd2;
        code_req <= 1'b1;
        request_kind <= KIND_FIRST;
      end else if (sequence_step == 2'd2) begin
        sequence_step <= 2'd0;
        code_req <= 1'b1;
        request_kind <= KIND_NEXT;
      end else begin
        code_req <= wrap;
        request_kind <= KIND_NEXT;
      end
    end
  end

  // name the word of each request
  always_ff @(posedge clk) begin
    if (fetch) begin
      first_q <= first_chip;
      code_index <= first_chip[9:5] - 5'd1;
    end else if (sequence_step == 2'd1) begin
      code_index <= first_q[9:5];
    end else if (sequence_step == 2'd2) begin
      code_index <= first_q[9:5] + 5'd1;
    end else if (wrap) begin
      code_index <= current_index + 5'd2;
    end
  end

  // keep the word below the first chip for the load
  always_ff @(posedge clk) begin
    if (code_ack && data_kind == KIND_BELOW) begin
      word_below <= code_word;
    end
  end

  // align the two words so that tap k gets chip first - k
  assign pair_words = {code_word, word_below};
  assign aligned = pair_words >> first_q[4:0];

  // take the chip after the newest one in the line
  assign feed_words = {word_next, word_current};
  assign feed_chip = feed_words[6'(position) + 6'd1];

  // load the line at a period start, else shift in one chip per chip time
  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < N; k++) begin
        taps[k] <= aligned[32-k];
      end
      word_current <= code_word;
      current_index <= first_q[9:5];
      position <= first_q[4:0];
    end else if (shift) begin
      taps <= {taps[N-2:0], feed_chip};
      position <= position + 5'd1;
      if (wrap) begin
        word_current <= word_next;
        current_index <= current_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_ack && data_kind == KIND_NEXT) begin
      word_next <= code_word;
    end
  end

endmodule
