const
  INPUT_DEPTH: 4;
  RATE_CHECK: true;
  TAGS: 8;
  WARMUP: 8;

type
  tag_t: 0..TAGS - 1;
  depth_t: 0..INPUT_DEPTH;
  entry_t: 0..INPUT_DEPTH - 1;
  skid_t: 0..2;
  cycle_t: 0..WARMUP;

  -- output 0 is the south u-turn into the egress adapter and output 1 the
  -- east output into the neighbour tile
  output_t: 0..1;
  route_t: enum { SOUTH_INPUT, NONE };
  mode_t: enum { FREE, FULL_RATE };

  buffer_t: record
    entry: array [entry_t] of tag_t;
    count: depth_t;
  end;

var
  mode: mode_t;
  routes: array [output_t] of route_t;
  east_write_left: boolean;
  east_written: boolean;

  -- ingress adapter
  source_tag: tag_t;
  skid: array [0..1] of tag_t;
  skid_count: skid_t;
  ingress_ready: boolean;
  adapter_valid: boolean;
  adapter_data: tag_t;
  adapter_credit: depth_t;

  -- tile south input
  south_input: buffer_t;
  south_credit: boolean;

  -- switch outputs
  output_valid: array [output_t] of boolean;
  output_data: array [output_t] of tag_t;
  output_credit: array [output_t] of depth_t;

  -- egress buffer and east neighbour input
  receiver: array [output_t] of buffer_t;
  receiver_credit: array [output_t] of boolean;
  egress_valid: boolean;
  egress_data: tag_t;

  -- checkers
  next_departure: tag_t;
  expect: array [output_t] of tag_t;
  delivered: array [output_t] of boolean;
  full_flow: boolean;
  cycle: cycle_t;

function next_tag(tag: tag_t): tag_t;
begin
  if tag = TAGS - 1 then
    return 0;
  end;
  return tag + 1;
end;

function selected(o: output_t): boolean;
begin
  return routes[o] = SOUTH_INPUT;
end;

-- buffer helpers
procedure push(var buffer: buffer_t; tag: tag_t);
begin
  if buffer.count = INPUT_DEPTH then
    error "word written into a full buffer";
  end;
  buffer.entry[buffer.count] := tag;
  buffer.count := buffer.count + 1;
end;

procedure pop(var buffer: buffer_t);
begin
  assert buffer.count > 0 "pop of an empty buffer";
  for i: entry_t do
    if i + 1 < buffer.count then
      buffer.entry[i] := buffer.entry[i + 1];
    end;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

procedure check_delivery(o: output_t; tag: tag_t);
begin
  if tag != expect[o] then
    error "word lost, repeated or out of order";
  end;
  expect[o] := next_tag(tag);
end;

-- start from the values held in reset, so ingress ready is low and rises at
-- the first edge after release
procedure reset_fabric(first_mode: mode_t; route0: route_t; route1: route_t;
                       east_write: boolean);
begin
  undefine skid;
  undefine adapter_data;
  undefine south_input.entry;
  undefine output_data;
  undefine receiver;
  undefine egress_data;
  undefine cycle;

  mode := first_mode;
  routes[0] := route0;
  routes[1] := route1;
  east_write_left := east_write;
  east_written := false;
  source_tag := 0;
  skid_count := 0;
  ingress_ready := false;
  adapter_valid := false;
  adapter_credit := INPUT_DEPTH;
  south_input.count := 0;
  south_credit := false;
  egress_valid := false;
  for o: output_t do
    output_valid[o] := false;
    output_credit[o] := INPUT_DEPTH;
    receiver[o].count := 0;
    receiver_credit[o] := false;
    expect[o] := 0;
    delivered[o] := false;
  end;
  next_departure := 0;
  full_flow := false;
  if mode = FULL_RATE then
    cycle := 0;
  end;
end;

-- leave out the start with both routes none, because an input that no output
-- selects keeps its words and the stall it causes is intended
-- the multicast and south-only starts may rewrite the east route once, which
-- removes or adds the east output in mid-stream
startstate "fabric reset released, multicast"
begin
  reset_fabric(FREE, SOUTH_INPUT, SOUTH_INPUT, true);
end;

startstate "fabric reset released, south output only"
begin
  reset_fabric(FREE, SOUTH_INPUT, NONE, true);
end;

startstate "fabric reset released, east output only"
begin
  reset_fabric(FREE, NONE, SOUTH_INPUT, false);
end;

startstate "fabric reset released, full rate multicast"
begin
  reset_fabric(FULL_RATE, SOUTH_INPUT, SOUTH_INPUT, false);
end;

ruleset offer: boolean; egress_ready: boolean; east_drain: boolean;
        east_write: boolean do
  rule "clock edge"
    (mode = FREE | (offer & egress_ready & east_drain))
    & (!east_write | east_write_left)
  ==>
  var
    accept: boolean;
    adapter_send: boolean;
    depart: boolean;
    egress_transfer: boolean;
    egress_load: boolean;
    east_take: boolean;
    skid_head: tag_t;
    south_head: tag_t;
    egress_head: tag_t;
    east_head: tag_t;
    next_credit: 0..INPUT_DEPTH + 1;
  begin
    -- decisions from the registered state
    accept := offer & ingress_ready;
    adapter_send := skid_count > 0 & adapter_credit > 0;
    depart := south_input.count > 0
              & exists o: output_t do selected(o) end
              & forall o: output_t do !selected(o) | output_credit[o] > 0 end;
    egress_transfer := egress_valid & egress_ready;
    egress_load := receiver[0].count > 0 & (!egress_valid | egress_ready);
    east_take := east_drain & receiver[1].count > 0;

    if skid_count > 0 then
      skid_head := skid[0];
    end;
    if south_input.count > 0 then
      south_head := south_input.entry[0];
    end;
    if receiver[0].count > 0 then
      egress_head := receiver[0].entry[0];
    end;
    if receiver[1].count > 0 then
      east_head := receiver[1].entry[0];
    end;

    -- check writes against the occupancy before this edge's read, since the
    -- credit for a freed entry only comes back two edges later
    for o: output_t do
      if output_valid[o] & receiver[o].count = INPUT_DEPTH then
        error "word written into a full buffer";
      end;
    end;
    if adapter_valid & south_input.count = INPUT_DEPTH then
      error "word written into a full buffer";
    end;

    -- egress pins and east neighbour
    if egress_transfer then
      check_delivery(0, egress_data);
    end;
    if east_take then
      check_delivery(1, east_head);
    end;
    delivered[0] := egress_transfer;
    delivered[1] := east_take;

    if egress_load then
      egress_valid := true;
      egress_data := egress_head;
    elsif egress_transfer then
      egress_valid := false;
      undefine egress_data;
    end;

    -- receiver buffers take from the output registers
    if egress_load then
      pop(receiver[0]);
    end;
    if east_take then
      pop(receiver[1]);
    end;
    for o: output_t do
      if output_valid[o] then
        push(receiver[o], output_data[o]);
      end;
    end;

    -- switch output registers and their counters
    for o: output_t do
      next_credit := output_credit[o];
      if receiver_credit[o] then
        next_credit := next_credit + 1;
      end;
      if depart & selected(o) then
        next_credit := next_credit - 1;
        output_valid[o] := true;
        output_data[o] := south_head;
      else
        output_valid[o] := false;
        undefine output_data[o];
      end;
      if next_credit > INPUT_DEPTH then
        error "output credit counter overflow";
      end;
      output_credit[o] := next_credit;
    end;
    receiver_credit[0] := egress_load;
    receiver_credit[1] := east_take;

    -- tile south input buffer
    if depart then
      pop(south_input);
    end;
    if adapter_valid then
      push(south_input, adapter_data);
    end;

    -- ingress adapter output register and counter
    next_credit := adapter_credit;
    if south_credit then
      next_credit := next_credit + 1;
    end;
    if adapter_send then
      next_credit := next_credit - 1;
      adapter_valid := true;
      adapter_data := skid_head;
    else
      adapter_valid := false;
      undefine adapter_data;
    end;
    if next_credit > INPUT_DEPTH then
      error "adapter credit counter overflow";
    end;
    adapter_credit := next_credit;
    south_credit := depart;
    if depart then
      next_departure := next_tag(next_departure);
    end;

    -- skid buffer and registered ready
    if adapter_send then
      if skid_count = 2 then
        skid[0] := skid[1];
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    end;
    if accept then
      if skid_count = 2 then
        error "word accepted into a full skid buffer";
      end;
      skid[skid_count] := source_tag;
      skid_count := skid_count + 1;
      source_tag := next_tag(source_tag);
    end;
    ingress_ready := skid_count < 2;

    -- the departure at this edge still used the old route, so an added east
    -- output starts with the word that departs next
    east_written := east_write;
    if east_write then
      east_write_left := false;
      if selected(1) then
        routes[1] := NONE;
      else
        routes[1] := SOUTH_INPUT;
        expect[1] := next_departure;
      end;
    end;

    -- full rate bookkeeping
    full_flow := accept & depart & egress_transfer & east_take;
    if mode = FULL_RATE & cycle < WARMUP then
      cycle := cycle + 1;
    end;
  end;
end;

-- credits
invariant "adapter credits are conserved"
  adapter_credit + (adapter_valid ? 1 : 0) + south_input.count + (south_credit ? 1 : 0)
  = INPUT_DEPTH;

invariant "output credits are conserved"
  forall o: output_t do
    output_credit[o] + (output_valid[o] ? 1 : 0) + receiver[o].count
    + (receiver_credit[o] ? 1 : 0) = INPUT_DEPTH
  end;

-- routes and multicast
invariant "an output with no route sends nothing"
  (!selected(0) -> (!output_valid[0] & receiver[0].count = 0 & !egress_valid))
  & ((!selected(1) & east_write_left) -> (!output_valid[1] & receiver[1].count = 0));

invariant "a multicast word is never split"
  (selected(0) & selected(1) & !east_written)
  -> (output_valid[0] = output_valid[1]
      & (output_valid[0] -> output_data[0] = output_data[1]));

-- progress
liveness "the egress pins keep delivering"
  !selected(0) | delivered[0];

liveness "the east neighbour keeps receiving"
  !selected(1) | delivered[1];

-- at full rate one word must enter, cross the hop and leave on both outputs
-- at each edge once the pipeline has filled
invariant "one word per cycle at full rate"
  !RATE_CHECK | mode != FULL_RATE | cycle < WARMUP | full_flow;
