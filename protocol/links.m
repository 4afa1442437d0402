-- Broadcast and candidate links

const
  PARTS : 2;
  BC_DEPTH : 2;
  CAND_FIFO : 2;
  CAND_CREDITS : 2;
  QUEUE_DEPTH : 2;
  HOLD_FLUSH : true;

type
  part_t : scalarset (PARTS);
  frame_t : 0..3;

  -- frame is the ghost number of the frame, modulo 4, that the message
  -- belongs to; parity is the bit that the hardware carries
  bc_msg_t : record
    flush : boolean;
    parity : boolean;
    frame : frame_t;
  end;

  cand_msg_t : record
    eof : boolean;
    parity : boolean;
    frame : frame_t;
  end;

  partition_t : record
    sweep_done : boolean;
    credit_owed : 0..BC_DEPTH;
    fifo : array [0..BC_DEPTH - 1] of bc_msg_t;
    fifo_count : 0..BC_DEPTH;
    parity : boolean;
    frame : frame_t;
    flushing : boolean;
    flush_candidate_sent : boolean;
    cand_fifo : array [0..CAND_FIFO - 1] of cand_msg_t;
    cand_count : 0..CAND_FIFO;
    cand_credit : 0..CAND_CREDITS;
  end;

  receive_t : record
    entry : array [0..CAND_CREDITS - 1] of cand_msg_t;
    count : 0..CAND_CREDITS;
    eof_seen : boolean;
  end;

  queued_t : record
    parity : boolean;
    frame : frame_t;
  end;

var
  part : array [part_t] of partition_t;
  credit : array [part_t] of 0..BC_DEPTH;
  receive : array [part_t] of receive_t;
  queue : array [0..QUEUE_DEPTH - 1] of queued_t;
  queue_count : 0..QUEUE_DEPTH;
  top_parity : boolean;
  top_frame : frame_t;
  previous_open : boolean;

function Previous(frame : frame_t) : frame_t;
begin
  return (frame + 3) % 4;
end;

-- Frame before the current one is complete
function PreviousComplete() : boolean;
begin
  if !previous_open then
    return true;
  endif;
  for p : part_t do
    if !receive[p].eof_seen then
      return false;
    endif;
  endfor;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].parity != top_parity then
      return false;
    endif;
  endfor;
  return true;
end;

function AllCredits() : boolean;
begin
  for p : part_t do
    if credit[p] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Clear unused entries
procedure TidyUp();
begin
  for p : part_t do
    for i : 0..BC_DEPTH - 1 do
      if i >= part[p].fifo_count then
        undefine part[p].fifo[i];
      endif;
    endfor;
    for i : 0..CAND_FIFO - 1 do
      if i >= part[p].cand_count then
        undefine part[p].cand_fifo[i];
      endif;
    endfor;
    for i : 0..CAND_CREDITS - 1 do
      if i >= receive[p].count then
        undefine receive[p].entry[i];
      endif;
    endfor;
    if !part[p].flushing then
      undefine part[p].flush_candidate_sent;
    endif;
  endfor;
  for i : 0..QUEUE_DEPTH - 1 do
    if i >= queue_count then
      undefine queue[i];
    endif;
  endfor;
end;

-- Send one message to every partition
procedure Broadcast(flush : boolean);
begin
  for p : part_t do
    assert credit[p] > 0 "broadcast without a credit";
    assert part[p].fifo_count < BC_DEPTH "broadcast FIFO overflow";
    credit[p] := credit[p] - 1;
    part[p].fifo[part[p].fifo_count].flush := flush;
    part[p].fifo[part[p].fifo_count].parity := top_parity;
    part[p].fifo[part[p].fifo_count].frame := top_frame;
    part[p].fifo_count := part[p].fifo_count + 1;
  endfor;
end;

procedure PopBroadcast(p : part_t);
begin
  for i : 0..BC_DEPTH - 2 do
    if i + 1 < part[p].fifo_count then
      part[p].fifo[i] := part[p].fifo[i + 1];
    endif;
  endfor;
  part[p].fifo_count := part[p].fifo_count - 1;
  part[p].credit_owed := part[p].credit_owed + 1;
end;

procedure PushCandidate(p : part_t; eof : boolean);
begin
  assert part[p].cand_count < CAND_FIFO "candidate FIFO overflow";
  part[p].cand_fifo[part[p].cand_count].eof := eof;
  part[p].cand_fifo[part[p].cand_count].parity := part[p].parity;
  part[p].cand_fifo[part[p].cand_count].frame := part[p].frame;
  part[p].cand_count := part[p].cand_count + 1;
end;

procedure PopReceive(p : part_t);
begin
  for i : 0..CAND_CREDITS - 2 do
    if i + 1 < receive[p].count then
      receive[p].entry[i] := receive[p].entry[i + 1];
    endif;
  endfor;
  receive[p].count := receive[p].count - 1;
  part[p].cand_credit := part[p].cand_credit + 1;
end;

startstate "reset"
  for p : part_t do
    part[p].sweep_done := false;
    part[p].credit_owed := 0;
    part[p].fifo_count := 0;
    part[p].parity := false;
    part[p].frame := 0;
    part[p].flushing := false;
    part[p].cand_count := 0;
    part[p].cand_credit := CAND_CREDITS;
    credit[p] := 0;
    receive[p].count := 0;
    receive[p].eof_seen := false;
  endfor;
  queue_count := 0;
  top_parity := false;
  top_frame := 0;
  previous_open := false;
  TidyUp();
endstartstate;

-- Top: broadcast

rule "send edge"
  AllCredits() ==>
  begin
    Broadcast(false);
    TidyUp();
  endrule;

rule "send flush"
  AllCredits() & (!HOLD_FLUSH | PreviousComplete()) ==>
  begin
    Broadcast(true);
    top_parity := !top_parity;
    top_frame := (top_frame + 1) % 4;
    previous_open := true;
    for p : part_t do
      receive[p].eof_seen := false;
    endfor;
    TidyUp();
  endrule;

ruleset p : part_t do

  -- Partition: clear sweep and credit return

  rule "clear sweep done"
    !part[p].sweep_done ==>
  begin
    part[p].sweep_done := true;
    part[p].credit_owed := BC_DEPTH;
  endrule;

  -- One credit pulse a cycle
  rule "return broadcast credit"
    part[p].credit_owed > 0 ==>
  begin
    part[p].credit_owed := part[p].credit_owed - 1;
    assert credit[p] < BC_DEPTH "broadcast credit returned twice";
    credit[p] := credit[p] + 1;
  endrule;

  -- Partition: broadcast messages

  ruleset candidate : boolean do
    rule "take edge"
      part[p].fifo_count > 0 & !part[p].flushing & !part[p].fifo[0].flush &
      (!candidate | part[p].cand_count < CAND_FIFO) ==>
    begin
      assert part[p].fifo[0].parity = part[p].parity "edge of another frame";
      assert part[p].fifo[0].frame = part[p].frame "edge ghost frame mismatch";
      if candidate then
        PushCandidate(p, false);
      endif;
      PopBroadcast(p);
      TidyUp();
    endrule;
  endruleset;

  rule "take flush"
    part[p].fifo_count > 0 & !part[p].flushing & part[p].fifo[0].flush ==>
  begin
    assert part[p].fifo[0].parity = part[p].parity "flush of another frame";
    part[p].flushing := true;
    part[p].flush_candidate_sent := false;
    PopBroadcast(p);
    TidyUp();
  endrule;

  rule "candidate found in flush"
    part[p].flushing & !part[p].flush_candidate_sent &
    part[p].cand_count < CAND_FIFO ==>
  begin
    PushCandidate(p, false);
    part[p].flush_candidate_sent := true;
  endrule;

  rule "send end of frame"
    part[p].flushing & part[p].cand_count < CAND_FIFO ==>
  begin
    PushCandidate(p, true);
    part[p].parity := !part[p].parity;
    part[p].frame := (part[p].frame + 1) % 4;
    part[p].flushing := false;
    TidyUp();
  endrule;

  -- Candidate link

  rule "send candidate message"
    part[p].cand_count > 0 & part[p].cand_credit > 0 ==>
  begin
    assert receive[p].count < CAND_CREDITS "receive buffer overflow";
    part[p].cand_credit := part[p].cand_credit - 1;
    receive[p].entry[receive[p].count] := part[p].cand_fifo[0];
    receive[p].count := receive[p].count + 1;
    for i : 0..CAND_FIFO - 2 do
      if i + 1 < part[p].cand_count then
        part[p].cand_fifo[i] := part[p].cand_fifo[i + 1];
      endif;
    endfor;
    part[p].cand_count := part[p].cand_count - 1;
    TidyUp();
  endrule;

  -- Top: receive buffers

  rule "take end of frame"
    receive[p].count > 0 & receive[p].entry[0].eof ==>
  begin
    assert previous_open "end of frame with no frame open";
    assert !receive[p].eof_seen "second end of frame";
    assert receive[p].entry[0].parity != top_parity "end of frame with the current parity";
    assert receive[p].entry[0].frame = Previous(top_frame) "end of frame of a wrong frame";
    receive[p].eof_seen := true;
    PopReceive(p);
    TidyUp();
  endrule;

  -- The range is fixed here, from the parity alone
  rule "queue candidate"
    receive[p].count > 0 & !receive[p].entry[0].eof &
    queue_count < QUEUE_DEPTH ==>
  var range_frame : frame_t;
  begin
    if receive[p].entry[0].parity = top_parity then
      range_frame := top_frame;
    else
      assert previous_open "candidate of a closed frame";
      assert !receive[p].eof_seen "candidate after its end of frame";
      range_frame := Previous(top_frame);
    endif;
    assert range_frame = receive[p].entry[0].frame "candidate scanned against another frame";
    queue[queue_count].parity := receive[p].entry[0].parity;
    queue[queue_count].frame := receive[p].entry[0].frame;
    queue_count := queue_count + 1;
    PopReceive(p);
    TidyUp();
  endrule;

endruleset;

-- Collector
rule "candidate done"
  queue_count > 0 ==>
begin
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  TidyUp();
endrule;

invariant "broadcast credits conserved"
  forall p : part_t do
    part[p].sweep_done ->
      credit[p] + part[p].fifo_count + part[p].credit_owed = BC_DEPTH
  endforall;

invariant "no broadcast credit before the clear sweep"
  forall p : part_t do
    !part[p].sweep_done -> credit[p] = 0 & part[p].fifo_count = 0
  endforall;

invariant "candidate credits conserved"
  forall p : part_t do
    part[p].cand_credit + receive[p].count = CAND_CREDITS
  endforall;

invariant "at most two frames in flight"
  forall i : 0..QUEUE_DEPTH - 1 do
    i < queue_count ->
      (queue[i].frame = top_frame | queue[i].frame = Previous(top_frame))
  endforall;

invariant "parity follows the frame"
  (top_parity = (top_frame % 2 = 1)) &
  forall p : part_t do
    part[p].parity = (part[p].frame % 2 = 1)
  endforall;

liveness "links drain"
  queue_count = 0 & PreviousComplete() &
  forall p : part_t do
    part[p].sweep_done & part[p].fifo_count = 0 & !part[p].flushing &
    part[p].cand_count = 0 & receive[p].count = 0 & credit[p] = BC_DEPTH
  endforall;
