-- Cluster links and credits

const
  MESH: false;
  NUM_CORES: 2;
  ARRAY_RULE: true;
  COUNT_DISCONNECTED_CREDITS: true;
  TRACKING: false;
  DRAIN: true;

  -- Seeded faults, each of which a check must catch: 1 delivery forgets the
  -- cores still to receive a broadcast, 2 the east link passes the newer flit first.
  FAULT: 0;

  EVENT_LINK_CREDITS: 1;
  TAG_QUEUE_DEPTH: 1;
  DELIVERY_FIFO_DEPTH: 1;
  LOCAL_INPUT_DEPTH: 1;
  MESH_BUFFER_DEPTH: 2;
  WEST_BUFFER_DEPTH: 1;
  INGRESS_FIFO_DEPTH: 1;
  MAX_QUEUE: 2;

  ALL_CORES: (NUM_CORES = 1 ? 1 : 3);
  REMOTE: 4;
  OFF_MESH: 5;

type
  Core: 0..NUM_CORES-1;
  Mask: 0..3;
  Dest: 0..5;
  Color: 0..2;
  Tracked: 1..2;

  Item: record
    color: Color;
    dest: Dest;
  end;

  Queue: record
    count: 0..MAX_QUEUE;
    entry: array [0..MAX_QUEUE-1] of Item;
  end;

  Origin: enum { O_NONE, O_CORE0, O_CORE1, O_MESH };
  TrackStatus: enum { T_IDLE, T_FLIGHT, T_DONE };

var
  -- core side
  spike_valid: array [Core] of boolean;
  event_credits: array [Core] of 0..EVENT_LINK_CREDITS;
  tag_queue: array [Core] of 0..TAG_QUEUE_DEPTH;
  word_valid: array [Core] of boolean;

  -- link wires
  event_wire: array [Core] of Queue;
  tag_wire: array [Core] of Queue;

  -- top
  event_fifo: array [Core] of Queue;
  inject_pointer: Core;
  local_fifo: Queue;
  local_input: Queue;
  ingress_delivery: Queue;
  delivery_valid: boolean;
  delivery_color: Color;
  delivery_set: Mask;
  prefer_ingress: boolean;
  tag_credits: array [Core] of 0..TAG_QUEUE_DEPTH;

  -- mesh link to the partner
  east_connected: boolean;
  east_credits: 0..MESH_BUFFER_DEPTH;
  east_wire: Queue;
  partner_fifo: Queue;
  east_credit_wire: 0..MESH_BUFFER_DEPTH;
  partner_credits: 0..MESH_BUFFER_DEPTH;
  west_wire: Queue;
  east_input: Queue;
  west_credit_wire: 0..MESH_BUFFER_DEPTH;
  ingress_fifo: Queue;

  -- tracked events
  track: array [Tracked] of TrackStatus;
  track_origin: Origin;
  track_dest: Dest;
  track_targets: array [Tracked] of Mask;

  -- sources stopped, everything must drain
  draining: boolean;

-- Queues

procedure push(var q: Queue; item: Item; depth: 0..MAX_QUEUE);
begin
  assert q.count < depth "message into a full buffer";
  q.entry[q.count] := item;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for j: 0..MAX_QUEUE-1 do
    if j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    endif;
  endfor;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

function head(q: Queue): Item;
begin
  return q.entry[0];
end;

function blank(color: Color): Item;
var item: Item;
begin
  item.color := color;
  undefine item.dest;
  return item;
end;

function holds(var q: Queue; c: Color): 0..MAX_QUEUE;
var n: 0..MAX_QUEUE;
begin
  n := 0;
  for j: 0..MAX_QUEUE-1 do
    if j < q.count then
      if q.entry[j].color = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function weight(c: Core): 1..2;
begin
  return (c = 0 ? 1 : 2);
end;

function bit(m: Mask; c: Core): boolean;
begin
  return (m / weight(c)) % 2 = 1;
end;

function without(m: Mask; c: Core): Mask;
begin
  return (bit(m, c) ? m - weight(c) : m);
end;

function core_origin(c: Core): Origin;
begin
  return (c = 0 ? O_CORE0 : O_CORE1);
end;

-- Event kinds

-- A local event goes to its own core or to every core.
function kind_allowed(c: Core; d: Dest): boolean;
begin
  if d = OFF_MESH then return MESH; endif;
  if d = REMOTE then return true; endif;
  return d = weight(c) | d = ALL_CORES;
end;

-- The abstract mesh sends broadcasts, and the partner any mask.
function mask_allowed(m: Mask): boolean;
begin
  return (MESH ? m <= ALL_CORES : m = ALL_CORES);
end;

-- Tracking

-- Cores are alike, so core 0 stands for every core as a source. Flits from
-- the mesh are tracked where the mesh is modelled.
function can_mark(o: Origin): boolean;
begin
  if !TRACKING | o = O_CORE1 | (o = O_MESH & !MESH) then return false; endif;
  if track[1] = T_IDLE then return true; endif;
  return track[1] = T_FLIGHT & track[2] = T_IDLE & track_origin = o;
end;

procedure mark(var item: Item; o: Origin);
var t: Tracked;
begin
  t := (track[1] = T_IDLE ? 1 : 2);
  item.color := t;
  track[t] := T_FLIGHT;
  undefine track_targets[t];
  if t = 1 then
    track_origin := o;
    undefine track_dest;
  endif;
end;

procedure retire_tracking();
begin
  if track[1] = T_DONE & track[2] != T_FLIGHT then
    for t: Tracked do
      track[t] := T_IDLE;
      undefine track_targets[t];
    endfor;
    track_origin := O_NONE;
    undefine track_dest;
  endif;
end;

-- A tracked event reaches one of its cores
procedure reached(t: Color; c: Core);
begin
  if t != 0 then
    assert track[t] = T_FLIGHT "tag delivered after its event was done";
    assert bit(track_targets[t], c) "tag delivered to a core outside its mask";
    if t = 2 & track[1] = T_FLIGHT then
      assert !bit(track_targets[1], c) "tags of one source overtook each other";
    endif;
    track_targets[t] := without(track_targets[t], c);
    if track_targets[t] = 0 then
      track[t] := T_DONE;
    endif;
    retire_tracking();
  endif;
end;

-- A tracked event leaves on the mesh
procedure left(t: Color);
begin
  if t != 0 then
    assert track[t] = T_FLIGHT "tracked event left twice";
    if t = 2 then
      assert track[1] != T_FLIGHT "flits of one source overtook each other";
    endif;
    track[t] := T_DONE;
    retire_tracking();
  endif;
end;

-- A tracked event is dropped at an output or has mask 0, so it reaches nothing
procedure discarded(t: Color);
begin
  if t != 0 then
    assert track[t] = T_FLIGHT "tracked event left twice";
    track[t] := T_DONE;
    retire_tracking();
  endif;
end;

procedure targets_known(t: Color; m: Mask);
begin
  if t != 0 then
    track_targets[t] := m;
  endif;
end;

-- Credits

procedure return_credit(var counter: 0..MESH_BUFFER_DEPTH; depth: 0..MESH_BUFFER_DEPTH);
begin
  assert counter < depth "credit returned to a full counter";
  counter := counter + 1;
end;

-- Reset

startstate "reset"
begin
  for c: Core do
    spike_valid[c] := false;
    event_credits[c] := EVENT_LINK_CREDITS;
    tag_queue[c] := 0;
    word_valid[c] := false;
    event_wire[c].count := 0;
    undefine event_wire[c].entry;
    tag_wire[c].count := 0;
    undefine tag_wire[c].entry;
    event_fifo[c].count := 0;
    undefine event_fifo[c].entry;
    tag_credits[c] := TAG_QUEUE_DEPTH;
  endfor;
  inject_pointer := 0;
  local_fifo.count := 0;
  undefine local_fifo.entry;
  local_input.count := 0;
  undefine local_input.entry;
  ingress_delivery.count := 0;
  undefine ingress_delivery.entry;
  delivery_valid := false;
  undefine delivery_color;
  undefine delivery_set;
  prefer_ingress := true;

  east_connected := false;
  east_credits := MESH_BUFFER_DEPTH;
  east_wire.count := 0;
  undefine east_wire.entry;
  partner_fifo.count := 0;
  undefine partner_fifo.entry;
  east_credit_wire := 0;
  partner_credits := WEST_BUFFER_DEPTH;
  west_wire.count := 0;
  undefine west_wire.entry;
  east_input.count := 0;
  undefine east_input.entry;
  west_credit_wire := 0;
  ingress_fifo.count := 0;
  undefine ingress_fifo.entry;

  for t: Tracked do
    track[t] := T_IDLE;
    undefine track_targets[t];
  endfor;
  track_origin := O_NONE;
  undefine track_dest;
  draining := false;
end;

-- Neuron array

ruleset c: Core do
  rule "array raises a spike"
    !draining & !spike_valid[c]
  ==>
  begin
    spike_valid[c] := true;
  end;

  -- Without the array's rule a waiting spike holds syn_ready low.
  rule "array takes a synapse word"
    word_valid[c] & (ARRAY_RULE | !spike_valid[c])
  ==>
  begin
    word_valid[c] := false;
  end;
end;

-- Core router

-- The spike queue, source lookup and event queue act as one stage here.
ruleset c: Core; marked: boolean do
  rule "core sends an event"
    spike_valid[c] & event_credits[c] > 0 & (!marked | can_mark(core_origin(c)))
  ==>
  var item: Item;
  begin
    spike_valid[c] := false;
    item := blank(0);
    if marked then
      mark(item, core_origin(c));
    endif;
    push(event_wire[c], item, EVENT_LINK_CREDITS);
    event_credits[c] := event_credits[c] - 1;
  end;
end;

ruleset c: Core do

  rule "tag reaches the core"
    tag_wire[c].count > 0
  ==>
  var t: Color;
  begin
    t := tag_wire[c].entry[0].color;
    pop(tag_wire[c]);
    assert tag_queue[c] < TAG_QUEUE_DEPTH "tag into a full tag queue";
    tag_queue[c] := tag_queue[c] + 1;
    reached(t, c);
  end;

  -- Each tag is taken as one synapse word, and the lookup stalls while the word waits.
  rule "lookup takes a tag"
    tag_queue[c] > 0 & !word_valid[c]
  ==>
  begin
    tag_queue[c] := tag_queue[c] - 1;
    word_valid[c] := true;
    assert tag_credits[c] < TAG_QUEUE_DEPTH "tag credit returned to a full counter";
    tag_credits[c] := tag_credits[c] + 1;
  end;
end;

-- Event inject

-- The table's content is free, so the kind is chosen where the top first reads it.
-- Where the mesh is modelled, tracked events from the core take the mesh.
ruleset c: Core; d: Dest do
  rule "event reaches the top"
    event_wire[c].count > 0 & kind_allowed(c, d) &
    (event_wire[c].entry[0].color = 0 | !MESH | d >= REMOTE) &
    (event_wire[c].entry[0].color != 2 | isundefined(track_dest) | d = track_dest)
  ==>
  var item: Item;
  begin
    item := head(event_wire[c]);
    pop(event_wire[c]);
    item.dest := d;
    if item.color = 1 then
      track_dest := d;
      if d < REMOTE then
        track_targets[1] := d;
      endif;
    endif;
    if item.color = 2 then
      assert track[1] != T_FLIGHT | !isundefined(track_dest) "events of one core overtook each other";
      if d < REMOTE then
        track_targets[2] := d;
      endif;
    endif;
    push(event_fifo[c], item, EVENT_LINK_CREDITS);
  end;
end;

function can_go(c: Core): boolean;
begin
  if event_fifo[c].count = 0 then return false; endif;
  if event_fifo[c].entry[0].dest < REMOTE then
    return local_fifo.count < DELIVERY_FIFO_DEPTH;
  endif;
  return local_input.count < LOCAL_INPUT_DEPTH;
end;

rule "inject takes an event"
  exists c: Core do can_go(c) endexists
==>
var
  winner: Core;
  found: boolean;
  candidate: Core;
  item: Item;
begin
  found := false;
  for k: 0..NUM_CORES-1 do
    candidate := (inject_pointer + k) % NUM_CORES;
    if !found & can_go(candidate) then
      winner := candidate;
      found := true;
    endif;
  endfor;
  item := head(event_fifo[winner]);
  pop(event_fifo[winner]);
  assert event_credits[winner] < EVENT_LINK_CREDITS "event credit returned to a full counter";
  event_credits[winner] := event_credits[winner] + 1;
  inject_pointer := (winner + 1) % NUM_CORES;
  if item.dest < REMOTE then
    push(local_fifo, item, DELIVERY_FIFO_DEPTH);
  else
    push(local_input, item, LOCAL_INPUT_DEPTH);
  endif;
end;

-- Event delivery

rule "delivery loads an entry"
  !delivery_valid & (local_fifo.count > 0 | ingress_delivery.count > 0)
==>
var
  item: Item;
  from_ingress: boolean;
begin
  from_ingress := ingress_delivery.count > 0 & (prefer_ingress | local_fifo.count = 0);
  if from_ingress then
    item := head(ingress_delivery);
    pop(ingress_delivery);
  else
    item := head(local_fifo);
    pop(local_fifo);
  endif;
  prefer_ingress := !from_ingress;
  if item.dest = 0 then
    discarded(item.color);
  else
    delivery_valid := true;
    delivery_color := item.color;
    delivery_set := item.dest;
  endif;
end;

ruleset c: Core do
  rule "delivery sends a tag"
    delivery_valid & bit(delivery_set, c) & tag_credits[c] > 0
  ==>
  begin
    tag_credits[c] := tag_credits[c] - 1;
    push(tag_wire[c], blank(delivery_color), TAG_QUEUE_DEPTH);
    delivery_set := without(delivery_set, c);
    if delivery_set = 0 | FAULT = 1 then
      delivery_valid := false;
      undefine delivery_color;
      undefine delivery_set;
    endif;
  end;
end;

-- Mesh, abstract: the local input drains and flits from elsewhere arrive

ruleset m: Mask; marked: boolean do
  rule "flit from the mesh reaches delivery"
    !MESH & !draining & mask_allowed(m) & ingress_delivery.count < DELIVERY_FIFO_DEPTH &
    (!marked | can_mark(O_MESH))
  ==>
  var item: Item;
  begin
    item := blank(0);
    item.dest := m;
    if marked then
      mark(item, O_MESH);
      targets_known(item.color, m);
    endif;
    push(ingress_delivery, item, DELIVERY_FIFO_DEPTH);
  end;
end;

rule "mesh takes a flit"
  !MESH & local_input.count > 0
==>
begin
  left(local_input.entry[0].color);
  pop(local_input);
end;

-- Mesh router and partner

rule "router forwards the local input"
  MESH & local_input.count > 0 &
  (local_input.entry[0].dest = OFF_MESH | !east_connected | east_credits > 0)
==>
var item: Item;
begin
  item := head(local_input);
  pop(local_input);
  if item.dest = OFF_MESH | !east_connected then
    discarded(item.color);
  else
    east_credits := east_credits - 1;
    push(east_wire, blank(item.color), MESH_BUFFER_DEPTH);
  endif;
end;

rule "flit reaches the partner"
  MESH & east_wire.count > 0
==>
begin
  if FAULT = 2 & east_wire.count = 2 then
    left(east_wire.entry[1].color);
    east_wire.entry[1] := east_wire.entry[0];
  else
    left(east_wire.entry[0].color);
  endif;
  push(partner_fifo, blank(0), MESH_BUFFER_DEPTH);
  pop(east_wire);
end;

rule "partner pops a flit"
  MESH & partner_fifo.count > 0
==>
begin
  pop(partner_fifo);
  east_credit_wire := east_credit_wire + 1;
end;

-- Credits count while disconnected and saturate at full.
rule "credit reaches the east output"
  MESH & east_credit_wire > 0
==>
begin
  east_credit_wire := east_credit_wire - 1;
  if east_connected then
    return_credit(east_credits, MESH_BUFFER_DEPTH);
  elsif COUNT_DISCONNECTED_CREDITS & east_credits < MESH_BUFFER_DEPTH then
    east_credits := east_credits + 1;
  endif;
end;

rule "host toggles the east connection"
  MESH & !draining
==>
begin
  east_connected := !east_connected;
end;

ruleset marked: boolean do
  rule "partner sends a flit"
    MESH & !draining & partner_credits > 0 & (!marked | can_mark(O_MESH))
  ==>
  var item: Item;
  begin
    item := blank(0);
    if marked then
      mark(item, O_MESH);
    endif;
    partner_credits := partner_credits - 1;
    push(west_wire, item, WEST_BUFFER_DEPTH);
  end;
end;

rule "flit reaches the east input"
  MESH & west_wire.count > 0
==>
begin
  push(east_input, head(west_wire), WEST_BUFFER_DEPTH);
  pop(west_wire);
end;

rule "router ejects the east input"
  MESH & east_input.count > 0 & ingress_fifo.count < INGRESS_FIFO_DEPTH
==>
begin
  push(ingress_fifo, head(east_input), INGRESS_FIFO_DEPTH);
  pop(east_input);
  west_credit_wire := west_credit_wire + 1;
end;

rule "credit reaches the partner"
  MESH & west_credit_wire > 0
==>
begin
  west_credit_wire := west_credit_wire - 1;
  return_credit(partner_credits, WEST_BUFFER_DEPTH);
end;

ruleset m: Mask do
  rule "ingress lookup"
    MESH & mask_allowed(m) & ingress_fifo.count > 0 &
    ingress_delivery.count < DELIVERY_FIFO_DEPTH
  ==>
  var item: Item;
  begin
    item := head(ingress_fifo);
    pop(ingress_fifo);
    item.dest := m;
    targets_known(item.color, m);
    push(ingress_delivery, item, DELIVERY_FIFO_DEPTH);
  end;
end;

-- Properties

function single(t: Color): 0..40;
var n: 0..40;
begin
  n := holds(local_fifo, t) + holds(local_input, t) + holds(ingress_delivery, t) +
       holds(east_wire, t) + holds(west_wire, t) + holds(east_input, t) + holds(ingress_fifo, t);
  for c: Core do
    n := n + holds(event_wire[c], t) + holds(event_fifo[c], t);
  endfor;
  return n;
end;

function fanned(t: Color; c: Core): 0..4;
var n: 0..4;
begin
  n := holds(tag_wire[c], t);
  if delivery_valid then
    if delivery_color = t & bit(delivery_set, c) then n := n + 1; endif;
  endif;
  return n;
end;

invariant "tracked event neither lost nor duplicated"
  forall t: Tracked do
    track[t] != T_FLIGHT |
    (single(t) = 1 & forall c: Core do fanned(t, c) = 0 end) |
    (single(t) = 0 & !isundefined(track_targets[t]) & forall c: Core do fanned(t, c) = (bit(track_targets[t], c) ? 1 : 0) end)
  end;

invariant "event link credits conserved"
  forall c: Core do
    event_credits[c] + event_wire[c].count + event_fifo[c].count = EVENT_LINK_CREDITS
  end;

invariant "tag link credits conserved"
  forall c: Core do
    tag_credits[c] + tag_wire[c].count + tag_queue[c] = TAG_QUEUE_DEPTH
  end;

invariant "east link credits conserved"
  !MESH | !east_connected |
  east_credits + east_wire.count + partner_fifo.count + east_credit_wire = MESH_BUFFER_DEPTH;

invariant "west link credits conserved"
  partner_credits + west_wire.count + east_input.count + west_credit_wire = WEST_BUFFER_DEPTH;

function quiet(): boolean;
begin
  return
    forall c: Core do
      !spike_valid[c] & event_wire[c].count = 0 &
      event_fifo[c].count = 0 & tag_wire[c].count = 0 & tag_queue[c] = 0 & !word_valid[c]
    end &
    local_fifo.count = 0 & local_input.count = 0 & ingress_delivery.count = 0 & !delivery_valid &
    east_wire.count = 0 & partner_fifo.count = 0 & west_wire.count = 0 & east_input.count = 0 &
    ingress_fifo.count = 0;
end;

-- Run with stuck deadlock detection: a drained state idles, any other must move.
rule "sources stop"
  DRAIN & !draining
==>
begin
  draining := true;
end;

rule "all drained"
  draining & quiet()
==>
begin
end;
