const
  DEPTH: 2;
  WORDS: 6;

type
  tag_t: 0..WORDS - 1;
  count_t: 0..WORDS;
  value_t: 0..3;
  slot_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH;

  -- link 0 enters the switch input, links 1 and 2 leave the two outputs that
  -- select it
  link_t: 0..2;
  output_t: 1..2;

  word_t: record
    tag: tag_t;
    value: value_t;
  end;

  queue_t: record
    entry: array [slot_t] of word_t;
    count: fill_t;
  end;

  channel_t: record
    credit: fill_t;
    wire: queue_t;
    buffer: queue_t;
    returning: fill_t;
  end;

var
  links: array [link_t] of channel_t;
  next_tag: count_t;
  expect: array [output_t] of count_t;
  sent: array [tag_t] of value_t;

-- queue helpers
procedure push(var queue: queue_t; word: word_t);
begin
  assert queue.count < DEPTH "push into a full queue";
  queue.entry[queue.count] := word;
  queue.count := queue.count + 1;
end;

function head(queue: queue_t): word_t;
begin
  assert queue.count > 0 "read of an empty queue";
  return queue.entry[0];
end;

procedure pop(var queue: queue_t);
begin
  assert queue.count > 0 "pop of an empty queue";
  for i: slot_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure send(var link: channel_t; word: word_t);
begin
  assert link.credit > 0 "send without credit";
  link.credit := link.credit - 1;
  push(link.wire, word);
end;

procedure reset_links();
begin
  for l: link_t do
    undefine links[l];
    links[l].credit := DEPTH;
    links[l].wire.count := 0;
    links[l].buffer.count := 0;
    links[l].returning := 0;
  end;
  next_tag := 0;
  for o: output_t do
    expect[o] := 0;
  end;
  undefine sent;
end;

startstate "after fabric reset"
begin
  reset_links();
end;

-- sender
ruleset value: value_t do
  rule "sender loads a word"
    next_tag < WORDS & links[0].credit > 0
  ==>
  var word: word_t;
  begin
    word.tag := next_tag;
    word.value := value;
    sent[next_tag] := value;
    send(links[0], word);
    next_tag := next_tag + 1;
  end;
end;

-- data and credit messages on every link
ruleset l: link_t do
  rule "word reaches the receiver buffer"
    links[l].wire.count > 0
  ==>
  var word: word_t;
  begin
    word := head(links[l].wire);
    pop(links[l].wire);
    if links[l].buffer.count = DEPTH then
      error "word arrives at a full buffer";
    end;
    push(links[l].buffer, word);
  end;

  rule "registered credit reaches the sender"
    links[l].returning > 0
  ==>
  begin
    if links[l].credit = DEPTH then
      error "credit arrives at a full counter";
    end;
    links[l].credit := links[l].credit + 1;
    links[l].returning := links[l].returning - 1;
  end;
end;

-- multicast departure
rule "input head leaves on both outputs"
  links[0].buffer.count > 0 & links[1].credit > 0 & links[2].credit > 0
==>
var word: word_t;
begin
  word := head(links[0].buffer);
  pop(links[0].buffer);
  links[0].returning := links[0].returning + 1;
  for o: output_t do
    send(links[o], word);
  end;
end;

-- receivers drain at any time
ruleset o: output_t do
  rule "receiver takes its head"
    links[o].buffer.count > 0
  ==>
  var word: word_t;
  begin
    word := head(links[o].buffer);
    pop(links[o].buffer);
    links[o].returning := links[o].returning + 1;

    if expect[o] = WORDS then
      error "word after the end of the stream";
    end;
    if word.tag != expect[o] then
      error "word lost, repeated or out of order";
    end;
    if word.value != sent[word.tag] then
      error "word carries the wrong data";
    end;
    expect[o] := expect[o] + 1;

    if expect[3 - o] > word.tag then
      undefine sent[word.tag];
    end;
  end;
end;

-- restart after a complete stream so that its end is not a deadlock
rule "fabric reset after a complete stream"
  next_tag = WORDS & expect[1] = WORDS & expect[2] = WORDS
  & forall l: link_t do links[l].credit = DEPTH end
==>
begin
  reset_links();
end;

-- checks
invariant "credits are conserved on every link"
  forall l: link_t do
    links[l].credit + links[l].wire.count + links[l].buffer.count + links[l].returning = DEPTH
  end;

invariant "both outputs have loaded the same words"
  expect[1] + links[1].wire.count + links[1].buffer.count
  = expect[2] + links[2].wire.count + links[2].buffer.count;

invariant "no output runs ahead of the input"
  forall o: output_t do
    expect[o] + links[o].wire.count + links[o].buffer.count
    + links[0].wire.count + links[0].buffer.count = next_tag
  end;

liveness "every word reaches both receivers"
  expect[1] = WORDS & expect[2] = WORDS;
