-- APB bridge from clk_apb to one domain, with stops, resets and the 16-cycle limit

const
  LAST_ID: 4;

type
  id_t: 0..LAST_ID;
  end_t: enum { OPEN, DONE_OK, DONE_ERROR };

var
  -- far clock and raw resets
  far_running: boolean;
  far_reset: boolean;
  apb_reset: boolean;

  -- stop flags, each under its own domain's reset
  apb_hold: boolean;
  far_sees_apb_stopped: boolean;

  -- crossing-reset state of each half
  apb_half_reset: boolean;
  far_half_reset: boolean;

  -- clk_apb half
  busy: boolean;
  access_id: id_t;
  outcome: end_t;
  req: boolean;
  sent: boolean;
  ack_seen: boolean;
  next_id: id_t;

  -- far half
  req_seen: boolean;
  strobe: boolean;
  strobe_id: id_t;
  ack: boolean;

  -- the domain register: the access that wrote it last and how often
  written_by: id_t;
  writes: 0..2;

function clear_n(): boolean;
begin
  return !apb_reset & !far_reset & !apb_hold & !far_sees_apb_stopped;
end;

procedure apply_crossing_reset();
begin
  if !clear_n() then
    apb_half_reset := true;
    req := false;
    ack_seen := false;
    far_half_reset := true;
    req_seen := false;
    strobe := false;
    ack := false;
  end;
end;

procedure end_access(o: end_t);
begin
  outcome := o;
  busy := false;
  req := false;
end;

startstate
begin
  far_running := true;
  far_reset := false;
  apb_reset := false;
  apb_hold := false;
  far_sees_apb_stopped := false;
  apb_half_reset := false;
  far_half_reset := false;
  busy := false;
  access_id := 0;
  outcome := DONE_OK;
  req := false;
  sent := false;
  ack_seen := false;
  next_id := 1;
  req_seen := false;
  strobe := false;
  strobe_id := 0;
  ack := false;
  written_by := 0;
  writes := 0;
end;

-- a write starts; a closed crossing ends it at once and leaves the flag alone
rule "start write"
  !busy & !apb_reset & next_id < LAST_ID & !ack_seen
==>
begin
  access_id := next_id;
  next_id := next_id + 1;
  writes := 0;
  if apb_half_reset | apb_hold then
    outcome := DONE_ERROR;
  else
    busy := true;
    outcome := OPEN;
    req := true;
    sent := true;
  end;
end;

-- the request crosses to the far half
rule "far sees request"
  far_running & !far_half_reset & req != req_seen
==>
begin
  req_seen := req;
  if req then
    -- a request while the acknowledge of the last is still up is unexpected
    assert !ack "request while the acknowledge is still up";
    strobe := true;
    strobe_id := access_id;
  end;
  if !req then
    ack := false;
  end;
end;

-- the strobe loads the register through its clock gate and raises the acknowledge
rule "far loads the register"
  far_running & !far_half_reset & !far_reset & strobe
==>
begin
  assert outcome = OPEN & strobe_id = access_id "a write acted on after its access ended";
  if written_by = strobe_id then
    writes := writes + 1;
  else
    written_by := strobe_id;
    writes := 1;
  end;
  strobe := false;
  ack := true;
end;

-- the acknowledge crosses back
rule "apb sees acknowledge"
  !apb_half_reset & ack != ack_seen
==>
begin
  ack_seen := ack;
  if ack then
    assert busy "acknowledge without an open access";
    end_access(DONE_OK);
    assert written_by = access_id & writes = 1 "access ended without its one write";
  end;
end;

-- the 16-cycle limit ends an open access; it holds the crossing only if the request crossed
rule "limit"
  busy
==>
begin
  end_access(DONE_ERROR);
  if sent then
    apb_hold := true;
  end;
  apply_crossing_reset();
end;

-- the monitor sees the far clock stopped and closes the crossing
rule "apb sees far stopped"
  (!far_running | far_reset) & !apb_hold & !apb_reset
==>
begin
  apb_hold := true;
  if busy then
    end_access(DONE_ERROR);
  end;
  apply_crossing_reset();
end;

rule "apb sees far heartbeat"
  far_running & !far_reset & apb_hold & !apb_reset
==>
begin
  apb_hold := false;
end;

rule "stop far clock"
  far_running
==>
begin
  far_running := false;
end;

rule "restart far clock"
  !far_running
==>
begin
  far_running := true;
end;

rule "assert far reset"
  !far_reset
==>
begin
  far_reset := true;
  far_sees_apb_stopped := false;
  written_by := written_by;
  apply_crossing_reset();
end;

rule "release far reset"
  far_reset
==>
begin
  far_reset := false;
end;

rule "assert rst_apb_n"
  !apb_reset & !busy
==>
begin
  apb_reset := true;
  apb_hold := true;
  apply_crossing_reset();
end;

rule "release rst_apb_n"
  apb_reset
==>
begin
  apb_reset := false;
end;

rule "apb half leaves reset"
  apb_half_reset & clear_n()
==>
begin
  apb_half_reset := false;
end;

rule "far half leaves reset"
  far_running & far_half_reset & clear_n()
==>
begin
  far_half_reset := false;
end;
