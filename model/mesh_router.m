-- Mesh router allocation pipeline

const
  BUFFER_DEPTH: 2;
  INGRESS_DEPTH: 2;
  SATURATED: false;
  WARMUP_CYCLES: 3;

  -- Seeded faults, each of which a check must catch: 1 pointer stays on the
  -- winner, 2 buffer writes an arrival ahead of the head, 3 local grant passes an output
  -- register, 4 credit counter ignores grants.
  FAULT: 0;

  NORTH: 0;
  EAST: 1;
  SOUTH: 2;
  WEST: 3;
  LOCAL: 4;
  NO_PORT: 5;
  ACTIVE_INPUTS: 3;

type
  Port: 0..4;
  PortOrNone: 0..5;
  Offset: -2..1;
  Count: 0..BUFFER_DEPTH;
  IngressCount: 0..INGRESS_DEPTH;
  Color: 0..2;
  Tracked: 1..2;
  Slot: 0..BUFFER_DEPTH-1;

  Flit: record
    dx: Offset;
    dy: Offset;
    color: Color;
  end;

  Fifo: record
    count: Count;
    entry: array [Slot] of Flit;
  end;

  TrackStatus: enum { T_IDLE, T_QUEUED, T_OUTPUT, T_DONE };

var
  input_fifo: array [Port] of Fifo;

  south_counter: Count;
  south_credit_in: boolean;
  south_valid: boolean;
  south_color: Color;
  south_pointer: Port;

  partner_count: Count;
  partner_credit: boolean;

  local_pointer: Port;
  local_valid: boolean;
  ingress_count: IngressCount;

  track: array [Tracked] of TrackStatus;
  track_input: PortOrNone;
  track_output: PortOrNone;
  track_flit: array [Tracked] of Flit;
  track_wait: 0..ACTIVE_INPUTS-1;
  cycles: 0..WARMUP_CYCLES;

-- Routing

function route(f: Flit): Port;
begin
  if f.dx > 0 then return EAST; endif;
  if f.dx < 0 then return WEST; endif;
  if f.dy > 0 then return NORTH; endif;
  if f.dy < 0 then return SOUTH; endif;
  return LOCAL;
end;

function forward(f: Flit; output: Port): Flit;
var g: Flit;
begin
  g := f;
  if output = EAST then g.dx := f.dx - 1; endif;
  if output = WEST then g.dx := f.dx + 1; endif;
  if output = NORTH then g.dy := f.dy - 1; endif;
  if output = SOUTH then g.dy := f.dy + 1; endif;
  return g;
end;

function connected(output: Port): boolean;
begin
  return output = SOUTH;
end;

-- Arrivals

-- Kind 1 heads south on every input, so that a saturated run loads one output.
-- West kind 3 has dy < 0 as well and must still go east first.
function arrival(input: Port; kind: 0..3): Flit;
var f: Flit;
begin
  f.color := 0;
  f.dx := 0;
  f.dy := 0;
  if input = NORTH then
    if kind = 1 then f.dy := -1; endif;
  elsif input = EAST then
    if kind = 1 then f.dy := -2; endif;
    if kind = 2 then f.dy := 1; endif;
  elsif input = WEST then
    if kind = 1 then f.dy := -1; endif;
    if kind = 3 then f.dx := 1; f.dy := -1; endif;
  endif;
  return f;
end;

function markable(input: Port; kind: 0..3): boolean;
begin
  if kind = 0 then return false; endif;
  if track[1] = T_IDLE then return true; endif;
  return track[1] = T_QUEUED & track[2] = T_IDLE & track_input = input &
         track_output = route(arrival(input, kind));
end;

function colored(c: Color): 0..20;
var n: 0..20;
begin
  n := 0;
  for i: Port do
    for j: Slot do
      if j < input_fifo[i].count then
        if input_fifo[i].entry[j].color = c then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if south_valid then
    if south_color = c then n := n + 1; endif;
  endif;
  return n;
end;

-- Tracked flits

procedure granted(f: Flit; output: Port);
begin
  if f.color != 0 then
    assert track[f.color] = T_QUEUED "tracked flit granted twice";
    assert output = track_output "tracked flit granted the wrong output";
    assert f.dx = track_flit[f.color].dx & f.dy = track_flit[f.color].dy "tracked flit changed in the buffer";
    if f.color = 2 then
      assert track[1] != T_QUEUED "flits of one input and output reordered";
    endif;
    track[f.color] := (output = LOCAL ? T_DONE : T_OUTPUT);
  endif;
end;

procedure dropped(f: Flit);
begin
  if f.color != 0 then
    assert !connected(track_output) & track_output != LOCAL "tracked flit dropped on a connected port";
    if f.color = 2 then
      assert track[1] != T_QUEUED "flits of one input and output reordered";
    endif;
    track[f.color] := T_DONE;
  endif;
end;

procedure delivered(c: Color);
begin
  if c != 0 then
    assert track[c] = T_OUTPUT "tracked flit delivered twice";
    if c = 2 then
      assert track[1] = T_DONE "flits of one input and output reordered";
    endif;
    track[c] := T_DONE;
  endif;
end;

procedure retire_tracking();
begin
  if track[1] = T_DONE & (track[2] = T_IDLE | track[2] = T_DONE) then
    for t: Tracked do track[t] := T_IDLE; endfor;
    track_input := NO_PORT;
    track_output := NO_PORT;
    undefine track_flit;
    track_wait := 0;
  endif;
end;

-- Input buffers

procedure pop(var q: Fifo);
begin
  for j: Slot do
    if j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push(var q: Fifo; f: Flit);
begin
  assert q.count < BUFFER_DEPTH "flit written into a full input buffer";
  if FAULT = 2 & q.count = 1 then
    q.entry[1] := q.entry[0];
    q.entry[0] := f;
  else
    q.entry[q.count] := f;
  endif;
  q.count := q.count + 1;
end;

-- Reset

startstate "reset"
begin
  for i: Port do
    input_fifo[i].count := 0;
    undefine input_fifo[i].entry;
  endfor;
  south_counter := BUFFER_DEPTH;
  south_credit_in := false;
  south_valid := false;
  undefine south_color;
  south_pointer := 0;
  partner_count := 0;
  partner_credit := false;
  local_pointer := 0;
  local_valid := false;
  ingress_count := 0;
  for t: Tracked do track[t] := T_IDLE; endfor;
  track_input := NO_PORT;
  track_output := NO_PORT;
  undefine track_flit;
  track_wait := 0;
  cycles := 0;
end;

-- One clock cycle

ruleset north_kind: 0..2; east_kind: 0..2; west_kind: 0..3; mark: 0..3;
        partner_pop: boolean; ingress_pop: boolean do
rule "cycle"
  (north_kind = 0 | input_fifo[NORTH].count < BUFFER_DEPTH) &
  (east_kind = 0 | input_fifo[EAST].count < BUFFER_DEPTH) &
  (west_kind = 0 | input_fifo[WEST].count < BUFFER_DEPTH) &
  (!partner_pop | partner_count > 0) &
  (!ingress_pop | ingress_count > 0) &
  (mark = 0 |
    (mark = 1 & markable(NORTH, north_kind)) |
    (mark = 2 & markable(EAST, east_kind)) |
    (mark = 3 & markable(WEST, west_kind))) &
  (!SATURATED |
    (mark = 0 &
     north_kind = (input_fifo[NORTH].count < BUFFER_DEPTH ? 1 : 0) &
     east_kind = (input_fifo[EAST].count < BUFFER_DEPTH ? 1 : 0) &
     west_kind = (input_fifo[WEST].count < BUFFER_DEPTH ? 1 : 0) &
     partner_pop = (partner_count > 0) &
     ingress_pop = (ingress_count > 0)))
==>
var
  target: array [Port] of PortOrNone;
  request: array [Port] of boolean;
  popped: array [Port] of boolean;
  head: Flit;
  south_winner: PortOrNone;
  local_winner: PortOrNone;
  candidate: Port;
  winner: PortOrNone;
  kind: 0..3;
  incoming: Flit;
  color: Color;
  counter: 0..BUFFER_DEPTH+1;
  credit_wire: boolean;
begin
  credit_wire := partner_credit;

  -- pick the tracked arrival before any flit moves
  color := 0;
  if mark != 0 then
    color := (track[1] = T_IDLE ? 1 : 2);
  endif;

  -- route heads and drop those for unconnected outputs
  for i: Port do
    target[i] := NO_PORT;
    request[i] := false;
    popped[i] := false;
    if input_fifo[i].count > 0 then
      head := input_fifo[i].entry[0];
      target[i] := route(head);
      if target[i] = LOCAL then
        request[i] := ingress_count < INGRESS_DEPTH;
      elsif connected(target[i]) then
        request[i] := south_counter > 0;
      else
        dropped(head);
        popped[i] := true;
      endif;
    endif;
  endfor;

  -- allocate each output round robin from its pointer
  south_winner := NO_PORT;
  local_winner := NO_PORT;
  for k: Port do
    candidate := (south_pointer + k) % 5;
    if south_winner = NO_PORT & request[candidate] & target[candidate] = SOUTH then
      south_winner := candidate;
    endif;
    candidate := (local_pointer + k) % 5;
    if local_winner = NO_PORT & request[candidate] & target[candidate] = LOCAL then
      local_winner := candidate;
    endif;
  endfor;

  -- count grants that pass over the tracked head
  if track[1] = T_QUEUED then
    if input_fifo[track_input].entry[0].color = 1 & request[track_input] then
      winner := (track_output = SOUTH ? south_winner : local_winner);
      if winner != track_input then
        assert track_wait < ACTIVE_INPUTS - 1 "tracked flit passed over more often than round robin allows";
        track_wait := track_wait + 1;
      endif;
    endif;
  endif;

  -- partner frees a slot and returns its credit in the next cycle
  if partner_pop then
    partner_count := partner_count - 1;
  endif;
  partner_credit := partner_pop;

  -- south output register reaches the partner
  if south_valid then
    delivered(south_color);
    assert partner_count + (partner_pop ? 1 : 0) < BUFFER_DEPTH "flit written into the partner's full buffer";
    partner_count := partner_count + 1;
  endif;

  -- load the south output register
  counter := south_counter;
  if south_winner != NO_PORT then
    head := input_fifo[south_winner].entry[0];
    granted(head, SOUTH);
    south_valid := true;
    south_color := head.color;
    south_pointer := (FAULT = 1 ? south_winner : (south_winner + 1) % 5);
    popped[south_winner] := true;
    if FAULT != 4 then
      counter := counter - 1;
    endif;
  else
    south_valid := false;
    undefine south_color;
  endif;

  -- add the credit registered last cycle, register this cycle's
  if south_credit_in then
    counter := counter + 1;
  endif;
  assert counter <= BUFFER_DEPTH "credit returned to a full counter";
  south_counter := counter;
  south_credit_in := credit_wire;

  -- write the local winner into the ingress buffer
  if ingress_pop then
    ingress_count := ingress_count - 1;
  endif;
  if local_valid then
    assert ingress_count + (ingress_pop ? 1 : 0) < INGRESS_DEPTH "flit written into the full ingress buffer";
    ingress_count := ingress_count + 1;
    local_valid := false;
  endif;
  if local_winner != NO_PORT then
    head := input_fifo[local_winner].entry[0];
    granted(head, LOCAL);
    if FAULT = 3 then
      local_valid := true;
    else
      assert ingress_count + (ingress_pop ? 1 : 0) < INGRESS_DEPTH "flit written into the full ingress buffer";
      ingress_count := ingress_count + 1;
    endif;
    local_pointer := (local_winner + 1) % 5;
    popped[local_winner] := true;
  endif;

  -- pop input buffers, then write arrivals
  for i: Port do
    if popped[i] then
      pop(input_fifo[i]);
    endif;
  endfor;
  for i: Port do
    kind := 0;
    if i = NORTH then kind := north_kind; endif;
    if i = EAST then kind := east_kind; endif;
    if i = WEST then kind := west_kind; endif;
    if kind != 0 then
      incoming := arrival(i, kind);
      if (mark = 1 & i = NORTH) | (mark = 2 & i = EAST) | (mark = 3 & i = WEST) then
        incoming.color := color;
        track[color] := T_QUEUED;
        track_flit[color] := incoming;
        if color = 1 then
          track_input := i;
          track_output := route(incoming);
          track_wait := 0;
        endif;
      endif;
      push(input_fifo[i], incoming);
    endif;
  endfor;

  retire_tracking();
  if SATURATED & cycles < WARMUP_CYCLES then
    cycles := cycles + 1;
  endif;
end;
end;

-- Properties

invariant "tracked flit neither lost nor duplicated"
  forall t: Tracked do
    colored(t) = (track[t] = T_QUEUED | track[t] = T_OUTPUT ? 1 : 0)
  end;

invariant "credit conservation on the south link"
  south_counter + (south_valid ? 1 : 0) + (south_credit_in ? 1 : 0) +
  partner_count + (partner_credit ? 1 : 0) = BUFFER_DEPTH;

invariant "one flit per cycle when saturated"
  !SATURATED | cycles < WARMUP_CYCLES | south_valid;

cover "three inputs request the south output"
  SATURATED |
  south_counter > 0 &
  forall i: Port do
    !(i = NORTH | i = EAST | i = WEST) | (input_fifo[i].count > 0 & route(input_fifo[i].entry[0]) = SOUTH)
  end;

cover "tracked flit passed over twice"
  SATURATED | track_wait = ACTIVE_INPUTS - 1;
