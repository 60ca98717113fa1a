// DIGNE-ORR bench state and record checks
`timescale 1ns/1ps
package orr_bench_pkg;
  import orr_model_pkg::*;
  import orr_receiver_pkg::*;

  // verdict
  int errors = 0;
  int checks = 0;

  // cycle counts kept by the bench itself
  longint smp_cycle = -1;
  real smp_edge0_ns = 0.0;
  longint smp_edges = 0;
  longint ref_count = -1;
  longint pay_edges = 0;

  // sample bus stimulus
  int source_mode = 0;
  int valid_mode = 0;
  int valid_burst = 0;
  int noise = 0;
  signal_t signal;
  code_book codes;
  beat_source source;
  longint pattern_count = 0;

  // clk_smp cycles at which a run changed the signal's frequency or phase
  longint signal_changes [$];

  // what the sample port showed in each clk_smp cycle since the last reset, {smp_valid, smp_data}
  logic [16:0] port_log [$];
  longint port_log_first = 0;

  // the time count just before each clk_smp edge since that reset
  longint time_log [$];

  // clk_smp register writes and reads since that reset, at their strobe cycles
  smp_write_t smp_writes [$];
  smp_read_t smp_reads [$];
  bit exact_timing = 0;
  int segment_first_record = 0;

  // record link
  link_model link;
  record_t delivered [$];
  real delivered_ns [$];
  int ready_mode = 0;
  int ready_percent = 100;

  // carrier phase against time, in idle
  bit carrier_check = 0;
  bit carrier_reference_valid = 0;
  longint carrier_reference = 0;
  longint carrier_per_count = 0;

  // lock-mode record checks
  bit track_check = 0;
  bit follow_check = 1;
  bit track_reference_valid = 0;
  longint code_offset = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] MISMATCH %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  // Bring a receiver model up to the present cycle with what the bench logged since the last call, and judge the new
  // reads. A class method is compiled once, where a task or function would be inlined at every call site.
  class model_follower;
    static function int forward(receiver_model model, int errors_before, string where);
      int shown;
      shown = model.errors_text.size();
      for (int i = model.pairs.size(); i < port_log.size(); i++) model.pairs.push_back(port_log[i]);
      for (int i = model.time_seen.size(); i < time_log.size(); i++) model.time_seen.push_back(time_log[i]);
      for (int i = model.writes.size(); i < smp_writes.size(); i++) model.writes.push_back(smp_writes[i]);
      for (int i = model.reads.size(); i < smp_reads.size(); i++) model.reads.push_back(smp_reads[i]);
      model.run_until(smp_cycle);
      check(model.read_errors == errors_before,
            $sformatf("%s: %0d register reads differ from the model", where, model.read_errors - errors_before));
      for (int i = shown; i < model.errors_text.size() && i < shown + 10; i++) begin
        $display("[%0t]   %s", $realtime, model.errors_text[i]);
      end
      return model.read_errors;
    endfunction
  endclass

  function automatic longint wrap32(longint value);
    return signed32(32'(value));
  endfunction

  // Check the carrier phase against the time count in idle

  function automatic void check_carrier(record_t record);
    longint offset;
    if (!carrier_check || !record.time_valid) return;

    // skip a record from before the last restart of the time count
    if (longint'(record.time_count) > ref_count + 4) return;
    offset = wrap32(longint'(record.carrier_phase) - carrier_per_count * longint'(record.time_count));
    if (!carrier_reference_valid) begin
      carrier_reference = offset;
      carrier_reference_valid = 1;
      return;
    end
    check(wrap32(offset - carrier_reference) <= 4 * carrier_per_count &&
          wrap32(offset - carrier_reference) >= -4 * carrier_per_count,
          $sformatf("record seq %0d: carrier phase %08h off the time count by %0d units",
                    record.sequence_number, record.carrier_phase, wrap32(offset - carrier_reference)));
  endfunction

  // Check the code phase of a locked record against the signal

  function automatic void check_tracking(record_t record);
    longint cycle_estimate;
    longint expected_code;
    longint code_error;
    if (!track_check || !record.lock || !record.time_valid) return;

    // code phase from the capture cycle that the time count gives
    cycle_estimate = 2 * longint'(record.time_count) + code_offset;
    expected_code = cycle_estimate * (longint'(1) << 19) - longint'(signal.delay_chips) * (longint'(1) << 22);
    code_error = wrap32(longint'(record.code_phase) - expected_code);
    check(code_error < (longint'(1) << 23) && code_error > -(longint'(1) << 23),
          $sformatf("record seq %0d: code phase %08h, expected about %08h (error %0d chips / 2^22)",
                    record.sequence_number, record.code_phase, 32'(expected_code), code_error));

  endfunction

  // Take one delivered record

  function automatic void record_delivered(logic [63:0] beat0, logic [63:0] beat1);
    record_t record;
    int matched;
    logic [7:0] previous;
    record = unpack_record(beat0, beat1);
    delivered.push_back(record);
    delivered_ns.push_back($realtime);
    $display("[%0t] record %s", $realtime, record_text(record));

    check(record.spare == 3'b000, $sformatf("record seq %0d: bits 63:61 of beat 0 are %0b", record.sequence_number, record.spare));
    if (record.source) begin
      check(!record.inverted, $sformatf("record seq %0d: command record marked inverted", record.sequence_number));
      if (!link.accept(record, matched)) begin
        fail($sformatf("record %s does not match: %s", record_text(record), link.last_error));
      end
    end
    previous = link.last_sequence;
    check(link.sequence_ok(record), $sformatf("record seq %0d: sequence follows %0d without a cause",
                                              record.sequence_number, previous));
    check_carrier(record);
    check_tracking(record);
  endfunction

endpackage
