-- Trainer playback and adapt pipeline, cycle by cycle

const
  DEPTH: 6;
  READ_LATENCY: 4;
  MAX_LENGTH: 3;
  VERSIONS: 3;
  NUMBERS: 4;

type
  word_t: 0..MAX_LENGTH-1;
  length_t: 1..MAX_LENGTH;
  fill_t: 0..DEPTH;
  version_t: 0..VERSIONS-1;
  number_t: 0..NUMBERS-1;
  event_t: enum { NOTHING, ADAPT, FINISH, START, MODE_OFF, MODE_ON };

  beat_t: record
    marker: boolean;
    word: word_t;
    last: boolean;
    fresh: boolean;
  end;

  stage_t: record
    valid: boolean;
    beat: beat_t;
  end;

var
  length: length_t;
  mode: boolean;
  playing: boolean;
  eq: version_t;

  -- fetch
  fetch_in_frame: boolean;
  fetch_word: word_t;
  credit: fill_t;
  delay: array[0..READ_LATENCY-1] of stage_t;

  -- prefetch queue, head at entry 0
  queue: array[0..DEPTH-1] of beat_t;
  count: fill_t;

  -- output register
  out_valid: boolean;
  out_beat: beat_t;
  out_eq: version_t;
  out_number: number_t;
  out_in_frame: boolean;
  frame_number: number_t;

  -- observer
  expect_word: boolean;
  expect_index: word_t;
  expect_number: number_t;
  primed: boolean;
  clean: boolean;
  adapted: boolean;
  adapt_seen: boolean;
  marker_waiting: boolean;

function in_flight(): fill_t;
var n: fill_t;
begin
  n := 0;
  for i := 0 to READ_LATENCY-1 do
    if delay[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure flush();
begin
  for i := 0 to READ_LATENCY-1 do
    delay[i].valid := false;
    undefine delay[i].beat;
  endfor;
  undefine queue;
  count := 0;
  credit := DEPTH;
  fetch_in_frame := false;
  undefine fetch_word;
  out_valid := false;
  undefine out_beat;
  undefine out_eq;
  undefine out_number;
  out_in_frame := false;
end;

-- Beats fetched before the run ended may be followed by a hole
procedure age_all();
begin
  for i := 0 to READ_LATENCY-1 do
    if delay[i].valid then delay[i].beat.fresh := false; endif;
  endfor;
  for i := 0 to DEPTH-1 do
    if i < count then queue[i].fresh := false; endif;
  endfor;
  if out_valid then out_beat.fresh := false; endif;
end;

ruleset n: length_t do
startstate "reset"
begin
  length := n;
  mode := false;
  playing := false;
  eq := 0;
  flush();
  frame_number := 0;
  expect_word := false;
  undefine expect_index;
  expect_number := 0;
  primed := false;
  clean := false;
  adapted := false;
  adapt_seen := false;
  marker_waiting := false;
end;
end;

ruleset ready: boolean; event: event_t do
rule "core clock"
  (event != MODE_ON | !mode) & (event != MODE_OFF | mode)
==>
var abort: boolean;
var handed: boolean;
var can_load: boolean;
var head: beat_t;
var take: boolean;
var drop: boolean;
var fetch: boolean;
var beat: beat_t;
var arriving: stage_t;
var next_eq: version_t;
var next_playing: boolean;
var ended: boolean;
var free: fill_t;
begin
  abort := !mode;
  free := credit;
  handed := out_valid & ready;
  can_load := !out_valid | ready;

  -- what the distributor takes this cycle
  if handed then
    if out_beat.marker then
      assert !expect_word "marker inside a frame";
      assert out_number = expect_number "frame number out of order";
      assert playing | marker_waiting "new frame after the run ended";
      expect_number := (expect_number + 1) % NUMBERS;
      expect_word := true;
      expect_index := 0;
      marker_waiting := false;
      if playing & out_beat.fresh then primed := true; endif;
    else
      assert expect_word "pattern word outside a frame";
      assert out_beat.word = expect_index "pattern word out of order";
      assert out_eq = eq "word sent with settings no longer in force";
      if adapted & !out_beat.last then adapt_seen := true; endif;
      assert out_beat.last = (out_beat.word = length - 1) "last flag misplaced";
      if out_beat.last then
        expect_word := false;
        undefine expect_index;
      else
        expect_index := expect_index + 1;
      endif;
    endif;
  elsif !abort & !out_valid then
    assert !expect_word "bubble inside a frame";
    assert !(primed & playing) "gap between frames";
  endif;

  -- control, one event per cycle
  next_eq := eq;
  next_playing := playing;
  ended := false;
  adapted := false;
  if abort then
    next_playing := false;
  else
    switch event
    case START:
      next_eq := 0;
      next_playing := true;
      clean := true;
    case ADAPT:
      if playing then
        next_eq := (eq + 1) % VERSIONS;
        adapted := true;
      endif;
    case FINISH:
      if playing then
        next_playing := false;
        ended := true;
        primed := false;
        clean := false;
        age_all();
      endif;
    else
    endswitch;
  endif;
  switch event
  case MODE_ON:
    mode := true;
  case MODE_OFF:
    mode := false;
  else
  endswitch;

  -- a marker taken in the cycle of a flush still counts
  if handed & out_beat.marker then
    frame_number := (frame_number + 1) % NUMBERS;
  endif;

  if abort then
    flush();
    expect_word := false;
    undefine expect_index;
    primed := false;
    clean := false;
    marker_waiting := false;
  else
    -- output stage
    take := false;
    drop := false;
    if count > 0 then
      head := queue[0];
      if head.marker then
        if playing then
          take := can_load;
        else
          drop := true;
        endif;
      else
        if out_in_frame then
          take := can_load;
        else
          drop := true;
        endif;
      endif;
    endif;

    if take then
      out_valid := true;
      out_beat := head;
      if head.marker then
        out_number := frame_number;
        out_in_frame := true;
        undefine out_eq;
      else
        undefine out_number;
        out_eq := next_eq;
        if head.last then out_in_frame := false; endif;
      endif;
    elsif handed then
      out_valid := false;
      undefine out_beat;
      undefine out_eq;
      undefine out_number;
    elsif out_valid & !out_beat.marker then
      out_eq := next_eq;
    endif;

    if take | drop then
      for i := 0 to DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      undefine queue[DEPTH-1];
      count := count - 1;
      credit := credit + 1;
    endif;

    -- pattern data returning from the memory
    arriving := delay[READ_LATENCY-1];
    for i := READ_LATENCY-1 to 1 by -1 do
      delay[i] := delay[i-1];
    endfor;
    if arriving.valid then
      assert count < DEPTH "prefetch queue overflow";
      queue[count] := arriving.beat;
      count := count + 1;
    endif;

    -- fetch, finishing a frame once started
    -- the credit of a slot freed in this cycle is used from the next one
    fetch := (playing | fetch_in_frame) & free > 0;
    if fetch then
      if !fetch_in_frame then
        beat.marker := true;
        undefine beat.word;
        beat.last := false;
        fetch_in_frame := true;
        fetch_word := 0;
      else
        beat.marker := false;
        beat.word := fetch_word;
        beat.last := fetch_word = length - 1;
        if beat.last then
          fetch_in_frame := false;
          undefine fetch_word;
        else
          fetch_word := fetch_word + 1;
        endif;
      endif;
      -- beats fetched since START follow one another without a hole
      beat.fresh := playing & clean;
      delay[0].valid := true;
      delay[0].beat := beat;
      credit := credit - 1;
    else
      delay[0].valid := false;
      undefine delay[0].beat;
    endif;
  endif;

  -- a marker already in the output register still opens its frame
  if ended then
    marker_waiting := out_valid & out_beat.marker;
  endif;

  eq := next_eq;
  playing := next_playing;
end;
end;

invariant "credits account for every slot" credit + count + in_flight() = DEPTH;

cover "back-to-back frames checked" primed;
cover "prefetch queue full" count = DEPTH;
cover "frame finished after the run ended" marker_waiting;
cover "word taken in the cycle after an adapt, inside a frame" adapt_seen;

liveness "a started frame is finished" !expect_word;
liveness "playback returns to a frame boundary" !out_in_frame;
