-- Bank queue and read-modify-write pipeline

const
  WORDS : 2;
  COUNTED_WORDS : 1;
  LANES : 2;
  COUNT_MAX : 2;
  INCREMENT_MAX : 2;
  QUEUE_DEPTH : 3;
  FORWARD_DEPTH : 3;
  NEWEST_WINS : true;
  SKIP_POPPED : true;
  RETIRE_BARRIER : true;

type
  word_t : 0..WORDS - 1;
  lane_t : scalarset (LANES);
  count_t : 0..COUNT_MAX;
  increment_t : 0..INCREMENT_MAX;
  ahead_t : 1..3;
  data_t : array [lane_t] of count_t;
  mask_t : array [lane_t] of boolean;
  increments_t : array [lane_t] of increment_t;

  -- For a retire entry the nonzero lane is the row to clear, and expect is
  -- the count that the row must return (a ghost field)
  entry_t : record
    addr : word_t;
    retire : boolean;
    increment : increments_t;
    mergeable : boolean;
    expect : count_t;
  end;

  op_t : record
    addr : word_t;
    retire : boolean;
    increment : increments_t;
    expect : count_t;
  end;

  read_stage_t : record
    valid : boolean;
    op : op_t;
    rdata : data_t;
    poison : boolean;
  end;

  select_stage_t : record
    valid : boolean;
    op : op_t;
    rdata : data_t;
    poison : boolean;
    hit : array [ahead_t] of boolean;
  end;

  write_stage_t : record
    valid : boolean;
    addr : word_t;
    word : data_t;
  end;

  -- Offers of one cycle: up to two votes, or one retire operation
  offer_t : record
    votes : 0..2;
    addr : array [0..1] of word_t;
    mask : array [0..1] of mask_t;
    retire : boolean;
    row : lane_t;
  end;

var
  memory : array [word_t] of data_t;
  queue : array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count : 0..QUEUE_DEPTH;
  stage1 : read_stage_t;
  stage2 : select_stage_t;
  stage3 : write_stage_t;
  history1 : write_stage_t;
  history2 : write_stage_t;

  -- votes offered since each count's last clear, in offer order
  shadow : array [word_t] of data_t;

-- Only the first words carry counts. The design treats every word alike, so
-- the other words take part only through their addresses, to fill the queue
-- and the pipeline. Their votes never merge and they are never retired.
function Counted(w : word_t) : boolean;
begin
  return w < COUNTED_WORDS;
end;

-- Clear unused fields
procedure TidyUp();
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i >= queue_count then
      undefine queue[i];
    elsif !Counted(queue[i].addr) then
      undefine queue[i].increment;
      undefine queue[i].mergeable;
      undefine queue[i].expect;
    elsif queue[i].retire then
      undefine queue[i].mergeable;
    else
      undefine queue[i].expect;
    endif;
  endfor;

  if !stage1.valid then
    undefine stage1.op;
    undefine stage1.rdata;
    undefine stage1.poison;
  elsif stage1.poison then
    undefine stage1.rdata;
  endif;
  if stage1.valid then
    if !stage1.op.retire | !Counted(stage1.op.addr) then
      undefine stage1.op.expect;
    endif;
    if !Counted(stage1.op.addr) then
      undefine stage1.rdata;
      undefine stage1.op.increment;
    endif;
  endif;

  if !stage2.valid then
    undefine stage2.op;
    undefine stage2.rdata;
    undefine stage2.poison;
    undefine stage2.hit;
  elsif stage2.poison then
    undefine stage2.rdata;
  endif;
  if stage2.valid then
    if !stage2.op.retire | !Counted(stage2.op.addr) then
      undefine stage2.op.expect;
    endif;
    if !Counted(stage2.op.addr) then
      undefine stage2.rdata;
      undefine stage2.op.increment;
    endif;
  endif;

  if !stage3.valid then
    undefine stage3.addr;
    undefine stage3.word;
  endif;
  if !history1.valid then
    undefine history1.addr;
    undefine history1.word;
  endif;
  if !history2.valid then
    undefine history2.addr;
    undefine history2.word;
  endif;

  for w : word_t do
    if !Counted(w) then
      undefine memory[w];
      undefine shadow[w];
    endif;
  endfor;
  if stage3.valid then
    if !Counted(stage3.addr) then
      undefine stage3.word;
    endif;
  endif;
  if history1.valid then
    if !Counted(history1.addr) then
      undefine history1.word;
    endif;
  endif;
  if history2.valid then
    if !Counted(history2.addr) then
      undefine history2.word;
    endif;
  endif;
end;

function Drained() : boolean;
begin
  return queue_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid;
end;

function SaturatingSum(count : count_t; increment : increment_t) : count_t;
begin
  if count + increment > COUNT_MAX then
    return COUNT_MAX;
  endif;
  return count + increment;
end;

-- Offer room from the occupancy after this cycle's pop
function Room() : 0..QUEUE_DEPTH;
begin
  if queue_count > 0 then
    return QUEUE_DEPTH - queue_count + 1;
  endif;
  return QUEUE_DEPTH;
end;

-- Merge an offer into the mergeable entry of its word, or append it
procedure Offer(addr : word_t; increment : increments_t; var popped : entry_t; popping : boolean);
var
  target : 0..QUEUE_DEPTH;
  matches : 0..QUEUE_DEPTH;
  fits : boolean;
begin
  if !Counted(addr) then
    assert queue_count < QUEUE_DEPTH "bank queue overflow";
    queue[queue_count].addr := addr;
    queue[queue_count].retire := false;
    queue_count := queue_count + 1;
    return;
  endif;

  target := QUEUE_DEPTH;
  matches := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if !queue[i].retire & queue[i].addr = addr & queue[i].mergeable then
        target := i;
        matches := matches + 1;
      endif;
    endif;
  endfor;
  assert matches <= 1 "two mergeable entries of one word";

  -- The popped entry has already been read onto port A, so a merge into it
  -- is lost
  if !SKIP_POPPED & popping & matches = 0 then
    if !popped.retire & popped.addr = addr & popped.mergeable then
      fits := true;
      for l : lane_t do
        if popped.increment[l] + increment[l] > INCREMENT_MAX then
          fits := false;
        endif;
      endfor;
      if fits then
        for l : lane_t do
          popped.increment[l] := popped.increment[l] + increment[l];
        endfor;
        return;
      endif;
    endif;
  endif;

  if target < QUEUE_DEPTH then
    fits := true;
    for l : lane_t do
      if queue[target].increment[l] + increment[l] > INCREMENT_MAX then
        fits := false;
      endif;
    endfor;
    if fits then
      for l : lane_t do
        queue[target].increment[l] := queue[target].increment[l] + increment[l];
      endfor;
      return;
    endif;
    queue[target].mergeable := false;
  endif;

  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count].addr := addr;
  queue[queue_count].retire := false;
  queue[queue_count].increment := increment;
  queue[queue_count].mergeable := true;
  undefine queue[queue_count].expect;
  queue_count := queue_count + 1;
end;

-- One clock edge with the offers that the bank accepts in it
procedure Clock(offer : offer_t);
var
  base : data_t;
  result : data_t;
  forwarded : boolean;
  head : read_stage_t;
  hit : array [ahead_t] of boolean;
  popping : boolean;
  popped : entry_t;
  increment : increments_t;
begin
  popping := queue_count > 0;

  -- Select and modify in stage 2
  if stage2.valid then
    forwarded := false;
    if !stage2.poison then
      base := stage2.rdata;
    endif;
    for step : ahead_t do
      -- NEWEST_WINS visits the oldest first so that the newest is kept
      if NEWEST_WINS then
        if stage2.hit[4 - step] then
          forwarded := true;
          switch 4 - step
            case 1: base := stage3.word;
            case 2: base := history1.word;
            case 3: base := history2.word;
          endswitch;
        endif;
      else
        if stage2.hit[step] then
          forwarded := true;
          switch step
            case 1: base := stage3.word;
            case 2: base := history1.word;
            case 3: base := history2.word;
          endswitch;
        endif;
      endif;
    endfor;
    assert forwarded | !stage2.poison "undefined read word used";

    -- Add or clear each lane, and check what a retire returns
    if Counted(stage2.op.addr) then
      result := base;
      for l : lane_t do
        if stage2.op.retire then
          if stage2.op.increment[l] > 0 then
            result[l] := 0;
            assert base[l] >= stage2.op.expect "retire lost a vote made before it";
            assert base[l] <= stage2.op.expect "retire cleared a vote made after it";
          endif;
        else
          result[l] := SaturatingSum(base[l], stage2.op.increment[l]);
        endif;
      endfor;
    endif;
  endif;

  -- Read the queue head on port A
  head.valid := popping;
  if popping then
    popped := queue[0];
    head.op.addr := popped.addr;
    head.op.retire := popped.retire;
    if Counted(popped.addr) then
      head.op.increment := popped.increment;
    endif;
    if popped.retire & Counted(popped.addr) then
      head.op.expect := popped.expect;
    endif;
    head.poison := stage3.valid & stage3.addr = popped.addr;
    if !head.poison & Counted(popped.addr) then
      head.rdata := memory[popped.addr];
    endif;
  endif;

  -- Compare addresses a cycle early
  for d : ahead_t do
    hit[d] := false;
  endfor;
  if stage1.valid then
    hit[1] := stage2.valid & stage2.op.addr = stage1.op.addr;
    hit[2] := stage3.valid & stage3.addr = stage1.op.addr;
    hit[3] := history1.valid & history1.addr = stage1.op.addr;
    for d : ahead_t do
      if d > FORWARD_DEPTH then
        hit[d] := false;
      endif;
    endfor;
  endif;

  -- Write port B
  if stage3.valid then
    if Counted(stage3.addr) then
      memory[stage3.addr] := stage3.word;
    endif;
  endif;

  -- Advance the stages
  history2 := history1;
  history1 := stage3;
  stage3.valid := stage2.valid;
  if stage2.valid then
    stage3.addr := stage2.op.addr;
    if Counted(stage2.op.addr) then
      stage3.word := result;
    endif;
  endif;
  stage2.valid := stage1.valid;
  if stage1.valid then
    stage2.op := stage1.op;
    stage2.poison := stage1.poison;
    if !stage1.poison & Counted(stage1.op.addr) then
      stage2.rdata := stage1.rdata;
    endif;
    stage2.hit := hit;
  endif;
  stage1 := head;

  -- Pop the head
  if popping then
    for i : 0..QUEUE_DEPTH - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;

  -- Append a retire operation and close every waiting entry to merges
  if offer.retire then
    if RETIRE_BARRIER then
      for i : 0..QUEUE_DEPTH - 1 do
        if i < queue_count & !queue[i].retire then
          queue[i].mergeable := false;
        endif;
      endfor;
    endif;
    assert queue_count < QUEUE_DEPTH "bank queue overflow";
    queue[queue_count].addr := offer.addr[0];
    queue[queue_count].retire := true;
    undefine queue[queue_count].mergeable;
    if Counted(offer.addr[0]) then
      for l : lane_t do
        queue[queue_count].increment[l] := (l = offer.row) ? 1 : 0;
      endfor;
      queue[queue_count].expect := shadow[offer.addr[0]][offer.row];
      shadow[offer.addr[0]][offer.row] := 0;
    endif;
    queue_count := queue_count + 1;
  endif;

  -- Count the votes as made, then combine two votes to one word
  for v : 0..1 do
    if v < offer.votes & Counted(offer.addr[v]) then
      for l : lane_t do
        if offer.mask[v][l] then
          shadow[offer.addr[v]][l] := SaturatingSum(shadow[offer.addr[v]][l], 1);
        endif;
      endfor;
    endif;
  endfor;

  if offer.votes > 0 then
    for l : lane_t do
      increment[l] := offer.mask[0][l] ? 1 : 0;
    endfor;
    if offer.votes = 2 & offer.addr[1] = offer.addr[0] then
      for l : lane_t do
        if offer.mask[1][l] then
          increment[l] := increment[l] + 1;
        endif;
      endfor;
      Offer(offer.addr[0], increment, popped, popping);
    else
      Offer(offer.addr[0], increment, popped, popping);
      if offer.votes = 2 then
        for l : lane_t do
          increment[l] := offer.mask[1][l] ? 1 : 0;
        endfor;
        Offer(offer.addr[1], increment, popped, popping);
      endif;
    endif;
  endif;
end;

procedure Cycle(offer : offer_t);
begin
  Clock(offer);
  if Drained() then
    for w : word_t do
      if Counted(w) then
        assert memory[w] = shadow[w] "count differs from the votes made since its clear";
      endif;
    endfor;
  endif;
  TidyUp();
end;

startstate "reset"
  for w : word_t do
    if Counted(w) then
      for l : lane_t do
        memory[w][l] := 0;
        shadow[w][l] := 0;
      endfor;
    endif;
  endfor;
  queue_count := 0;
  stage1.valid := false;
  stage2.valid := false;
  stage3.valid := false;
  history1.valid := false;
  history2.valid := false;
  TidyUp();
endstartstate;

rule "idle"
  true ==>
  var offer : offer_t;
  begin
    offer.votes := 0;
    offer.retire := false;
    Cycle(offer);
  endrule;

-- A vote to both rows of a word is one mask, so it is offered with either lane
ruleset addr : word_t; lane : lane_t; both : boolean do
  rule "one vote"
    Room() >= 1 ==>
  var offer : offer_t;
  begin
    offer.votes := 1;
    offer.retire := false;
    offer.addr[0] := addr;
    for l : lane_t do
      offer.mask[0][l] := both | l = lane;
    endfor;
    Cycle(offer);
  endrule;
endruleset;

-- Two votes of one cycle are to one row each, to keep the rules few
ruleset addr0 : word_t; lane0 : lane_t; addr1 : word_t; lane1 : lane_t do
  rule "two votes"
    Room() >= 2 ==>
  var offer : offer_t;
  begin
    offer.votes := 2;
    offer.retire := false;
    offer.addr[0] := addr0;
    offer.addr[1] := addr1;
    for l : lane_t do
      offer.mask[0][l] := l = lane0;
      offer.mask[1][l] := l = lane1;
    endfor;
    Cycle(offer);
  endrule;
endruleset;

ruleset addr : word_t; row : lane_t do
  rule "retire a row"
    Room() >= 1 & Counted(addr) ==>
  var offer : offer_t;
  begin
    offer.votes := 0;
    offer.retire := true;
    offer.addr[0] := addr;
    offer.row := row;
    Cycle(offer);
  endrule;
endruleset;
