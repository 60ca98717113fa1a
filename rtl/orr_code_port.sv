// Code memory read port
module orr_code_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  partner,
  input  logic        trk_code_req,
  input  logic [4:0]  trk_code_index,
  input  logic        acq_code_req,
  input  logic [4:0]  acq_code_index,
  input  logic [31:0] mem_rdata,
  output logic        trk_code_ack,
  output logic [31:0] trk_code_word,
  output logic        acq_code_ack,
  output logic [31:0] acq_code_word,
  output logic        mem_select,
  output logic [7:0]  mem_addr
);

  logic       trk_waiting;
  logic [4:0] trk_index_held;
  logic       trk_grant;
  logic       acq_read_q;
  logic       trk_read_q;
  logic       acq_data_q;
  logic       trk_data_q;
  logic [31:0] word_q;

  // serve acquisition at once, tracking when the port is free
  assign trk_grant = (trk_code_req | trk_waiting) & ~acq_code_req;
  assign mem_select = acq_code_req | trk_code_req | trk_waiting;

  always_comb begin
    if (acq_code_req) begin
      mem_addr = {partner, acq_code_index};
    end else if (trk_waiting) begin
      mem_addr = {partner, trk_index_held};
    end else begin
      mem_addr = {partner, trk_code_index};
    end
  end

  // hold a tracking request that lost the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_waiting <= 1'b0;
    end else begin
      trk_waiting <= (trk_code_req | trk_waiting) & acq_code_req;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_code_req) begin
      trk_index_held <= trk_code_index;
    end
  end

  // follow each access to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_read_q <= 1'b0;
      trk_read_q <= 1'b0;
      acq_data_q <= 1'b0;
      trk_data_q <= 1'b0;
    end else begin
      acq_read_q <= acq_code_req;
      trk_read_q <= trk_grant;
      acq_data_q <= acq_read_q;
      trk_data_q <= trk_read_q;
    end
  end

  // register the read data with no logic in front
  always_ff @(posedge clk) begin
    word_q <= mem_rdata;
  end

  assign acq_code_ack = acq_data_q;
  assign trk_code_ack = trk_data_q;
  assign acq_code_word = word_q;
  assign trk_code_word = word_q;

endmodule
