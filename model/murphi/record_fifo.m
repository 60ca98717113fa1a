-- Record FIFO across clk_smp and clk_pay, with stops and resets

const
  SLOTS: 2;
  PTRS: 4;
  LAST_ID: 5;

type
  slot_t: 0..SLOTS-1;
  ptr_t: 0..PTRS-1;
  id_t: 0..LAST_ID;
  beat_t: 0..2;

var
  -- clocks and raw resets
  smp_running: boolean;
  pay_running: boolean;
  smp_reset: boolean;
  pay_reset: boolean;

  -- stop flags, each under its own domain's reset
  smp_sees_pay_stopped: boolean;
  pay_sees_smp_stopped: boolean;
  pay_drained: boolean;

  -- crossing-reset state of each half
  smp_half_reset: boolean;
  pay_half_reset: boolean;

  -- write half in clk_smp
  wr_ptr: ptr_t;
  wr_seen_rd: ptr_t;
  next_id: id_t;

  -- read half in clk_pay
  rd_ptr: ptr_t;
  rd_seen_wr: ptr_t;

  -- rec memory
  slot_id: array [slot_t] of id_t;
  slot_committed: array [slot_t] of boolean;

  -- link output register, under rst_pay_n alone
  out_id: id_t;
  out_beat: beat_t;

  -- receiver side record of deliveries
  last_delivered: id_t;
  any_delivered: boolean;

function level(w: ptr_t; r: ptr_t): 0..PTRS-1;
begin
  return (w + PTRS - r) % PTRS;
end;

-- the write half closes as soon as either side sees the other stopped
function smp_clear_n(): boolean;
begin
  return !smp_reset & !pay_reset & !smp_sees_pay_stopped & !pay_sees_smp_stopped;
end;

-- the read half first delivers what was committed before a clk_smp stop
function pay_clear_n(): boolean;
begin
  return !smp_reset & !pay_reset & !smp_sees_pay_stopped & !(pay_sees_smp_stopped & pay_drained);
end;

procedure clear_smp_half();
begin
  smp_half_reset := true;
  wr_ptr := 0;
  wr_seen_rd := 0;
end;

procedure clear_pay_half();
begin
  -- records committed before a clk_smp stop must reach the link
  if !smp_reset & !pay_reset & !smp_sees_pay_stopped & !smp_running then
    assert level(rd_seen_wr, rd_ptr) = 0 "committed records discarded during a clk_smp stop";
  end;
  pay_half_reset := true;
  rd_ptr := 0;
  rd_seen_wr := 0;
  -- the slots left are discarded with the read half
  for s: slot_t do
    slot_committed[s] := false;
  end;
end;

procedure apply_crossing_reset();
begin
  if !smp_clear_n() then
    clear_smp_half();
  end;
  if !pay_clear_n() then
    clear_pay_half();
  end;
end;

startstate
begin
  smp_running := true;
  pay_running := true;
  smp_reset := false;
  pay_reset := false;
  smp_sees_pay_stopped := false;
  pay_sees_smp_stopped := false;
  pay_drained := false;
  smp_half_reset := false;
  pay_half_reset := false;
  wr_ptr := 0;
  wr_seen_rd := 0;
  next_id := 0;
  rd_ptr := 0;
  rd_seen_wr := 0;
  for s: slot_t do
    slot_id[s] := 0;
    slot_committed[s] := false;
  end;
  out_id := 0;
  out_beat := 0;
  last_delivered := 0;
  any_delivered := false;
end;

-- capture: commit or refuse, the sequence number is used either way
rule "capture"
  smp_running & !smp_reset & next_id < LAST_ID
==>
begin
  if !smp_half_reset & level(wr_ptr, wr_seen_rd) < SLOTS then
    slot_id[wr_ptr % SLOTS] := next_id;
    slot_committed[wr_ptr % SLOTS] := true;
    wr_ptr := (wr_ptr + 1) % PTRS;
  end;
  next_id := next_id + 1;
end;

-- read pointer reaches clk_smp through its Gray synchronizers
rule "smp takes read pointer"
  smp_running & !smp_half_reset & wr_seen_rd != rd_ptr & !pay_half_reset
==>
begin
  -- a pointer ahead of the write pointer is a message this state cannot expect
  assert level(wr_ptr, rd_ptr) <= level(wr_ptr, wr_seen_rd) "read pointer passed the write pointer";
  wr_seen_rd := rd_ptr;
end;

-- write pointer reaches clk_pay
rule "pay takes write pointer"
  pay_running & !pay_half_reset & rd_seen_wr != wr_ptr & !smp_half_reset
==>
begin
  assert level(wr_ptr, rd_ptr) <= SLOTS "write pointer more than a FIFO ahead";
  rd_seen_wr := wr_ptr;
end;

-- read side loads the output register with a committed record
rule "load output register"
  pay_running & !pay_reset & !pay_half_reset & out_beat = 0 & rd_ptr != rd_seen_wr
==>
begin
  assert slot_committed[rd_ptr % SLOTS] "read of a slot that is not committed";
  out_id := slot_id[rd_ptr % SLOTS];
  out_beat := 1;
  slot_committed[rd_ptr % SLOTS] := false;
  rd_ptr := (rd_ptr + 1) % PTRS;
end;

rule "take beat 0"
  pay_running & !pay_reset & out_beat = 1
==>
begin
  out_beat := 2;
end;

rule "take beat 1"
  pay_running & !pay_reset & out_beat = 2
==>
begin
  assert !any_delivered | out_id > last_delivered "record delivered twice or out of order";
  last_delivered := out_id;
  any_delivered := true;
  out_beat := 0;
end;

-- clocks stop and restart
rule "stop clk_smp"
  smp_running
==>
begin
  smp_running := false;
end;

rule "restart clk_smp"
  !smp_running
==>
begin
  smp_running := true;
end;

rule "stop clk_pay"
  pay_running
==>
begin
  pay_running := false;
end;

rule "restart clk_pay with rst_pay_n"
  !pay_running
==>
begin
  pay_running := true;
end;

-- raw resets
rule "assert rst_smp_n"
  !smp_reset
==>
begin
  smp_reset := true;
  pay_sees_smp_stopped := false;
  smp_sees_pay_stopped := false;
  next_id := next_id;
  apply_crossing_reset();
end;

rule "release rst_smp_n"
  smp_reset
==>
begin
  smp_reset := false;
end;

rule "assert rst_pay_n"
  !pay_reset & !pay_running
==>
begin
  pay_reset := true;
  pay_sees_smp_stopped := false;
  pay_drained := false;
  out_beat := 0;
  apply_crossing_reset();
end;

rule "release rst_pay_n"
  pay_reset
==>
begin
  pay_reset := false;
end;

-- clk_smp sees clk_pay stopped: close at once
rule "smp sees pay stopped"
  smp_running & !smp_reset & (!pay_running | pay_reset) & !smp_sees_pay_stopped
==>
begin
  smp_sees_pay_stopped := true;
  apply_crossing_reset();
end;

rule "smp sees pay again"
  smp_running & pay_running & !pay_reset & smp_sees_pay_stopped
==>
begin
  smp_sees_pay_stopped := false;
end;

-- clk_pay sees clk_smp stopped: close the write half, drain the read half
-- the time-out outlasts the pointer synchronizers, so the last commit is seen
rule "pay sees smp stopped"
  pay_running & !pay_reset & (!smp_running | smp_reset) & !pay_sees_smp_stopped &
  (rd_seen_wr = wr_ptr | smp_half_reset | pay_half_reset)
==>
begin
  pay_sees_smp_stopped := true;
  pay_drained := false;
  apply_crossing_reset();
end;

rule "pay clears its half when drained or when clk_smp returns"
  pay_running & !pay_reset & pay_sees_smp_stopped & !pay_drained &
  ((rd_ptr = rd_seen_wr & out_beat = 0) | (smp_running & !smp_reset))
==>
begin
  pay_drained := true;
  apply_crossing_reset();
end;

rule "pay sees smp again"
  pay_running & smp_running & !smp_reset & pay_sees_smp_stopped & pay_drained
==>
begin
  pay_sees_smp_stopped := false;
  pay_drained := false;
end;

-- each half leaves its crossing reset on its own clock once the clear is gone
rule "smp half leaves reset"
  smp_running & smp_half_reset & smp_clear_n()
==>
begin
  assert wr_ptr = 0 & wr_seen_rd = 0 "write half reopens with records";
  assert pay_half_reset | (rd_ptr = 0 & rd_seen_wr = 0) "read half holds records at reopening";
  smp_half_reset := false;
end;

rule "pay half leaves reset"
  pay_running & pay_half_reset & pay_clear_n() & smp_clear_n()
==>
begin
  assert rd_ptr = 0 & rd_seen_wr = 0 "read half reopens with records";
  -- the write half may already hold new records, but never a read from before
  assert smp_half_reset | wr_seen_rd = 0 "write half saw a read before the read half reopened";
  pay_half_reset := false;
end;

invariant "pointers within one FIFO"
  smp_half_reset | pay_half_reset | level(wr_ptr, rd_ptr) <= SLOTS;
