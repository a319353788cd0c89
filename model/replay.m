const
  seq_count: 4;
  window: 2;
  error_budget: 2;

  -- release 1.5 rules
  check_control_crc: true;
  clear_on_drop: true;

  -- release 1.5.1 rules, both off in release 1.5
  resume_for_expected: true;
  drop_ends_hold: true;

  -- the alternative: a fresh AFC that ends a hold sets the expected number past it
  expect_from_afc: false;

  -- oldest traced frame the model can still name, counted back from the oldest unacknowledged one
  lag_limit: seq_count * (error_budget + 1);

type
  seq_t: 0..seq_count-1;
  -- frame identity relative to the transmitter's oldest unacknowledged frame
  fill_t: 0..window;
  traced_t: -lag_limit..window-1;
  errors_t: 0..error_budget;
  mode_t: enum {adopt, normal, hold};
  data_error_t: enum {data_clean, data_tap, data_receiver, data_both};
  control_error_t: enum {control_clean, control_tap, control_transmitter, control_both};
  control_t: enum {afc, nac};

var
  errors: errors_t;

  -- transmitter: base_seq numbers the oldest unacknowledged frame
  base_seq: seq_t;
  sent: fill_t;
  next_send: fill_t;

  -- receiver
  expected: fill_t;
  started: boolean;
  nac_pending: boolean;

  -- tracer decoder of the data direction
  tap: record
    mode: mode_t;
    expected: seq_t;
    afc_valid: boolean;
    afc_lost: boolean;
    afc_last: seq_t;
    gap_pending: boolean;
  end;

  -- trace as the tracer wrote it
  traced_any: boolean;
  last_traced: traced_t;
  crc_record: boolean;

  -- frames passed over by the latest trace that skipped, for a cover
  skip_valid: boolean;
  skip_first: traced_t;
  skip_last: traced_t;

function seq_of(id: fill_t): seq_t;
begin
  return (base_seq + id) % seq_count;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + seq_count) % seq_count;
end;

function acknowledges(a: seq_t): boolean;
begin
  return distance(a, tap.expected) < window;
end;

function data_bad_at_tap(e: data_error_t): boolean;
begin
  return e = data_tap | e = data_both;
end;

function data_bad_at_receiver(e: data_error_t): boolean;
begin
  return e = data_receiver | e = data_both;
end;

function control_bad_at_tap(e: control_error_t): boolean;
begin
  return e = control_tap | e = control_both;
end;

function control_bad_at_transmitter(e: control_error_t): boolean;
begin
  return e = control_transmitter | e = control_both;
end;

procedure spend(clean: boolean);
begin
  if !clean then
    errors := errors + 1;
  end;
end;

procedure leave_hold();
begin
  if resume_for_expected then
    tap.mode := normal;
  else
    tap.mode := adopt;
    undefine tap.expected;
  end;
  tap.gap_pending := true;
end;

procedure enter_hold();
begin
  tap.mode := hold;
  cover "hold entered" true;
  if drop_ends_hold & tap.afc_lost then
    leave_hold();
  elsif tap.afc_valid & acknowledges(tap.afc_last) then
    leave_hold();
    cover "hold left at once on the last afc" true;
  end;
end;

procedure trace(id: fill_t);
begin
  if traced_any then
    assert id > last_traced "frame traced twice or out of link order";
    if id > last_traced + 1 then
      assert tap.gap_pending "untraced frame without a gap flag";
      cover "frame lost under a crc-error record and a gap flag" crc_record;
      skip_valid := true;
      skip_first := last_traced + 1;
      skip_last := id - 1;
    end;
  end;
  traced_any := true;
  last_traced := id;
  crc_record := false;
  tap.gap_pending := false;
end;

procedure tap_data(id: fill_t; good: boolean);
var
  s: seq_t;
begin
  s := seq_of(id);
  if !good then
    crc_record := true;
    if tap.mode = normal then
      enter_hold();
    end;
    return;
  end;

  switch tap.mode
  case adopt:
    tap.mode := normal;
    tap.expected := (s + 1) % seq_count;
    trace(id);
  case normal:
    if distance(tap.expected, s) = 0 then
      tap.expected := (s + 1) % seq_count;
      trace(id);
    elsif distance(tap.expected, s) <= window then
      if skip_valid & skip_first <= id & id <= skip_last then
        cover "clean replay of a lost frame dropped as behind" true;
      end;
    else
      tap.gap_pending := true;
      tap.expected := (s + 1) % seq_count;
      trace(id);
      cover "sequence gap" true;
    end;
  case hold:
    if s = tap.expected then
      tap.mode := normal;
      tap.expected := (s + 1) % seq_count;
      trace(id);
      cover "hold left by the replay" true;
    end;
  end;
end;

procedure tap_afc(a: seq_t);
begin
  tap.afc_valid := true;
  tap.afc_last := a;
  tap.afc_lost := false;
  if tap.mode = hold & acknowledges(a) then
    leave_hold();
    if expect_from_afc then
      tap.expected := (a + 1) % seq_count;
    end;
    cover "hold left by an afc" true;
  end;
end;

procedure tap_control_dropped();
begin
  cover "control frame dropped at the tap" true;
  if drop_ends_hold then
    tap.afc_lost := true;
    if tap.mode = hold then
      leave_hold();
    end;
  end;
  if clear_on_drop then
    tap.afc_valid := false;
    undefine tap.afc_last;
  end;
end;

-- the receiver acknowledged up to base + count - 1
procedure free_frames(count: fill_t);
begin
  base_seq := (base_seq + count) % seq_count;
  sent := sent - count;
  if next_send > count then
    next_send := next_send - count;
  else
    next_send := 0;
  end;
  expected := expected - count;
  if traced_any then
    assert last_traced - count >= -lag_limit "traced frame beyond the model's identity range";
    last_traced := last_traced - count;
  end;
  if skip_valid & skip_last - count < -lag_limit then
    skip_valid := false;
    undefine skip_first;
    undefine skip_last;
  elsif skip_valid then
    skip_last := skip_last - count;
    if skip_first - count < -lag_limit then
      skip_first := -lag_limit;
    else
      skip_first := skip_first - count;
    end;
  end;
end;

startstate
begin
  errors := 0;
  base_seq := 0;
  sent := 0;
  next_send := 0;
  expected := 0;
  started := false;
  nac_pending := false;
  tap.mode := adopt;
  undefine tap.expected;
  tap.afc_valid := false;
  undefine tap.afc_last;
  tap.afc_lost := false;
  tap.gap_pending := false;
  traced_any := false;
  undefine last_traced;
  crc_record := false;
  skip_valid := false;
  undefine skip_first;
  undefine skip_last;
end;

-- next frame in order, a new one or part of a replay
ruleset e: data_error_t do
  rule "send data frame"
    (next_send < sent | sent < window) & (e = data_clean | errors < error_budget)
  ==>
  var
    id: fill_t;
    new: boolean;
  begin
    spend(e = data_clean);
    id := next_send;
    new := id = sent;
    if new then
      sent := sent + 1;
    end;
    next_send := next_send + 1;

    tap_data(id, !data_bad_at_tap(e));
    -- a frame the tracer misses when it first passes must be missed under a crc-error record
    if new & !(traced_any & last_traced = id) then
      assert crc_record "frame missed without a crc-error record";
    end;

    if data_bad_at_receiver(e) then
      nac_pending := true;
    elsif seq_of(id) = seq_of(expected) then
      assert id = expected "receiver sequence check aliased";
      expected := expected + 1;
      started := true;
    end;
  end;
end;

rule "replay timeout"
  next_send > 0
==>
begin
  next_send := 0;
end;

-- on the old rule a bad afc reaches the other direction with whatever number it carries
ruleset e: control_error_t; k: control_t; garbled: seq_t do
  rule "send control frame"
    (k = afc & started | k = nac & nac_pending)
    & (e = control_clean | errors < error_budget)
    & (garbled = 0 | !check_control_crc & control_bad_at_tap(e) & k = afc)
  ==>
  var
    a: seq_t;
    count: 1..seq_count;
  begin
    spend(e = control_clean);
    if k = nac then
      nac_pending := false;
    end;

    a := (seq_of(expected) + seq_count - 1) % seq_count;
    if !control_bad_at_tap(e) then
      if k = afc then
        tap_afc(a);
      end;
    elsif check_control_crc then
      tap_control_dropped();
    elsif k = afc then
      tap_afc(garbled);
    end;

    if control_bad_at_transmitter(e) then
      return;
    end;
    if k = nac then
      next_send := 0;
      return;
    end;
    count := distance(a, base_seq) + 1;
    if count <= sent then
      free_frames(count);
    else
      assert count = seq_count "acknowledgement outside the transmitter's window";
    end;
  end;
end;

liveness "every hold can end"
  tap.mode != hold;
