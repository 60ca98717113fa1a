// APB unit bench
`timescale 1ns / 1ps

module orr_apb_tb;

  // clocks that can stop in either level
  logic clk_apb = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_pay = 1'b0;
  bit   run_apb = 1'b1;
  bit   run_smp = 1'b1;
  bit   run_ref = 1'b1;
  bit   run_pay = 1'b1;

  always begin
    #20.0;
    if (run_apb) clk_apb = ~clk_apb;
  end

  initial begin
    #3.3;
    forever begin
      #6.1;
      if (run_smp) clk_smp = ~clk_smp;
    end
  end

  initial begin
    #7.1;
    forever begin
      #12.2;
      if (run_ref) clk_ref = ~clk_ref;
    end
  end

  initial begin
    #1.7;
    forever begin
      #10.0;
      if (run_pay) clk_pay = ~clk_pay;
    end
  end

  // raw resets, their synchronizers and the heartbeats
  logic rst_apb_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_pay_n = 1'b0;
  logic rst_apb_sync_n;
  logic rst_smp_sync_n;
  logic rst_ref_sync_n;
  logic rst_pay_sync_n;
  logic beat_apb;
  logic beat_smp;
  logic beat_ref;
  logic beat_pay;

  reset_sync u_apb_reset (.clk(clk_apb), .rst_async_n(rst_apb_n), .test_mode(1'b0), .rst_n(rst_apb_sync_n));
  reset_sync u_smp_reset (.clk(clk_smp), .rst_async_n(rst_smp_n), .test_mode(1'b0), .rst_n(rst_smp_sync_n));
  reset_sync u_ref_reset (.clk(clk_ref), .rst_async_n(rst_ref_n), .test_mode(1'b0), .rst_n(rst_ref_sync_n));
  reset_sync u_pay_reset (.clk(clk_pay), .rst_async_n(rst_pay_n), .test_mode(1'b0), .rst_n(rst_pay_sync_n));
  heartbeat u_apb_beat (.clk(clk_apb), .rst_n(rst_apb_sync_n), .beat(beat_apb));
  heartbeat u_smp_beat (.clk(clk_smp), .rst_n(rst_smp_sync_n), .beat(beat_smp));
  heartbeat u_ref_beat (.clk(clk_ref), .rst_n(rst_ref_sync_n), .beat(beat_ref));
  heartbeat u_pay_beat (.clk(clk_pay), .rst_n(rst_pay_sync_n), .beat(beat_pay));

  // APB bus
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // fake clk_smp, clk_ref and clk_pay units
  logic [1:0]  track_state = '0;
  logic        acq_done = 1'b0;
  logic        acq_detected = 1'b0;
  logic [9:0]  result_phase = '0;
  logic [9:0]  result_bin = '0;
  logic [31:0] peak = '0;
  logic [31:0] mean = '0;
  logic [15:0] periods = '0;
  logic [31:0] code_phase = '0;
  logic [31:0] freq_offset = '0;
  logic [23:0] prompt_i = '0;
  logic [23:0] prompt_q = '0;
  logic [15:0] slip_count = '0;
  logic        pair_valid = 1'b0;
  logic        time_valid = 1'b0;
  logic        ref_stopped = 1'b0;
  logic        fifo_closed = 1'b0;
  logic        fifo_full = 1'b0;
  logic [6:0]  fifo_level = '0;
  logic [15:0] records_committed = '0;
  logic [15:0] records_refused = '0;
  logic        snap_busy = 1'b0;
  logic        snap_complete = 1'b0;
  logic        busy_force = 1'b0;
  logic [47:0] time_count;
  logic [31:0] delivered = '0;
  logic [6:0]  pay_level = '0;

  logic        rx_enable;
  logic [2:0]  rx_partner;
  logic        auto_handoff;
  logic        sync_enable;
  logic [31:0] carr_nom;
  logic [9:0]  window_start;
  logic [10:0] window_len;
  logic [31:0] bin_first;
  logic [31:0] bin_step;
  logic [9:0]  bin_count;
  logic [7:0]  threshold;
  logic [3:0]  dll_shift;
  logic [23:0] carr_gains;
  logic [7:0]  lock_count;
  logic [7:0]  pull_limit;
  logic [3:0]  resweeps = 4'd0;
  logic [15:0] slip_limit;
  logic [31:0] sync_word;
  logic [5:0]  sync_len;
  logic        acq_start;
  logic        stop_cmd;
  logic        capture_cmd;
  logic        snap_start;

  logic        code_select;
  logic        code_write;
  logic [7:0]  code_addr;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;
  logic [31:0] code_unused;
  logic        snap_rd_select;
  logic [9:0]  snap_rd_addr;
  logic [7:0]  snap0_rdata;
  logic [7:0]  snap1_rdata;
  logic [7:0]  snap0_unused;
  logic [7:0]  snap1_unused;
  logic        snap_fill = 1'b0;
  logic [9:0]  snap_fill_addr = '0;

  orr_apb dut (
    .apb_paddr(paddr), .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_pwdata(pwdata),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .clk_apb(clk_apb), .clk_smp(clk_smp), .clk_ref(clk_ref), .clk_pay(clk_pay),
    .rst_apb_n(rst_apb_sync_n), .rst_smp_n(rst_smp_sync_n), .rst_ref_n(rst_ref_sync_n), .rst_pay_n(rst_pay_sync_n),
    .raw_rst_apb_n(rst_apb_n), .raw_rst_smp_n(rst_smp_n), .raw_rst_ref_n(rst_ref_n), .raw_rst_pay_n(rst_pay_n),
    .beat_apb(beat_apb), .beat_smp(beat_smp), .beat_ref(beat_ref), .beat_pay(beat_pay),
    .test_mode(1'b0), .scan_en(1'b0),
    .rx_enable(rx_enable), .rx_partner(rx_partner), .auto_handoff(auto_handoff), .sync_enable(sync_enable),
    .carr_nom(carr_nom), .window_start(window_start), .window_len(window_len), .bin_first(bin_first),
    .bin_step(bin_step), .bin_count(bin_count), .threshold(threshold), .dll_shift(dll_shift),
    .carr_gains(carr_gains), .lock_count(lock_count), .pull_limit(pull_limit), .slip_limit(slip_limit), .sync_word(sync_word),
    .sync_len(sync_len), .acq_start(acq_start), .stop_cmd(stop_cmd), .capture_cmd(capture_cmd),
    .snap_start(snap_start),
    .track_state(track_state), .acq_done(acq_done), .acq_detected(acq_detected), .result_phase(result_phase),
    .result_bin(result_bin), .peak(peak), .mean(mean), .periods(periods), .code_phase(code_phase),
    .freq_offset(freq_offset), .prompt_i(prompt_i), .prompt_q(prompt_q), .slip_count(slip_count),
    .pair_valid(pair_valid), .time_valid(time_valid), .ref_stopped(ref_stopped), .fifo_closed(fifo_closed),
    .fifo_full(fifo_full), .fifo_level(fifo_level), .resweeps(resweeps), .records_committed(records_committed),
    .records_refused(records_refused), .snap_busy(snap_busy | busy_force), .snap_complete(snap_complete),
    .acq_correlators(6'd24),
    .time_count(time_count), .delivered(delivered), .pay_level(pay_level),
    .code_select(code_select), .code_write(code_write), .code_addr(code_addr), .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .snap_rd_select(snap_rd_select), .snap_rd_addr(snap_rd_addr), .snap0_rdata(snap0_rdata),
    .snap1_rdata(snap1_rdata)
  );

  // memories behind their wrappers
  sram_256x32 u_code (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0(clk_apb), .select_0(code_select), .write_0(code_write), .wmask_0(4'hF), .addr_0(code_addr),
    .wdata_0(code_wdata), .rdata_0(code_rdata),
    .clk_1(clk_smp), .select_1(1'b0), .addr_1(8'd0), .rdata_1(code_unused)
  );

  sram_1024x8 u_snap0 (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0(clk_smp), .select_0(snap_fill), .write_0(1'b1), .addr_0(snap_fill_addr),
    .wdata_0(snap_fill_addr[7:0] ^ 8'h5A), .rdata_0(snap0_unused),
    .clk_1(clk_apb), .select_1(snap_rd_select), .addr_1(snap_rd_addr), .rdata_1(snap0_rdata)
  );

  sram_1024x8 u_snap1 (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .clk_0(clk_smp), .select_0(snap_fill), .write_0(1'b1), .addr_0(snap_fill_addr),
    .wdata_0(snap_fill_addr[9:2] ^ 8'hC3), .rdata_0(snap1_unused),
    .clk_1(clk_apb), .select_1(snap_rd_select), .addr_1(snap_rd_addr), .rdata_1(snap1_rdata)
  );

  // time count, starting near a carry into bit 32
  always_ff @(posedge clk_ref or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      time_count <= 48'h1234_FFFF_FE00;
    end else begin
      time_count <= time_count + 48'd1;
    end
  end

  // snapshot writer model: busy for 40 cycles after a start
  int snap_cycles = 0;
  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      snap_cycles <= 0;
    end else if (snap_start) begin
      snap_busy <= 1'b1;
      snap_complete <= 1'b0;
      snap_cycles <= 40;
    end else if (snap_cycles == 1) begin
      snap_busy <= 1'b0;
      snap_complete <= 1'b1;
      snap_cycles <= 0;
    end else if (snap_cycles > 1) begin
      snap_cycles <= snap_cycles - 1;
    end
  end

  // count sample pairs and command pulses
  int pairs_seen = 0;
  int pulses [4] = '{0, 0, 0, 0};
  int pulse_long = 0;
  logic [3:0] pulse_last = '0;

  always_ff @(posedge clk_smp) begin
    if (rst_smp_sync_n && pair_valid) pairs_seen <= pairs_seen + 1;
    pulse_last <= {snap_start, capture_cmd, stop_cmd, acq_start};
    for (int i = 0; i < 4; i++) begin
      if ({snap_start, capture_cmd, stop_cmd, acq_start}[i]) begin
        pulses[i] <= pulses[i] + 1;
        if (pulse_last[i]) pulse_long <= pulse_long + 1;
      end
    end
  end

  // watch the clk_smp write strobe
  logic smp_strobe;
  assign smp_strobe = dut.u_smp_target.strobe_q;

  // watch REF_SCRATCH once a paused write has ended
  logic [31:0] ref_scratch;
  bit          scratch_frozen = 1'b0;
  assign ref_scratch = dut.u_ref_regs.scratch;

  always @(ref_scratch) begin
    if (scratch_frozen) check(1'b0, $sformatf("REF_SCRATCH changed to %h after the access ended", ref_scratch));
  end

  // count failures
  int failures = 0;
  int accesses = 0;
  int worst_cycles = 0;
  event access_ended;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("  MISS %s at %0t", what, $time);
    end
  endtask

  // one APB access; cycles counts the setup cycle as 1
  task automatic apb(input logic [11:0] addr, input bit write, input logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error, output int cycles, input bit back_to_back = 1'b0,
                     input bit abortable = 1'b0);
    bit aborted;
    aborted = 1'b0;
    if (!back_to_back) @(posedge clk_apb);
    #1;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;
    cycles = 1;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    cycles = 2;
    forever begin
      @(negedge clk_apb);
      if (pready) break;
      if (abortable && !rst_apb_sync_n) begin
        aborted = 1'b1;
        break;
      end
      @(posedge clk_apb);
      #1;
      cycles++;
      if (cycles > 40) break;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge clk_apb);
    -> access_ended;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    accesses++;
    if (cycles > worst_cycles) worst_cycles = cycles;
    if (aborted) begin
      error = 1'b1;
      cycles = 0;
    end
    check(cycles <= 16, $sformatf("access to %h ended in cycle %0d", addr, cycles));
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    int cycles;
    apb(addr, 1'b1, wdata, rdata, error, cycles);
    check(!error, $sformatf("write %h refused", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    int cycles;
    apb(addr, 1'b0, 32'd0, rdata, error, cycles);
    check(!error && rdata == expected, $sformatf("read %h gave %h err %0d, expected %h", addr, rdata, error, expected));
  endtask

  task automatic expect_error(input logic [11:0] addr, input bit write, input int max_cycles);
    logic [31:0] rdata;
    bit error;
    int cycles;
    apb(addr, write, 32'hDEAD_BEEF, rdata, error, cycles);
    check(error && cycles <= max_cycles, $sformatf("access %h write %0d: err %0d in cycle %0d", addr, write, error, cycles));
  endtask

  // poll an address until it answers, back to back
  task automatic poll_until_ok(input logic [11:0] addr, input int limit, output logic [31:0] rdata, output int tries);
    bit error;
    int cycles;
    tries = 0;
    apb(addr, 1'b0, 32'd0, rdata, error, cycles);
    while (error && tries < limit) begin
      tries++;
      apb(addr, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
    end
    check(!error, $sformatf("polling %h never answered", addr));
  endtask

  function automatic logic [31:0] random32();
    return $urandom();
  endfunction

  // clock control by domain: 0 clk_smp, 1 clk_ref, 2 clk_pay
  task automatic set_run(input int domain, input bit run);
    case (domain)
      0: run_smp = run;
      1: run_ref = run;
      default: run_pay = run;
    endcase
  endtask

  task automatic set_reset(input int domain, input logic level);
    case (domain)
      0: rst_smp_n = level;
      1: rst_ref_n = level;
      default: rst_pay_n = level;
    endcase
  endtask

  function automatic logic [11:0] scratch_addr(input int domain);
    case (domain)
      0: return 12'h0E4;
      1: return 12'h108;
      default: return 12'h188;
    endcase
  endfunction

  logic [31:0] rdata;
  bit          error;
  int          cycles;
  int          tries;
  logic [31:0] value;
  logic [31:0] old_value;
  logic [47:0] count_before;
  logic [47:0] count_after;
  logic [31:0] time_low;
  int          base_errors;

  // poll STATUS back to back until every bridge is open
  task automatic wait_open(input int waited, input logic [31:0] status);
    logic [31:0] rdata;
    bit error;
    int cycles;
    rdata = status;
    while (rdata[2:0] != 3'b000 && waited < 60) begin
      apb(12'h004, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
      waited += cycles;
    end
    $display("  bridges open %0d clk_apb cycles after the reset port", waited);
    check(rdata[2:0] == 3'b000 && waited <= 30, "bridges open within 30 cycles");
  endtask

  // report and stop
  task automatic finish_run();
    $display("%0d accesses, worst %0d cycles", accesses, worst_cycles);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d", failures);
      $fatal(1, "orr_apb bench failed");
    end
  endtask

  // scenarios
  initial begin
    $display("reset and first access");
    #100;
    rst_smp_n = 1'b1;
    rst_ref_n = 1'b1;
    rst_pay_n = 1'b1;
    #50;
    rst_apb_n = 1'b1;
    @(posedge rst_apb_sync_n);
    #1;
    check(!pready, "pready high in reset");
    apb(12'h004, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
    check(!error && rdata == 32'h0000_0007, $sformatf("STATUS after reset %h", rdata));
    wait_open(8 + cycles, rdata);
    read_expect(12'h0E4, 32'h0000_0000);

    // pause clk_ref for about the stop time-out after a request, alone
    if ($test$plusargs("pause")) begin
      $display("short pauses of clk_ref after the request");
      begin
        int limited;
        int lengths;
        int refused;
        int resumed;
        int late;
        realtime restart;
        realtime ended;
        bit ran_again;
        logic [31:0] at_end;
        logic [31:0] first_read;
        logic [31:0] second_read;
        apb(12'h008, 1'b0, 32'd0, rdata, error, cycles);
        limited = int'(rdata[31:16]);
        lengths = 0;
        refused = 0;
        resumed = 0;
        late = 0;
        for (int pause = 100; pause < 700; pause += 17) begin
          old_value = random32();
          value = ~old_value;
          write_ok(12'h108, old_value);

          // stop clk_ref, note its first edge after the pause and the access end
          fork
            apb(12'h108, 1'b1, value, rdata, error, cycles);
            begin
              @(posedge clk_apb);
              #41;
              run_ref = 1'b0;
              #(pause);
              run_ref = 1'b1;
              @(clk_ref);
              restart = $realtime;
            end
            begin
              @(access_ended);
              ended = $realtime;
              at_end = ref_scratch;
              scratch_frozen = 1'b1;
            end
          join
          ran_again = restart < ended;
          lengths++;

          // read back at once and again about 200 clk_ref cycles later
          repeat (10) @(posedge clk_apb);
          poll_until_ok(12'h108, 30, first_read, tries);
          repeat (125) @(posedge clk_apb);
          poll_until_ok(12'h108, 30, second_read, tries);
          scratch_frozen = 1'b0;

          if (error) begin
            refused++;
            if (ran_again) resumed++;
            if (first_read == value) begin
              late++;
              $display("  pause %0d: PSLVERR in cycle %0d, clk_ref ran again %0d, write took effect", pause, cycles, ran_again);
            end
          end
          if (!error) begin
            check(at_end == value && first_read == value && second_read == value,
                  $sformatf("pause %0d: write ended in cycle %0d without error, at end %h, read %h then %h, new %h",
                            pause, cycles, at_end, first_read, second_read, value));
          end else if (!ran_again) begin
            check(at_end == old_value && first_read == old_value && second_read == old_value,
                  $sformatf("pause %0d: write ended with PSLVERR in cycle %0d, clk_ref still stopped, at end %h, read %h then %h, old %h",
                            pause, cycles, at_end, first_read, second_read, old_value));
          end else begin
            check((at_end == old_value || at_end == value) && first_read == at_end && second_read == at_end,
                  $sformatf("pause %0d: write ended with PSLVERR in cycle %0d after clk_ref ran again, at end %h, read %h then %h, old %h new %h",
                            pause, cycles, at_end, first_read, second_read, old_value, value));
          end
        end
        check(lengths == 36, $sformatf("%0d pause lengths run", lengths));
        check(refused < lengths && resumed > 0 && refused > resumed, "pauses cover every outcome");
        apb(12'h008, 1'b0, 32'd0, rdata, error, cycles);
        $display("  %0d pause lengths, %0d accesses ended by the limit", lengths, int'(rdata[31:16]) - limited);
        $display("  %0d writes ended with PSLVERR, %0d of them after clk_ref ran again, %0d took effect",
                 refused, resumed, late);
      end
      finish_run();
    end

    $display("clk_apb registers and error rules");
    read_expect(12'h000, 32'h4F52_0001);
    write_ok(12'h010, 32'hA5A5_1234);
    read_expect(12'h010, 32'hA5A5_1234);
    apb(12'h008, 1'b0, 32'd0, rdata, error, cycles);
    base_errors = int'(rdata[15:0]);
    check(rdata[31:16] == 16'd0, "limit count after reset");
    expect_error(12'h000, 1'b1, 2);
    expect_error(12'h014, 1'b0, 2);
    expect_error(12'h012, 1'b0, 2);
    expect_error(12'h202, 1'b1, 2);
    expect_error(12'h3FC, 1'b0, 2);
    expect_error(12'h800, 1'b1, 2);
    expect_error(12'h0E6, 1'b0, 2);
    read_expect(12'h00C, 32'h0000_00E6);
    read_expect(12'h008, 32'(base_errors + 7));

    $display("clk_smp settings");
    begin
      logic [31:0] words [26];
      logic [31:0] masks [26];
      for (int i = 0; i < 26; i++) masks[i] = 32'd0;
      masks[0] = 32'h0000_0371;
      masks[3] = 32'hFFFF_FFFF;
      masks[4] = 32'h07FF_03FF;
      masks[5] = 32'hFFFF_FFFF;
      masks[6] = 32'hFFFF_FFFF;
      masks[7] = 32'h0000_03FF;
      masks[8] = 32'h0000_00FF;
      masks[13] = 32'h0000_000F;
      masks[14] = 32'h00FF_FFFF;
      masks[15] = 32'hFFFF_FFFF;
      masks[20] = 32'hFFFF_FFFF;
      masks[21] = 32'h0000_003F;
      masks[25] = 32'hFFFF_FFFF;
      for (int i = 0; i < 26; i++) begin
        words[i] = random32();
        if (masks[i] != 0) write_ok(12'h080 + 12'(4 * i), words[i]);
      end
      for (int i = 0; i < 26; i++) begin
        if (masks[i] != 0) read_expect(12'h080 + 12'(4 * i), words[i] & masks[i]);
      end
      check(rx_enable == words[0][0] && rx_partner == words[0][6:4] && auto_handoff == words[0][8]
            && sync_enable == words[0][9], "RX_CTRL outputs");
      check(carr_nom == words[3], "carr_nom");
      check(window_start == words[4][9:0] && window_len == words[4][26:16], "window");
      check(bin_first == words[5] && bin_step == words[6] && bin_count == words[7][9:0], "bins");
      check(threshold == words[8][7:0] && dll_shift == words[13][3:0], "threshold, dll");
      check(carr_gains == words[14][23:0], "carr_gains");
      check(lock_count == words[15][7:0] && pull_limit == words[15][15:8] && slip_limit == words[15][31:16], "lock_ctrl");
      check(sync_word == words[20] && sync_len == words[21][5:0], "sync");
      write_ok(12'h080, 32'd0);
    end

    $display("clk_smp status and errors");
    track_state = 2'd2;
    acq_done = 1'b1;
    acq_detected = 1'b1;
    time_valid = 1'b1;
    fifo_full = 1'b1;
    fifo_level = 7'd64;
    resweeps = 4'hA;
    result_phase = 10'h2AB;
    result_bin = 10'h155;
    peak = random32();
    mean = random32();
    periods = 16'hBEEF;
    code_phase = random32();
    freq_offset = random32();
    prompt_i = 24'h80_1234;
    prompt_q = 24'h7F_FFFF;
    slip_count = 16'h0102;
    records_committed = 16'h1111;
    records_refused = 16'h2222;
    read_expect(12'h088, 32'h000A_405E);
    read_expect(12'h0A4, 32'h8155_02AB);
    read_expect(12'h0A8, peak);
    read_expect(12'h0AC, mean);
    read_expect(12'h0B0, 32'hBEEF_0018);
    read_expect(12'h0C0, code_phase);
    read_expect(12'h0C4, freq_offset);
    read_expect(12'h0C8, 32'hFF80_1234);
    read_expect(12'h0CC, 32'h007F_FFFF);
    read_expect(12'h0D8, 32'h0000_0102);
    read_expect(12'h0E0, 32'h2222_1111);
    read_expect(12'h084, 32'h0000_0000);
    expect_error(12'h088, 1'b1, 14);
    expect_error(12'h0E8, 1'b0, 14);
    expect_error(12'h0FC, 1'b1, 14);
    read_expect(12'h008, 32'(base_errors + 10));
    track_state = 2'd0;
    fifo_level = 7'd5;
    ref_stopped = 1'b1;
    fifo_closed = 1'b1;
    resweeps = 4'h5;
    read_expect(12'h088, 32'h0005_05FC);

    $display("commands and sample count");
    @(posedge clk_smp);
    pair_valid = 1'b1;
    repeat (37) @(posedge clk_smp);
    #1 pair_valid = 1'b0;
    repeat (20) @(posedge clk_smp);
    for (int i = 0; i < 80; i++) begin
      @(posedge clk_smp);
      #1 pair_valid = 1'($urandom_range(0, 1));
    end
    pair_valid = 1'b0;
    repeat (4) @(posedge clk_smp);
    read_expect(12'h0DC, 32'(pairs_seen));
    write_ok(12'h084, 32'h0000_0007);
    repeat (4) @(posedge clk_smp);
    check(pulses[0] == 1 && pulses[1] == 1 && pulses[2] == 1 && pulses[3] == 0 && pulse_long == 0,
          "command pulses");
    write_ok(12'h084, 32'h0000_0005);
    repeat (4) @(posedge clk_smp);
    check(pulses[0] == 2 && pulses[1] == 1 && pulses[2] == 2 && pulse_long == 0, "second command pulses");

    $display("clk_ref and clk_pay registers");
    for (int i = 0; i < 12; i++) begin
      count_before = time_count;
      apb(12'h100, 1'b0, 32'd0, time_low, error, cycles);
      count_after = time_count;
      check(!error, "TIME_LO refused");
      apb(12'h104, 1'b0, 32'd0, rdata, error, cycles);
      check(!error && rdata[31:16] == 16'd0 && {rdata[15:0], time_low} >= count_before
            && {rdata[15:0], time_low} <= count_after,
            $sformatf("TIME %h:%h outside %h to %h", rdata, time_low, count_before, count_after));
      repeat (20) @(posedge clk_apb);
    end
    write_ok(12'h108, 32'h1357_9BDF);
    read_expect(12'h108, 32'h1357_9BDF);
    expect_error(12'h100, 1'b1, 14);
    expect_error(12'h10C, 1'b0, 14);
    delivered = 32'hCAFE_0001;
    pay_level = 7'd64;
    read_expect(12'h180, 32'hCAFE_0001);
    read_expect(12'h184, 32'h0000_0040);
    write_ok(12'h188, 32'h2468_ACE0);
    read_expect(12'h188, 32'h2468_ACE0);
    expect_error(12'h184, 1'b1, 14);
    expect_error(12'h18C, 1'b0, 14);

    $display("code memory window");
    write_ok(12'h400 + 12'(4 * (96 + 5)), 32'h0123_4567);
    write_ok(12'h400 + 12'(4 * (64 + 5)), 32'h89AB_CDEF);
    read_expect(12'h400 + 12'(4 * (96 + 5)), 32'h0123_4567);
    write_ok(12'h080, 32'h0000_0031);
    apb(12'h400 + 12'(4 * (96 + 5)), 1'b1, 32'hDEAD_BEEF, rdata, error, cycles, 1'b1);
    check(error && cycles == 2, "code write right after ENABLE not refused");
    read_expect(12'h004, 32'h0000_0700);
    expect_error(12'h400 + 12'(4 * (96 + 5)), 1'b1, 2);
    read_expect(12'h400 + 12'(4 * (96 + 5)), 32'h0123_4567);
    write_ok(12'h400 + 12'(4 * (64 + 5)), 32'h7654_3210);
    read_expect(12'h400 + 12'(4 * (64 + 5)), 32'h7654_3210);
    write_ok(12'h080, 32'h0000_0030);
    write_ok(12'h400 + 12'(4 * (96 + 5)), 32'hFEDC_BA98);
    read_expect(12'h400 + 12'(4 * (96 + 5)), 32'hFEDC_BA98);

    $display("snapshot window");
    for (int i = 0; i < 1024; i++) begin
      @(posedge clk_smp);
      #1;
      snap_fill = 1'b1;
      snap_fill_addr = 10'(i);
    end
    @(posedge clk_smp);
    #1 snap_fill = 1'b0;
    expect_error(12'h800, 1'b0, 2);
    write_ok(12'h084, 32'h0000_0008);
    wait (snap_complete);
    repeat (3) @(posedge clk_apb);
    read_expect(12'h800, 32'hC35B_C35A);
    apb(12'h084, 1'b1, 32'h0000_0008, rdata, error, cycles);
    check(!error, "SNAP_START refused");
    apb(12'h804, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
    check(error && cycles == 2, "snapshot read right after SNAP_START not refused");
    expect_error(12'h804, 1'b0, 2);
    wait (snap_complete);
    expect_error(12'h808, 1'b0, 2);
    repeat (3) @(posedge clk_apb);
    for (int m = 0; m < 512; m += 73) begin
      value = {8'(m >> 1) ^ 8'hC3, 8'(2 * m + 1) ^ 8'h5A, 8'(m >> 1) ^ 8'hC3, 8'(2 * m) ^ 8'h5A};
      read_expect(12'h800 + 12'(4 * m), value);
    end
    read_expect(12'h004, 32'h0000_0620);
    busy_force = 1'b1;
    repeat (3) @(posedge clk_apb);
    read_expect(12'h004, 32'h0000_0630);
    expect_error(12'h800, 1'b0, 2);
    busy_force = 1'b0;
    repeat (3) @(posedge clk_apb);
    read_expect(12'h800, 32'hC35B_C35A);
    expect_error(12'hFFC, 1'b1, 2);

    $display("back-to-back accesses to clk_ref");
    worst_cycles = 0;
    apb(12'h100, 1'b0, 32'd0, rdata, error, cycles);
    for (int i = 0; i < 60; i++) begin
      value = random32();
      apb(12'h108, 1'b1, value, rdata, error, cycles, 1'b1);
      check(!error && cycles <= 13, $sformatf("back-to-back write in cycle %0d", cycles));
      apb(12'h108, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
      check(!error && cycles <= 13 && rdata == value, $sformatf("back-to-back read in cycle %0d", cycles));
    end
    $display("  worst back-to-back access %0d cycles", worst_cycles);

    $display("stops at each phase of a write");
    for (int domain = 0; domain < 3; domain++) begin
      int refused;
      int taken;
      refused = 0;
      taken = 0;
      for (int offset = 0; offset < 520; offset += 13) begin
        old_value = random32();
        value = ~old_value;
        write_ok(scratch_addr(domain), old_value);
        fork
          apb(scratch_addr(domain), 1'b1, value, rdata, error, cycles);
          begin
            @(posedge clk_apb);
            #(1 + offset);
            set_run(domain, 1'b0);
          end
        join
        check(cycles <= 16, "stopped access ended late");
        if (error) refused++;
        else taken++;
        if (error) begin
          repeat (14) @(posedge clk_apb);
          expect_error(scratch_addr(domain), 1'b0, 2);
        end
        repeat (20 + offset % 7) @(posedge clk_apb);
        set_run(domain, 1'b1);
        poll_until_ok(scratch_addr(domain), 30, rdata, tries);
        check(rdata == (error ? old_value : value),
              $sformatf("domain %0d offset %0d: err %0d read %h old %h new %h", domain, offset, error, rdata, old_value, value));
      end
      $display("  domain %0d: %0d writes refused, %0d taken", domain, refused, taken);
      check(refused > 5 && taken > 5, "stop points cover both outcomes");
    end

    $display("16-cycle limit with the clk_ref stop monitor held off");
    begin
      int limited;
      apb(12'h008, 1'b0, 32'd0, rdata, error, cycles);
      limited = int'(rdata[31:16]);
      old_value = random32();
      value = ~old_value;
      write_ok(12'h108, old_value);
      force dut.u_ref_initiator.peer_stopped = 1'b0;
      fork
        apb(12'h108, 1'b1, value, rdata, error, cycles);
        begin
          @(posedge clk_apb);
          #1 run_ref = 1'b0;
        end
      join
      check(error && cycles == 16, $sformatf("limit: err %0d in cycle %0d", error, cycles));
      apb(12'h004, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
      check(!error && rdata[1], "limit left the clk_ref bridge open");
      expect_error(12'h108, 1'b0, 2);
      apb(12'h008, 1'b0, 32'd0, rdata, error, cycles);
      check(int'(rdata[31:16]) == limited + 1, $sformatf("limit count %0d after %0d", rdata[31:16], limited));
      repeat (30) @(posedge clk_apb);
      run_ref = 1'b1;
      poll_until_ok(12'h108, 30, rdata, tries);
      check(rdata == old_value, $sformatf("limit: write acted on after restart, %h", rdata));
      release dut.u_ref_initiator.peer_stopped;
    end

    $display("clk_smp stopped in the cycle after the write strobe");
    for (int level = 0; level < 2; level++) begin
      old_value = random32();
      value = ~old_value;
      write_ok(12'h08C, old_value);
      fork
        apb(12'h08C, 1'b1, value, rdata, error, cycles);
        begin
          @(posedge smp_strobe);
          if (level == 1) @(negedge clk_smp);
          #1 run_smp = 1'b0;
        end
      join
      check(error && cycles <= 16, $sformatf("strobe stop: err %0d cycle %0d", error, cycles));
      check(carr_nom == old_value, "strobe stop loaded during the stop");
      repeat (30) @(posedge clk_apb);
      run_smp = 1'b1;
      poll_until_ok(12'h08C, 30, rdata, tries);
      check(rdata == old_value && carr_nom == old_value, $sformatf("strobe stop: value %h after restart", rdata));
    end

    $display("polling a domain out of reset and out of a stop");
    for (int domain = 0; domain < 3; domain++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) set_reset(domain, 1'b0);
        else set_run(domain, 1'b0);
        repeat (50) @(posedge clk_apb);
        #($urandom_range(0, 39));
        if (kind == 0) set_reset(domain, 1'b1);
        else set_run(domain, 1'b1);
        tries = 0;
        error = 1'b1;
        cycles = 0;
        while (error && tries < 20) begin
          apb(scratch_addr(domain), 1'b0, 32'd0, rdata, error, cycles, 1'b1);
          tries++;
        end
        check(!error, $sformatf("domain %0d kind %0d unreachable after %0d polls", domain, kind, tries));
        for (int i = 0; i < 10; i++) begin
          apb(scratch_addr(domain), 1'b0, 32'd0, rdata, error, cycles, 1'b1);
          check(!error && cycles <= 13, "poll after return");
        end
      end
    end

    $display("long clk_apb reset");
    for (int i = 0; i < 6; i++) begin
      @(posedge clk_apb);
      #($urandom_range(1, 39));
      rst_apb_n = 1'b0;
      #(2000 + 97 * i);
      rst_apb_n = 1'b1;
      @(posedge rst_apb_sync_n);
      #1;
      apb(12'h004, 1'b0, 32'd0, rdata, error, cycles, 1'b1);
      check(!error && rdata[2:0] == 3'b111, $sformatf("STATUS after a long reset %h", rdata));
      wait_open(8 + cycles, rdata);
    end

    $display("resets in each cycle of a bridged write");
    for (int domain = 0; domain < 4; domain++) begin
      for (int offset = 0; offset < 440; offset += 11) begin
        int target;
        target = domain == 3 ? 0 : domain;
        old_value = 32'h0F0F_0F0F;
        value = 32'hF0F0_F0F0;
        write_ok(scratch_addr(target), old_value);
        fork
          apb(scratch_addr(target), 1'b1, value, rdata, error, cycles, 1'b0, domain == 3);
          begin
            @(posedge clk_apb);
            #(1 + offset);
            if (domain == 3) rst_apb_n = 1'b0;
            else set_reset(domain, 1'b0);
            #40;
            if (domain == 3) rst_apb_n = 1'b1;
            else set_reset(domain, 1'b1);
          end
        join
        wait (rst_apb_sync_n);
        @(posedge clk_apb);
        poll_until_ok(scratch_addr(target), 40, rdata, tries);
        if (domain == 3) begin
          check(rdata == old_value || rdata == value, $sformatf("apb reset at %0d: %h", offset, rdata));
        end else begin
          check(rdata == 32'd0 || (!error && rdata == value),
                $sformatf("reset %0d at %0d: err %0d read %h", domain, offset, error, rdata));
        end
      end
    end

    finish_run();
  end

  // stop a bench that hangs
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
