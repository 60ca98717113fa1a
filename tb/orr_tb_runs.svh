// DIGNE-ORR bench runs

  // Register map, reset values and error rules

  task automatic run_registers();
    logic [31:0] data;
    
    logic [31:0] errors_before;
    logic [31:0] patterns [3];
    register_info_t info;
    logic [11:0] refused [$];
    logic [31:0] time_first;
    logic [31:0] time_second;
    bit error;
    int cycles;
    int bursts [2];

    bring_up();
    bursts = '{677, 1000};

    // reset values of every mapped register
    $display("[%0t] registers: reset values", $realtime);
    for (int address = 0; address < 'h200; address += 4) begin
      info = register_info(12'(address), correlators);
      if (!info.mapped || info.moving || address == REG_TIME_LO) continue;
      expect_register(12'(address), registers.expected(12'(address)), 32'hFFFF_FFFF);
    end
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_ERROR_ADDR, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_RX_STATUS, 32'h0000_0010, 32'hFFFF_FFFF);
    foreach (patterns[i]) patterns[i] = 32'h0;
    for (int address = 'h0A4; address <= 'h0AC; address += 4) expect_register(12'(address), 32'h0, 32'hFFFF_FFFF);
    for (int address = 'h0C0; address <= 'h0CC; address += 4) expect_register(12'(address), 32'h0, 32'hFFFF_FFFF);
    for (int address = 'h0D8; address <= 'h0E0; address += 4) expect_register(12'(address), 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_TIME_HI, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_DELIVERED, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_PAY_LEVEL, 32'h0, 32'hFFFF_FFFF);

    // write and read back every writable register
    $display("[%0t] registers: write and read back", $realtime);
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5C3_5A3C;
    patterns[2] = 32'h0000_0000;
    foreach (patterns[p]) begin
      for (int address = 0; address < 'h200; address += 4) begin
        info = register_info(12'(address), correlators);
        if (!info.mapped || !info.writable || address == REG_RX_CMD) continue;
        write_ok(12'(address), patterns[p] ^ 32'(address));
        expect_register(12'(address), registers.expected(12'(address)), 32'hFFFF_FFFF);
      end
    end
    for (int address = 0; address < 'h200; address += 4) begin
      info = register_info(12'(address), correlators);
      if (!info.mapped || !info.writable || address == REG_RX_CMD) continue;
      expect_register(12'(address), registers.expected(12'(address)), 32'hFFFF_FFFF);
    end
    write_ok(REG_RX_CMD, 32'h0);
    expect_register(REG_RX_CMD, 32'h0, 32'hFFFF_FFFF);

    // SAMPLES counts exactly the valid pairs taken, here two bursts after none
    expect_register(REG_SAMPLES, 32'h0, 32'hFFFF_FFFF);
    foreach (bursts[i]) begin
      valid_burst = bursts[i];
      valid_mode = 3;
      while (valid_burst != 0) @(posedge clk_smp);
      wait_smp(20);
      valid_mode = 1;
      expect_register(REG_SAMPLES, (i == 0) ? 32'(bursts[0]) : 32'(bursts[0] + bursts[1]), 32'hFFFF_FFFF);
    end

    // the time count and its high half
    read_ok(REG_TIME_LO, time_first);
    check(longint'(time_first) >= apb.setup_ref_count - 4 && longint'(time_first) <= apb.end_ref_count + 1,
          $sformatf("TIME_LO %0d outside the count %0d to %0d", time_first, apb.setup_ref_count, apb.end_ref_count));
    read_ok(REG_TIME_LO, time_second);
    check(time_second > time_first, "TIME_LO does not advance");
    expect_register(REG_TIME_HI, 32'h0, 32'hFFFF_FFFF);

    // error rules, each ending with PSLVERR, counted and its address kept
    $display("[%0t] registers: error rules", $realtime);
    refused = '{12'h001, 12'h012, 12'h082, 12'h0E6, 12'h103, 12'h186, 12'h402, 12'h801,
                12'h014, 12'h07C, 12'h0E8, 12'h0FC, 12'h10C, 12'h17C, 12'h18C, 12'h1FC, 12'h200, 12'h3FC};
    foreach (refused[i]) begin
      for (int write = 0; write < 2; write++) begin
        read_ok(REG_ERRORS, errors_before);
        access(write[0], refused[i], 32'hDEAD_BEEF, data, error, cycles);
        check(error, $sformatf("%s of %03h ended without PSLVERR", write ? "write" : "read", refused[i]));
        expect_register(REG_ERROR_ADDR, 32'(refused[i]), 32'hFFFF_FFFF);
        expect_register(REG_ERRORS, {errors_before[31:16], errors_before[15:0] + 16'd1}, 32'hFFFF_FFFF);
      end
    end

    // writes to read-only registers change nothing
    refused = '{REG_ID, REG_STATUS, REG_ERRORS, REG_ERROR_ADDR, REG_RX_STATUS, REG_ACQ_RESULT, REG_ACQ_PEAK,
                REG_ACQ_MEAN, REG_ACQ_INFO, REG_TRACK_CODE, REG_TRACK_FREQ, REG_PROMPT_I, REG_PROMPT_Q,
                REG_SLIPS, REG_SAMPLES, REG_RECORDS, REG_TIME_LO, REG_TIME_HI, REG_DELIVERED, REG_PAY_LEVEL};
    foreach (refused[i]) begin
      read_ok(REG_ERRORS, errors_before);
      expect_refused(1, refused[i], 32'h1234_5678);
      expect_register(REG_ERRORS, {errors_before[31:16], errors_before[15:0] + 16'd1}, 32'hFFFF_FFFF);
      if (!register_info(refused[i], correlators).moving && refused[i] != REG_TIME_LO) begin
        expect_register(refused[i], registers.expected(refused[i]), 32'hFFFF_FFFF);
      end
    end
    expect_register(REG_SCRATCH, registers.expected(REG_SCRATCH), 32'hFFFF_FFFF);
    expect_register(REG_SMP_SCRATCH, registers.expected(REG_SMP_SCRATCH), 32'hFFFF_FFFF);

    // code window and its write protection
    $display("[%0t] registers: code memory window", $realtime);
    write_ok(CODE_WINDOW + 12'h0C4, 32'h1357_9BDF);
    expect_register(CODE_WINDOW + 12'h0C4, 32'h1357_9BDF, 32'hFFFF_FFFF);
    write_ok(REG_RX_CTRL, 32'h0000_0021);
    expect_refused(1, CODE_WINDOW + 12'h100, 32'h0BAD_0BAD);
    expect_refused(1, CODE_WINDOW + 12'h17C, 32'h0BAD_0BAD);
    write_ok(CODE_WINDOW + 12'h0C8, 32'h2468_ACE0);
    write_ok(CODE_WINDOW + 12'h180, 32'h0F0F_0F0F);
    expect_register(CODE_WINDOW + 12'h0C4, 32'h1357_9BDF, 32'hFFFF_FFFF);
    expect_register(CODE_WINDOW + 12'h0C8, 32'h2468_ACE0, 32'hFFFF_FFFF);
    expect_register(CODE_WINDOW + 12'h100, 32'h0, 32'h0);
    wait_apb(8);
    expect_register(REG_STATUS, 32'h0000_0500, 32'h0000_0F00);

    // a code write right after the RX_CTRL write is judged by the new value
    write_ok(REG_RX_CTRL, 32'h0000_0000);
    write_ok(CODE_WINDOW + 12'h104, 32'h5555_AAAA);
    write_ok(REG_RX_CTRL, 32'h0000_0021);
    expect_refused(1, CODE_WINDOW + 12'h104, 32'h0BAD_0BAD);
    expect_register(CODE_WINDOW + 12'h104, 32'h5555_AAAA, 32'hFFFF_FFFF);
    write_ok(REG_RX_CTRL, 32'h0000_0000);
    write_ok(CODE_WINDOW + 12'h104, 32'hAAAA_5555);
    expect_register(CODE_WINDOW + 12'h104, 32'hAAAA_5555, 32'hFFFF_FFFF);
    wait_apb(8);
    expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_0100);

    // snapshot window
    $display("[%0t] registers: snapshot window", $realtime);
    valid_mode = 0;
    expect_refused(0, SNAP_WINDOW, 32'h0);
    expect_refused(0, 12'hFFC, 32'h0);
    expect_refused(1, SNAP_WINDOW, 32'h0);
    expect_refused(1, 12'hFFC, 32'h0);
    write_ok(REG_RX_CMD, CMD_SNAP_START);
    expect_refused(0, SNAP_WINDOW, 32'h0);
    wait_smp(1100);
    wait_apb(8);
    expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0030);
    read_ok(SNAP_WINDOW, data);
    expect_refused(1, SNAP_WINDOW + 12'h10, 32'h0);

    // ERRORS counts and ERROR_ADDR keep their values until rst_apb_n
    read_ok(REG_ERRORS, data);
    check(data[31:16] == 16'h0, $sformatf("ERRORS counts %0d time-outs with every domain running", data[31:16]));
    pulse_reset(AREA_APB, 40.0);
    wait_domain_out(AREA_APB);

    // every bridge starts closed, so the first bridged access ends at once
    expect_register(REG_STATUS, 32'h0000_0007, 32'h0000_0007);
    access(0, REG_SMP_SCRATCH, 32'h0, data, error, cycles);
    check(error && cycles <= 2, $sformatf("access to clk_smp right after rst_apb_n ended in cycle %0d, error %0d", cycles, error));
    expect_register(REG_ERRORS, 32'h0000_0001, 32'hFFFF_FFFF);
    expect_register(REG_ERROR_ADDR, 32'(REG_SMP_SCRATCH), 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES);
    expect_register(REG_SMP_SCRATCH, registers.expected(REG_SMP_SCRATCH), 32'hFFFF_FFFF);
    expect_register(REG_PAY_SCRATCH, registers.expected(REG_PAY_SCRATCH), 32'hFFFF_FFFF);
  endtask

  // Bridges against stops, back-to-back traffic and domains leaving reset

  task automatic stop_trial(input area_e area, input real offset_ns, input bit write, output bit ended_error,
                            output bit at_limit);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int cycles;
    bit ended;
    int closed_bit;
    int start;

    address = scratch_of(area);
    closed_bit = (area == AREA_SMP) ? 0 : (area == AREA_REF) ? 1 : 2;
    old_value = $urandom();
    new_value = ~old_value;
    write_ok(address, old_value);

    // start the access and stop the clock at the offset from its setup
    fork
      apb.access(write, address, new_value, data, error, cycles, ended);
      begin
        @(negedge clk_apb);
        wait_ns(1.0 + offset_ns);
        set_stop(area, 1);
      end
    join
    check(ended, $sformatf("access to %03h with its clock stopped %0.1f ns after setup never ended", address, offset_ns));
    check(cycles <= BRIDGE_LIMIT_CYCLES,
          $sformatf("access to %03h with its clock stopped %0.1f ns after setup ended in cycle %0d", address, offset_ns, cycles));
    if (!write && !error) begin
      check(data == old_value, $sformatf("read of %03h gave %08h, expected %08h", address, data, old_value));
    end
    ended_error = error;
    at_limit = error && cycles == BRIDGE_LIMIT_CYCLES;

    // a later access finds the crossing closed and ends at once
    start = apb_edges;
    status = 32'h0;
    while (!status[closed_bit] && apb_edges - start < 40) read_ok(REG_STATUS, status);
    check(status[closed_bit], $sformatf("%s seen stopped for 40 cycles but STATUS %08h", area_name(area), status));
    access(0, address, 32'h0, data, error, cycles);
    check(error && cycles <= 2, $sformatf("access to closed %s ended in cycle %0d, error %0d", area_name(area), cycles, error));

    // restart, reopen and read back the whole old or new value
    wait_apb(4);
    set_stop(area, 0);
    wait_bridges_open(60);
    read_ok(address, data);
    if (write && ended_error) begin
      check(data == old_value, $sformatf("write of %08h to %03h ended with PSLVERR at stop offset %0.1f ns but reads back %08h",
                                         new_value, address, offset_ns, data));
    end
    if (write && !ended_error) begin
      check(data == new_value, $sformatf("write of %08h to %03h ended without error at stop offset %0.1f ns but reads back %08h",
                                         new_value, address, offset_ns, data));
    end
    if (write && !ended_error) registers.write(address, new_value);
    else registers.write(address, old_value);
  endtask

  // pause the domain's clock during a write, resuming it within the time-out
  task automatic pause_trial(input area_e area, input real offset_ns, input real pause_ns, output bit ended_error,
                             output bit resumed_first);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    bit error;
    int cycles;
    bit ended;
    real resume_ns;
    real end_ns;

    address = scratch_of(area);
    old_value = $urandom();
    new_value = ~old_value;
    write_ok(address, old_value);
    fork
      apb.access(1, address, new_value, data, error, cycles, ended);
      begin
        @(negedge clk_apb);
        wait_ns(1.0 + offset_ns);
        set_stop(area, 1);
        wait_ns(pause_ns);
        set_stop(area, 0);
        resume_ns = $realtime;
      end
    join
    end_ns = apb.end_ns;
    check(ended && cycles <= BRIDGE_LIMIT_CYCLES,
          $sformatf("write to %03h paused %0.0f ns at %0.1f ns ended in cycle %0d", address, pause_ns, offset_ns, cycles));
    ended_error = error;
    resumed_first = resume_ns < end_ns;

    // read back whole, then unchanged once the access has ended; a pause past the heartbeat's
    // time-out may still close the crossing some cycles after the resume, so wait that out first
    wait_apb(16);
    wait_bridges_open(60);
    read_ok(address, first);
    if (!error) begin
      check(first == new_value, $sformatf("write of %08h to %03h paused at %0.1f ns ended without error but reads back %08h",
                                          new_value, address, offset_ns, first));
    end else if (resume_ns < end_ns) begin
      check(first == new_value || first == old_value,
            $sformatf("write of %08h over %08h to %03h paused at %0.1f ns reads back %08h",
                      new_value, old_value, address, offset_ns, first));
    end else begin
      check(first == old_value, $sformatf("write of %08h to %03h ended with PSLVERR before its clock resumed but reads back %08h",
                                          new_value, address, first));
    end
    wait_apb(40);
    read_ok(address, second);
    check(second == first, $sformatf("%03h changed from %08h to %08h after the paused write had ended", address, first, second));
    registers.write(address, second);
  endtask

  // Bridged accesses whose PADDR, PWRITE or PWDATA move after the setup cycle

  // kind 0 moves PWDATA, kind 1 moves PADDR to another register of the domain, kind 2 turns a read into a write
  task automatic hold_trial(input area_e area, input int kind, input int move_cycle, input int idle_cycles,
                            input bit back_to_back);
    logic [11:0] address;
    logic [11:0] other;
    logic [11:0] watched;
    logic [31:0] old_value;
    logic [31:0] setup_value;
    logic [31:0] moved_value;
    logic [31:0] expected;
    logic [31:0] watched_before;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int cycles;
    bit moved;
    real previous_end_ns;
    string what;

    address = scratch_of(area);
    other = (area == AREA_SMP) ? REG_SYNC_WORD : (area == AREA_REF) ? REG_TIME_LO : REG_DELIVERED;
    watched = (area == AREA_REF) ? REG_TIME_HI : other;
    old_value = $urandom();
    setup_value = old_value ^ 32'hA5A5_0F0F;
    moved_value = old_value ^ 32'h5A5A_F0F0;
    case (kind)
      0: what = "write with PWDATA moved";
      1: what = "write with PADDR moved";
      default: what = "read turned into a write";
    endcase
    what = $sformatf("%s %s in cycle %0d", area_name(area), what, move_cycle);
    if (back_to_back) what = {what, " right after the previous access"};
    read_ok(watched, watched_before);

    // previous access to the domain, then idle or straight on
    write_ok(address, old_value);
    previous_end_ns = apb.end_ns;
    if (!back_to_back) wait_apb(idle_cycles);
    case (kind)
      0: access_moved(1, address, setup_value, move_cycle, 1, address, moved_value, read_data, error, cycles, moved);
      1: access_moved(1, address, setup_value, move_cycle, 1, other, setup_value, read_data, error, cycles, moved);
      default: access_moved(0, address, 32'h0, move_cycle, 1, address, moved_value, read_data, error, cycles, moved);
    endcase
    check(moved, $sformatf("%s: access ended in cycle %0d, before the move", what, cycles));
    check(!error, $sformatf("%s: ended with PSLVERR in cycle %0d", what, cycles));
    if (back_to_back) begin
      check(apb.setup_ns - previous_end_ns < 4.0 * apb_half_ns,
            $sformatf("%s: setup %0.1f ns after the previous access ended", what, apb.setup_ns - previous_end_ns));
    end

    // values taken in the setup cycle, or later while the previous acknowledge is up
    if (back_to_back) expected = moved_value;
    else if (kind == 2) expected = old_value;
    else expected = setup_value;
    if (kind == 2 && !back_to_back) begin
      check(read_data == old_value, $sformatf("%s: read gave %08h, expected %08h", what, read_data, old_value));
    end
    read_ok(address, data);
    check(data == expected, $sformatf("%s: %03h reads %08h, expected %08h (old %08h, setup %08h, moved %08h)",
                                      what, address, data, expected, old_value, setup_value, moved_value));
    read_ok(watched, data);
    check(data == watched_before, $sformatf("%s: %03h reads %08h, was %08h", what, watched, data, watched_before));
    registers.write(address, expected);
  endtask

  task automatic hold_trials(input area_e area);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int trial;

    // Leave 16 or more idle cycles before a trial. An access set up right after the previous one
    // ends within 13 cycles, and it could only send its request once the previous acknowledge
    // had fallen, so the acknowledge is down by then.
    // Right after the previous access the acknowledge is still up when the setup cycle ends: its
    // fall follows the request's fall at that access's end through a two-stage synchronizer each
    // way. The request then goes out in cycle 2 or later, so only a move in cycle 2 has one outcome.
    read_ok(REG_ERRORS, errors_before);
    for (trial = 0; trial < 12; trial++) begin
      if (trial < 9) hold_trial(area, trial % 3, 2 + trial / 3, BRIDGE_ANSWER_CYCLES + 3 + trial, 0);
      else hold_trial(area, 0, 2, 0, 1);
    end
    read_ok(REG_ERRORS, errors_after);
    check(errors_after == errors_before, $sformatf("ERRORS went from %08h to %08h over the %s hold trials",
                                                   errors_before, errors_after, area_name(area)));
    $display("[%0t] bridges: %s moved accesses, 9 after 16 or more idle cycles, 3 right after the previous access",
             $realtime, area_name(area));
  endtask

  task automatic run_bridges();
    area_e areas [3];
    real step_ns;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit error;
    int cycles;
    int refused_count;
    int limit_count;
    int waited;
    int worst;
    real release_ns;
    int first_ok;
    int start;
    int pause_index;
    int late_count;
    real timeout_ns;

    bring_up();
    areas = '{AREA_SMP, AREA_REF, AREA_PAY};

    foreach (areas[a]) begin
      // back-to-back accesses to a running domain
      worst = 0;
      for (int i = 0; i < 40; i++) begin
        value = $urandom();
        access(1, scratch_of(areas[a]), value, data, error, cycles);
        check(!error, $sformatf("back-to-back write to %s ended with PSLVERR", area_name(areas[a])));
        if (cycles > worst) worst = cycles;
        access(0, (areas[a] == AREA_REF && i % 2 == 1) ? REG_TIME_LO : scratch_of(areas[a]), 32'h0, data, error, cycles);
        check(!error, $sformatf("back-to-back read of %s ended with PSLVERR", area_name(areas[a])));
        if (areas[a] != AREA_REF || i % 2 == 0) begin
          check(data == value, $sformatf("back-to-back read of %s gave %08h, expected %08h", area_name(areas[a]), data, value));
        end
        if (cycles > worst) worst = cycles;
        registers.write(scratch_of(areas[a]), value);
      end
      check(worst <= BRIDGE_ANSWER_CYCLES, $sformatf("back-to-back accesses to running %s took up to %0d cycles",
                                                     area_name(areas[a]), worst));
      $display("[%0t] bridges: %s back-to-back, worst %0d cycles", $realtime, area_name(areas[a]), worst);

      // PADDR, PWRITE and PWDATA moved after the setup cycle
      hold_trials(areas[a]);

      // stop the domain at every phase of a write and of a read
      step_ns = (areas[a] == AREA_SMP) ? 2.0 * smp_half_ns : (areas[a] == AREA_REF) ? 2.0 * ref_half_ns : 2.0 * pay_half_ns;
      read_ok(REG_ERRORS, errors_before);
      refused_count = 0;
      limit_count = 0;
      for (real offset = 0.0; offset < 17.0 * 40.0; offset += step_ns) begin
        bit ended_error;
        bit at_limit;
        stop_trial(areas[a], offset, 1, ended_error, at_limit);
        refused_count += ended_error + 1;
        limit_count += at_limit;
      end
      for (real offset = 0.0; offset < 17.0 * 40.0; offset += 4.0 * step_ns) begin
        bit ended_error;
        bit at_limit;
        stop_trial(areas[a], offset, 0, ended_error, at_limit);
        refused_count += ended_error + 1;
        limit_count += at_limit;
      end
      read_ok(REG_ERRORS, errors_after);
      check(errors_after[15:0] - errors_before[15:0] == 16'(refused_count),
            $sformatf("ERRORS rose by %0d over %s stops, %0d accesses ended with PSLVERR",
                      errors_after[15:0] - errors_before[15:0], area_name(areas[a]), refused_count));
      check(errors_after[31:16] - errors_before[31:16] <= 16'(limit_count),
            $sformatf("%0d time-outs counted over the %s stops, only %0d accesses ended in cycle 16",
                      errors_after[31:16] - errors_before[31:16], area_name(areas[a]), limit_count));
      $display("[%0t] bridges: %s stopped at every phase, %0d refused, %0d time-outs, %0d ended in cycle 16", $realtime,
               area_name(areas[a]), refused_count, errors_after[31:16] - errors_before[31:16], limit_count);

      // pauses from 0.6 to 1.5 times the heartbeat time-out early in a write, the clock resuming before or after its end
      read_ok(REG_ERRORS, errors_before);
      refused_count = 0;
      late_count = 0;
      pause_index = 0;
      timeout_ns = (areas[a] == AREA_SMP) ? 320.0 : 400.0;
      for (int tenth = 6; tenth <= 15; tenth++) begin
        for (real offset = 0.0; offset < 30.0; offset += 20.0) begin
          bit ended_error;
          bit resumed_first;
          pause_trial(areas[a], offset, timeout_ns * real'(tenth) / 10.0, ended_error, resumed_first);
          refused_count += ended_error;
          late_count += ended_error && resumed_first;
          pause_index++;
        end
      end
      read_ok(REG_ERRORS, errors_after);
      check(errors_after[15:0] - errors_before[15:0] == 16'(refused_count),
            $sformatf("ERRORS rose by %0d over %s pauses, %0d writes ended with PSLVERR",
                      errors_after[15:0] - errors_before[15:0], area_name(areas[a]), refused_count));
      $display("[%0t] bridges: %s paused in %0d writes, %0d refused, %0d of them after the clock resumed", $realtime,
               area_name(areas[a]), pause_index, refused_count, late_count);

      // poll a domain back-to-back while it leaves reset
      set_reset(areas[a], 1'b0);
      reset_outcome(areas[a]);
      start = apb_edges;
      while (apb_edges - start < 60) access(0, scratch_of(areas[a]), 32'h0, data, error, cycles);
      set_reset(areas[a], 1'b1);
      release_ns = $realtime;
      wait_domain_out(areas[a]);
      start = apb_edges;
      first_ok = -1;
      for (int i = 0; i < 60; i++) begin
        access(0, scratch_of(areas[a]), 32'h0, data, error, cycles);
        if (!error && first_ok < 0) first_ok = apb_edges - start;
        if (first_ok >= 0) begin
          check(!error, $sformatf("poll %0d of %s refused after it had answered", i, area_name(areas[a])));
          check(data == 32'h0, $sformatf("%s scratch reads %08h after reset", area_name(areas[a]), data));
        end
      end
      check(first_ok >= 0 && first_ok <= BRIDGE_REOPEN_CYCLES + BRIDGE_ANSWER_CYCLES,
            $sformatf("continuous polling of %s answered only %0d cycles after it left reset", area_name(areas[a]), first_ok));
      $display("[%0t] bridges: %s polled out of reset, first answer after %0d cycles", $realtime, area_name(areas[a]), first_ok);
    end

    // clk_apb halves after their own reset with the far clock held
    window_bridge_resets();
  endtask

  // Resets alone, together, from random states and across crossing transfers

  task automatic issue_captures(input int count);
    bit accepted;
    repeat (count) begin
      capture_command(accepted);
      wait_apb($urandom_range(1, 6));
    end
  endtask

  task automatic set_scratches();
    write_ok(REG_SCRATCH, 32'h1111_AAAA);
    write_ok(REG_SMP_SCRATCH, 32'h2222_BBBB);
    write_ok(REG_REF_SCRATCH, 32'h3333_CCCC);
    write_ok(REG_PAY_SCRATCH, 32'h4444_DDDD);
  endtask

  task automatic check_scratches();
    logic [31:0] data;
    int waited;
    expect_register(REG_SCRATCH, registers.expected(REG_SCRATCH), 32'hFFFF_FFFF);
    read_when_open(REG_SMP_SCRATCH, BRIDGE_REOPEN_CYCLES, data, waited);
    check(data == registers.expected(REG_SMP_SCRATCH), $sformatf("SMP_SCRATCH %08h, expected %08h", data, registers.expected(REG_SMP_SCRATCH)));
    read_when_open(REG_REF_SCRATCH, BRIDGE_REOPEN_CYCLES, data, waited);
    check(data == registers.expected(REG_REF_SCRATCH), $sformatf("REF_SCRATCH %08h, expected %08h", data, registers.expected(REG_REF_SCRATCH)));
    read_when_open(REG_PAY_SCRATCH, BRIDGE_REOPEN_CYCLES, data, waited);
    check(data == registers.expected(REG_PAY_SCRATCH), $sformatf("PAY_SCRATCH %08h, expected %08h", data, registers.expected(REG_PAY_SCRATCH)));
  endtask

  task automatic check_drained(input string where);
    wait_drained(60000.0);
    check(link.missing() == 0, $sformatf("%s: %0d captures never delivered", where, link.missing()));
  endtask

  task automatic set_carrier_nominal();
    write_ok(REG_CARR_NOM, 32'h0400_0000);
    carrier_per_count = 16;
    carrier_check = 1;
    carrier_reference_valid = 0;
  endtask

  task automatic setup_capture_traffic();
    set_carrier_nominal();
    source_mode = 2;
    valid_mode = 0;
    ready_mode = 2;
    ready_percent = 60;
    fifo_settle_ns = $realtime + 500.0;
  endtask

  // first access after a reset of one domain ends, retried for a bridged domain
  task automatic first_access_after(input area_e area);
    logic [31:0] data;
    int waited;
    wait_domain_out(area);
    if (area == AREA_APB) begin
      wait_apb(1);
      read_ok(REG_ID, data);
      check(data == ID_VALUE, $sformatf("ID reads %08h in the first cycle after rst_apb_n", data));
    end else begin
      read_when_open(scratch_of(area), BRIDGE_REOPEN_CYCLES, data, waited);
      check(data == 32'h0, $sformatf("%s scratch %08h after its reset", area_name(area), data));
      $display("[%0t] resets: first access to %s answered after %0d cycles", $realtime, area_name(area), waited);
    end
  endtask

  // the time count against the bench's own count of clk_ref edges since its reset
  task automatic check_time_restarted();
    logic [31:0] data;
    read_ok(REG_TIME_LO, data);
    check(longint'(data) >= apb.setup_ref_count - 2 && longint'(data) <= apb.end_ref_count + 1,
          $sformatf("TIME_LO %0d, the count since rst_ref_n is %0d to %0d", data, apb.setup_ref_count, apb.end_ref_count));
  endtask

  task automatic run_resets();
    area_e areas [4];
    logic [31:0] time_before;
    logic [31:0] time_after;
    longint count_before;
    real reference_ns;
    real valid_delay_ns;
    real step_ns;
    real align_ns;
    logic [31:0] data;
    logic [31:0] old_value;
    bit accepted;
    bit error;
    int cycles;
    bit ended;
    int order [4];
    int waited;
    int taken;
    int trials;
    logic [31:0] errors_held;

    bring_up();
    setup_capture_traffic();
    areas = '{AREA_SMP, AREA_REF, AREA_PAY, AREA_APB};

    // each reset alone in mid-traffic, at its minimum length
    foreach (areas[a]) begin
      set_scratches();
      issue_captures(3);
      read_ok(REG_TIME_LO, time_before);
      count_before = apb.end_ref_count;
      fork
        issue_captures(4);
        begin
          wait_ns($urandom_range(100, 900) * 1.0);
          pulse_reset(areas[a], 40.0);
        end
      join
      if (areas[a] == AREA_APB) begin
        wait_drained(4000.0);
      end
      first_access_after(areas[a]);
      check_scratches();
      if (areas[a] == AREA_SMP) set_carrier_nominal();
      wait_fifo_open(60);
      issue_captures(3);
      check_drained($sformatf("reset of %s", area_name(areas[a])));

      // the time count runs on through every reset but its own
      read_ok(REG_TIME_LO, time_after);
      if (areas[a] == AREA_REF) begin
        check(longint'(time_after) <= apb.end_ref_count + 1,
              $sformatf("TIME_LO %0d after rst_ref_n, the count restarted %0d cycles ago", time_after, apb.end_ref_count));
      end else begin
        check(longint'(time_after) >= longint'(time_before) + (apb.setup_ref_count - count_before) - 2,
              $sformatf("TIME_LO %0d after rst_%s_n, expected about %0d", time_after, area_name(areas[a]),
                        longint'(time_before) + apb.setup_ref_count - count_before));
      end
      $display("[%0t] resets: %s alone at 40 ns done, %0d records so far", $realtime, area_name(areas[a]), delivered.size());
    end

    // records captured while clk_ref is in reset carry TIME_VALID = 0
    set_reset(AREA_REF, 1'b0);
    reset_outcome(AREA_REF);
    valid_settle_ns = 0.0;
    valid_expect_now = 0;
    #(300.0);
    issue_captures(3);
    set_reset(AREA_REF, 1'b1);
    valid_expect_now = 1;
    valid_settle_ns = $realtime + 1500.0;
    #(1500.0);
    issue_captures(3);
    check_drained("captures across rst_ref_n");
    $display("[%0t] resets: records across rst_ref_n flagged", $realtime);

    // resets together, in a random order and overlap
    for (int round = 0; round < 3; round++) begin
      set_scratches();
      issue_captures(2);
      order = '{0, 1, 2, 3};
      order.shuffle();
      foreach (order[i]) begin
        set_reset(areas[order[i]], 1'b0);
        reset_outcome(areas[order[i]]);
        wait_ns($urandom_range(0, 30) * 1.0);
      end
      #(40.0);
      order.shuffle();
      foreach (order[i]) begin
        set_reset(areas[order[i]], 1'b1);
        reset_outcome(areas[order[i]]);
        wait_ns($urandom_range(0, 200) * 1.0);
      end
      wait_domain_out(AREA_APB);
      wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
      check_time_restarted();
      check_scratches();
      wait_fifo_open(60);
      expect_register(REG_PAY_LEVEL, 32'h0, 32'hFFFF_FFFF);
      set_carrier_nominal();
      issue_captures(3);
      check_drained("resets together");
      $display("[%0t] resets: together, round %0d done", $realtime, round);
    end

    // resets from a random state with clocks stopped at random
    for (int round = 0; round < 3; round++) begin
      ready_mode = 2;
      issue_captures(4);
      wait_ns($urandom_range(0, 600) * 1.0);
      foreach (areas[a]) if ($urandom_range(1)) set_stop(areas[a], 1);
      wait_ns($urandom_range(0, 300) * 1.0);
      order.shuffle();
      foreach (order[i]) begin
        set_reset(areas[order[i]], 1'b0);
        reset_outcome(areas[order[i]]);
        wait_ns($urandom_range(0, 50) * 1.0);
      end
      #(100.0);
      foreach (areas[a]) set_stop(areas[a], 0);
      #(40.0);
      order.shuffle();
      foreach (order[i]) begin
        set_reset(areas[order[i]], 1'b1);
        reset_outcome(areas[order[i]]);
      end
      wait_domain_out(AREA_APB);
      wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
      check_time_restarted();
      wait_fifo_open(60);
      set_carrier_nominal();
      issue_captures(3);
      check_drained("resets from a random state");
      $display("[%0t] resets: random state, round %0d done", $realtime, round);
    end

    // rst_pay_n between the two beats of a record, the receiver reset with it
    ready_mode = 3;
    issue_captures(2);
    #(600.0);
    check(sink.have_first, "no first beat taken before the rst_pay_n pulse");
    pulse_reset(AREA_PAY, 40.0);
    ready_mode = 2;
    wait_domain_out(AREA_PAY);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES);
    wait_fifo_open(60);
    issue_captures(3);
    check_drained("rst_pay_n between beats");
    $display("[%0t] resets: rst_pay_n between beats done", $realtime);

    // the load of a record into the link against rst_smp_n and rst_pay_n in each cycle
    ready_mode = 0;
    align_ns = 2440.0;
    wait_ns(align_ns - ($realtime - align_ns * $floor($realtime / align_ns)));
    reference_ns = $realtime;
    capture_command(accepted);
    while (!rec_valid) @(posedge clk_pay);
    valid_delay_ns = $realtime - 2.0 * pay_half_ns - reference_ns;
    check_drained("reference record load");
    $display("[%0t] resets: record reaches rec_valid %0.1f ns after the aligned start", $realtime, valid_delay_ns);
    for (int domain = 0; domain < 2; domain++) begin
      step_ns = (domain == 0) ? 4.0 : 5.0;
      for (real offset = -159.95; offset <= 20.0; offset += step_ns) begin
        wait_ns(align_ns - ($realtime - align_ns * $floor($realtime / align_ns)));
        fork
          capture_command(accepted);
          begin
            wait_ns(valid_delay_ns + offset);
            pulse_reset(domain == 0 ? AREA_SMP : AREA_PAY, 40.0);
          end
        join
        wait_domain_out(domain == 0 ? AREA_SMP : AREA_PAY);
        #(2000.0);
        wait_bridges_open(BRIDGE_REOPEN_CYCLES);
        wait_fifo_open(60);
        set_carrier_nominal();
        check_time_restarted();
        wait_ns(align_ns * 2.0);
      end
      $display("[%0t] resets: %s swept across the record load", $realtime, domain == 0 ? "rst_smp_n" : "rst_pay_n");
    end
    issue_captures(3);
    check_drained("record load sweep");

    // a bridge write against rst_apb_n in each cycle, the register whole afterwards
    for (int target = 0; target < 3; target++) begin
      for (real offset = 0.05; offset < 16.0 * 40.0; offset += 10.0) begin
        old_value = $urandom();
        write_ok(scratch_of(areas[target]), old_value);
        fork
          apb.access(1, scratch_of(areas[target]), ~old_value, data, error, cycles, ended);
          begin
            @(negedge clk_apb);
            wait_ns(1.0 + offset);
            pulse_reset(AREA_APB, 40.0);
          end
        join
        wait_domain_out(AREA_APB);

        // the cut access leaves nothing behind: no access ends by itself after the reset
        wait_apb(20);
        expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
        read_when_open(scratch_of(areas[target]), BRIDGE_REOPEN_CYCLES, data, waited);
        check(data == old_value || data == ~old_value,
              $sformatf("%s scratch %08h after rst_apb_n %0.0f ns into a write of %08h over %08h",
                        area_name(areas[target]), data, offset, ~old_value, old_value));
        if (ended && !error) check(data == ~old_value, "write ended without error before rst_apb_n but did not take effect");
        registers.write(scratch_of(areas[target]), data);
      end
      $display("[%0t] resets: rst_apb_n swept across a write to %s", $realtime, area_name(areas[target]));
    end

    // the same for LOCK_CTRL, whose PULL_LIMIT goes from 5A to A5 or back, every bit of the register changing
    taken = 0;
    trials = 0;
    for (real offset = 0.05; offset < 16.0 * 40.0; offset += 10.0) begin
      old_value = {16'($urandom), (trials % 2 == 0) ? 8'h5A : 8'hA5, 8'($urandom)};
      write_ok(REG_LOCK_CTRL, old_value);
      fork
        apb.access(1, REG_LOCK_CTRL, ~old_value, data, error, cycles, ended);
        begin
          @(negedge clk_apb);
          wait_ns(1.0 + offset);
          pulse_reset(AREA_APB, 40.0);
        end
      join
      wait_domain_out(AREA_APB);
      wait_apb(20);
      expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
      read_when_open(REG_LOCK_CTRL, BRIDGE_REOPEN_CYCLES, data, waited);
      check(data == old_value || data == ~old_value,
            $sformatf("LOCK_CTRL %08h (PULL_LIMIT %02h) after rst_apb_n %0.0f ns into a write of %08h over %08h", data,
                      data[15:8], offset, ~old_value, old_value));
      if (ended && !error) check(data == ~old_value, "LOCK_CTRL write ended without error before rst_apb_n but did not take effect");
      taken += (data == ~old_value);
      trials++;
      registers.write(REG_LOCK_CTRL, data);
    end
    check(taken > 0 && taken < trials, $sformatf("LOCK_CTRL writes cut by rst_apb_n: %0d of %0d took effect", taken, trials));
    $display("[%0t] resets: rst_apb_n swept across a LOCK_CTRL write, %0d of %0d took effect", $realtime, taken, trials);

    // test_mode holds every internal reset inactive, so reset pulses change nothing; this comes last,
    // because the bench's own counts follow the reset ports
    check_drained("before test_mode");
    set_scratches();
    wait_bridges_open(BRIDGE_REOPEN_CYCLES);
    read_ok(REG_TIME_LO, time_before);
    reference_ns = apb.end_ns;
    read_ok(REG_ERRORS, errors_held);
    test_mode = 1'b1;
    foreach (areas[a]) begin
      fork
        begin
          wait_apb(2);
          set_reset(areas[a], 1'b0);
          #(40.0);
          set_reset(areas[a], 1'b1);
        end
        begin
          // the APB driver gives up an access cut by its own reset, so clk_apb's pulse goes unpolled
          for (int i = 0; i < 12 && areas[a] != AREA_APB; i++) begin
            read_ok(REG_STATUS, data);
            check(data[2:0] == 3'b000, $sformatf("STATUS %08h with test_mode at 1 around rst_%s_n", data, area_name(areas[a])));
          end
        end
      join
      wait_ns(1000.0);
    end
    test_mode = 1'b0;
    expect_register(REG_ERRORS, errors_held, 32'hFFFF_FFFF);
    check_scratches();
    read_ok(REG_TIME_LO, time_after);
    check(real'(time_after - time_before) >= (apb.setup_ns - reference_ns) / 24.4 - 2.0,
          $sformatf("TIME_LO %0d after reset pulses with test_mode at 1, %0d before", time_after, time_before));
    $display("[%0t] resets: pulses with test_mode at 1 changed nothing", $realtime);
  endtask

  // Stop and restart of one domain, twenty times

  task automatic run_stops(input area_e area);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] level;
    logic [31:0] scratch_old;
    logic [31:0] scratch_new;
    real write_end_ns;
    bit write_error;
    bit write_done;
    real restart_ns;
    longint count_before;
    longint smp_start;
    real stop_ns;
    real length_ns;
    int delivered_before;
    int open_before;
    int missing_before;
    bit accepted;
    bit error;
    int cycles;
    bit ended;
    int waited;

    bring_up();
    setup_capture_traffic();
    sequence_known = 1;
    smp_start = smp_edges;

    // fill the FIFO until a capture is refused
    if (area == AREA_PAY) begin
      ready_mode = 1;
      #(1000.0);
      data = 32'h0;
      for (int i = 0; i < FIFO_RECORDS + 4 && data[31:16] == 16'h0; i++) begin
        issue_captures(1);
        if (i >= FIFO_RECORDS - 2) read_ok(REG_RECORDS, data);
      end
      read_ok(REG_RX_STATUS, status);
      check(status[14:8] == 7'd64 && status[6], $sformatf("RX_STATUS %08h when a capture is refused", status));
      check(data == 32'h0001_0041, $sformatf("RECORDS %08h when the FIFO refuses its first capture, expected 65 committed", data));
      read_ok(REG_PAY_LEVEL, level);
      check(level == 32'd64, $sformatf("PAY_LEVEL %0d with the FIFO full", level));
      $display("[%0t] FIFO full: RECORDS %08h, RX_STATUS %08h, PAY_LEVEL %0d", $realtime, data, status, level);
      ready_mode = 2;
      check_drained("full FIFO");
      check(delivered.size() == FIFO_RECORDS + 1, $sformatf("%0d records delivered from the full FIFO, expected 65", delivered.size()));
    end

    for (int stop = 0; stop < 20; stop++) begin
      delivered_before = delivered.size();
      missing_before = link.outstanding();
      ready_mode = 1;
      issue_captures($urandom_range(2, 5));
      if (area != AREA_APB) ready_mode = 2;
      if (area != AREA_REF) begin
        read_ok(REG_TIME_LO, time_before);
        count_before = apb.end_ref_count;
      end
      open_before = link.outstanding();
      wait_ns($urandom_range(0, 400) * 1.0);

      // stop for a varied time, short ones included
      length_ns = (stop % 5 == 4) ? $urandom_range(20, 120) * 1.0 : $urandom_range(1500, 5000) * 1.0;
      scratch_old = registers.expected(scratch_of(area));
      scratch_new = $urandom();
      write_done = 0;
      write_error = 0;
      write_end_ns = 0.0;
      stop_ns = $realtime;
      set_stop(area, 1);
      case (area)
        AREA_SMP: begin
          if (length_ns > 900.0) link.release_after(stop_ns - 300.0);
          else link.release_before(stop_ns + length_ns);
          fifo_settle_ns = 1.0e12;
          last_disruption_ns = stop_ns;
          fork
            begin
              access(1, REG_SMP_SCRATCH, scratch_new, data, write_error, cycles);
              write_done = 1;
              write_end_ns = apb.end_ns;
              if (length_ns > 900.0) check(write_error, "write to stopped clk_smp ended without PSLVERR");
            end
            begin
              wait_ns(length_ns);
              set_stop(area, 0);
              restart_ns = $realtime;
            end
          join
        end
        AREA_REF: begin
          // captures are free until the stop must have been seen, then flagged
          #(1.0);
          valid_expect_now = -1;
          valid_settle_ns = 0.0;
          valid_zero_from_ns = ref_last_edge_ns + 18.0 * smp_half_ns;
          valid_zero_until_ns = 1.0e12;
          fork
            begin
              if (length_ns > 900.0) begin
                wait_ns(valid_zero_from_ns - $realtime);
                issue_captures(2);
                read_ok(REG_RX_STATUS, status);
                check(status[7] && !status[4], $sformatf("RX_STATUS %08h with clk_ref stopped", status));
              end
              access(1, REG_REF_SCRATCH, scratch_new, data, write_error, cycles);
              write_done = 1;
              write_end_ns = apb.end_ns;
              if (length_ns > 900.0) check(write_error, "write to stopped clk_ref ended without PSLVERR");
            end
            begin
              wait_ns(length_ns - 1.0);
              set_stop(area, 0);
              restart_ns = $realtime;
            end
          join
        end
        AREA_PAY: begin
          link.release_before(stop_ns + length_ns);
          fifo_settle_ns = 1.0e12;
          last_disruption_ns = stop_ns;
          fork
            begin
              if (length_ns > 900.0) begin
                #(600.0);
                issue_captures(2);
                read_ok(REG_RX_STATUS, status);
                check(status[5], $sformatf("RX_STATUS %08h with clk_pay stopped", status));
              end
              access(1, REG_PAY_SCRATCH, scratch_new, data, write_error, cycles);
              write_done = 1;
              write_end_ns = apb.end_ns;
              if (length_ns > 900.0) check(write_error, "write to stopped clk_pay ended without PSLVERR");
            end
            begin
              wait_ns(length_ns);
              set_stop(area, 0);
              restart_ns = $realtime;
            end
          join
        end
        default: begin
          // records flow on while clk_apb is stopped
          ready_mode = 0;
          wait_ns(length_ns);
          restart_ns = $realtime;
          if (length_ns > 900.0) begin
            check(link.outstanding() == 0, $sformatf("%0d records still held after %0.0f ns with clk_apb stopped",
                                                     link.outstanding(), length_ns));
          end
        end
      endcase
      // committed records are delivered while clk_smp is stopped
      if (area == AREA_SMP && length_ns > 900.0) begin
        check(link.missing() == 0, $sformatf("stop %0d: %0d committed records not delivered while clk_smp was stopped",
                                             stop, link.missing()));
      end
      set_stop(area, 0);
      ready_mode = 2;
      if (area == AREA_REF) valid_zero_until_ns = restart_ns;

      // reopen, check both FIFO sides empty and the time count
      wait_bridges_open(60);
      if (area == AREA_REF) begin
        valid_expect_now = 1;
        valid_settle_ns = $realtime + 600.0;
        #(600.0);
        track_reference_valid = 0;
        carrier_reference_valid = 0;
        read_ok(REG_RX_STATUS, status);
        check(!status[7] && status[4], $sformatf("RX_STATUS %08h 600 ns after clk_ref restarted", status));
      end

      // a write refused while stopped reads back unchanged, unless the clock ran again before it ended
      if (area != AREA_APB) begin
        while (!write_done) @(posedge clk_apb);
        wait_bridges_open(60);
        read_ok(scratch_of(area), data);
        if (!write_error) begin
          check(data == scratch_new, $sformatf("stop %0d: write of %08h to %s ended without error but reads back %08h",
                                               stop, scratch_new, area_name(area), data));
        end else if (restart_ns < write_end_ns) begin
          check(data == scratch_new || data == scratch_old,
                $sformatf("stop %0d: write of %08h over %08h to %s, cut by a short stop, reads back %08h",
                          stop, scratch_new, scratch_old, area_name(area), data));
        end else begin
          check(data == scratch_old, $sformatf("stop %0d: write of %08h to stopped %s ended with PSLVERR but reads back %08h",
                                               stop, scratch_new, area_name(area), data));
        end
        registers.write(scratch_of(area), data);
      end
      if (area == AREA_SMP || area == AREA_PAY) begin
        if (length_ns > 900.0) begin
          read_ok(REG_RX_STATUS, status);
          check(status[14:8] == 7'd0, $sformatf("FIFO_LEVEL %0d after the restart", status[14:8]));
          read_ok(REG_PAY_LEVEL, data);
          check(data == 32'h0, $sformatf("PAY_LEVEL %0d after the restart", data));
        end
        link.release_before($realtime);
        last_disruption_ns = $realtime;
        carrier_reference_valid = 0;
        wait_fifo_open(80);
      end
      if (area == AREA_SMP) carrier_reference_valid = 0;
      if (area != AREA_REF) begin
        read_ok(REG_TIME_LO, time_after);
        check(longint'(time_after) >= longint'(time_before) + (apb.setup_ref_count - count_before) - 3 &&
              longint'(time_after) <= longint'(time_before) + (apb.end_ref_count - count_before) + 3,
              $sformatf("TIME_LO %0d after a %s stop, expected about %0d", time_after, area_name(area),
                        longint'(time_before) + apb.setup_ref_count - count_before));
      end
      issue_captures(2);
      wait_drained(20000.0);
      check(link.missing() == 0, $sformatf("stop %0d: %0d captures never delivered", stop, link.missing()));
      read_ok(REG_RX_STATUS, status);
      read_ok(REG_PAY_LEVEL, data);
      check(status[14:8] == 7'd0 && data[6:0] == 7'd0,
            $sformatf("stop %0d: FIFO_LEVEL %0d and PAY_LEVEL %0d after delivery", stop, status[14:8], data[6:0]));
      $display("[%0t] stop %0d of %s at %0.0f ns for %0.0f ns: %0d open before, %0d records delivered since, %0d missing, levels %0d/%0d",
               $realtime, stop, area_name(area), stop_ns, length_ns, open_before, delivered.size() - delivered_before,
               link.missing(), status[14:8], data[6:0]);
    end
    $display("[%0t] %s stops done within %0d clk_smp cycles", $realtime, area_name(area), smp_edges - smp_start);
    check(smp_edges - smp_start <= 50000, "twenty stops took more than 50,000 clk_smp cycles");

    // pauses at the edges of the stop-detection windows, and the watchers after their own resets
    window_tests(area);

    // re-acquisition with clk_apb stopped
    if (area == AREA_APB) resweep_apb_stopped();
  endtask

  // Receiver model against the design

  // run the model over everything since rst_smp_n and compare every read and delivered record with it
  task automatic verify_receiver(input string where, output receiver_model model);
    string seen;
    string expected;
    int index;
    int compared;
    bit have_reference;
    logic [31:0] reference_phase;
    longint reference_cycle;
    longint pair_cycle;
    real drift;
    model = new(correlators, codes);
    model.pairs = port_log;
    model.pairs_first = port_log_first;
    model.time_seen = time_log;
    model.writes = smp_writes;
    model.reads = smp_reads;
    model.run_until(smp_cycle);
    check(model.read_errors == 0, $sformatf("%s: %0d of %0d register reads differ from the model", where,
                                            model.read_errors, model.reads_checked));
    foreach (model.errors_text[i]) if (i < 10) $display("[%0t]   %s", $realtime, model.errors_text[i]);

    // records of this reset's run, in capture order
    index = 0;
    compared = 0;
    have_reference = 0;
    for (int i = segment_first_record; i < delivered.size(); i++) begin
      seen = record_text(delivered[i]);
      if (index >= model.records.size()) begin
        fail($sformatf("%s: record %s was never captured by the model", where, seen));
        break;
      end
      expected = record_text(model.records[index].record);
      check(seen == expected, $sformatf("%s: record %s, model %s (cycle %0d)", where, seen, expected,
                                        model.records[index].cycle));

      // in lock the carrier phase follows the signal from record to record, modulo half a cycle
      if (delivered[i].lock && signal.enabled && follow_check) begin
        pair_cycle = model.records[index].cycle - FRONT_END_LATENCY - 1;
        foreach (signal_changes[c]) begin
          if (signal_changes[c] > reference_cycle && signal_changes[c] <= pair_cycle) have_reference = 0;
        end
        if (have_reference) begin
          drift = real'(wrap32(longint'(delivered[i].carrier_phase) - longint'(reference_phase))) / 256.0 -
                  2.0 * real'(signal.carrier_word) * real'(pair_cycle - reference_cycle) / 4294967296.0;
          drift = drift - 0.5 * $floor(drift / 0.5 + 0.5);
          check(drift < 0.1875 && drift > -0.1875,
                $sformatf("%s: record seq %0d: carrier phase off the signal by %0.3f cycle over %0d cycles", where,
                          delivered[i].sequence_number, drift, pair_cycle - reference_cycle));
        end
        reference_phase = delivered[i].carrier_phase;
        reference_cycle = pair_cycle;
        have_reference = 1;
      end
      index++;
      compared++;
    end
    for (int i = index; i < model.records.size(); i++) begin
      check(model.records[i].cycle > smp_cycle - 4000, $sformatf("%s: model record %s of cycle %0d never delivered", where,
                                                                 record_text(model.records[i].record), model.records[i].cycle));
    end
    $display("[%0t] %s: model agrees on %0d of %0d register reads and %0d records, cycles 0 to %0d", $realtime, where,
             model.reads_checked - model.read_errors, model.reads_checked, compared, smp_cycle);
  endtask

  // carrier word of a frequency at the sample rate
  function automatic logic [31:0] carrier_word(input real hertz);
    return 32'(longint'($floor(hertz / 163.68e6 * 4294967296.0 + 0.5)));
  endfunction

  // Acquisition sweeps

  // start a sweep away from an epoch, so that it starts at the next one
  task automatic start_sweep(output longint sweep_start);
    while ((smp_cycle % CYCLES_PER_PERIOD) < 1000 || (smp_cycle % CYCLES_PER_PERIOD) > 6000) @(posedge clk_smp);
    write_ok(REG_RX_CMD, CMD_ACQ_START);
    sweep_start = ((apb.strobe_cycle + 1) / CYCLES_PER_PERIOD + 1) * CYCLES_PER_PERIOD;
    check((apb.strobe_cycle + 1) % CYCLES_PER_PERIOD < CYCLES_PER_PERIOD - 1, "ACQ_START pulsed in the last cycle of a period");
  endtask

  // wait for ACQ_DONE, read the result and compare everything with the model
  task automatic finish_sweep(input string where, input longint sweep_start, input int periods_limit,
                              output logic [31:0] result, output longint done_cycle, output receiver_model model);
    logic [31:0] status;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [31:0] info;
    longint limit;
    int stop_bin;
    int shown_bin;
    limit = sweep_start + longint'(periods_limit + 2) * CYCLES_PER_PERIOD;
    status = 32'h0;
    read_context = {where, ", waiting for ACQ_DONE"};
    while (!status[2] && smp_cycle < limit) begin
      read_ok(REG_RX_STATUS, status);
      if (!status[2]) wait_apb(20);
    end
    done_cycle = apb.strobe_cycle;
    check(status[2], $sformatf("%s: ACQ_DONE not seen by cycle %0d", where, limit));
    read_context = {where, ", result"};
    read_ok(REG_ACQ_RESULT, result);
    read_ok(REG_ACQ_PEAK, peak);
    read_ok(REG_ACQ_MEAN, mean);
    read_ok(REG_ACQ_INFO, info);
    read_context = "";
    $display("[%0t] %s: ACQ_RESULT %08h (bin %0d, phase %0d, detected %0d) PEAK %0d MEAN %0d PERIODS %0d", $realtime, where,
             result, result[25:16], result[9:0], result[31], peak, mean, info[31:16]);
    check(info[5:0] == 6'(correlators), $sformatf("%s: ACQ_INFO.N changed to %0d", where, info[5:0]));
    check(status[3] == result[31], $sformatf("%s: RX_STATUS.ACQ_DETECTED %0d, ACQ_RESULT.DETECTED %0d", where, status[3], result[31]));
    verify_receiver(where, model);
    foreach (model.bin_results[b]) begin
      $display("[%0t]   model bin %0d: peak %0d at phase %0d, mean %0d, 16 peak / mean = %0.1f", $realtime, b,
               model.bin_results[b].peak, model.bin_results[b].phase, model.bin_results[b].mean,
               model.bin_results[b].mean == 0 ? 0.0 : 16.0 * real'(model.bin_results[b].peak) / real'(model.bin_results[b].mean));
    end
    check_sweep_rule(where, model.bin_results, model.bin_total, model.periods_per_bin, result, peak, mean, info, stop_bin,
                     shown_bin);
  endtask

  // the sweep rule applied afresh to the bins' own PEAK and detection: the bin whose decision stops the sweep,
  // the bin that the results show, and whether any bin was detected
  function automatic void sweep_outcome(input bin_result_t searched [$], input int bin_total, output int stop_bin,
                                        output int shown_bin, output bit found);
    longint shown_peak;
    bit new_best;
    found = 0;
    shown_bin = 0;
    shown_peak = 0;
    stop_bin = -1;
    for (int b = 0; b < searched.size(); b++) begin
      new_best = searched[b].detected && (!found || searched[b].peak > shown_peak);
      if (new_best || (!found && (b == 0 || searched[b].peak > shown_peak))) begin
        shown_bin = b;
        shown_peak = searched[b].peak;
      end
      if (b + 1 >= bin_total || (found && !new_best)) begin
        stop_bin = b;
        found = found || new_best;
        return;
      end
      found = found || new_best;
    end
  endfunction

  // hold a finished sweep's results and PERIODS to the rule
  function automatic void check_sweep_rule(input string where, input bin_result_t searched [$], input int bin_total,
                                           input int periods, input logic [31:0] result, input logic [31:0] peak,
                                           input logic [31:0] mean, input logic [31:0] info, output int stop_bin,
                                           output int shown_bin);
    bit found;
    sweep_outcome(searched, bin_total, stop_bin, shown_bin, found);
    check(stop_bin >= 0 && searched.size() == stop_bin + 1,
          $sformatf("%s: %0d bins searched, the rule stops the sweep at bin %0d", where, searched.size(), stop_bin));
    if (stop_bin < 0) return;
    check(info[31:16] == 16'((stop_bin + 1) * periods),
          $sformatf("%s: PERIODS %0d, expected %0d for a sweep stopped by bin %0d", where, info[31:16],
                    (stop_bin + 1) * periods, stop_bin));
    check(result == {found, 5'h0, 10'(shown_bin), 6'h0, 10'(searched[shown_bin].phase)} &&
          peak == 32'(searched[shown_bin].peak) && mean == 32'(searched[shown_bin].mean),
          $sformatf("%s: ACQ_RESULT %08h PEAK %0d MEAN %0d, the rule gives bin %0d at phase %0d, PEAK %0d, detected %0d",
                    where, result, peak, mean, shown_bin, searched[shown_bin].phase, searched[shown_bin].peak, found));
  endfunction

  task automatic configure_sweep(input int partner, input int start, input int length, input int bin_total,
                                 input logic [31:0] first, input logic [31:0] step, input int threshold, input bit handoff);
    write_ok(REG_RX_CTRL, 32'h1 | (32'(partner) << 4) | (32'(handoff) << 8) | (32'(handoff) << 9));
    write_ok(REG_ACQ_WINDOW, 32'(start) | (32'(length) << 16));
    write_ok(REG_ACQ_BIN_FIRST, first);
    write_ok(REG_ACQ_BIN_STEP, step);
    write_ok(REG_ACQ_BIN_COUNT, 32'(bin_total));
    write_ok(REG_ACQ_THRESHOLD, 32'(threshold));
  endtask

  // poll RX_STATUS until lock, within a number of code periods
  task automatic wait_lock(input string where, input int periods, output longint lock_cycle);
    logic [31:0] status;
    longint limit;
    limit = smp_cycle + longint'(periods) * CYCLES_PER_PERIOD;
    status = 32'h0;
    read_context = {where, ", waiting for lock"};
    while (status[1:0] != 2'd3 && smp_cycle < limit) begin
      wait_apb(100);
      read_ok(REG_RX_STATUS, status);
    end
    read_context = "";
    lock_cycle = apb.strobe_cycle;
    check(status[1:0] == 2'd3, $sformatf("%s: no lock within %0d code periods (STATE %0d)", where, periods, status[1:0]));
  endtask

  // read the tracking registers, each compared with the model
  task automatic read_tracking(input string where);
    logic [31:0] code;
    logic [31:0] frequency;
    logic [31:0] prompt_i;
    logic [31:0] prompt_q;
    logic [31:0] slips;
    logic [31:0] samples;
    read_context = where;
    read_ok(REG_TRACK_CODE, code);
    read_ok(REG_TRACK_FREQ, frequency);
    read_ok(REG_PROMPT_I, prompt_i);
    read_ok(REG_PROMPT_Q, prompt_q);
    read_ok(REG_SLIPS, slips);
    read_ok(REG_SAMPLES, samples);
    read_context = "";
    $display("[%0t] %s: TRACK_CODE %08h TRACK_FREQ %08h PROMPT %0d %0d SLIPS %0d", $realtime, where, code, frequency,
             signed32(prompt_i), signed32(prompt_q), slips);
  endtask

  // write RX_CMD so that its pulse falls in a given clk_smp cycle, which needs a clk_apb edge in cycle pulse - 4
  task automatic command_at(input logic [31:0] command, input longint pulse, output bit placed);
    real edge_ns;
    real apb_edge_ns;
    settle_smp_bridge(REG_RX_CMD);
    edge_ns = smp_edge0_ns + real'(pulse - 4) * 2.0 * smp_half_ns;
    apb_edge_ns = apb_half_ns + 2.0 * apb_half_ns * $ceil((edge_ns - apb_half_ns) / (2.0 * apb_half_ns));
    placed = (apb_edge_ns < edge_ns + 2.0 * smp_half_ns) && (apb_edge_ns - 59.0 > $realtime);
    if (!placed) return;
    wait_ns(apb_edge_ns - 59.0 - $realtime);
    write_ok(REG_RX_CMD, command);
    check(apb.strobe_cycle + 1 == pulse, $sformatf("command %08h pulsed in cycle %0d, aimed at %0d", command, apb.strobe_cycle + 1, pulse));
  endtask

  // the first period start after now whose cycles E = 8190 or 8191 some command can reach
  function automatic longint reachable_period_end(input longint after, output longint pulse);
    real edge_ns;
    real apb_edge_ns;
    for (longint start = (after / CYCLES_PER_PERIOD + 1) * CYCLES_PER_PERIOD; ; start += CYCLES_PER_PERIOD) begin
      for (int late = 2; late >= 1; late--) begin
        pulse = start + CYCLES_PER_PERIOD - late;
        edge_ns = smp_edge0_ns + real'(pulse - 4) * 2.0 * smp_half_ns;
        apb_edge_ns = apb_half_ns + 2.0 * apb_half_ns * $ceil((edge_ns - apb_half_ns) / (2.0 * apb_half_ns));
        if (apb_edge_ns < edge_ns + 2.0 * smp_half_ns) return start;
      end
    end
  endfunction

  task automatic run_acquisition();
    receiver_model model;
    receiver_model model_without_fll;
    longint sweep_start;
    longint done_cycle;
    longint lock_cycle;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] first;
    logic [31:0] nominal;
    logic [31:0] expected_doppler;
    logic [31:0] step;
    int length;
    int start;
    int dumps_to_lock;
    longint period_start;
    longint pulse;
    bit placed;

    bring_up();
    exact_timing = 1;
    source_mode = 0;
    valid_mode = 0;
    load_codes(2, 2);
    nominal = 32'h4000_0000;
    write_ok(REG_CARR_NOM, nominal);

    // noise alone over two bins of a window that N does not divide; both periods start at a phase of 1 mod 32,
    // so the first chip of the line at E = 0 is the last chip of its code word
    noise = 3;
    length = correlators + correlators / 2 + 1;
    signal.enabled = 0;
    signal.partner = 2;
    signal.pattern_length = 1;
    configure_sweep(2, 97, length, 2, 32'h0, 32'h0040_0000, 250, 0);
    start_sweep(sweep_start);
    finish_sweep("noise sweep", sweep_start, 2 * periods_per_bin(length, correlators), result, done_cycle, model);
    check(!result[31] && model.periods_counted == 2 * periods_per_bin(length, correlators),
          $sformatf("noise sweep: DETECTED %0d after %0d periods", result[31], model.periods_counted));
    expect_register(REG_RX_STATUS, 32'h0000_0004, 32'h0000_000F);

    // a signal in the partial last period, the window starting at 31 mod 32 and wrapping past phase 1023
    length = correlators + 3;
    start = 991;
    signal.enabled = 1;
    signal.amplitude = 24;
    signal.delay_chips = (start + correlators + 2) % CODE_CHIPS;
    signal.carrier_word = nominal + 32'h0002_0000;
    signal.phase_offset = $urandom();
    signal.data_pattern = 32'h0;
    configure_sweep(2, start, length, 1, 32'h0002_0000, 32'h0, 96, 0);
    start_sweep(sweep_start);
    finish_sweep("partial-period sweep", sweep_start, 2, result, done_cycle, model);
    check(result == {1'b1, 15'h0, 6'h0, 10'(signal.delay_chips)},
          $sformatf("partial-period sweep: ACQ_RESULT %08h, the signal is at phase %0d of bin 0", result, signal.delay_chips));

    // ACQ_START clears ACQ_DONE and DETECTED of the last sweep
    length = 6;
    start = (signal.delay_chips + CODE_CHIPS - 2) % CODE_CHIPS;
    first = 32'h0002_0000 - 32'h0020_0000;
    configure_sweep(2, start, length, 3, first, 32'h0020_0000, 255, 0);
    start_sweep(sweep_start);
    read_ok(REG_RX_STATUS, status);
    check(status[3:0] == 4'b0001, $sformatf("RX_STATUS %08h right after ACQ_START, expected acquiring with ACQ_DONE and DETECTED clear", status));
    read_ok(REG_ACQ_RESULT, result);
    check(!result[31], $sformatf("ACQ_RESULT %08h right after ACQ_START, DETECTED still set", result));

    // ACQ_START while acquiring restarts the sweep; a window of six phases is never detected at R = 255
    wait_smp(CYCLES_PER_PERIOD + 2000);
    start_sweep(sweep_start);

    // while the sweep runs, the result is the best bin so far
    while (smp_cycle < sweep_start + CYCLES_PER_PERIOD + 1500) @(posedge clk_smp);
    read_context = "restarted sweep after its first bin";
    read_ok(REG_ACQ_RESULT, result);
    read_ok(REG_ACQ_PEAK, peak);
    read_ok(REG_RX_STATUS, status);
    read_context = "";
    check(status[2:0] == 3'b001, $sformatf("RX_STATUS %08h after the first bin of three", status));
    check(result[31:10] == 22'h0, $sformatf("ACQ_RESULT %08h after the first bin, expected bin 0 undetected", result));
    finish_sweep("restarted sweep", sweep_start, 3, result, done_cycle, model);
    check(!result[31] && result[25:16] == 10'd1 && result[9:0] == 10'(signal.delay_chips),
          $sformatf("restarted sweep: ACQ_RESULT %08h, expected bin 1 at phase %0d undetected", result, signal.delay_chips));
    expect_register(REG_RX_STATUS, 32'h0000_0004, 32'h0000_000F);

    // ACQ_START in the last two cycles of a sweep's last period, after the last bin's offset step and
    // before its decision: the new sweep runs whole and the old decision is dropped
    period_start = reachable_period_end(smp_cycle + CYCLES_PER_PERIOD, pulse);
    while (smp_cycle < period_start - CYCLES_PER_PERIOD + 1000) @(posedge clk_smp);
    configure_sweep(2, start, length, 1, 32'h0002_0000, 32'h0, 255, 0);
    start_sweep(sweep_start);
    check(sweep_start == period_start, $sformatf("sweep to be restarted starts at %0d, planned %0d", sweep_start, period_start));
    command_at(CMD_ACQ_START, pulse, placed);
    check(placed, $sformatf("no clk_apb edge reaches cycle %0d", pulse));
    $display("[%0t] acquisition: ACQ_START at E = %0d of the last period of a one-bin sweep", $realtime, pulse % CYCLES_PER_PERIOD);
    finish_sweep("sweep restarted before the last decision", pulse + 1, 2, result, done_cycle, model);
    check(model.periods_counted == 1 && done_cycle > pulse + CYCLES_PER_PERIOD,
          $sformatf("sweep restarted before the last decision: ACQ_DONE read in cycle %0d, %0d cycles after the restart",
                    done_cycle, done_cycle - pulse));

    // STOP and ENABLE = 0 end a sweep in idle with ACQ_DONE clear
    for (int way = 0; way < 2; way++) begin
      string ending;
      ending = (way == 0) ? "STOP" : "ENABLE = 0";
      configure_sweep(2, start, length, 1, 32'h0002_0000, 32'h0, 96, 0);
      start_sweep(sweep_start);
      while (smp_cycle < sweep_start + CYCLES_PER_PERIOD / 2) @(posedge clk_smp);
      read_ok(REG_RX_STATUS, status);
      check(status[2:0] == 3'b001, $sformatf("RX_STATUS %08h during a sweep", status));
      if (way == 0) write_ok(REG_RX_CMD, CMD_STOP);
      else write_ok(REG_RX_CTRL, 32'h0000_0020);
      read_ok(REG_RX_STATUS, status);
      check(status[2:0] == 3'b000, $sformatf("RX_STATUS %08h after %s during a sweep", status, ending));
      while (smp_cycle < sweep_start + 2 * CYCLES_PER_PERIOD) @(posedge clk_smp);
      read_ok(REG_RX_STATUS, status);
      check(status[3:0] == 4'b0000, $sformatf("RX_STATUS %08h after the ended sweep's last period", status));
      read_ok(REG_ACQ_INFO, status);
      $display("[%0t] acquisition: %s ended the sweep", $realtime, ending);
    end

    // the code NCO has held its reset value with no hand-off
    expect_register(REG_TRACK_CODE, 32'h0, 32'hFFFF_FFFF);
    verify_receiver("sweeps ended early", model);

    // at -19.9 MHz, five bins 50 kHz apart around the expected Doppler; the signal lies 24 kHz above the
    // centre bin and 26 kHz below the next, so that the hand-off leaves a residual that the phase term alone
    // does not pull in. The sweep goes on past the centre bin, and noise decides which of the two has the
    // larger PEAK and is handed off.
    expected_doppler = carrier_word(-19.9e6);
    step = 32'h0014_0000;
    signal.amplitude = 8;
    noise = 32;
    signal.delay_chips = 611;
    signal.carrier_word = nominal + expected_doppler + carrier_word(24.0e3);
    signal.phase_offset = $urandom();
    signal.data_pattern = 32'b1101;
    signal.pattern_length = 4;
    write_ok(REG_DLL_GAIN, 32'd2);
    write_ok(REG_CARR_GAINS, 32'h0007_AA8A);
    write_ok(REG_LOCK_CTRL, 32'h2000_0030);
    write_ok(REG_SYNC_WORD, 32'b1101);
    write_ok(REG_SYNC_LEN, 32'd4);
    length = 2 * correlators;
    configure_sweep(2, 611 - correlators, length, 5, expected_doppler - 32'd2 * step, step, 190, 1);
    start_sweep(sweep_start);
    finish_sweep("sweep at -19.9 MHz", sweep_start, 10, result, done_cycle, model);
    check(result[31] && result[25:16] inside {10'd2, 10'd3} && result[9:0] == 10'd611,
          $sformatf("sweep at -19.9 MHz: ACQ_RESULT %08h, expected bin 2 or 3 at phase 611", result));

    // pull-in by the frequency term, lock, and every tracking register on the way
    for (int i = 0; i < 6; i++) begin
      wait_smp(3000);
      read_tracking($sformatf("pull-in at -19.9 MHz, read %0d", i));
    end
    wait_lock("lock at -19.9 MHz", 12, lock_cycle);
    $display("[%0t] acquisition: lock at -19.9 MHz %0d cycles after ACQ_DONE", $realtime, lock_cycle - done_cycle);
    for (int i = 0; i < 4; i++) begin
      wait_smp(CYCLES_PER_PERIOD);
      read_tracking($sformatf("lock at -19.9 MHz, period %0d", i));
    end
    read_ok(REG_TRACK_FREQ, first);
    check(signed32(first) - signed32(signal.carrier_word - nominal) < 32'sd20000 &&
          signed32(first) - signed32(signal.carrier_word - nominal) > -32'sd20000,
          $sformatf("TRACK_FREQ %08h at -19.9 MHz, the signal's offset is %08h", first, signal.carrier_word - nominal));
    write_ok(REG_RX_CMD, CMD_STOP);
    wait_drained(40000.0);
    verify_receiver("hand-off at -19.9 MHz", model);

    // the same samples with GF = 0 in pull-in must not lock as soon, or the case would not need the frequency term
    dumps_to_lock = model.lock_dumps;
    model_without_fll = new(correlators, codes);
    model_without_fll.pairs = port_log;
    model_without_fll.pairs_first = port_log_first;
    model_without_fll.time_seen = time_log;
    model_without_fll.writes = smp_writes;
    foreach (model_without_fll.writes[i]) begin
      if (model_without_fll.writes[i].address == REG_CARR_GAINS) model_without_fll.writes[i].data[11:8] = 4'h0;
    end
    model_without_fll.run_until(smp_cycle);
    $display("[%0t] acquisition: lock after %0d pull-in dumps with the frequency term, %0s without it", $realtime,
             dumps_to_lock, model_without_fll.lock_dumps < 0 ? "none" : $sformatf("%0d", model_without_fll.lock_dumps));
    check(dumps_to_lock > 0 && (model_without_fll.lock_dumps < 0 || model_without_fll.lock_dumps > 2 * dumps_to_lock),
          $sformatf("the -19.9 MHz case locks after %0d dumps without the frequency term, %0d with it",
                    model_without_fll.lock_dumps, dumps_to_lock));
  endtask

  // Tracking over a long pull-in, slips and a loss of lock

  task automatic run_tracking();
    receiver_model model;
    longint sweep_start;
    longint done_cycle;
    longint lock_cycle;
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] nominal;
    bit accepted;

    bring_up();
    exact_timing = 1;
    source_mode = 0;
    valid_mode = 0;
    ready_mode = 0;
    sequence_known = 0;

    // the phase hits and the frequency step below move the carrier on purpose, so records are held to the model alone
    follow_check = 0;
    sequence_default = 0;
    load_codes(3, 3);

    // amplitude 15 puts the prompt sums of pull-in and lock dumps where the CORDIC's normalizing shift is odd
    nominal = 32'h4000_0000;
    noise = 32;
    signal.enabled = 1;
    signal.amplitude = 15;
    signal.partner = 3;
    signal.delay_chips = 530;
    signal.carrier_word = nominal + carrier_word(7.3e6) + carrier_word(3.0e3);
    signal.phase_offset = $urandom();
    signal.data_pattern = 32'b10;
    signal.pattern_length = 2;
    write_ok(REG_CARR_NOM, nominal);
    write_ok(REG_DLL_GAIN, 32'd2);
    write_ok(REG_CARR_GAINS, 32'h0007_ACAA);
    write_ok(REG_LOCK_CTRL, 32'h2000_00FF);
    write_ok(REG_SYNC_WORD, 32'b01);
    write_ok(REG_SYNC_LEN, 32'd2);

    // 35 phases from 520: the last period tests 552 to 554, so the acquisition line reads code at E = 68
    // mod 256, which is the cycle after the hand-off, and tracking's first read waits a cycle
    configure_sweep(3, 520, 35, 1, carrier_word(7.3e6), 32'h0, 64, 1);
    start_sweep(sweep_start);
    finish_sweep("tracking sweep", sweep_start, 2, result, done_cycle, model);
    check(result == {1'b1, 15'h0, 6'h0, 10'd530}, $sformatf("tracking sweep: ACQ_RESULT %08h, expected phase 530 of bin 0", result));
    check(model.first_sums == model.handoff_cycle + 8, $sformatf("tracking sums from cycle %0d, the hand-off is in cycle %0d",
                                                                 model.first_sums, model.handoff_cycle));

    // about 900 pull-in dumps at LOCK_COUNT = 255, a phase hit of 60 degrees every 128 dumps restarting the count
    for (int hit = 0; hit < 7; hit++) begin
      for (int i = 0; i < 4; i++) begin
        wait_smp(4 * CYCLES_PER_BLOCK * 8);
        read_tracking($sformatf("long pull-in, block %0d read %0d", hit, i));
      end
      signal.phase_offset += 32'h2AAA_AAAB;
      signal_changes.push_back(smp_cycle);
    end
    read_ok(REG_RX_STATUS, status);
    check(status[1:0] == 2'd2, $sformatf("STATE %0d after the long pull-in, expected 2", status[1:0]));

    // lock at LOCK_COUNT = 16
    write_ok(REG_LOCK_CTRL, 32'h2000_0010);
    wait_lock("tracking", 4, lock_cycle);
    $display("[%0t] tracking: lock %0d cycles after ACQ_DONE", $realtime, lock_cycle - done_cycle);

    // at SLIP_LIMIT = 0 nearly every lock dump is a slip, counted in SLIPS and carried by the next record
    write_ok(REG_LOCK_CTRL, 32'h0000_0010);
    for (int i = 0; i < 3; i++) begin
      wait_smp(CYCLES_PER_PERIOD);
      capture_command(accepted);
      read_tracking($sformatf("slips, period %0d", i));
    end
    write_ok(REG_LOCK_CTRL, 32'h2000_0010);
    read_ok(REG_SLIPS, data);
    check(data[15:0] >= 16'd2, $sformatf("SLIPS %0d after three lock periods at SLIP_LIMIT = 0", data[15:0]));

    // with the lock gains at zero the offset freezes; a signal 400 Hz from the frozen word then drifts by 0.04 cycle
    // a lock dump, so the error crosses the band beyond 2^13 in six dumps in a row and tracking returns to pull-in
    write_ok(REG_CARR_GAINS, 32'h0000_0CAA);
    wait_smp(2 * CYCLES_PER_PERIOD);
    read_ok(REG_TRACK_FREQ, data);
    signal.carrier_word = nominal + data + carrier_word(400.0);
    signal_changes.push_back(smp_cycle);
    status = 32'h3;
    for (int i = 0; i < 32 && status[1:0] == 2'd3; i++) begin
      wait_smp(CYCLES_PER_PERIOD / 2);
      read_ok(REG_RX_STATUS, status);
      if (i % 2 == 1) read_tracking($sformatf("400 Hz from the frozen word, period %0d", i / 2));
    end
    check(status[1:0] == 2'd2, $sformatf("STATE %0d 16 lock periods after a 400 Hz step from the frozen word, expected pull-in",
                                         status[1:0]));
    write_ok(REG_CARR_GAINS, 32'h0007_ACAA);
    wait_lock("relock", 6, lock_cycle);
    capture_command(accepted);
    write_ok(REG_RX_CMD, CMD_STOP);
    wait_drained(20000.0);
    verify_receiver("tracking", model);
    check(model.lock_losses >= 1, $sformatf("the model lost lock %0d times", model.lock_losses));
    $display("[%0t] tracking: %0d dumps judged since the hand-off, %0d loss of lock", $realtime, model.dumps_judged,
             model.lock_losses);
  endtask

  // Strong beats and the sweep past a detected bin

  localparam logic [31:0] BIN_STEP_60K = 32'd1574402;
  localparam longint HALF_STEP = 787201;
  localparam int BEAT_PARTNER = 6;
  localparam int BEAT_DELAY = 700;
  localparam int BEAT_START = 690;
  localparam logic [31:0] BEAT_NOMINAL = 32'h4000_0000;

  // one carrier loop update moves the offset by at most 8 e_p, 5 kHz; the offset at lock must be as close
  localparam longint ONE_UPDATE = 131072;
  localparam longint LOCK_TOLERANCE = 131072;

  receiver_model beat_model;
  int beat_read_errors;
  int beat_threshold;
  logic [31:0] beat_centre;

  function automatic real offset_khz(input longint offset);
    return real'(offset) * 163.68e3 / 4294967296.0;
  endfunction

  function automatic string khz_text(input longint offset);
    return $sformatf("%s%.3f kHz", offset >= 0 ? "+" : "-", offset_khz(offset >= 0 ? offset : -offset));
  endfunction

  function automatic logic [31:0] beat_bin_offset(input logic [31:0] first, input int index);
    return first + 32'(index) * BIN_STEP_60K;
  endfunction

  task automatic set_beat(input int amplitude, input int noise_level, input logic [31:0] offset);
    signal.enabled = 1;
    signal.amplitude = amplitude;
    signal.partner = BEAT_PARTNER;
    signal.delay_chips = BEAT_DELAY;
    signal.carrier_word = BEAT_NOMINAL + offset;
    signal.phase_offset = $urandom();
    signal.data_pattern = 32'b10;
    signal.pattern_length = 2;
    noise = noise_level;
  endtask

  // hand the model what the bench logged since the last call, run it to the present cycle and judge the new reads;
  // the run has no reset after bring-up, so the model never starts over
  function automatic void follow_model(input string where);
    beat_read_errors = model_follower::forward(beat_model, beat_read_errors, where);
  endfunction


  task automatic beat_sweep(input int bin_total, input logic [31:0] first, output longint sweep_start);
    configure_sweep(BEAT_PARTNER, BEAT_START, correlators, bin_total, first, BIN_STEP_60K, beat_threshold, 1);
    start_sweep(sweep_start);
  endtask

  // wait for the decision that stops a sweep, polling RX_STATUS closely around each decision cycle (E = 2n + 60),
  // then hold the decision, the results and the hand-off to the rule
  task automatic beat_decision(input string where, input longint sweep_start, input int bin_total, input logic [31:0] first,
                               output int handoff_bin, output int stop_bin, output longint decision_cycle);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [31:0] info;
    logic [31:0] frequency;
    longint frequency_cycle;
    longint busy_cycle;
    longint done_cycle;
    longint limit;
    longint epoch;
    longint move;
    int periods;
    int slot;
    int shown_bin;

    periods = periods_per_bin(correlators, correlators);
    slot = 2 * (correlators - (periods - 1) * correlators) + 60;
    limit = sweep_start + longint'(bin_total * periods + 1) * CYCLES_PER_PERIOD;
    status = 32'h0;
    busy_cycle = -1;
    read_context = {where, ", waiting for ACQ_DONE"};
    while (!status[2] && smp_cycle < limit) begin
      epoch = smp_cycle % CYCLES_PER_PERIOD;
      if (epoch < slot - 80 || epoch > slot + 300) begin
        wait_smp((slot - 80 - epoch + CYCLES_PER_PERIOD) % CYCLES_PER_PERIOD);
        continue;
      end
      read_ok(REG_RX_STATUS, status);
      if (!status[2]) busy_cycle = apb.strobe_cycle;
    end
    done_cycle = apb.strobe_cycle;
    check(status[2], $sformatf("%s: ACQ_DONE not seen by cycle %0d", where, limit));

    // the offset handed off, read before the carrier loop can have moved it twice
    read_context = {where, ", hand-off"};
    read_ok(REG_TRACK_FREQ, frequency);
    frequency_cycle = apb.strobe_cycle;
    read_ok(REG_RX_STATUS, status);
    read_ok(REG_ACQ_RESULT, result);
    read_ok(REG_ACQ_PEAK, peak);
    read_ok(REG_ACQ_MEAN, mean);
    read_ok(REG_ACQ_INFO, info);
    read_context = "";
    follow_model(where);
    foreach (beat_model.bin_results[b]) begin
      $display("[%0t]   bin %0d at %s from the signal: PEAK %0d at phase %0d, MEAN %0d, 16 PEAK / MEAN = %0.1f%0s",
               $realtime, b, khz_text(signed32(beat_bin_offset(first, b) - (signal.carrier_word - BEAT_NOMINAL))),
               beat_model.bin_results[b].peak, beat_model.bin_results[b].phase, beat_model.bin_results[b].mean,
               16.0 * real'(beat_model.bin_results[b].peak) / real'(beat_model.bin_results[b].mean),
               beat_model.bin_results[b].detected ? ", detected" : ", not detected");
    end

    // the rule from the bins' own results, and ACQ_DONE from the end of the stopping bin's decision cycle
    check_sweep_rule(where, beat_model.bin_results, bin_total, periods, result, peak, mean, info, stop_bin, shown_bin);
    decision_cycle = sweep_start + longint'((stop_bin + 1) * periods) * CYCLES_PER_PERIOD + slot;
    check(busy_cycle <= decision_cycle && done_cycle > decision_cycle,
          $sformatf("%s: ACQ_DONE clear in cycle %0d and set in cycle %0d, the decision on bin %0d is in cycle %0d", where,
                    busy_cycle, done_cycle, stop_bin, decision_cycle));
    check(result[9:0] == 10'(signal.delay_chips), $sformatf("%s: PHASE %0d, the signal is at %0d", where, result[9:0],
                                                             signal.delay_chips));

    // the hand-off bin is the one whose offset TRACK_FREQ shows, within one carrier loop update
    handoff_bin = -1;
    if (!result[31]) return;
    check(status[1:0] == 2'd2, $sformatf("%s: STATE %0d after the hand-off, expected pull-in", where, status[1:0]));
    check(frequency_cycle <= decision_cycle + 540,
          $sformatf("%s: TRACK_FREQ read in cycle %0d, too late after the hand-off in cycle %0d", where, frequency_cycle,
                    decision_cycle + 1));
    for (int b = 0; b < bin_total; b++) begin
      move = signed32(frequency - beat_bin_offset(first, b));
      if (move <= ONE_UPDATE && move >= -ONE_UPDATE) handoff_bin = b;
    end
    check(handoff_bin == shown_bin,
          $sformatf("%s: TRACK_FREQ %08h after the hand-off is bin %0d's offset, the rule gives bin %0d", where, frequency,
                    handoff_bin, shown_bin));
    check(beat_model.first_sums == decision_cycle + 8 || beat_model.first_sums == decision_cycle + 9,
          $sformatf("%s: the model's tracking sums from cycle %0d, the decision is in cycle %0d", where,
                    beat_model.first_sums, decision_cycle));
  endtask


  // pull-in and lock after a hand-off, with the offset at lock near the signal's
  task automatic beat_lock(input string where, output longint lock_cycle, output longint lock_error);
    logic [31:0] frequency;
    wait_lock(where, 6, lock_cycle);
    read_context = {where, ", lock"};
    read_ok(REG_TRACK_FREQ, frequency);
    read_context = "";
    lock_error = signed32(frequency - (signal.carrier_word - BEAT_NOMINAL));
    check(lock_error <= LOCK_TOLERANCE && lock_error >= -LOCK_TOLERANCE,
          $sformatf("%s: TRACK_FREQ %08h at lock, %s from the signal", where, frequency, khz_text(lock_error)));
  endtask

  // one beat from ACQ_START to lock: the hand-off bin must lie within half a bin step of the signal
  task automatic beat_case(input string label, input int amplitude, input int noise_level, input longint residual,
                           input int bin_total, input int nearest, input bit lock);
    string where;
    logic [31:0] first;
    logic [31:0] offset;
    longint sweep_start;
    longint decision_cycle;
    longint lock_cycle;
    longint lock_error;
    longint distance;
    int handoff_bin;
    int stop_bin;
    int errors_before;

    errors_before = errors;
    where = $sformatf("%0s, %0s, %0s, bin %0d of %0d", label, noise_level > 0 ? "noisy" : "noiseless",
                      khz_text(residual), nearest, bin_total);
    offset = beat_centre + 32'(residual);
    first = beat_centre - 32'(nearest) * BIN_STEP_60K;
    set_beat(amplitude, noise_level, offset);
    beat_sweep(bin_total, first, sweep_start);
    beat_decision(where, sweep_start, bin_total, first, handoff_bin, stop_bin, decision_cycle);
    distance = (handoff_bin < 0) ? 2 * HALF_STEP : signed32(beat_bin_offset(first, handoff_bin) - offset);
    check(handoff_bin >= 0 && distance <= HALF_STEP && distance >= -HALF_STEP,
          $sformatf("%s: hand-off bin %0d at %s from the signal", where, handoff_bin, khz_text(distance)));
    check(stop_bin == ((handoff_bin + 1 < bin_total) ? handoff_bin + 1 : handoff_bin),
          $sformatf("%s: the sweep stopped at bin %0d, the hand-off bin is %0d", where, stop_bin, handoff_bin));
    lock_cycle = -1;
    lock_error = 0;
    if (lock && handoff_bin >= 0) beat_lock(where, lock_cycle, lock_error);
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: signal at %s, hand-off bin %0d at %s from it, stopped at bin %0d, PERIODS %0d, %0s: %s",
             $realtime, where, khz_text(signed32(offset)), handoff_bin, khz_text(distance), stop_bin, stop_bin + 1,
             lock_cycle < 0 ? "no lock" : $sformatf("lock %0d cycles after the hand-off, %s off",
                                                     lock_cycle - decision_cycle - 1, khz_text(lock_error)),
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // a first bin detected and the sweep still going on: read the results before an interruption
  task automatic beat_extra_bin(input string where, input longint sweep_start, output logic [31:0] result,
                                output logic [31:0] peak, output logic [31:0] mean);
    logic [31:0] status;
    while (smp_cycle < sweep_start + CYCLES_PER_PERIOD + 1000) @(posedge clk_smp);
    read_context = {where, ", before"};
    read_ok(REG_RX_STATUS, status);
    read_ok(REG_ACQ_RESULT, result);
    read_ok(REG_ACQ_PEAK, peak);
    read_ok(REG_ACQ_MEAN, mean);
    read_context = "";
    follow_model(where);
    check(beat_model.bin_results.size() == 1 && beat_model.bin_results[0].detected && status[3:0] == 4'b0001,
          $sformatf("%s: %0d bins searched, RX_STATUS %08h, expected bin 0 detected and the sweep going on", where,
                    beat_model.bin_results.size(), status));
  endtask

  // after STOP or ENABLE = 0: idle with ACQ_DONE and DETECTED clear, the results kept, PERIODS 1 and no hand-off
  task automatic beat_ended(input string where, input longint sweep_start, input logic [31:0] result,
                            input logic [31:0] peak, input logic [31:0] mean);
    logic [31:0] code;
    int errors_before;
    errors_before = errors;
    read_context = {where, ", ended"};
    expect_register(REG_RX_STATUS, 32'h0, 32'h0000_000F);
    expect_register(REG_ACQ_RESULT, result, 32'hFFFF_FFFF);
    expect_register(REG_ACQ_PEAK, peak, 32'hFFFF_FFFF);
    expect_register(REG_ACQ_MEAN, mean, 32'hFFFF_FFFF);
    expect_register(REG_ACQ_INFO, 32'h0001_0000 | 32'(correlators), 32'hFFFF_FFFF);
    read_ok(REG_TRACK_CODE, code);

    // past the decision and hand-off that the second bin would have made
    while (smp_cycle < sweep_start + 2 * CYCLES_PER_PERIOD + 600) @(posedge clk_smp);
    read_context = {where, ", past the second decision"};
    expect_register(REG_RX_STATUS, 32'h0, 32'h0000_000F);
    expect_register(REG_ACQ_RESULT, result, 32'hFFFF_FFFF);
    expect_register(REG_ACQ_INFO, 32'h0001_0000 | 32'(correlators), 32'hFFFF_FFFF);
    expect_register(REG_TRACK_FREQ, 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_TRACK_CODE, code, 32'hFFFF_FFFF);
    read_context = "";
    follow_model(where);
    $display("[%0t] CASE %s: idle with ACQ_DONE = DETECTED = 0, bin %0d kept, PERIODS 1, no hand-off: %s", $realtime,
             where, result[25:16], errors == errors_before ? "pass" : "FAIL");
  endtask

  // STOP, ENABLE = 0, ACQ_START and a clk_smp stop in the extra bin of a two-bin sweep: the signal lies on bin 1,
  // and bin 0, 60 kHz off, is detected first
  task automatic beat_interruptions();
    string where;
    logic [31:0] first;
    logic [31:0] result;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [31:0] status;
    longint sweep_start;
    longint decision_cycle;
    int handoff_bin;
    int stop_bin;
    int errors_before;

    first = beat_centre - BIN_STEP_60K;
    set_beat(100, 0, beat_centre);

    where = "STOP in the extra bin";
    beat_sweep(2, first, sweep_start);
    beat_extra_bin(where, sweep_start, result, peak, mean);
    write_ok(REG_RX_CMD, CMD_STOP);
    beat_ended(where, sweep_start, result, peak, mean);

    // the next ACQ_START arms a sweep with no bin detected
    where = "ENABLE = 0 in the extra bin";
    beat_sweep(2, first, sweep_start);
    beat_extra_bin(where, sweep_start, result, peak, mean);
    write_ok(REG_RX_CTRL, 32'(BEAT_PARTNER) << 4);
    beat_ended(where, sweep_start, result, peak, mean);

    // ACQ_START: the new sweep runs whole
    where = "ACQ_START in the extra bin";
    errors_before = errors;
    beat_sweep(2, first, sweep_start);
    beat_extra_bin(where, sweep_start, result, peak, mean);
    start_sweep(sweep_start);
    read_context = {where, ", restarted"};
    read_ok(REG_RX_STATUS, status);
    read_ok(REG_ACQ_RESULT, result);
    read_context = "";
    check(status[3:0] == 4'b0001 && !result[31],
          $sformatf("%s: RX_STATUS %08h, ACQ_RESULT %08h right after the restart", where, status, result));
    beat_decision(where, sweep_start, 2, first, handoff_bin, stop_bin, decision_cycle);
    check(handoff_bin == 1 && stop_bin == 1, $sformatf("%s: the new sweep handed off bin %0d and stopped at bin %0d, expected 1",
                                                       where, handoff_bin, stop_bin));
    $display("[%0t] CASE %s: the new sweep handed off bin %0d and stopped at bin %0d: %s", $realtime, where, handoff_bin,
             stop_bin, errors == errors_before ? "pass" : "FAIL");

    // a clk_smp stop holds the sweep, which then decides and hands off in the cycles it would have without the stop
    where = "clk_smp stop in the extra bin";
    errors_before = errors;
    beat_sweep(2, first, sweep_start);
    beat_extra_bin(where, sweep_start, result, peak, mean);
    set_stop(AREA_SMP, 1);
    #(1500.0);
    read_ok(REG_STATUS, status);
    check(status[0], $sformatf("%s: STATUS %08h with clk_smp stopped for 1.5 us, the clk_smp bridge still open", where, status));
    #(1500.0);
    set_stop(AREA_SMP, 0);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
    beat_decision(where, sweep_start, 2, first, handoff_bin, stop_bin, decision_cycle);
    check(handoff_bin == 1 && stop_bin == 1, $sformatf("%s: handed off bin %0d and stopped at bin %0d, expected 1",
                                                       where, handoff_bin, stop_bin));
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: handed off bin %0d and stopped at bin %0d: %s", $realtime, where, handoff_bin, stop_bin,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // a one-bin sweep stops at its only decision, detected, and hands off as under the first-detected rule
  task automatic beat_one_bin();
    string where;
    longint sweep_start;
    longint decision_cycle;
    int handoff_bin;
    int stop_bin;
    int errors_before;
    where = "one-bin sweep";
    errors_before = errors;
    set_beat(100, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    beat_decision(where, sweep_start, 1, beat_centre, handoff_bin, stop_bin, decision_cycle);
    check(handoff_bin == 0 && stop_bin == 0 && decision_cycle == sweep_start + CYCLES_PER_PERIOD + 2 * correlators + 60,
          $sformatf("%s: hand-off bin %0d, stopped at bin %0d in cycle %0d", where, handoff_bin, stop_bin, decision_cycle));
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: detected, handed off bin %0d at its only decision: %s", $realtime, where, handoff_bin,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // The carrier discriminator's angle when its normalizing shift is cut by drop, otherwise as specified
  function automatic int shifted_angle(input longint prompt_i, input longint prompt_q, input int drop);
    longint x;
    longint y;
    longint next_x;
    longint z;
    int shift;
    logic [18:0] wrapped;
    x = prompt_i;
    y = prompt_q;
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    shift = 0;
    for (int s = 24; s >= 0; s--) begin
      if (fits25(x <<< s) && fits25(y <<< s)) begin
        shift = s;
        break;
      end
    end
    shift = (shift >= drop) ? shift - drop : 0;
    x = (x <<< shift) >>> 2;
    y = (y <<< shift) >>> 2;
    z = 8;
    for (int i = 0; i < 16; i++) begin
      next_x = (y < 0) ? x - (y >>> i) : x + (y >>> i);
      if (y < 0) begin
        y = y + (x >>> i);
        z = z - ATAN_STEPS[i];
      end else begin
        y = y - (x >>> i);
        z = z + ATAN_STEPS[i];
      end
      x = next_x;
    end
    wrapped = 19'(z);
    return int'($signed(wrapped[18:4]));
  endfunction

  // the pair that the source drives in a cycle for a noiseless signal
  function automatic logic [16:0] noiseless_pair(input signal_t candidate, input longint cycle);
    int first;
    int second;
    first = source.sample(candidate, codes, cycle, 0);
    second = source.sample(candidate, codes, cycle, 1);
    if (first > 127) first = 127;
    if (first < -127) first = -127;
    if (second > 127) second = 127;
    if (second < -127) second = -127;
    return {1'b1, 8'(second), 8'(first)};
  endfunction

  // Pull-in dumps whose angle depends on the discriminator's last input bit. For each, the bench draws beat
  // phases, runs a copy of the model ahead over the pairs that the phase would give, and keeps the first phase
  // whose first whole dump has an angle that one bit less of normalizing shift would change. The design must
  // then give the model's angle, which every later TRACK_FREQ read shows. Amplitude 64 puts the larger prompt
  // sum of every pull-in dump between 2^14 and 2^15, where the specified shift is 9.
  localparam int ROUNDING_VECTORS = 3;

  // Read the offset and the prompt sums 30 cycles after a dump has left tracking, where none of them changes
  // within a cycle of the strobe. TRACK_CODE and SAMPLES change every cycle, and after a clk_smp stop an odd
  // number of half periods long a clk_apb edge can fall on a clk_smp edge, where the bench's strobe cycle for a
  // read can be one early.
  task automatic read_angle_result(input string where);
    logic [31:0] frequency;
    logic [31:0] prompt_i;
    logic [31:0] prompt_q;
    read_context = where;
    read_ok(REG_TRACK_FREQ, frequency);
    read_ok(REG_PROMPT_I, prompt_i);
    read_ok(REG_PROMPT_Q, prompt_q);
    read_context = "";
    $display("[%0t] %s: TRACK_FREQ %08h PROMPT %0d %0d", $realtime, where, frequency, signed32(prompt_i),
             signed32(prompt_q));
  endtask
  localparam int ROUNDING_DRAWS = 4000;

  task automatic beat_rounding();
    string where;
    longint sweep_start;
    longint decision_cycle;
    longint now;
    longint pushed_at [$];
    longint leaves;
    longint sums_i;
    longint sums_q;
    int handoff_bin;
    int stop_bin;
    int errors_before;
    int draws;
    int found;
    int dumps_before;
    bit chosen;
    receiver_model base;
    receiver_model trial;
    signal_t candidate;

    where = "rounding vectors";
    errors_before = errors;
    write_ok(REG_LOCK_CTRL, 32'h2000_00FF);
    set_beat(64, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    beat_decision(where, sweep_start, 1, beat_centre, handoff_bin, stop_bin, decision_cycle);
    check(handoff_bin == 0, $sformatf("%s: hand-off bin %0d", where, handoff_bin));
    wait_smp(1200);
    found = 0;
    for (int vector = 0; vector < ROUNDING_VECTORS; vector++) begin

      // a copy of the model at this cycle, without the history that a copy need not carry
      follow_model(where);
      now = smp_cycle;
      base = new beat_model;
      base.pairs = beat_model.pairs[beat_model.pairs.size() - 16:$];
      base.pairs_first = beat_model.pairs_first + beat_model.pairs.size() - 16;
      base.time_seen.delete();
      base.reads.delete();
      base.read_index = 0;
      base.records.delete();
      base.errors_text.delete();

      // draw phases until a whole dump's angle turns on the last bit
      chosen = 0;
      for (draws = 0; draws < ROUNDING_DRAWS && !chosen; draws++) begin
        candidate = signal;
        candidate.phase_offset = $urandom();
        trial = new base;
        pushed_at.delete();
        for (longint cycle = now + 1; cycle <= now + 1200; cycle++) begin
          trial.pairs.push_back(noiseless_pair(candidate, cycle));
          dumps_before = trial.dumps.size();
          trial.step();
          if (trial.dumps.size() <= dumps_before) continue;
          pushed_at.push_back(trial.cycle - 1);

          // the first dump whose sums start after the new pairs reach the baseband
          if (pushed_at.size() >= 2 && pushed_at[pushed_at.size() - 2] >= now + 8 + FRONT_END_LATENCY) begin
            sums_i = trial.dumps[$].sums[2];
            sums_q = trial.dumps[$].sums[3];
            leaves = trial.dumps[$].leaves;
            chosen = (shifted_angle(sums_i, sums_q, 0) != shifted_angle(sums_i, sums_q, 1));
            break;
          end
        end
      end
      check(chosen, $sformatf("%s: no phase in %0d draws gives a dump whose angle turns on the last bit", where, draws));
      if (!chosen) break;
      found++;

      // drive that phase from the next pair on, and read the dump back after it has left tracking
      signal.phase_offset = candidate.phase_offset;
      signal_changes.push_back(smp_cycle);
      $display("[%0t] %s: phase %08h after %0d draws, dump (%0d, %0d) leaving in cycle %0d, angle %0d, %0d with one bit less",
               $realtime, where, candidate.phase_offset, draws, sums_i, sums_q, leaves, shifted_angle(sums_i, sums_q, 0),
               shifted_angle(sums_i, sums_q, 1));
      check(shifted_angle(sums_i, sums_q, 0) == cordic_angle(sums_i, sums_q),
            $sformatf("%s: the bench's angle of (%0d, %0d) differs from the model's", where, sums_i, sums_q));
      while (smp_cycle < leaves + 30) @(posedge clk_smp);
      follow_model(where);
      check(beat_model.prompt_i_reg == 32'(sums_i) && beat_model.prompt_q_reg == 32'(sums_q),
            $sformatf("%s: the model's dump (%0d, %0d) is not the one foreseen, (%0d, %0d)", where,
                      signed32(beat_model.prompt_i_reg), signed32(beat_model.prompt_q_reg), sums_i, sums_q));
      read_angle_result($sformatf("%s, vector %0d", where, vector));
    end

    // every angle shows in the offset that the later reads take
    while (smp_cycle < leaves + 4 * CYCLES_PER_BLOCK + 30) @(posedge clk_smp);
    read_angle_result($sformatf("%s, after", where));
    write_ok(REG_RX_CMD, CMD_STOP);
    write_ok(REG_LOCK_CTRL, 32'h2000_0010);
    follow_model(where);
    $display("[%0t] CASE %s: %0d dumps whose angle turns on the discriminator's last input bit: %s", $realtime, where,
             found, errors == errors_before ? "pass" : "FAIL");
  endtask

  typedef struct {
    string label;
    int amplitude;
    int noise_level;
    longint residual;
    int bin_total;
    int nearest;
    bit lock;
  } beat_case_t;

  task automatic run_strong_beat();
    longint residual_15;
    longint residual_29;
    beat_case_t cases [];
    bring_up();
    exact_timing = 1;
    source_mode = 0;
    valid_mode = 0;
    load_codes(BEAT_PARTNER, BEAT_PARTNER);
    beat_model = new(correlators, codes);
    beat_model.pairs_first = port_log_first;
    beat_read_errors = 0;
    write_ok(REG_CARR_NOM, BEAT_NOMINAL);
    write_ok(REG_DLL_GAIN, 32'd2);
    write_ok(REG_CARR_GAINS, 32'h0007_ACAA);
    write_ok(REG_LOCK_CTRL, 32'h2000_0010);
    beat_centre = carrier_word(5.1e6);
    residual_15 = signed32(carrier_word(15.0e3));
    residual_29 = signed32(carrier_word(29.0e3));

    // strong beats at R = 200, which detects bins up to about 90 kHz from the signal; the one-bin sweep comes first,
    // so that no earlier case can have moved the carrier phase that it sees
    beat_threshold = 200;
    beat_one_bin();
    cases = '{'{"middle", 100, 0, 0, 11, 5, 1}, '{"first", 100, 0, residual_15, 3, 0, 1},
              '{"last", 100, 0, -residual_15, 3, 2, 1}, '{"first", 100, 0, residual_29, 3, 0, 1},
              '{"last", 100, 0, -residual_29, 3, 2, 1}, '{"first", 100, 0, HALF_STEP, 3, 0, 1},
              '{"first", 48, 32, residual_29, 3, 0, 1}, '{"last", 48, 32, -HALF_STEP, 3, 2, 1},
              '{"near threshold", 8, 32, signed32(carrier_word(10.0e3)), 3, 1, 0}};

    // The cases run from one loop, so that beat_case is compiled once. The interruptions come before the last case,
    // which is near the threshold, amplitude 8 in noise of 32.
    foreach (cases[i]) begin
      if (cases[i].label == "near threshold") begin
        beat_interruptions();
        beat_threshold = 190;
      end
      beat_case(cases[i].label, cases[i].amplitude, cases[i].noise_level, cases[i].residual, cases[i].bin_total,
                cases[i].nearest, cases[i].lock);
    end

    // dumps on which the discriminator's last input bit decides the angle, noiseless, after every random case
    beat_rounding();
    follow_model("strong beats");
    $display("[%0t] strong beats: model agrees on %0d of %0d register reads, cycles 0 to %0d", $realtime,
             beat_model.reads_checked - beat_model.read_errors, beat_model.reads_checked, smp_cycle);
    check(delivered.size() == 0 && beat_model.records.size() == 0,
          $sformatf("%0d records delivered, %0d captured by the model", delivered.size(), beat_model.records.size()));

    // re-acquisition: K and C around a held lock, commands in the cycle of an arming, PULL_LIMIT loaded at a period start
    resweep_strong_beats();
    follow_model("strong beats");
    $display("[%0t] strong beats: model agrees on %0d of %0d register reads, cycles 0 to %0d", $realtime,
             beat_model.reads_checked - beat_model.read_errors, beat_model.reads_checked, smp_cycle);
  endtask

  // Snapshot and code memory

  task automatic check_snapshot(input longint first_low, input longint first_high, input int words, input string where);
    logic [31:0] data;
    logic [15:0] first;
    logic [15:0] expected;
    bit error;
    int cycles;
    int bad;
    bad = 0;
    for (int m = 0; m < 512; m++) begin
      if (words < 512 && m >= words / 2 && m < 512 - words / 2) continue;
      access(0, SNAP_WINDOW + 12'(4 * m), 32'h0, data, error, cycles);
      check(!error, $sformatf("%s: snapshot read of word %0d refused", where, m));
      if (m == 0) begin
        first = data[15:0];
        check(longint'(first) >= (first_low & 16'hFFFF) && longint'(first) <= (first_high & 16'hFFFF) + 4,
              $sformatf("%s: snapshot starts at pair %0d, outside %0d to %0d", where, first, first_low & 16'hFFFF, first_high & 16'hFFFF));
      end
      expected = first + 16'(2 * m);
      if (data[15:0] != expected || data[31:16] != expected + 16'd1) bad++;
      if (bad == 1 && (data[15:0] != expected || data[31:16] != expected + 16'd1)) begin
        fail($sformatf("%s: snapshot word %0d is %08h, expected %04h%04h", where, m, data, expected + 16'd1, expected));
      end
    end
    check(bad == 0, $sformatf("%s: %0d snapshot words wrong", where, bad));
  endtask

  task automatic snapshot_capture(input string where, input int words);
    logic [31:0] status;
    longint low;
    longint high;
    write_ok(REG_RX_CMD, CMD_SNAP_START);
    low = apb.setup_smp_cycle;
    high = apb.end_smp_cycle;
    expect_refused(0, SNAP_WINDOW + 12'h20, 32'h0);
    status = 32'h10;
    while (status[4] || !status[5]) begin
      wait_apb(20);
      read_ok(REG_STATUS, status);
    end
    check_snapshot(pattern_at(low), pattern_at(high), words, where);
  endtask

  // pattern count seen at a port cycle, with smp_valid held high
  longint pattern_base;
  function automatic longint pattern_at(input longint cycle);
    return pattern_base + cycle;
  endfunction

  task automatic run_snapshot();
    logic [31:0] data;
    logic [31:0] status;
    int captures;

    bring_up();
    valid_mode = 0;
    source_mode = 1;
    @(posedge clk_smp);
    #1;
    pattern_base = pattern_count - smp_cycle - 1;

    // write and read the whole code memory
    $display("[%0t] snapshot: code memory", $realtime);
    load_codes(0, 7);
    for (int w = 0; w < 256; w++) begin
      expect_register(CODE_WINDOW + 12'(4 * w), codes.words[w], 32'hFFFF_FFFF);
    end

    // one word of every partner with each partner in use
    for (int partner = 0; partner < 8; partner++) begin
      write_ok(REG_RX_CTRL, 32'h1 | (32'(partner) << 4));
      for (int other = 0; other < 8; other++) begin
        if (other == partner) begin
          expect_refused(1, CODE_WINDOW + 12'(128 * other + 4 * partner), 32'hFFFF_0000);
        end else begin
          write_ok(CODE_WINDOW + 12'(128 * other + 4 * partner), codes.words[32 * other + partner] ^ 32'(partner + 1));
          codes.words[32 * other + partner] ^= 32'(partner + 1);
        end
      end
    end
    write_ok(REG_RX_CTRL, 32'h0);
    for (int w = 0; w < 256; w++) begin
      expect_register(CODE_WINDOW + 12'(4 * w), codes.words[w], 32'hFFFF_FFFF);
    end

    // capture and read back against the driven pattern
    $display("[%0t] snapshot: captures", $realtime);
    snapshot_capture("first capture", 512);
    captures = 1;

    // SNAP_START during a capture is ignored
    write_ok(REG_RX_CMD, CMD_SNAP_START);
    fork
      begin
        wait_apb(4);
        write_ok(REG_RX_CMD, CMD_SNAP_START);
      end
    join
    status = 32'h10;
    while (status[4] || !status[5]) begin
      wait_apb(20);
      read_ok(REG_STATUS, status);
    end
    check_snapshot(pattern_at(apb.setup_smp_cycle) - 1200, pattern_at(apb.setup_smp_cycle), 16, "capture with a second start");
    captures = 2;

    // rst_smp_n during a capture after an even and after an odd number of captures
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        snapshot_capture("capture before the odd case", 16);
        captures = captures + 1;
      end
      write_ok(REG_RX_CMD, CMD_SNAP_START);
      wait_smp(400);
      pulse_reset(AREA_SMP, 40.0);
      wait_domain_out(AREA_SMP);
      for (int i = 0; i < 20; i++) begin
        read_ok(REG_STATUS, status);
        check(!status[5], $sformatf("SNAP_COMPLETE set after rst_smp_n cut capture %0d (STATUS %08h)", captures + 1, status));
        expect_refused(0, SNAP_WINDOW + 12'(4 * i), 32'h0);
        wait_apb(10);
      end
      wait_bridges_open(BRIDGE_REOPEN_CYCLES);
      @(posedge clk_smp);
      #1;
      pattern_base = pattern_count - smp_cycle - 1;
      snapshot_capture("capture after rst_smp_n", 16);
      captures = 1;
      $display("[%0t] snapshot: rst_smp_n in a capture after %s captures refused reads", $realtime, parity ? "odd" : "even");
    end

    // rst_apb_n during a capture never reports it complete early
    write_ok(REG_RX_CMD, CMD_SNAP_START);
    wait_smp(300);
    pulse_reset(AREA_APB, 40.0);
    wait_domain_out(AREA_APB);
    read_ok(REG_STATUS, status);
    check(!(status[5] && !status[4]), $sformatf("snapshot shown complete %08h during a capture after rst_apb_n", status));
    status = 32'h10;
    while (status[4] || !status[5]) begin
      wait_apb(20);
      read_ok(REG_STATUS, status);
    end
    read_ok(SNAP_WINDOW, data);
    $display("[%0t] snapshot: rst_apb_n during a capture done", $realtime);
  endtask

  // Sustained workload

  task automatic run_workload();
    receiver_model model;
    logic [31:0] result;
    logic [31:0] expected_doppler;
    logic [31:0] step;
    longint sweep_start;
    longint done_cycle;
    longint lock_cycle;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] samples_first;
    logic [31:0] samples_last;
    longint edges_first;
    longint edges_last;
    int lock_periods;
    int length;
    int bin_total;
    int sync_records;
    int command_records;
    int inverted_records;
    bit accepted;
    record_t previous_sync;
    bit have_sync;
    record_t last_short;
    bit have_short;
    bit expect_inverted;
    real next_capture_ns;
    longint time_before;

    logic [31:0] gains;
    logic [31:0] lock_ctrl;
    longint held_aim;
    int held_limit;
    logic [31:0] code_held;
    logic [31:0] nominal;
    if (!$value$plusargs("lock_periods=%d", lock_periods)) lock_periods = 8;
    bring_up();
    exact_timing = 1;
    source_mode = 0;
    valid_mode = 0;
    noise = 32;
    ready_mode = 2;
    ready_percent = 50;
    sequence_known = 0;
    sequence_default = 0;
    lock_expect_now = -1;

    // partner 5 at a known delay, 20 kHz above the expected Doppler of +19.9 MHz
    nominal = 32'h4000_0000;
    expected_doppler = carrier_word(19.9e6);
    step = 32'h0014_0000;
    signal.enabled = 1;
    signal.amplitude = 8;
    signal.partner = 5;
    signal.delay_chips = 337 + correlators / 2;
    signal.carrier_word = nominal + expected_doppler + carrier_word(20.0e3);
    signal.phase_offset = $urandom();
    signal.data_pattern = 32'b0110;
    signal.pattern_length = 4;
    load_codes(5, 5);

    // tracking settings at the typical gains
    write_ok(REG_CARR_NOM, nominal);
    write_ok(REG_DLL_GAIN, 32'd2);
    if (!$value$plusargs("carrier_gains=%h", gains)) gains = 32'h0007_AA8A;
    if (!$value$plusargs("lock_ctrl=%h", lock_ctrl)) lock_ctrl = 32'h2000_0030;
    $display("[%0t] workload: carrier gains %08h, lock control %08h", $realtime, gains, lock_ctrl);
    write_ok(REG_CARR_GAINS, gains);
    write_ok(REG_LOCK_CTRL, lock_ctrl);
    write_ok(REG_SYNC_WORD, 32'b01);
    write_ok(REG_SYNC_LEN, 32'd2);

    // five bins 50 kHz apart around the expected Doppler, over a window of 2N phases
    length = 2 * correlators;
    bin_total = 5;
    configure_sweep(5, 337, length, bin_total, expected_doppler - 32'd2 * step, step, 200, 1);
    read_ok(REG_SAMPLES, samples_first);
    edges_first = apb.setup_smp_cycle;
    start_sweep(sweep_start);
    finish_sweep("workload sweep", sweep_start, 2 * bin_total, result, done_cycle, model);

    // the sweep goes on past the centre bin, 20 kHz below the signal, and hands off whichever of it and the next
    // bin, 30 kHz above, has the larger PEAK
    check(result[31] && result[25:16] inside {10'd2, 10'd3} && result[9:0] == 10'(signal.delay_chips),
          $sformatf("workload sweep: ACQ_RESULT %08h, expected bin 2 or 3 at phase %0d", result, signal.delay_chips));
    $display("FIGURE acq_phases_per_correlator_period %0.4f",
             real'(length * model.bin_results.size()) / real'(correlators * model.periods_counted));

    // pull-in and lock, every tracking register read on the way compared with the model
    for (int i = 0; i < 4; i++) begin
      wait_smp(3000);
      read_tracking($sformatf("workload pull-in, read %0d", i));
    end
    wait_lock("workload", 12, lock_cycle);
    $display("[%0t] workload: lock %0d cycles after ACQ_DONE", $realtime, lock_cycle - done_cycle);
    resweep_hold_aim(model, lock_ctrl, held_aim, held_limit);

    // TRACK_FREQ once a lock dump has updated it, the last pull-in update carrying 16 e_p
    wait_smp(CYCLES_PER_PERIOD + 100);
    read_ok(REG_TRACK_FREQ, data);
    $display("[%0t] workload: TRACK_FREQ %08h for a signal offset of %08h", $realtime, data, signal.carrier_word - nominal);
    check(signed32(data) - signed32(signal.carrier_word - nominal) < 32'sd20000 &&
          signed32(data) - signed32(signal.carrier_word - nominal) > -32'sd20000,
          $sformatf("TRACK_FREQ %08h, the signal's offset is %08h", data, signal.carrier_word - nominal));

    // records in lock under back-pressure
    code_offset = smp_cycle - 2 * ref_count + 3;
    track_check = 1;
    lock_expect_now = 1;
    next_capture_ns = $realtime;
    for (int period = 0; period < lock_periods; period++) begin
      while (smp_cycle < lock_cycle + longint'(period + 1) * CYCLES_PER_PERIOD) begin
        if ($realtime >= next_capture_ns) begin
          capture_command(accepted);
          next_capture_ns = $realtime + $urandom_range(8000, 30000) * 1.0;
        end
        wait_apb(50);
      end
      read_ok(REG_RX_STATUS, status);
      check(status[1:0] == 2'd3, $sformatf("STATE %0d in lock period %0d", status[1:0], period));
      read_tracking($sformatf("workload lock period %0d", period));

      // a clk_apb reset in lock leaves tracking and the time count alone
      if (period == lock_periods / 2) begin
        read_ok(REG_TIME_LO, data);
        time_before = longint'(data) - apb.end_ref_count;
        pulse_reset(AREA_APB, 40.0);
        wait_domain_out(AREA_APB);
        wait_bridges_open(BRIDGE_REOPEN_CYCLES);
        read_ok(REG_RX_STATUS, status);
        check(status[1:0] == 2'd3, $sformatf("STATE %0d after rst_apb_n in lock", status[1:0]));
        read_ok(REG_TIME_LO, data);
        check(longint'(data) - apb.end_ref_count <= time_before + 2 && longint'(data) - apb.end_ref_count >= time_before - 3,
              "time count disturbed by rst_apb_n");
        $display("[%0t] workload: rst_apb_n in lock left tracking and time alone", $realtime);
      end
    end
    read_ok(REG_SAMPLES, samples_last);
    edges_last = apb.setup_smp_cycle;
    $display("FIGURE samples_per_cycle %0.4f", 2.0 * real'(samples_last - samples_first) / real'(edges_last - edges_first));
    check(2.0 * real'(samples_last - samples_first) / real'(edges_last - edges_first) > 1.99,
          "fewer than two samples per cycle taken");
    wait_drained(40000.0);
    check(link.missing() == 0, $sformatf("%0d command records never delivered", link.missing()));

    // sync-word records: alternate polarity, two code periods apart, on an epoch
    sync_records = 0;
    command_records = 0;
    inverted_records = 0;
    have_sync = 0;
    foreach (delivered[i]) begin
      if (delivered[i].source) begin
        command_records++;
        continue;
      end
      sync_records++;
      inverted_records += delivered[i].inverted;
      check(delivered[i].lock, $sformatf("sync record seq %0d without LOCK", delivered[i].sequence_number));
      check(!delivered[i].slip, $sformatf("sync record seq %0d with SLIP", delivered[i].sequence_number));
      check(delivered[i].code_phase >= SYNC_PHASE_LOW && delivered[i].code_phase <= SYNC_PHASE_HIGH,
            $sformatf("sync record seq %0d at code phase %08h, outside %08h to %08h, four cycles into the period",
                      delivered[i].sequence_number, delivered[i].code_phase, SYNC_PHASE_LOW, SYNC_PHASE_HIGH));
      if (have_sync) begin
        check(delivered[i].inverted != previous_sync.inverted,
              $sformatf("sync records seq %0d and %0d with the same polarity", previous_sync.sequence_number, delivered[i].sequence_number));
        check(longint'(delivered[i].time_count) - longint'(previous_sync.time_count) >= 8190 &&
              longint'(delivered[i].time_count) - longint'(previous_sync.time_count) <= 8194,
              $sformatf("sync records %0d time counts apart", longint'(delivered[i].time_count) - longint'(previous_sync.time_count)));
      end
      previous_sync = delivered[i];
      have_sync = 1;
    end
    check(sync_records >= lock_periods / 2 - 2, $sformatf("only %0d sync records in %0d locked periods", sync_records, lock_periods));
    check(inverted_records > 0 && inverted_records < sync_records, "sync records of one polarity only");
    read_ok(REG_SLIPS, data);
    check(data[15:0] == 16'h0, $sformatf("SLIPS %0d on a clean signal", data[15:0]));
    $display("[%0t] workload: %0d sync records (%0d inverted), %0d command records", $realtime,
             sync_records, inverted_records, command_records);

    // a sync word of 16 symbols, matched once 16 new symbols have been decided
    write_ok(REG_SYNC_WORD, 32'hFFFF_6666);
    write_ok(REG_SYNC_LEN, 32'd16);
    time_before = apb.end_ref_count;
    sync_records = delivered.size();
    lock_cycle = smp_cycle;
    have_sync = 0;
    while (!have_sync && smp_cycle < lock_cycle + 18 * CYCLES_PER_PERIOD) begin
      wait_apb(200);
      for (int i = sync_records; i < delivered.size(); i++) begin
        if (!delivered[i].source) begin
          previous_sync = delivered[i];
          have_sync = 1;
        end
      end
    end
    check(have_sync, "no record on a 16-symbol sync word within 18 code periods");

    // the word needs 16 new symbols after the last two-symbol match, 16 code periods or 65,536 counts
    have_short = 0;
    if (have_sync) begin
      foreach (delivered[i]) begin
        if (!delivered[i].source && longint'(delivered[i].time_count) < time_before) begin
          last_short = delivered[i];
          have_short = 1;
        end
      end
      check(have_short && longint'(previous_sync.time_count) - longint'(last_short.time_count) >= 16 * 4096 - 2 &&
            longint'(previous_sync.time_count) - longint'(last_short.time_count) <= 16 * 4096 + 2,
            $sformatf("16-symbol sync record at count %0d, the last two-symbol one at %0d", previous_sync.time_count,
                      last_short.time_count));
    end

    // The pattern 0110 and its inverse are the same sequence two symbols apart, so the decided symbols repeat every
    // four at either carrier polarity. A two-symbol match with INVERTED set ends on 0110, so every window that ends a
    // multiple of four symbols later reads 0110 over and over, the word itself, and one with INVERTED clear leaves
    // the inverse.
    expect_inverted = have_short && !last_short.inverted;
    if (have_sync) begin
      check(previous_sync.lock && previous_sync.code_phase >= SYNC_PHASE_LOW && previous_sync.code_phase <= SYNC_PHASE_HIGH,
            $sformatf("record on the 16-symbol sync word: %s", record_text(previous_sync)));
      check(have_short && previous_sync.inverted == expect_inverted,
            $sformatf("16-symbol sync record with INVERTED %0d after a two-symbol one with INVERTED %0d", previous_sync.inverted,
                      last_short.inverted));
      $display("[%0t] workload: 16-symbol sync word matched %0d code periods after it was set, INVERTED %0d", $realtime,
               (smp_cycle - lock_cycle) / CYCLES_PER_PERIOD, previous_sync.inverted);
    end

    // a sync word of 32 symbols, matched 32 symbols after the 16-symbol one, 48 after the last two-symbol match
    if (have_sync) begin
      record_t sixteen_record;
      sixteen_record = previous_sync;
      write_ok(REG_SYNC_WORD, 32'h6666_6666);
      write_ok(REG_SYNC_LEN, 32'd32);
      sync_records = delivered.size();
      lock_cycle = smp_cycle;
      have_sync = 0;
      while (!have_sync && smp_cycle < lock_cycle + 34 * CYCLES_PER_PERIOD) begin
        wait_apb(200);
        for (int i = sync_records; i < delivered.size() && !have_sync; i++) begin
          if (!delivered[i].source) begin
            previous_sync = delivered[i];
            have_sync = 1;
          end
        end
      end
      check(have_sync, "no record on a 32-symbol sync word within 34 code periods");

      // the first record after the write, so none came early
      if (have_sync) begin
        check(longint'(previous_sync.time_count) - longint'(sixteen_record.time_count) >= 32 * 4096 - 2 &&
              longint'(previous_sync.time_count) - longint'(sixteen_record.time_count) <= 32 * 4096 + 2,
              $sformatf("32-symbol sync record at count %0d, the 16-symbol one at %0d", previous_sync.time_count,
                        sixteen_record.time_count));
        check(previous_sync.inverted == expect_inverted,
              $sformatf("32-symbol sync record with INVERTED %0d, expected %0d", previous_sync.inverted, expect_inverted));
        check(previous_sync.lock && previous_sync.code_phase >= SYNC_PHASE_LOW && previous_sync.code_phase <= SYNC_PHASE_HIGH,
              $sformatf("record on the 32-symbol sync word: %s", record_text(previous_sync)));
        $display("[%0t] workload: 32-symbol sync word matched %0d code periods after it was set, INVERTED %0d", $realtime,
                 (smp_cycle - lock_cycle) / CYCLES_PER_PERIOD, previous_sync.inverted);
      end
    end

    // ACQ_START in lock stops tracking and clears the last result; the code NCO then holds
    lock_expect_now = 0;
    write_ok(REG_RX_CMD, CMD_ACQ_START);
    read_ok(REG_RX_STATUS, status);
    check(status[3:0] == 4'b0001, $sformatf("RX_STATUS %08h after ACQ_START in lock, expected acquiring with ACQ_DONE and DETECTED clear", status));
    read_ok(REG_ACQ_RESULT, data);
    check(!data[31], $sformatf("ACQ_RESULT %08h after ACQ_START in lock, DETECTED still set", data));
    read_ok(REG_TRACK_CODE, code_held);
    wait_smp(500);
    expect_register(REG_TRACK_CODE, code_held, 32'hFFFF_FFFF);
    write_ok(REG_RX_CMD, CMD_STOP);
    read_ok(REG_RX_STATUS, status);
    check(status[3:0] == 4'b0000, $sformatf("RX_STATUS %08h after STOP during the new sweep", status));
    expect_register(REG_TRACK_CODE, code_held, 32'hFFFF_FFFF);
    $display("[%0t] workload: ACQ_START in lock and STOP left TRACK_CODE at %08h", $realtime, code_held);
    wait_drained(40000.0);
    verify_receiver("workload", model);

    // expect the hold in the period before C would have reached PULL_LIMIT, and no arming
    check(model.held_cycles.size() == 1 && model.held_cycles[0] > held_aim - CYCLES_PER_PERIOD &&
          model.held_cycles[0] <= held_aim && model.auto_armings.size() == 0,
          $sformatf("workload: lock held from cycle %0d, PULL_LIMIT %0d aimed at cycle %0d, %0d automatic armings",
                    model.held_cycles.size() > 0 ? model.held_cycles[0] : -1, held_limit, held_aim,
                    model.auto_armings.size()));
    $display("[%0t] CASE workload: lock held from cycle %0d, %0d cycles before the period start at which C would reach PULL_LIMIT %0d",
             $realtime, model.held_cycles.size() > 0 ? model.held_cycles[0] : -1,
             held_aim - (model.held_cycles.size() > 0 ? model.held_cycles[0] : 0), held_limit);
  endtask

  // Re-acquisition

  // the 79.9 kHz alias, half a carrier cycle per pull-in dump
  localparam logic [31:0] ALIAS_OFFSET = 32'h0020_0000;

  function automatic logic [31:0] lock_control(input int limit);
    return 32'h2000_0010 | (32'(limit & 255) << 8);
  endfunction

  function automatic logic [31:0] rx_control(input bit enable, input bit handoff);
    return 32'(enable) | (32'(BEAT_PARTNER) << 4) | (32'(handoff) << 8) | (32'(handoff) << 9);
  endfunction

  // the k-th period start after a cycle, k counted from 1
  function automatic longint start_after(input longint cycle, input int k);
    return (cycle / CYCLES_PER_PERIOD + longint'(k)) * CYCLES_PER_PERIOD;
  endfunction

  // period starts in the cycles from..to - 1
  function automatic int starts_between(input longint from, input longint to);
    return int'((to - 1) / CYCLES_PER_PERIOD - (from - 1) / CYCLES_PER_PERIOD);
  endfunction

  // Edges are counted plainly up to two cycles short of the target, and the last ones with the settling step, which
  // takes an extra time slot.
  task automatic wait_cycle(input longint cycle);
    if (smp_cycle < cycle - 2) repeat (cycle - 2 - smp_cycle) @(posedge clk_smp);
    while (smp_cycle < cycle) begin
      @(posedge clk_smp);
      #1;
    end
  endtask

  // the cycle in which the model's next lock dump leaves tracking, from its code phase and rate
  function automatic longint next_lock_dump(input receiver_model model);
    longint step;
    foreach (model.dumps[i]) if (model.dumps[i].kind == STATE_LOCK) return model.dumps[i].leaves;
    step = 2 * ((longint'(1) << 18) + longint'(model.rate));
    return model.cycle + ((longint'(1) << 32) - longint'(model.code_phase) + step - 1) / step + 4;
  endfunction

  // K counts a lock dump at edge d + 22, when its e_p has been judged
  localparam int JUDGED_AFTER = 22;

  // the angle of a dump of (0, 0)
  localparam int ZERO_DUMP_ANGLE = -14585;

  // the first period start at which K has reached a value, the model being in a clean lock with K below it
  function automatic longint held_count_start(input receiver_model model, input int count);
    longint leaves;
    leaves = next_lock_dump(model) + longint'(count - model.held_count - 1) * CYCLES_PER_PERIOD;
    return ((leaves + JUDGED_AFTER - 1 + CYCLES_PER_PERIOD) / CYCLES_PER_PERIOD) * CYCLES_PER_PERIOD;
  endfunction

  // a copy of the beat's model at the present cycle, without the history that a copy need not carry
  function automatic receiver_model model_copy();
    receiver_model copy;
    copy = new beat_model;
    copy.pairs = beat_model.pairs[beat_model.pairs.size() - 16:$];
    copy.pairs_first = beat_model.pairs_first + beat_model.pairs.size() - 16;
    copy.time_seen.delete();
    copy.reads.delete();
    copy.read_index = 0;
    copy.records.delete();
    copy.errors_text.delete();
    return copy;
  endfunction

  // Run a copy of the model ahead on the present noiseless beat, and give K in each period start up to a cycle and C in
  // the cycle before it, the two that decide an arming there.
  function automatic void foresee_counts(input longint last_cycle, output longint starts [$], output int held_at [$],
                                         output int pulled_at [$]);
    receiver_model trial;
    follow_model("foresight");
    trial = model_copy();
    for (longint cycle = smp_cycle + 1; cycle <= last_cycle; cycle++) begin
      trial.pairs.push_back(noiseless_pair(signal, cycle));
      if (trial.cycle % CYCLES_PER_PERIOD == 0) begin
        starts.push_back(trial.cycle);
        held_at.push_back(trial.held_count);
        pulled_at.push_back(trial.pull_count_before);
      end
      trial.step();
    end
  endfunction

  // C at a later period start, counting every period start up to it
  function automatic int pull_count_at(input receiver_model model, input longint start);
    return model.pull_count + starts_between(model.cycle, start);
  endfunction

  // A write acts in cycle pulse when the clk_apb edge that ends its setup falls in cycle pulse - 4. Edge times are taken
  // from each clock's last rise, so neither clock may stop between this and the write.
  function automatic real setup_edge_for(input longint pulse);
    real cycle_ns;
    real period_ns;
    real rise_ns;
    cycle_ns = last_rise_ns[int'(AREA_SMP)] + real'(pulse - 4 - smp_cycle) * 2.0 * smp_half_ns;
    period_ns = 2.0 * apb_half_ns;
    rise_ns = last_rise_ns[int'(AREA_APB)] + period_ns * $ceil((cycle_ns + 1.0 - last_rise_ns[int'(AREA_APB)]) / period_ns);
    if (rise_ns > cycle_ns + 2.0 * smp_half_ns - 1.0 || rise_ns - 59.0 <= $realtime) return -1.0;
    return rise_ns;
  endfunction

  // the first period start, from the k-th after a cycle on, that a write can hit
  task automatic reachable_start(input longint after, input int first, output int k);
    @(posedge clk_smp);
    #1;
    for (k = first; k < first + 64; k++) if (setup_edge_for(start_after(after, k)) > 0.0) return;
    k = -1;
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint pulse, output bit placed);
    real rise_ns;
    settle_smp_bridge(address);
    @(posedge clk_smp);
    #1;
    rise_ns = setup_edge_for(pulse);
    placed = (rise_ns > 0.0);
    check(placed, $sformatf("no clk_apb edge puts a write to %03h in cycle %0d", address, pulse));
    if (!placed) return;
    wait_ns(rise_ns - 59.0 - $realtime);
    write_ok(address, data);
    check(apb.strobe_cycle + 1 == pulse, $sformatf("write of %08h to %03h acted in cycle %0d, aimed at %0d", data, address,
                                                  apb.strobe_cycle + 1, pulse));
  endtask

  // drive invalid pairs, so that the baseband is zero in the cycles from..to - 1
  task automatic zero_baseband(input longint from, input longint to);
    wait_cycle(from - FRONT_END_LATENCY - 2);
    valid_mode = 1;
    wait_cycle(to - FRONT_END_LATENCY - 2);
    valid_mode = 0;
  endtask

  // TRACK_CODE holds from the cycle after an arming, so it pins the arming to its cycle
  task automatic resweep_status(input string where, output logic [31:0] status);
    logic [31:0] code;
    read_context = where;
    read_ok(REG_RX_STATUS, status);
    read_ok(REG_TRACK_CODE, code);
    read_context = "";
    follow_model(where);
    $display("[%0t] %s: RX_STATUS %08h (STATE %0d, RESWEEPS %0d) TRACK_CODE %08h, K %0d, C %0d", $realtime, where, status,
             status[1:0], status[19:16], code, beat_model.held_count, beat_model.pull_count);
  endtask

  longint resweep_next;

  task automatic resweep_decision(input string where, input longint sweep_start, input logic [31:0] bin, output longint handoff);
    int handoff_bin;
    int stop_bin;
    longint decision_cycle;
    beat_decision(where, sweep_start, 1, bin, handoff_bin, stop_bin, decision_cycle);
    check(handoff_bin == 0 && stop_bin == 0,
          $sformatf("%s: hand-off bin %0d, stopped at bin %0d of a one-bin sweep", where, handoff_bin, stop_bin));
    handoff = decision_cycle + 1;
  endtask

  // A held lock is lost over four faded lock dumps and regained. The hold cleared C, so C counts again from the first bad
  // dump, pull-in and lock periods alike, until K is 16 once more. Once the new lock counts, one faded lock dump loads K
  // with 0 and leaves the lock as it is. PULL_LIMIT is written, during the count, with the value that C has at the period
  // start at which K is back at 15, as a copy of the model foresees it, and the receiver must arm exactly there. Counting
  // every lock dump, as release 1.5 did, would have held the lock before and not armed.
  task automatic resweep_held_lock();
    string where;
    logic [31:0] status;
    longint starts [$];
    int held_at [$];
    int pulled_at [$];
    longint sweep_start;
    longint handoff;
    longint boundary;
    longint aim;
    int limit;
    int armings;
    int holds;
    int losses;
    int errors_before;

    where = "held lock lost and regained";
    errors_before = errors;
    write_ok(REG_LOCK_CTRL, lock_control(255));
    set_beat(100, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    resweep_decision(where, sweep_start, beat_centre, handoff);
    armings = beat_model.auto_armings.size();
    holds = beat_model.held_cycles.size();

    // wait for the hold
    for (int i = 0; i < 24 && beat_model.held_cycles.size() == holds; i++) begin
      wait_smp(CYCLES_PER_PERIOD);
      resweep_status(where, status);
    end
    check(beat_model.held_cycles.size() == holds + 1,
          $sformatf("%s: lock not held within 24 periods of the hand-off in cycle %0d", where, handoff));
    $display("[%0t] %s: lock held from cycle %0d, %0d periods after the hand-off", $realtime, where,
             beat_model.held_cycles[$], (beat_model.held_cycles[$] - handoff) / CYCLES_PER_PERIOD);

    // Zero four whole lock dumps. The fade overlaps its neighbours by 100 cycles, which leaves the dump before it good
    // and falls in pull-in after it.
    losses = beat_model.lock_losses;
    boundary = next_lock_dump(beat_model) - 4;
    if (boundary - smp_cycle < 200) boundary += CYCLES_PER_PERIOD;
    zero_baseband(boundary - 100, boundary + 4 * CYCLES_PER_PERIOD + 100);
    wait_cycle(boundary + 4 * CYCLES_PER_PERIOD + 200);
    resweep_status(where, status);
    check(beat_model.state == STATE_PULL_IN && beat_model.lock_losses == losses + 1 && status[1:0] == 2'd2,
          $sformatf("%s: STATE %0d after four faded lock dumps, the model in %0d after %0d losses", where, status[1:0],
                    beat_model.state, beat_model.lock_losses - losses));

    // relock until K counts again
    for (int i = 0; i < 24 && beat_model.held_count == 0; i++) begin
      wait_smp(CYCLES_PER_PERIOD / 4);
      follow_model(where);
    end
    check(beat_model.held_count > 0 && beat_model.held_count < 15,
          $sformatf("%s: K %0d six periods after the loss", where, beat_model.held_count));
    $display("[%0t] %s: relock with K %0d and C %0d in cycle %0d", $realtime, where, beat_model.held_count,
             beat_model.pull_count, beat_model.cycle);

    // Zero one whole lock dump of the new lock. Its e_p of -14585 loads K with 0, and the three bad dumps that it and
    // the loop's ringing give are one short of a loss.
    where = "one bad lock dump";
    losses = beat_model.lock_losses;
    boundary = next_lock_dump(beat_model) - 4;
    if (boundary - smp_cycle < 200) boundary += CYCLES_PER_PERIOD;
    zero_baseband(boundary - 100, boundary + CYCLES_PER_PERIOD + 100);
    wait_cycle(boundary + CYCLES_PER_PERIOD + 4 + JUDGED_AFTER + 10);
    resweep_status(where, status);
    check(status[1:0] == 2'd3 && beat_model.state == STATE_LOCK && beat_model.lock_losses == losses &&
          beat_model.last_phase_error == ZERO_DUMP_ANGLE && beat_model.held_count == 0,
          $sformatf("%s: STATE %0d, the model in %0d with e_p %0d, K %0d and %0d losses", where, status[1:0],
                    beat_model.state, beat_model.last_phase_error, beat_model.held_count, beat_model.lock_losses - losses));

    // aim PULL_LIMIT at the period start in which K is 15 again, as a copy of the model sees it
    foresee_counts(smp_cycle + 40 * CYCLES_PER_PERIOD, starts, held_at, pulled_at);
    aim = -1;
    foreach (starts[i]) begin
      if (aim < 0 && starts[i] > smp_cycle + 2 * CYCLES_PER_PERIOD && held_at[i] == 15) begin
        aim = starts[i];
        limit = pulled_at[i];
      end
    end
    check(aim > 0 && limit > 0 && limit < 256, $sformatf("%s: no period start with K at 15 foreseen", where));
    write_ok(REG_LOCK_CTRL, lock_control(limit));
    $display("[%0t] %s: K %0d and C %0d in cycle %0d, PULL_LIMIT %0d aimed at cycle %0d", $realtime, where,
             beat_model.held_count, beat_model.pull_count, beat_model.cycle, limit, aim);

    // stop clk_smp during the count
    wait_smp(CYCLES_PER_PERIOD);
    set_stop(AREA_SMP, 1);
    #(3000.0);
    set_stop(AREA_SMP, 0);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);

    // expect the arming there, one lock dump short of a hold
    wait_cycle(aim + 200);
    resweep_status(where, status);
    check(beat_model.auto_armings.size() == armings + 1 && beat_model.auto_armings[$] == aim &&
          beat_model.held_cycles.size() == holds + 1,
          $sformatf("%s: %0d armings, the last in cycle %0d, aimed at %0d, %0d holds", where,
                    beat_model.auto_armings.size() - armings, beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[$] : -1,
                    aim, beat_model.held_cycles.size() - holds));
    check(status[1:0] == 2'd1 && status[19:16] == 4'd1,
          $sformatf("%s: RX_STATUS %08h after the arming, expected acquiring with RESWEEPS 1", where, status));
    $display("[%0t] CASE held lock lost and regained, one bad lock dump: C from the loss reached %0d at cycle %0d with K at 15 after the bad dump, armed there: %s",
             $realtime, limit, aim, errors == errors_before ? "pass" : "FAIL");

    // hand off from the automatic sweep
    resweep_decision({where, ", automatic sweep"}, aim + CYCLES_PER_PERIOD, beat_centre, resweep_next);
  endtask

  // STOP in the cycle of an arming prevents it, as AUTO_HANDOFF = 0 does one period start earlier. STOP ends tracking,
  // which clears C, and idle must never arm, even with PULL_LIMIT at 1.
  task automatic resweep_stop_cycle(input longint handoff);
    string where;
    logic [31:0] status;
    longint aim;
    int k;
    int armings;
    int errors_before;
    bit placed;

    where = "STOP in the arming cycle";
    errors_before = errors;
    armings = beat_model.auto_armings.size();
    reachable_start(handoff, 3, k);
    check(k > 0, $sformatf("%s: no period start reachable", where));
    aim = start_after(handoff, k);
    write_ok(REG_LOCK_CTRL, lock_control(k - 2));
    write_ok(REG_RX_CTRL, rx_control(1, 0));
    wait_cycle(start_after(handoff, k - 1) + 200);
    resweep_status({where, ", AUTO_HANDOFF = 0"}, status);
    check(status[1:0] >= 2'd2 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h with AUTO_HANDOFF = 0 past a period start with C %0d over PULL_LIMIT %0d", where,
                    status, beat_model.pull_count, k - 2));
    write_ok(REG_RX_CTRL, rx_control(1, 1));
    write_at(REG_RX_CMD, CMD_STOP, aim, placed);
    wait_cycle(aim + 200);
    resweep_status(where, status);
    check(status[1:0] == 2'd0 && status[19:16] == 4'd1 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h, %0d armings after STOP in cycle %0d", where, status,
                    beat_model.auto_armings.size() - armings, aim));

    // lower PULL_LIMIT to 1 while idle
    write_ok(REG_LOCK_CTRL, lock_control(1));
    wait_cycle(aim + CYCLES_PER_PERIOD + 200);
    resweep_status({where, ", idle"}, status);
    check(status[1:0] == 2'd0 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h a period start after STOP, C %0d", where, status, beat_model.pull_count));
    $display("[%0t] CASE %s: no arming at cycle %0d, none held back by AUTO_HANDOFF = 0, none from idle: %s", $realtime,
             where, aim, errors == errors_before ? "pass" : "FAIL");
  endtask

  // ACQ_START in the cycle of an arming arms the sweep as a write, so RESWEEPS stays cleared, and the sweep, which finds
  // no bin, ends idle without an arming after its decision
  task automatic resweep_start_cycle();
    string where;
    logic [31:0] status;
    longint sweep_start;
    longint handoff;
    longint aim;
    int k;
    int armings;
    int errors_before;
    bit placed;

    where = "ACQ_START in the arming cycle";
    errors_before = errors;
    set_beat(100, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    resweep_status({where, ", ACQ_START"}, status);
    check(status[19:16] == 4'd0 && status[3:0] == 4'b0001,
          $sformatf("%s: RX_STATUS %08h after ACQ_START, expected acquiring with RESWEEPS cleared", where, status));
    resweep_decision(where, sweep_start, beat_centre, handoff);
    armings = beat_model.auto_armings.size();
    reachable_start(handoff, 2, k);
    check(k > 0, $sformatf("%s: no period start reachable", where));
    aim = start_after(handoff, k);
    write_ok(REG_LOCK_CTRL, lock_control(k - 1));

    // remove the beat just before the arming
    wait_cycle(aim - 1000);
    signal.enabled = 0;
    noise = 8;
    write_at(REG_RX_CMD, CMD_ACQ_START, aim, placed);
    wait_cycle(aim + 200);
    resweep_status(where, status);
    check(status[1:0] == 2'd1 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h, %0d automatic armings", where, status, beat_model.auto_armings.size() - armings));

    // expect idle after the decision
    wait_cycle(aim + 2 * CYCLES_PER_PERIOD + 2 * correlators + 60 + 300);
    resweep_status({where, ", after the decision"}, status);
    check(status[3:0] == 4'b0100 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h after a sweep armed by the write found no bin", where, status));
    $display("[%0t] CASE %s: armed as a write at cycle %0d, RESWEEPS %0d, idle after no bin: %s", $realtime, where, aim,
             status[19:16], errors == errors_before ? "pass" : "FAIL");
  endtask

  // ENABLE = 0 in the cycle of an arming prevents it
  task automatic resweep_enable_cycle();
    string where;
    logic [31:0] status;
    longint sweep_start;
    longint handoff;
    longint aim;
    int k;
    int armings;
    int errors_before;
    bit placed;

    where = "ENABLE = 0 in the arming cycle";
    errors_before = errors;
    set_beat(100, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    resweep_decision(where, sweep_start, beat_centre, handoff);
    armings = beat_model.auto_armings.size();
    reachable_start(handoff, 2, k);
    check(k > 0, $sformatf("%s: no period start reachable", where));
    aim = start_after(handoff, k);
    write_ok(REG_LOCK_CTRL, lock_control(k - 1));
    write_at(REG_RX_CTRL, rx_control(0, 1), aim, placed);
    wait_cycle(aim + 200);
    resweep_status(where, status);
    check(status[1:0] == 2'd0 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h, %0d automatic armings", where, status, beat_model.auto_armings.size() - armings));
    $display("[%0t] CASE %s: no arming at cycle %0d: %s", $realtime, where, aim, errors == errors_before ? "pass" : "FAIL");
  endtask

  // PULL_LIMIT and C are compared as they were in the cycle before, so a LOCK_CTRL write whose load starts a period
  // counts from the period start after it. PULL_LIMIT falls from 255 to 1 at such an edge, below C, and the receiver
  // must not arm there but at the next period start.
  task automatic resweep_limit_at_start();
    string where;
    logic [31:0] status;
    longint sweep_start;
    longint handoff;
    longint aim;
    int k;
    int armings;
    int errors_before;
    bit placed;

    where = "PULL_LIMIT lowered at a period start";
    errors_before = errors;
    write_ok(REG_LOCK_CTRL, lock_control(255));
    set_beat(100, 0, beat_centre);
    beat_sweep(1, beat_centre, sweep_start);
    resweep_decision(where, sweep_start, beat_centre, handoff);
    armings = beat_model.auto_armings.size();

    // load PULL_LIMIT 1 at the edge of a period start, with C at 2 or more, well before the hold
    reachable_start(handoff, 3, k);
    check(k >= 3 && k <= 10, $sformatf("%s: the first reachable period start is number %0d after the hand-off", where, k));
    aim = start_after(handoff, k);
    write_at(REG_LOCK_CTRL, lock_control(1), aim, placed);

    // expect tracking to go on through that period start
    wait_cycle(aim + 200);
    resweep_status(where, status);
    check(status[1:0] >= 2'd2 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
          $sformatf("%s: RX_STATUS %08h after PULL_LIMIT 1, below C %0d, loaded at the edge of cycle %0d, %0d armings",
                    where, status, k - 1, aim, beat_model.auto_armings.size() - armings));

    // expect the arming at the next one
    wait_cycle(aim + CYCLES_PER_PERIOD + 200);
    resweep_status({where, ", next period start"}, status);
    check(status[1:0] == 2'd1 && status[19:16] == 4'd1 && beat_model.auto_armings.size() == armings + 1 &&
          beat_model.auto_armings[$] == aim + CYCLES_PER_PERIOD,
          $sformatf("%s: RX_STATUS %08h, %0d armings, the last in cycle %0d, expected cycle %0d", where, status,
                    beat_model.auto_armings.size() - armings,
                    beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[$] : -1, aim + CYCLES_PER_PERIOD));
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: PULL_LIMIT 1, below C %0d, loaded at cycle %0d, no arming there, armed at cycle %0d: %s",
             $realtime, where, k - 1, aim, aim + CYCLES_PER_PERIOD, errors == errors_before ? "pass" : "FAIL");
  endtask

  task automatic resweep_strong_beats();
    resweep_held_lock();
    resweep_stop_cycle(resweep_next);
    resweep_start_cycle();
    resweep_enable_cycle();
    resweep_limit_at_start();
    write_ok(REG_LOCK_CTRL, lock_control(0));
    follow_model("re-acquisition");
    check(beat_model.auto_armings.size() == 2, $sformatf("%0d automatic armings in the strong-beat cases, expected 2",
                                                         beat_model.auto_armings.size()));
  endtask

  // In the workload's lock, carry the sweep's model on to the present and aim PULL_LIMIT at the period start by which K
  // has reached 16. C would reach PULL_LIMIT in the period in which lock comes to hold, and no arming may follow.
  task automatic resweep_hold_aim(input receiver_model model, input logic [31:0] lock_ctrl, output longint aim,
                                  output int limit);
    for (int i = model.pairs.size(); i < port_log.size(); i++) model.pairs.push_back(port_log[i]);
    for (int i = model.time_seen.size(); i < time_log.size(); i++) model.time_seen.push_back(time_log[i]);
    for (int i = model.writes.size(); i < smp_writes.size(); i++) model.writes.push_back(smp_writes[i]);
    for (int i = model.reads.size(); i < smp_reads.size(); i++) model.reads.push_back(smp_reads[i]);
    model.run_until(smp_cycle);
    check(model.read_errors == 0, $sformatf("workload lock: %0d register reads differ from the model", model.read_errors));
    check(model.state == STATE_LOCK && model.held_count < 15,
          $sformatf("workload lock: the model in state %0d with K %0d", model.state, model.held_count));
    aim = held_count_start(model, 16);
    limit = pull_count_at(model, aim);
    write_ok(REG_LOCK_CTRL, (lock_ctrl & 32'hFFFF_00FF) | (32'(limit & 255) << 8));
    $display("[%0t] workload: K %0d and C %0d in cycle %0d, PULL_LIMIT %0d aimed at cycle %0d", $realtime, model.held_count,
             model.pull_count, model.cycle, limit, aim);
  endtask

  // The beat's phase decides whether a lock on the alias is lost within a few lock dumps, or now and then holds. Copies
  // of the model run ahead on noiseless pairs until a phase gives a lock, its loss and a new lock before the arming, and
  // no hold.
  localparam int ALIAS_DRAWS = 48;

  task automatic alias_phase(input string where, input longint arming, output bit found);
    receiver_model base;
    receiver_model trial;
    signal_t candidate;
    longint now;
    bit relocked;
    int draws;
    follow_model(where);
    now = smp_cycle;
    base = new beat_model;
    base.pairs = beat_model.pairs[beat_model.pairs.size() - 16:$];
    base.pairs_first = beat_model.pairs_first + beat_model.pairs.size() - 16;
    base.time_seen.delete();
    base.reads.delete();
    base.read_index = 0;
    base.records.delete();
    base.errors_text.delete();
    found = 0;
    for (draws = 0; draws < ALIAS_DRAWS && !found; draws++) begin
      candidate = signal;
      candidate.phase_offset = $urandom();
      trial = new base;
      relocked = 0;
      for (longint cycle = now + 1; cycle <= arming + 1; cycle++) begin
        trial.pairs.push_back(noiseless_pair(candidate, cycle));
        trial.step();
        if (trial.lock_losses > 0 && trial.state == STATE_LOCK) relocked = 1;
      end
      found = relocked && trial.held_cycles.size() == 0 && trial.auto_armings.size() == 1 && trial.auto_armings[0] == arming;
    end
    check(found, $sformatf("%s: no beat phase in %0d draws makes the alias lose lock and lock again", where, draws));
    if (found) signal.phase_offset = candidate.phase_offset;
    $display("[%0t] %s: beat phase %08h after %0d draws", $realtime, where, signal.phase_offset, draws);
  endtask

  // A hand-off 45 kHz from the signal, beyond the frequency discriminator's range, settles on the 79.9 kHz alias and
  // locks. e_p of that lock's dumps is mostly noise, so K seldom counts far, and the receiver must arm at the first period
  // start after C has reached PULL_LIMIT, although the lock has lasted 16 lock dumps or more. Counting every lock dump,
  // as release 1.5 did, would have held that lock and cleared C. The beat's phase is drawn by copies of the model run
  // ahead, so that the lock lasts from its start to the arming. The draw judges the good lock dumps in a row from the
  // copy's e_p itself, so that it does not lean on the model's held count, which the case checks.
  localparam int HELD_ALIAS_LIMIT = 21;
  localparam int HELD_ALIAS_DRAWS = 24;
  localparam logic [31:0] ALIAS_BAND_LOW = 32'h001C_0000;
  localparam logic [31:0] ALIAS_BAND_HIGH = 32'h0024_0000;

  task automatic held_alias_phase(input string where, input longint handoff, input longint arming, output bit found,
                                  output int in_row);
    receiver_model base;
    receiver_model trial;
    signal_t candidate;
    longint now;
    int judged;
    int draws;
    int good_run;
    int longest_good;
    follow_model(where);
    now = smp_cycle;
    base = model_copy();
    found = 0;
    for (draws = 0; draws < HELD_ALIAS_DRAWS && !found; draws++) begin
      candidate = signal;
      candidate.phase_offset = $urandom();
      trial = new base;
      judged = 0;
      in_row = 0;
      good_run = 0;
      longest_good = 0;
      for (longint cycle = now + 1; cycle < arming; cycle++) begin
        trial.pairs.push_back(noiseless_pair(candidate, cycle));
        trial.step();
        if (trial.dumps_judged != judged) begin
          judged = trial.dumps_judged;
          if (trial.state == STATE_LOCK) in_row++;
          if (trial.lock_dump_judged) begin
            good_run = (trial.last_phase_error < 4096 && trial.last_phase_error > -4096) ? good_run + 1 : 0;
            if (good_run > longest_good) longest_good = good_run;
          end
        end
      end
      found = trial.handoffs.size() == base.handoffs.size() + 1 && trial.handoffs[$] == handoff &&
              trial.lock_losses == base.lock_losses && trial.state == STATE_LOCK && in_row >= 16 && longest_good < 16;
    end
    check(found, $sformatf("%s: no beat phase in %0d draws gives a lasting lock on the alias", where, draws));
    if (found) signal.phase_offset = candidate.phase_offset;
    $display("[%0t] %s: beat phase %08h after %0d draws, %0d lock dumps in a row foreseen before the arming", $realtime,
             where, signal.phase_offset, draws, in_row);
  endtask

  task automatic resweep_held_alias();
    string where;
    logic [31:0] status;
    logic [31:0] frequency;
    longint sweep_start;
    longint handoff;
    longint arming;
    longint offset_error;
    int armings;
    int holds;
    int losses;
    int in_row;
    int locked_reads;
    int errors_before;
    bit found;

    where = "alias lock of 16 lock dumps";
    errors_before = errors;
    follow_model(where);
    armings = beat_model.auto_armings.size();
    holds = beat_model.held_cycles.size();
    losses = beat_model.lock_losses;
    write_ok(REG_LOCK_CTRL, lock_control(HELD_ALIAS_LIMIT));
    set_beat(100, 0, beat_centre + carrier_word(45.0e3));
    signal_changes.push_back(smp_cycle);
    beat_sweep(1, beat_centre, sweep_start);
    handoff = sweep_start + CYCLES_PER_PERIOD + 2 * correlators + 61;
    arming = start_after(handoff, HELD_ALIAS_LIMIT + 1);
    @(posedge clk_smp);
    #1;
    held_alias_phase(where, handoff, arming, found, in_row);
    resweep_decision(where, sweep_start, beat_centre, handoff);

    // the lock on the alias, read once a period up to the arming
    locked_reads = 0;
    while (smp_cycle < arming - CYCLES_PER_PERIOD) begin
      wait_smp(CYCLES_PER_PERIOD);
      resweep_status(where, status);
      if (status[1:0] == 2'd3) locked_reads++;
      else check(locked_reads == 0, $sformatf("%s: STATE %0d after %0d reads in lock", where, status[1:0], locked_reads));
    end
    read_context = where;
    read_ok(REG_TRACK_FREQ, frequency);
    read_context = "";
    offset_error = signed32(frequency - (signal.carrier_word - BEAT_NOMINAL));
    check(locked_reads >= 14 && (offset_error < 0 ? -offset_error : offset_error) >= longint'(ALIAS_BAND_LOW) &&
          (offset_error < 0 ? -offset_error : offset_error) <= longint'(ALIAS_BAND_HIGH),
          $sformatf("%s: %0d reads in lock, TRACK_FREQ %s from the signal", where, locked_reads, khz_text(offset_error)));

    // expect lock just before the arming, and the arming exactly at the period start after C reached PULL_LIMIT
    wait_cycle(arming - 400);
    resweep_status({where, ", before the arming"}, status);
    check(status[1:0] == 2'd3 && status[19:16] == 4'd0,
          $sformatf("%s: RX_STATUS %08h before the arming, expected lock with RESWEEPS 0", where, status));
    wait_cycle(arming + 200);
    resweep_status({where, ", after the arming"}, status);
    check(status[1:0] == 2'd1 && status[19:16] == 4'd1,
          $sformatf("%s: RX_STATUS %08h after the arming, expected acquiring with RESWEEPS 1", where, status));
    check(beat_model.auto_armings.size() == armings + 1 && beat_model.auto_armings[$] == arming &&
          beat_model.held_cycles.size() == holds && beat_model.lock_losses == losses,
          $sformatf("%s: %0d armings, the last in cycle %0d, expected %0d; %0d holds, %0d losses", where,
                    beat_model.auto_armings.size() - armings,
                    beat_model.auto_armings.size() > armings ? beat_model.auto_armings[$] : -1, arming,
                    beat_model.held_cycles.size() - holds, beat_model.lock_losses - losses));
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: lock %s from the signal through %0d reads and %0d lock dumps in a row, no hold, armed at cycle %0d, the period start after C reached %0d: %s",
             $realtime, where, khz_text(offset_error), locked_reads, in_row, arming, HELD_ALIAS_LIMIT,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // A hand-off on the 79.9 kHz alias with clk_apb stopped. Pull-in accepts it, and at the typical gains the lock that
  // follows is lost and regained, so with PULL_LIMIT = 9 the receiver arms again at the tenth period start. The beat
  // then fades, each automatic sweep that finds no bin arms the next, and once the beat returns on the bin it is handed
  // off and locks, and sync records flow. clk_apb then returns to find three automatic armings. After the alias lock that
  // lasts, rst_smp_n with clk_smp stopped clears RESWEEPS.
  task automatic resweep_apb_stopped();
    string where;
    string seen;
    string expected;
    logic [31:0] status;
    logic [31:0] alias_bin;
    longint sweep_start;
    longint handoff;
    longint arming;
    longint second_handoff;
    longint wait_limit;
    int first_record;
    int compared;
    int locked;
    int wanted;
    int errors_before;
    bit found;

    where = "re-acquisition with clk_apb stopped";
    errors_before = errors;
    $display("[%0t] %s", $realtime, where);

    // start a clk_smp run of its own, every access at a known strobe cycle
    pulse_reset(AREA_SMP, 40.0);
    wait_domain_out(AREA_SMP);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
    wait_fifo_open(80);
    exact_timing = 1;
    carrier_check = 0;
    ready_mode = 0;
    source_mode = 0;
    valid_mode = 0;
    link.have_last = 0;
    beat_model = new(correlators, codes);
    beat_model.pairs_first = port_log_first;
    beat_read_errors = 0;
    load_codes(BEAT_PARTNER, BEAT_PARTNER);
    write_ok(REG_CARR_NOM, BEAT_NOMINAL);
    write_ok(REG_DLL_GAIN, 32'd2);
    write_ok(REG_CARR_GAINS, 32'h0007_AA8A);
    write_ok(REG_LOCK_CTRL, lock_control(9));
    write_ok(REG_SYNC_WORD, 32'b01);
    write_ok(REG_SYNC_LEN, 32'd2);
    beat_centre = carrier_word(5.1e6);
    beat_threshold = 200;
    alias_bin = beat_centre + ALIAS_OFFSET;
    set_beat(100, 0, beat_centre);
    first_record = delivered.size();
    beat_sweep(1, alias_bin, sweep_start);
    handoff = sweep_start + CYCLES_PER_PERIOD + 2 * correlators + 61;
    arming = start_after(handoff, 10);
    @(posedge clk_smp);
    #1;
    alias_phase(where, arming, found);
    wait_apb(4);
    set_stop(AREA_APB, 1);

    // expect the hand-off on the alias
    wait_cycle(handoff + 100);
    follow_model(where);
    check(beat_model.handoffs.size() == 1 && beat_model.handoffs[0] == handoff,
          $sformatf("%s: %0d hand-offs, expected one in cycle %0d", where, beat_model.handoffs.size(), handoff));

    // expect lock, its loss, a new lock and the arming at the tenth period start
    wait_cycle(arming + 100);
    follow_model(where);
    check(beat_model.auto_armings.size() == 1 && beat_model.auto_armings[0] == arming,
          $sformatf("%s: %0d armings, the first in cycle %0d, expected cycle %0d", where, beat_model.auto_armings.size(),
                    beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[0] : -1, arming));
    check(beat_model.lock_losses >= 1 && beat_model.held_cycles.size() == 0,
          $sformatf("%s: %0d losses of lock and %0d holds on the alias", where, beat_model.lock_losses,
                    beat_model.held_cycles.size()));
    $display("[%0t] %s: the alias lost lock %0d times in %0d dumps, armed in cycle %0d", $realtime, where,
             beat_model.lock_losses, beat_model.dumps_judged, arming);

    // fade for two sweeps, each arming the next in the cycle after its decision
    signal.enabled = 0;
    noise = 8;
    wait_cycle(arming + 4 * CYCLES_PER_PERIOD + 500);
    set_beat(100, 0, alias_bin);
    signal_changes.push_back(smp_cycle);
    second_handoff = arming + 6 * CYCLES_PER_PERIOD + 2 * correlators + 61;
    wait_cycle(second_handoff + 100);
    follow_model(where);
    check(beat_model.auto_armings.size() == 3 &&
          beat_model.auto_armings[1] == arming + 2 * CYCLES_PER_PERIOD + 2 * correlators + 61 &&
          beat_model.auto_armings[2] == arming + 4 * CYCLES_PER_PERIOD + 2 * correlators + 61,
          $sformatf("%s: %0d armings while the beat was gone, expected two, each in the cycle after a decision", where,
                    beat_model.auto_armings.size() - 1));
    check(beat_model.handoffs.size() == 2 && beat_model.handoffs[1] == second_handoff,
          $sformatf("%s: hand-off after the beat returned in cycle %0d, expected %0d", where, beat_model.handoffs[$],
                    second_handoff));

    // compare the records, a sync record after the second hand-off among them, still without clk_apb
    wanted = -1;
    wait_limit = second_handoff + 6 * CYCLES_PER_PERIOD;
    while ((wanted < 0 || delivered.size() <= first_record + wanted) && smp_cycle < wait_limit) begin
      wait_smp(CYCLES_PER_PERIOD / 8);
      follow_model(where);
      for (int i = 0; i < beat_model.records.size() && wanted < 0; i++) if (beat_model.records[i].cycle > second_handoff) wanted = i;
    end
    check(wanted >= 0 && delivered.size() > first_record + wanted,
          $sformatf("%s: no sync record after the second hand-off delivered by cycle %0d", where, wait_limit));
    compared = 0;
    locked = 0;
    for (int i = first_record; i < delivered.size(); i++) begin
      locked += delivered[i].lock;
      seen = record_text(delivered[i]);
      expected = (compared < beat_model.records.size()) ? record_text(beat_model.records[compared].record) : "none";
      check(seen == expected, $sformatf("%s: record %s, model %s", where, seen, expected));
      compared++;
    end
    check(stop_apb && compared > 0, $sformatf("%s: %0d records compared before clk_apb returned", where, compared));
    $display("[%0t] %s: %0d records delivered and matched with clk_apb stopped, %0d of them in lock", $realtime, where,
             compared, locked);

    // restart clk_apb
    set_stop(AREA_APB, 0);
    wait_bridges_open(60);
    resweep_status(where, status);
    check(status[19:16] == 4'd3 && status[1:0] == 2'd3,
          $sformatf("%s: RX_STATUS %08h once clk_apb returned, expected lock and RESWEEPS 3", where, status));
    write_ok(REG_RX_CMD, CMD_STOP);
    follow_model(where);
    $display("[%0t] CASE %s: three automatic armings, hand-off and lock, %0d records: %s", $realtime, where, compared,
             errors == errors_before ? "pass" : "FAIL");

    // an alias lock that lasts and is still armed again
    resweep_held_alias();

    // reset clk_smp with its clock stopped
    errors_before = errors;
    set_stop(AREA_SMP, 1);
    #(200.0);
    pulse_reset(AREA_SMP, 40.0);
    #(200.0);
    set_stop(AREA_SMP, 0);
    wait_domain_out(AREA_SMP);
    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
    read_ok(REG_RX_STATUS, status);
    check(status[19:16] == 4'd0 && status[3:0] == 4'd0,
          $sformatf("RX_STATUS %08h after rst_smp_n with clk_smp stopped, RESWEEPS was 3", status));
    $display("[%0t] CASE rst_smp_n with clk_smp stopped: RX_STATUS %08h: %s", $realtime, status,
             errors == errors_before ? "pass" : "FAIL");
  endtask
