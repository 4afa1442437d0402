-- Bank read-modify-write pipeline

const
  QUEUE_DEPTH : 2;
  WORDS : 2;
  LANES : 2;
  COUNT_MAX : 2;
  FORWARD_DEPTH : 3;
  NEWEST_WINS : true;

type
  word_t : scalarset (WORDS);
  lane_t : scalarset (LANES);
  count_t : 0..COUNT_MAX;
  ahead_t : 1..3;
  tag_t : 0..QUEUE_DEPTH + 1;
  kind_t : enum { VOTE, RETIRE };
  data_t : array [lane_t] of count_t;
  mask_t : array [lane_t] of boolean;

  -- expect is the word the operation must produce (the new word of a vote,
  -- the returned word of a retire), and tag counts the operations ahead
  op_t : record
    kind : kind_t;
    addr : word_t;
    mask : mask_t;
    expect : data_t;
    tag : tag_t;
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

var
  memory : array [word_t] of data_t;
  queue : array [0..QUEUE_DEPTH - 1] of op_t;
  queue_count : 0..QUEUE_DEPTH;
  stage1 : read_stage_t;
  stage2 : select_stage_t;
  stage3 : write_stage_t;
  history1 : write_stage_t;
  history2 : write_stage_t;
  shadow : array [word_t] of data_t;

-- Clear unused slots
procedure TidyUp();
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i >= queue_count then
      undefine queue[i];
    endif;
  endfor;
  if !stage1.valid then
    undefine stage1.op;
    undefine stage1.rdata;
    undefine stage1.poison;
  endif;
  if !stage2.valid then
    undefine stage2.op;
    undefine stage2.rdata;
    undefine stage2.poison;
    undefine stage2.hit;
  elsif stage2.poison then
    undefine stage2.rdata;
  endif;
  if stage1.valid & stage1.poison then
    undefine stage1.rdata;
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
end;

-- Queue one operation and record its expected word
procedure Push(kind : kind_t; addr : word_t; mask : mask_t);
var op : op_t;
begin
  op.kind := kind;
  op.addr := addr;
  op.mask := mask;
  op.tag := queue_count;
  if stage1.valid then
    op.tag := op.tag + 1;
  endif;
  if stage2.valid then
    op.tag := op.tag + 1;
  endif;

  if kind = VOTE then
    for l : lane_t do
      if op.mask[l] & shadow[addr][l] < COUNT_MAX then
        shadow[addr][l] := shadow[addr][l] + 1;
      endif;
    endfor;
    op.expect := shadow[addr];
  else
    op.expect := shadow[addr];
    for l : lane_t do
      if op.mask[l] then
        shadow[addr][l] := 0;
      endif;
    endfor;
  endif;

  queue[queue_count] := op;
  queue_count := queue_count + 1;
end;

-- One clock edge
procedure Clock();
var
  base : data_t;
  result : data_t;
  forwarded : boolean;
  head : read_stage_t;
  hit : array [ahead_t] of boolean;
begin
  -- Select and modify in stage 2
  if stage2.valid then
    assert stage2.op.tag = 0 "operation completed out of order";
    if stage1.valid then
      stage1.op.tag := stage1.op.tag - 1;
    endif;
    for i : 0..QUEUE_DEPTH - 1 do
      if i < queue_count then
        queue[i].tag := queue[i].tag - 1;
      endif;
    endfor;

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

    result := base;
    for l : lane_t do
      if stage2.op.mask[l] then
        if stage2.op.kind = VOTE then
          if base[l] < COUNT_MAX then
            result[l] := base[l] + 1;
          endif;
        else
          result[l] := 0;
        endif;
      endif;
    endfor;

    if stage2.op.kind = VOTE then
      assert result = stage2.op.expect "vote wrote a wrong count";
    else
      assert base = stage2.op.expect "retire returned a wrong word";
    endif;
  endif;

  -- Read the queue head on port A
  head.valid := queue_count > 0;
  if head.valid then
    head.op := queue[0];
    head.poison := stage3.valid & stage3.addr = head.op.addr;
    if !head.poison then
      head.rdata := memory[head.op.addr];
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
    memory[stage3.addr] := stage3.word;
  endif;

  -- Advance the stages
  history2 := history1;
  history1 := stage3;
  stage3.valid := stage2.valid;
  if stage2.valid then
    stage3.addr := stage2.op.addr;
    stage3.word := result;
  endif;
  stage2.valid := stage1.valid;
  if stage1.valid then
    stage2.op := stage1.op;
    stage2.poison := stage1.poison;
    if !stage1.poison then
      stage2.rdata := stage1.rdata;
    endif;
    stage2.hit := hit;
  endif;
  stage1 := head;

  -- Pop the head and queue new operations
  if queue_count > 0 then
    for i : 0..QUEUE_DEPTH - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;
end;

startstate "reset"
  for w : word_t do
    for l : lane_t do
      memory[w][l] := 0;
      shadow[w][l] := 0;
    endfor;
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
  begin
    Clock();
    TidyUp();
  endrule;

-- op_ready uses the occupancy before the pop
ruleset addr : word_t; lane : lane_t do
  rule "vote to one lane"
    queue_count < QUEUE_DEPTH ==>
  var mask : mask_t;
  begin
    for l : lane_t do
      mask[l] := l = lane;
    endfor;
    Clock();
    Push(VOTE, addr, mask);
    TidyUp();
  endrule;

  -- A retire clears the lanes of one row, which is one lane here
  rule "retire one lane"
    queue_count < QUEUE_DEPTH ==>
  var mask : mask_t;
  begin
    for l : lane_t do
      mask[l] := l = lane;
    endfor;
    Clock();
    Push(RETIRE, addr, mask);
    TidyUp();
  endrule;
endruleset;

ruleset addr : word_t do
  rule "vote to both lanes"
    queue_count < QUEUE_DEPTH ==>
  var mask : mask_t;
  begin
    for l : lane_t do
      mask[l] := true;
    endfor;
    Clock();
    Push(VOTE, addr, mask);
    TidyUp();
  endrule;
endruleset;

invariant "drained words equal the shadow counts"
  (queue_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid)
  -> memory = shadow;

-- The pipeline never stalls, so op_ready never falls
invariant "queue holds at most one operation"
  queue_count <= 1;
