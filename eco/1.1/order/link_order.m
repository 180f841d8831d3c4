-- The link choice of the scheduler and the two uplinks, one rule a core cycle. Two lanes with at
-- most one event waiting each, frames of two entries and frame buffers of four entries stand for
-- the four lanes, frames of 6 to 18 entries and buffers of 256. The scheduler's header reads take
-- one cycle instead of five, and the larger link and the credit check come from the credit
-- register, one register behind the read pointer seen in the core, as in the RTL. Event data, CRC,
-- resets, stops of clk_tx and frames of different lengths are left out, so a short frame behind a
-- long one is not covered. Frames must be longer than one entry here, because the credit lags the
-- reads by up to one entry and a one-entry frame of another lane would not cover that lag, which
-- the frames of 6 entries and more in the RTL always do. Larger sizes (buffers of five or six
-- entries, frames of two or three entries, two waiting events a lane) ran past five minutes.
--
-- Every event goes to the link with the larger credit. LINK_RULE 1 holds an event of the lane
-- served last until the read pointer seen in the core has passed the first entry of the frame last
-- written (release 1.1), and 0 starts it at once.

const
  LANES: 2;
  DEPTH: 4;
  MIN_SIZE: 2;
  MAX_SIZE: 2;
  MAX_PENDING: 1;
  SEQUENCE: 4;
  LINK_RULE: 1;

type
  lane_t: 0..LANES-1;
  link_t: 0..1;
  pointer_t: 0..2*DEPTH-1;
  size_t: MIN_SIZE..MAX_SIZE;
  sequence_t: 0..SEQUENCE-1;
  phase_t: 0..2;
  step_t: enum { SELECT, HEADER, WAIT_CREDIT, FRAME, PUBLISH };

  entry_t: record
    first: boolean;
    lane: lane_t;
    sequence: sequence_t;
  end;

  buffer_t: record
    entries: array [0..DEPTH-1] of entry_t;
    local: pointer_t;
    published: pointer_t;
    read: pointer_t;
    write_seen: pointer_t;
    read_seen: pointer_t;
    credit: 0..DEPTH;
    data_ready: boolean;
  end;

var
  phase: phase_t;
  pending: array [lane_t] of 0..MAX_PENDING;
  served: array [lane_t] of sequence_t;
  expected: array [lane_t] of sequence_t;
  buffers: array [link_t] of buffer_t;
  best_link: link_t;
  step: step_t;
  lane: lane_t;
  last_lane: lane_t;
  size: size_t;
  left: 0..MAX_SIZE;
  link: link_t;
  credit_enough: array [link_t] of boolean;
  hold_active: boolean;
  sequence: sequence_t;
  last_start: pointer_t;
  last_waiting: boolean;

function used(b: buffer_t; p: pointer_t): 0..2*DEPTH-1;
begin
  return (b.local + 2*DEPTH - p) % (2*DEPTH);
end;

function held(): boolean;
begin
  return LINK_RULE = 1 & hold_active & last_waiting;
end;

procedure write_entry(l: link_t; first: boolean);
begin
  assert used(buffers[l], buffers[l].read) < DEPTH "frame buffer overflow";
  buffers[l].entries[buffers[l].local % DEPTH].first := first;
  if first then
    buffers[l].entries[buffers[l].local % DEPTH].lane := lane;
    buffers[l].entries[buffers[l].local % DEPTH].sequence := sequence;
  end;
  buffers[l].local := (buffers[l].local + 1) % (2*DEPTH);
end;

startstate
begin
  phase := 0;
  for j: lane_t do
    pending[j] := 0;
    served[j] := 0;
    expected[j] := 0;
  end;
  for l: link_t do
    for i: 0..DEPTH-1 do
      undefine buffers[l].entries[i];
    end;
    buffers[l].local := 0;
    buffers[l].published := 0;
    buffers[l].read := 0;
    buffers[l].write_seen := 0;
    buffers[l].read_seen := 0;
    buffers[l].credit := 0;
    buffers[l].data_ready := false;
    credit_enough[l] := false;
  end;
  best_link := 0;
  step := SELECT;
  lane := 0;
  last_lane := LANES-1;
  undefine size;
  left := 0;
  link := 0;
  hold_active := false;
  undefine sequence;
  last_start := 0;
  last_waiting := false;
end;

ruleset arrive0: boolean; arrive1: boolean; new_size: size_t do
rule "core cycle"
  true
==>
var
  starts: array [lane_t] of 0..2;
  next_credit: array [link_t] of 0..DEPTH;
  start_link: link_t;
  candidate: lane_t;
  found: boolean;
  read_before: array [link_t] of pointer_t;
  published_before: array [link_t] of pointer_t;
  step_before: step_t;
  link_before: link_t;
  start_before: pointer_t;
begin
  step_before := step;
  link_before := link;
  start_before := last_start;
  for l: link_t do
    read_before[l] := buffers[l].read;
    published_before[l] := buffers[l].published;
  end;

  -- uplinks read at a tx edge, from the pointers as they were before it
  if phase = 2 then
    for j: lane_t do
      starts[j] := 0;
    end;
    for l: link_t do
      if buffers[l].data_ready then
        buffers[l].data_ready := false;
      elsif buffers[l].read != buffers[l].write_seen then
        if buffers[l].entries[buffers[l].read % DEPTH].first then
          alias e: buffers[l].entries[buffers[l].read % DEPTH] do
            assert e.sequence = expected[e.lane] "frames of a lane start out of order";
            expected[e.lane] := (expected[e.lane] + 1) % SEQUENCE;
            starts[e.lane] := starts[e.lane] + 1;
          end;
        end;
        undefine buffers[l].entries[buffers[l].read % DEPTH];
        buffers[l].read := (buffers[l].read + 1) % (2*DEPTH);
        buffers[l].data_ready := true;
      end;
    end;
    for j: lane_t do
      assert starts[j] <= 1 "two frames of a lane start in one tx cycle";
    end;
  end;

  -- credit from the read pointer seen one core cycle late, then the larger link and whether each
  -- link can take the frame from the credit register, as in the RTL
  for l: link_t do
    next_credit[l] := DEPTH - used(buffers[l], buffers[l].read_seen);
  end;

  -- scheduler
  switch step
  case SELECT:
    found := false;
    candidate := last_lane;
    for offset: 1..LANES do
      if !found & pending[(last_lane + offset) % LANES] > 0 then
        found := true;
        candidate := (last_lane + offset) % LANES;
      end;
    end;
    if found then
      hold_active := candidate = last_lane;
      lane := candidate;
      last_lane := candidate;
      sequence := served[candidate];
      served[candidate] := (served[candidate] + 1) % SEQUENCE;
      size := new_size;
      step := HEADER;
    end;
  case HEADER:
    step := WAIT_CREDIT;
  case WAIT_CREDIT:
    start_link := best_link;
    if credit_enough[start_link] & !held() then
      link := start_link;
      last_start := buffers[start_link].local;
      write_entry(link, true);
      left := size - 1;
      step := (size = 1 ? PUBLISH : FRAME);
    end;
  case FRAME:
    write_entry(link, false);
    left := left - 1;
    if left = 0 then
      pending[lane] := pending[lane] - 1;
      step := PUBLISH;
    end;
  case PUBLISH:
    if size = 1 then
      pending[lane] := pending[lane] - 1;
    end;
    buffers[link].published := buffers[link].local;
    undefine size;
    undefine sequence;
    left := 0;
    step := SELECT;
  end;

  -- the last frame has started once the read pointer seen in the core has passed its first entry
  if LINK_RULE = 1 then
    if step_before = PUBLISH then
      last_waiting := true;
    elsif (buffers[link_before].read_seen + 2*DEPTH - start_before - 1) % (2*DEPTH) < DEPTH then
      last_waiting := false;
    end;
  end;

  for l: link_t do
    if step = WAIT_CREDIT then
      credit_enough[l] := buffers[l].credit >= size;
    else
      credit_enough[l] := false;
    end;
  end;
  if buffers[1].credit > buffers[0].credit then
    best_link := 1;
  else
    best_link := 0;
  end;
  for l: link_t do
    buffers[l].credit := next_credit[l];
    buffers[l].read_seen := read_before[l];
  end;

  -- derandomizers complete events in any cycle, and each uplink samples its write pointer
  if arrive0 & pending[0] < MAX_PENDING then
    pending[0] := pending[0] + 1;
  end;
  if arrive1 & pending[1] < MAX_PENDING then
    pending[1] := pending[1] + 1;
  end;
  if phase = 2 then
    for l: link_t do
      buffers[l].write_seen := published_before[l];
    end;
  end;
  phase := (phase + 1) % 3;
end;
end;

invariant "write pointers stay within the buffer"
  forall l: link_t do
    used(buffers[l], buffers[l].read) <= DEPTH
  end;

-- every state can reach one in which all frames have left and the scheduler waits
liveness "frames drain"
  step = SELECT & pending[0] = 0 & pending[1] = 0 &
  buffers[0].read = buffers[0].local & buffers[1].read = buffers[1].local;
