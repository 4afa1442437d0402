-- Window advance, slot maps and retire order in one bank

const
  WORDS : 2;
  LANES : 2;
  POOL_HALVES : 3;
  WAIT_FOR_FRONT : true;
  WAIT_FOR_OLD : true;
  OLD_BYPASS : true;
  NEW_WAITS : true;

type
  word_t : 0..WORDS - 1;
  lane_t : scalarset (LANES);
  mask_t : array [lane_t] of boolean;
  room_t : 0..2;

  -- One update of a half-edge for this bank. before is a ghost flag: the
  -- vote was made ahead of the window of the retirement under way.
  half_t : record
    old : boolean;
    before : boolean;
    addr : word_t;
    mask : mask_t;
  end;

var
  -- rasterizer
  front_valid : boolean;
  front : half_t;
  pool : array [0..POOL_HALVES - 1] of half_t;
  pool_count : 0..POOL_HALVES;
  window_pending : boolean;
  window_row : lane_t;
  window_down : boolean;

  -- retire unit
  slot_map : array [lane_t] of array [word_t] of boolean;
  retire_busy : boolean;
  retire_row : lane_t;
  retire_down : boolean;
  retire_left : array [word_t] of boolean;

  -- votes made to each row since its last window, in stream order
  voted : array [word_t] of array [lane_t] of boolean;
  window_voted : array [word_t] of boolean;

-- Clear unused fields
procedure TidyUp();
begin
  if !front_valid then
    undefine front;
  else
    undefine front.old;
  endif;
  for i : 0..POOL_HALVES - 1 do
    if i >= pool_count then
      undefine pool[i];
    endif;
  endfor;
  if !window_pending then
    undefine window_row;
    undefine window_down;
    undefine window_voted;
  endif;
  if !retire_busy then
    undefine retire_row;
    undefine retire_down;
    undefine retire_left;
    if front_valid then
      undefine front.before;
    endif;
    for i : 0..POOL_HALVES - 1 do
      if i < pool_count then
        undefine pool[i].before;
      endif;
    endfor;
  endif;
end;

function Drained() : boolean;
begin
  return !front_valid & pool_count = 0 & !window_pending & !retire_busy;
end;

-- Check a vote against the retirement under way as it enters the queue
procedure Enter(half : half_t);
begin
  if retire_busy then
    if !half.before & half.mask[retire_row] then
      assert !retire_left[half.addr] "vote overtook the retire of its row";
    endif;
  endif;
end;

-- One clock edge. room is what the bank queue can take in this cycle, which
-- the model leaves free.
procedure Clock(room : room_t);
var
  old_pending : boolean;
  retire_idle : boolean;
  pool_full : boolean;
  issue : 0..WORDS;
  first : 0..POOL_HALVES;
  second : 0..POOL_HALVES;
  taken : array [0..POOL_HALVES - 1] of boolean;
  kept : 0..POOL_HALVES;
  marked : boolean;
begin
  -- Sample the handshakes before the edge
  old_pending := exists i : 0..POOL_HALVES - 1 do i < pool_count & pool[i].old endexists;
  retire_idle := !retire_busy;
  pool_full := pool_count = POOL_HALVES;

  -- Issue the next retire operation once no OLD half waits for this bank
  issue := WORDS;
  if retire_busy & (!old_pending | !WAIT_FOR_OLD) & room >= 1 then
    for w : word_t do
      if retire_left[w] & (issue = WORDS | retire_down) then
        issue := w;
      endif;
    endfor;
  endif;

  for i : 0..POOL_HALVES - 1 do
    taken[i] := false;
  endfor;

  if issue < WORDS then
    if front_valid then
      assert !(front.before & front.addr = issue & front.mask[retire_row])
             "retire overtook a vote made before it";
    endif;
    for i : 0..POOL_HALVES - 1 do
      if i < pool_count then
        assert !(pool[i].before & pool[i].addr = issue & pool[i].mask[retire_row])
               "retire overtook a vote made before it";
      endif;
    endfor;
    retire_left[issue] := false;
    retire_busy := exists w : word_t do retire_left[w] endexists;
  else
    -- Offer the two oldest eligible updates
    first := POOL_HALVES;
    second := POOL_HALVES;
    for i : 0..POOL_HALVES - 1 do
      if i < pool_count & ((pool[i].old & OLD_BYPASS) | !retire_busy | !NEW_WAITS) then
        if first = POOL_HALVES then
          first := i;
        elsif second = POOL_HALVES then
          second := i;
        endif;
      endif;
    endfor;
    if room >= 1 & first < POOL_HALVES then
      taken[first] := true;
      Enter(pool[first]);
    endif;
    if room >= 2 & second < POOL_HALVES then
      taken[second] := true;
      Enter(pool[second]);
    endif;
  endif;

  -- Drop the offered updates from the pool
  kept := 0;
  for i : 0..POOL_HALVES - 1 do
    if i < pool_count & !taken[i] then
      pool[kept] := pool[i];
      kept := kept + 1;
    endif;
  endfor;
  pool_count := kept;

  -- Move the front half into the pool and mark its rows
  if front_valid & !pool_full then
    pool[pool_count] := front;
    pool[pool_count].old := false;
    pool_count := pool_count + 1;
    for l : lane_t do
      if front.mask[l] then
        slot_map[l][front.addr] := true;
      endif;
    endfor;
    front_valid := false;
  endif;

  -- Raise the window request, take the row's map and acknowledge
  if window_pending & retire_idle & (!front_valid | !WAIT_FOR_FRONT) then
    for i : 0..POOL_HALVES - 1 do
      if i < pool_count then
        pool[i].old := true;
        pool[i].before := true;
      endif;
    endfor;
    if front_valid then
      front.before := true;
    endif;
    retire_row := window_row;
    retire_down := window_down;
    marked := false;
    for w : word_t do
      retire_left[w] := slot_map[window_row][w];
      if slot_map[window_row][w] then
        marked := true;
      else
        assert !window_voted[w] "unmarked word holds votes";
      endif;
      slot_map[window_row][w] := false;
    endfor;
    retire_busy := marked;
    window_pending := false;
  endif;
end;

-- A half-edge with one update for this bank enters the slot stage
procedure Arrive(addr : word_t; mask : mask_t);
begin
  if !front_valid & !window_pending then
    front_valid := true;
    front.addr := addr;
    front.mask := mask;
    front.before := false;
    for l : lane_t do
      if mask[l] then
        voted[addr][l] := true;
      endif;
    endfor;
  endif;
end;

-- The next edge needs a row slot retired
procedure Window(row : lane_t; down : boolean);
begin
  if !window_pending then
    window_pending := true;
    window_row := row;
    window_down := down;
    for w : word_t do
      window_voted[w] := voted[w][row];
      voted[w][row] := false;
    endfor;
  endif;
end;

startstate "reset"
  for w : word_t do
    for l : lane_t do
      voted[w][l] := false;
      slot_map[l][w] := false;
    endfor;
  endfor;
  front_valid := false;
  pool_count := 0;
  window_pending := false;
  retire_busy := false;
  TidyUp();
endstartstate;

ruleset room : room_t do
  rule "idle"
    true ==>
  begin
    Clock(room);
    TidyUp();
  endrule;

  ruleset addr : word_t; lane : lane_t; both : boolean do
    rule "vote"
      true ==>
    var mask : mask_t;
    begin
      for l : lane_t do
        mask[l] := both | l = lane;
      endfor;
      Clock(room);
      Arrive(addr, mask);
      TidyUp();
    endrule;
  endruleset;

  -- The retire unit issues its words in ascending order. The model lets
  -- each retirement take either order.
  ruleset row : lane_t; down : boolean do
    rule "retire a row"
      true ==>
    begin
      Clock(room);
      Window(row, down);
      TidyUp();
    endrule;
  endruleset;
endruleset;

liveness "retirements finish"
  Drained();
