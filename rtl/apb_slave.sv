// APB slave and clk_apb registers
module apb_slave (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // APB
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // bridges to clk_smp, clk_ref and clk_pay
  output logic [2:0]       bridge_want,
  output logic [2:0]       bridge_timeout,
  input  logic [2:0]       bridge_sent,
  input  logic [2:0]       bridge_acked,
  input  logic [2:0]       bridge_closed,
  input  logic [2:0][31:0] bridge_rdata,
  input  logic [2:0]       bridge_error,

  // synchronized clk_smp levels
  input  logic             rx_enable,
  input  logic [2:0]       rx_partner,
  input  logic             snap_busy,
  input  logic             snap_complete,

  // code memory port 0
  output logic             code_select,
  output logic             code_write,
  output logic [7:0]       code_addr,
  output logic [31:0]      code_wdata,
  input  logic [31:0]      code_rdata,

  // snapshot port 1
  output logic             snap_rd_select,
  output logic [9:0]       snap_rd_addr,
  input  logic [7:0]       snap0_rdata,
  input  logic [7:0]       snap1_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4F52_0001;

  localparam logic [1:0] FROM_REGISTER = 2'd0;
  localparam logic [1:0] FROM_CODE = 2'd1;
  localparam logic [1:0] FROM_SNAP = 2'd2;

  logic        ready_q;
  logic        error_q;
  logic        bridge_wait_q;
  logic [2:0]  bridge_select_q;
  logic [3:0]  cycle_q;
  logic        code_read_q;
  logic        snap_first_q;
  logic        snap_second_q;
  logic [1:0]  source_q;
  logic [31:0] rdata_q;
  logic [31:0] scratch_q;
  logic [15:0] errors_q;
  logic [15:0] limits_q;
  logic [11:0] error_addr_q;

  logic [1:0]  settle_q;
  logic        held_q;

  logic        setup;
  logic        levels_ready;
  logic        needs_levels;
  logic        hold;
  logic        start;
  logic        aligned;
  logic [4:0]  index;
  logic        local_hit;
  logic        code_hit;
  logic        snap_hit;
  logic [2:0]  bridge_hit;
  logic        local_ok;
  logic        code_locked;
  logic        code_ok;
  logic        snap_ok;
  logic        bridge_ok;
  logic [31:0] local_rdata;
  logic        bridge_done;
  logic        bridge_closing;
  logic        bridge_limit;
  logic        finish;
  logic        finish_error;
  logic        code_clk;
  logic [31:0] code_data_q;
  logic        snap_clk;
  logic [15:0] snap_now_q;
  logic [15:0] snap_last_q;

  // find the setup cycle, never in reset
  // The reset gates the setup so that no code write reaches the memory while
  // the flip-flops are held.
  assign setup = apb_psel & ~apb_penable & rst_n;

  // Hold a code write or a snapshot read with wait states until the
  // synchronized clk_smp levels have been taken after rst_n. Their
  // synchronizers read 0 for two edges after the release, and a judgement
  // from that cleared copy would let a write to the partner in use through.
  assign levels_ready = settle_q[1];
  assign needs_levels = aligned & ((code_hit & apb_pwrite) | (snap_hit & ~apb_pwrite));
  assign hold = setup & needs_levels & ~levels_ready;
  assign start = (setup & ~hold) | (held_q & levels_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
      held_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      held_q <= hold | (held_q & ~levels_ready);
    end
  end

  // decode the address
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign index = apb_paddr[6:2];
  assign local_hit = apb_paddr[11:7] == 5'b00000;
  assign code_hit = apb_paddr[11:10] == 2'b01;
  assign snap_hit = apb_paddr[11];
  assign bridge_hit[0] = apb_paddr[11:7] == 5'b00001;
  assign bridge_hit[1] = apb_paddr[11:7] == 5'b00010;
  assign bridge_hit[2] = apb_paddr[11:7] == 5'b00011;

  // judge each kind of access
  assign local_ok = aligned & local_hit & (index <= 5'd4) & (~apb_pwrite | index == 5'd4);
  assign code_locked = rx_enable & (apb_paddr[9:7] == rx_partner);
  assign code_ok = aligned & code_hit & ~(apb_pwrite & code_locked);
  assign snap_ok = aligned & snap_hit & ~apb_pwrite & snap_complete & ~snap_busy;
  assign bridge_ok = aligned & |(bridge_hit & ~bridge_closed);

  // select a clk_apb register
  always_comb begin
    case (index)
      5'd0: local_rdata = BLOCK_ID;
      5'd1: local_rdata = {20'd0, rx_partner, rx_enable, 2'd0, snap_complete, snap_busy, 1'b0, bridge_closed};
      5'd2: local_rdata = {limits_q, errors_q};
      5'd3: local_rdata = {20'd0, error_addr_q};
      default: local_rdata = scratch_q;
    endcase
  end

  // end a bridged access on the acknowledge, a closing crossing or the limit
  // The access started in cycle 1, so cycle_q = 15 ends it in cycle 16.
  assign bridge_done = |(bridge_select_q & bridge_sent & bridge_acked);
  assign bridge_closing = |(bridge_select_q & bridge_closed);
  assign bridge_limit = cycle_q == 4'd15;

  // launch at once, or keep asking until the last acknowledge falls
  assign bridge_want = start ? (bridge_hit & {3{aligned}}) : (bridge_select_q & {3{bridge_wait_q}});
  assign bridge_timeout = bridge_select_q & {3{bridge_wait_q & ~bridge_done & ~bridge_closing & bridge_limit}};

  // end the access now
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    if (start) begin
      finish = local_ok | (code_ok & apb_pwrite) | ~(local_ok | code_ok | snap_ok | bridge_ok);
      finish_error = ~(local_ok | code_ok | snap_ok | bridge_ok);
    end else if (code_read_q || snap_second_q) begin
      finish = 1'b1;
    end else if (bridge_wait_q) begin
      finish = bridge_done | bridge_closing | bridge_limit;
      finish_error = bridge_done ? |(bridge_select_q & bridge_error) : (bridge_closing | bridge_limit);
    end
  end

  // step the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      bridge_wait_q <= 1'b0;
      bridge_select_q <= 3'd0;
      cycle_q <= 4'd0;
      code_read_q <= 1'b0;
      snap_first_q <= 1'b0;
      snap_second_q <= 1'b0;
      source_q <= FROM_REGISTER;
    end else begin
      ready_q <= finish;
      error_q <= finish_error;
      code_read_q <= start & code_ok & ~apb_pwrite;
      snap_first_q <= start & snap_ok;
      snap_second_q <= snap_first_q;
      if (start) begin
        bridge_wait_q <= bridge_ok;
        bridge_select_q <= bridge_hit;
        cycle_q <= 4'd2;
        source_q <= FROM_REGISTER;
      end else if (bridge_wait_q) begin
        bridge_wait_q <= ~finish;
        cycle_q <= cycle_q + 4'd1;
      end
      if (code_read_q) begin
        source_q <= FROM_CODE;
      end
      if (snap_second_q) begin
        source_q <= FROM_SNAP;
      end
    end
  end

  // hold the read data of a register or bridge
  always_ff @(posedge clk) begin
    if (start) begin
      rdata_q <= local_rdata;
    end else if (bridge_done) begin
      rdata_q <= bridge_select_q[0] ? bridge_rdata[0] : (bridge_select_q[1] ? bridge_rdata[1] : bridge_rdata[2]);
    end
  end

  // write the scratch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end else if (start && local_ok && apb_pwrite) begin
      scratch_q <= apb_pwdata;
    end
  end

  // count errors and keep the address of the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_q <= 16'd0;
      limits_q <= 16'd0;
      error_addr_q <= 12'd0;
    end else if (finish && finish_error) begin
      errors_q <= errors_q + 16'd1;
      error_addr_q <= apb_paddr;
      if (bridge_wait_q && !bridge_done && !bridge_closing) begin
        limits_q <= limits_q + 16'd1;
      end
    end
  end

  // drive the code memory in the first cycle
  assign code_select = start & code_ok;
  assign code_write = apb_pwrite;
  assign code_addr = apb_paddr[9:2];
  assign code_wdata = apb_pwdata;

  // register the code read data with no logic in front
  clock_gate u_code_gate (
    .clk      (clk),
    .enable   (code_read_q),
    .scan_en  (scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_data_q <= code_rdata;
  end

  // read the two pairs of a snapshot word in two cycles
  assign snap_rd_select = (start & snap_ok) | snap_first_q;
  assign snap_rd_addr = {apb_paddr[10:2], snap_first_q};

  clock_gate u_snap_gate (
    .clk      (clk),
    .enable   (snap_first_q | snap_second_q),
    .scan_en  (scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_now_q <= {snap1_rdata, snap0_rdata};
    snap_last_q <= snap_now_q;
  end

  // drive the APB outputs
  always_comb begin
    case (source_q)
      FROM_CODE: apb_prdata = code_data_q;
      FROM_SNAP: apb_prdata = {snap_now_q, snap_last_q};
      default: apb_prdata = rdata_q;
    endcase
  end

  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;

endmodule
