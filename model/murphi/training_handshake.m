-- Training handshake between the trainer and the device, message by message

const
  LANES: 2;
  EQ_MAX: 2;
  EQ_INIT: 0;
  MAX_TIMEOUTS: 2;
  CHANNEL: 2;

type
  lane_t: 0..LANES-1;
  eq_t: 0..EQ_MAX;
  count_t: 0..MAX_TIMEOUTS;
  taken_t: 0..EQ_MAX+1;
  slot_t: 0..CHANNEL;
  run_t: enum { IDLE, PLAYING, DONE, FAILED };
  request_t: enum { HOLD, INCREASE, DECREASE, FINISH };
  event_t: enum { STARTED, TIMEOUT, FINISHED, FAILURE, STOPPED };
  drop_t: enum { KEPT, STOP_WON, START_WON, MODE_CLEAR_WON };

  settings_t: array[lane_t] of eq_t;

  frame_t: record
    eq: settings_t;
    stale: boolean;
  end;

  feedback_t: record
    request: array[lane_t] of request_t;
    seen: settings_t;
    stale: boolean;
  end;

var
  -- trainer
  mode: boolean;
  run: run_t;
  eq: settings_t;
  timeouts: count_t;
  taken: taken_t;

  -- feedback frame held between its compare and its application
  held: boolean;
  held_eq: settings_t;
  held_done: boolean;

  -- lanes, one frame or feedback per slot
  frames: array[0..CHANNEL-1] of frame_t;
  frame_count: slot_t;
  answers: array[0..CHANNEL-1] of feedback_t;
  answer_count: slot_t;

  -- device
  target: settings_t;
  quiet: boolean;

  -- observer
  run_open: boolean;
  done_seen: boolean;
  stale_ignored: boolean;
  stale_applied: boolean;
  held_seen: settings_t;
  held_stale: boolean;
  last_drop: drop_t;

-- Records in the order the status stream sees them
procedure report(event: event_t);
begin
  switch event
  case STARTED:
    run_open := true;
  case TIMEOUT:
    assert run_open "timeout reported outside a run";
    assert !held "timeout reported while a feedback frame was held";
  case FINISHED, FAILURE, STOPPED:
    assert run_open "run ended twice";
    run_open := false;
  endswitch;
end;

function step(value: eq_t; request: request_t): eq_t;
begin
  switch request
  case INCREASE:
    if value >= EQ_MAX then return EQ_MAX; else return value + 1; endif;
  case DECREASE:
    if value = 0 then return 0; else return value - 1; endif;
  else
    return value;
  endswitch;
end;

-- Setting of a lane after n applied frames, each one step towards the device's target
function toward(start: eq_t; goal: eq_t; n: taken_t): eq_t;
begin
  if start < goal then
    if goal - start < n then return goal; else return start + n; endif;
  else
    if start - goal < n then return goal; else return start - n; endif;
  endif;
end;

procedure clear_held();
begin
  held := false;
  undefine held_eq;
  undefine held_done;
  undefine held_seen;
  undefine held_stale;
end;

procedure drop_held(cause: drop_t);
begin
  if held then
    clear_held();
    last_drop := cause;
  endif;
end;

procedure send_answer(f: frame_t);
var a: feedback_t;
begin
  for l: lane_t do
    if f.eq[l] < target[l] then
      a.request[l] := INCREASE;
    elsif f.eq[l] > target[l] then
      a.request[l] := DECREASE;
    else
      a.request[l] := FINISH;
    endif;
  endfor;
  a.seen := f.eq;
  a.stale := f.stale;
  answers[answer_count] := a;
  answer_count := answer_count + 1;
end;

procedure pop_frame();
begin
  for i := 0 to CHANNEL-2 do
    frames[i] := frames[i+1];
  endfor;
  undefine frames[CHANNEL-1];
  frame_count := frame_count - 1;
end;

procedure pop_answer();
begin
  for i := 0 to CHANNEL-2 do
    answers[i] := answers[i+1];
  endfor;
  undefine answers[CHANNEL-1];
  answer_count := answer_count - 1;
end;

-- START marks everything on the lanes as left over from the previous run
procedure mark_stale();
begin
  for i := 0 to CHANNEL-1 do
    if i < frame_count then frames[i].stale := true; endif;
    if i < answer_count then answers[i].stale := true; endif;
  endfor;
end;

ruleset t0: eq_t; t1: eq_t do
startstate "reset"
begin
  mode := false;
  run := IDLE;
  for l: lane_t do eq[l] := EQ_INIT; endfor;
  timeouts := 0;
  taken := 0;
  clear_held();
  undefine frames;
  frame_count := 0;
  undefine answers;
  answer_count := 0;
  target[0] := t0;
  target[1] := t1;
  quiet := false;
  run_open := false;
  done_seen := false;
  stale_ignored := false;
  stale_applied := false;
  last_drop := KEPT;
end;
end;

-- Host commands

rule "host sets TRAIN_MODE" !quiet & !mode ==>
begin
  mode := true;
end;

rule "host clears TRAIN_MODE" !quiet & mode ==>
begin
  mode := false;
  drop_held(MODE_CLEAR_WON);
  if run = PLAYING then
    run := IDLE;
    report(STOPPED);
  endif;
end;

rule "host sends START" !quiet ==>
begin
  if mode then
    drop_held(START_WON);
    run := PLAYING;
    for l: lane_t do eq[l] := EQ_INIT; endfor;
    timeouts := 0;
    taken := 0;
    mark_stale();
    report(STARTED);
  endif;
end;

rule "host sends STOP" !quiet ==>
begin
  if run = PLAYING then
    drop_held(STOP_WON);
    run := IDLE;
    report(STOPPED);
  endif;
end;

-- Trainer

rule "trainer sends a training frame" run = PLAYING & frame_count < CHANNEL ==>
begin
  frames[frame_count].eq := eq;
  frames[frame_count].stale := false;
  frame_count := frame_count + 1;
end;

rule "feedback timer expires" run = PLAYING & !held ==>
begin
  if timeouts + 1 >= MAX_TIMEOUTS then
    timeouts := MAX_TIMEOUTS;
    run := FAILED;
    report(FAILURE);
  else
    timeouts := timeouts + 1;
    report(TIMEOUT);
  endif;
end;

-- A feedback frame takes a marker beat and a word beat, so none arrives while another is held
rule "trainer takes a feedback frame" answer_count > 0 & !held ==>
var a: feedback_t;
var all_done: boolean;
var current: boolean;
begin
  a := answers[0];
  pop_answer();
  current := true;
  for l: lane_t do
    if a.seen[l] != eq[l] then current := false; endif;
  endfor;
  switch run
  case PLAYING:
    if !current then
      -- made for settings that are no longer sent
      if a.stale then stale_ignored := true; endif;
      return;
    endif;
    all_done := true;
    for l: lane_t do
      held_eq[l] := step(eq[l], a.request[l]);
      if a.request[l] != FINISH then all_done := false; endif;
    endfor;
    held := true;
    held_done := all_done;
    held_seen := a.seen;
    held_stale := a.stale;
  case IDLE, DONE, FAILED:
    -- left over from a run that has ended
  else
    error "feedback in an unexpected trainer state";
  endswitch;
end;

-- Applied in the cycle after its compare unless a TRAIN_MODE clear, STOP or START comes first
rule "trainer applies the held feedback frame" held ==>
var complete: boolean;
begin
  assert run = PLAYING "feedback frame applied outside a run";
  assert eq = held_seen "held feedback frame applied to settings it was not compared with";
  eq := held_eq;
  timeouts := 0;
  taken := taken + 1;
  if held_stale then stale_applied := true; endif;
  complete := held_done;
  clear_held();
  if complete then
    run := DONE;
    report(FINISHED);
    for l: lane_t do
      assert eq[l] = target[l] "done with settings off the device's target";
    endfor;
    done_seen := true;
  endif;
end;

-- Device

-- The device answers every frame it can, stale ones included
rule "device takes a training frame" frame_count > 0 ==>
var f: frame_t;
begin
  f := frames[0];
  pop_frame();
  if !quiet & answer_count < CHANNEL then
    send_answer(f);
  endif;
end;

rule "return lane corrupts a feedback frame" !quiet & answer_count > 0 ==>
begin
  pop_answer();
end;

rule "device and host fall silent" !quiet ==>
begin
  quiet := true;
end;

rule "nothing left to do" quiet & run != PLAYING ==>
begin
end;

invariant "playing only in training mode" run = PLAYING -> mode;
invariant "timeout count within its limit" run != FAILED -> timeouts < MAX_TIMEOUTS;
invariant "run record open exactly while playing" run_open = (run = PLAYING);
invariant "settings moved once for every feedback frame taken"
  forall l: lane_t do eq[l] = toward(EQ_INIT, target[l], taken) endforall;

liveness "playing has a timed exit" !(quiet & run = PLAYING);

cover "training finishes" done_seen;
cover "training fails" run = FAILED;
cover "left-over feedback ignored after START" stale_ignored;
cover "left-over feedback that still fits is applied" stale_applied;
cover "held feedback dropped by STOP" last_drop = STOP_WON;
cover "held feedback dropped by START" last_drop = START_WON;
cover "held feedback dropped by clearing TRAIN_MODE" last_drop = MODE_CLEAR_WON;
