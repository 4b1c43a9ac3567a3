const
  TAGS : 2;
  SLOTS : 2;
  READ_LIMIT : 2;
  ATTEMPT_LIMIT : 2;
  CREDITS : 1;

  -- variant 0 is the design. Variants 1 to 4 break it on purpose and must
  -- trip a check: a slot read on the edge that writes it, a bypass without
  -- the tag compare, a buffer release without a credit, and a read of the
  -- next oldest slot launched only in a cycle that releases
  VARIANT : 0;

type
  Tag : 0..TAGS - 1;
  Slot : 0..SLOTS - 1;
  Generation : 0..1;
  Data : record
    tag : Tag;
    generation : Generation;
  end;
  SlotState : enum { FREE, HOLE, HELD, FAILED };
  Arrival : enum { NO_RECORD, GOOD, FAILED_RECORD, FAILED_IN_HOLD };
  Issue : enum { NO_ISSUE, NEW_READ, REISSUE };

var
  -- scheduler and tracker
  outstanding : array [Tag] of boolean;
  generation : array [Tag] of Generation;
  request_order : array [0..READ_LIMIT - 1] of Tag;
  request_count : 0..READ_LIMIT;
  retry : array [0..READ_LIMIT - 1] of Tag;
  retry_count : 0..READ_LIMIT;
  tracker : array [0..READ_LIMIT - 1] of Tag;
  tracker_count : 0..READ_LIMIT;
  hold : boolean;

  -- l2
  l2_used : 0..CREDITS;

  -- aligner input register
  in_valid : boolean;
  in_good : boolean;
  in_hold : boolean;
  in_tag : Tag;
  in_data : Data;
  credit_in : boolean;

  -- slot table: state, tag and attempts per slot
  state : array [Slot] of SlotState;
  slot_tag : array [Slot] of Tag;
  attempts : array [Slot] of 0..ATTEMPT_LIMIT;
  head : Slot;
  tail : Slot;
  count : 0..SLOTS;

  -- holding buffer and its read register
  memory : array [Slot] of Data;
  read_data : Data;
  read_valid : boolean;

  -- reissue queue and credits
  reissue_queue : array [0..SLOTS - 1] of Tag;
  reissue_count : 0..SLOTS;
  credits : 0..CREDITS;
  credit_ready : boolean;

  -- l2 output register
  l2_valid : boolean;
  l2_tag : Tag;
  l2_error : boolean;
  l2_data : Data;

function next_slot(index : Slot) : Slot;
begin
  if index = SLOTS - 1 then
    return 0;
  end;
  return index + 1;
end;

function taken_slots() : 0..SLOTS;
var
  taken : 0..SLOTS;
begin
  taken := 0;
  for index : Slot do
    if state[index] != FREE then
      taken := taken + 1;
    end;
  end;
  return taken;
end;

-- checks at the l2 port, on the output register
procedure l2_check();
begin
  if !l2_valid then
    return;
  end;
  if l2_used = CREDITS then
    error "l2 word without a free return buffer entry";
  end;
  if request_count = 0 then
    error "l2 word with no read outstanding";
  end;
  if request_order[0] != l2_tag then
    error "l2 word out of request order";
  end;
  if !l2_error then
    if isundefined(l2_data.tag) then
      error "l2 word from an unread buffer";
    end;
    if l2_data.tag != l2_tag | l2_data.generation != generation[l2_tag] then
      error "another read's data marked good";
    end;
  end;
  l2_used := l2_used + 1;
  outstanding[l2_tag] := false;
  for index : 0..READ_LIMIT - 2 do
    if index + 1 < request_count then
      request_order[index] := request_order[index + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_order[request_count];
end;

startstate
begin
  for tag : Tag do
    outstanding[tag] := false;
    generation[tag] := 0;
  end;
  undefine request_order;
  request_count := 0;
  undefine retry;
  retry_count := 0;
  undefine tracker;
  tracker_count := 0;
  hold := false;
  l2_used := CREDITS;

  in_valid := false;
  in_good := false;
  in_hold := false;
  undefine in_tag;
  undefine in_data;
  credit_in := false;

  for index : Slot do
    state[index] := FREE;
  end;
  undefine slot_tag;
  undefine attempts;
  head := 0;
  tail := 0;
  count := 0;

  undefine memory;
  undefine read_data;
  read_valid := false;

  undefine reissue_queue;
  reissue_count := 0;
  credits := 0;
  credit_ready := false;

  l2_valid := false;
  undefine l2_tag;
  l2_error := false;
  undefine l2_data;
end;

-- one cclk edge; the rule parameters are the inputs of the cycle
ruleset record_kind : Arrival; issue : Issue; new_tag : Tag; credit : boolean; accept : boolean; next_hold : boolean do
  rule "clock edge"
    (record_kind = NO_RECORD | tracker_count > 0)
    & (record_kind != GOOD | !hold)
    & (record_kind != FAILED_IN_HOLD | hold)
    & (record_kind != FAILED_RECORD | !hold)
    & (issue != NEW_READ | (!outstanding[new_tag] & request_count < READ_LIMIT))
    & (issue = NEW_READ | new_tag = 0)
    & (issue != REISSUE | retry_count > 0)
    & (!credit | l2_used > 0)
    & (!accept | (reissue_count > 0 & !in_hold))
  ==>
  var
    -- combinational signals of the cycle
    matched : boolean;
    match_slot : Slot;
    head_hole : boolean;
    bypass : boolean;
    release_failed : boolean;
    release_buffer : boolean;
    release : boolean;
    frees_head : boolean;
    next_head : Slot;
    read_slot : Slot;
    launch_read : boolean;
    write : boolean;
    write_slot : Slot;
    failed : boolean;
    counted : boolean;
    requeue : boolean;
    -- next state of the slot table
    next_state : array [Slot] of SlotState;
    next_count : 0..SLOTS;
    old_word : Data;
    record_tag : Tag;
    record_data : Data;
    issue_tag : Tag;
  begin
    l2_check();

    -- hole lookup
    matched := false;
    match_slot := 0;
    for index : Slot do
      if in_valid & state[index] = HOLE then
        if slot_tag[index] = in_tag then
          if matched then
            error "two holes hold one tag";
          end;
          matched := true;
          match_slot := index;
        end;
      end;
    end;
    for index : Slot do
      if in_valid & state[index] != FREE & state[index] != HOLE then
        if slot_tag[index] = in_tag then
          error "record for a read that the aligner already holds";
        end;
      end;
    end;

    -- release decision
    head_hole := count > 0 & state[head] = HOLE;
    if VARIANT = 2 then
      bypass := in_good & credit_ready & (head_hole | count = 0);
    else
      bypass := in_good & credit_ready & ((head_hole & slot_tag[head] = in_tag) | count = 0);
    end;
    release_failed := count > 0 & state[head] = FAILED & credit_ready;
    release_buffer := read_valid & (credit_ready | VARIANT = 3);
    if (bypass & release_failed) | (bypass & release_buffer) | (release_failed & release_buffer) then
      error "two release sources in one cycle";
    end;
    release := bypass | release_failed | release_buffer;
    frees_head := release_failed | release_buffer | (bypass & count > 0);
    next_head := frees_head ? next_slot(head) : head;

    -- slot table update from the record in the input register
    for index : Slot do
      next_state[index] := state[index];
    end;
    if frees_head then
      next_state[head] := FREE;
    end;
    next_count := count - (frees_head ? 1 : 0);
    write := false;
    write_slot := tail;
    failed := in_valid & !in_good;
    counted := failed & !in_hold;
    requeue := false;
    if in_valid & matched then
      if in_good then
        if !(bypass & match_slot = head) then
          next_state[match_slot] := HELD;
          write := true;
          write_slot := match_slot;
        end;
      else
        if counted then
          attempts[match_slot] := attempts[match_slot] + 1;
        end;
        if attempts[match_slot] = ATTEMPT_LIMIT then
          next_state[match_slot] := FAILED;
        else
          requeue := true;
        end;
      end;
    elsif in_valid & !bypass then
      if count = SLOTS then
        error "holding buffer overflow";
      end;
      slot_tag[tail] := in_tag;
      attempts[tail] := counted ? 1 : 0;
      if in_good then
        next_state[tail] := HELD;
        write := true;
      elsif counted & ATTEMPT_LIMIT = 1 then
        next_state[tail] := FAILED;
      else
        next_state[tail] := HOLE;
        requeue := true;
      end;
      tail := next_slot(tail);
      next_count := next_count + 1;
    end;

    -- read of the next oldest slot, from the state before this edge
    read_slot := next_head;
    if VARIANT = 1 then
      launch_read := next_state[read_slot] = HELD;
    elsif VARIANT = 4 then
      launch_read := state[read_slot] = HELD & frees_head;
    else
      launch_read := state[read_slot] = HELD;
    end;
    if launch_read then
      old_word := memory[read_slot];
    end;

    -- l2 output register
    l2_valid := release;
    l2_error := release_failed;
    if release then
      if bypass then
        l2_tag := in_tag;
        l2_data := in_data;
      else
        l2_tag := slot_tag[head];
        if release_buffer then
          l2_data := read_data;
        else
          undefine l2_data;
        end;
      end;
    else
      undefine l2_tag;
      undefine l2_data;
    end;

    -- holding buffer: a read on the writing edge gets the old word
    if write then
      memory[write_slot] := in_data;
    end;
    if launch_read then
      read_data := old_word;
    else
      undefine read_data;
    end;
    read_valid := launch_read;

    for index : Slot do
      state[index] := next_state[index];
      if next_state[index] = FREE then
        undefine slot_tag[index];
        undefine attempts[index];
      end;
    end;
    if frees_head then
      head := next_slot(head);
    end;
    count := next_count;

    -- reissue queue
    if accept then
      issue_tag := reissue_queue[0];
      if !outstanding[issue_tag] then
        error "reissue of a read that is not outstanding";
      end;
      retry[retry_count] := issue_tag;
      retry_count := retry_count + 1;
      for index : 0..SLOTS - 2 do
        if index + 1 < reissue_count then
          reissue_queue[index] := reissue_queue[index + 1];
        end;
      end;
      reissue_count := reissue_count - 1;
      undefine reissue_queue[reissue_count];
    end;
    if requeue then
      if reissue_count = SLOTS then
        error "reissue queue overflow";
      end;
      reissue_queue[reissue_count] := in_tag;
      reissue_count := reissue_count + 1;
    end;

    -- credit counter, registered ahead of the release decision
    if credit_in & !release & credits = CREDITS then
      error "credit beyond the l2 return buffer";
    end;
    if credit_in & !release then
      credits := credits + 1;
    elsif release & !credit_in then
      if credits = 0 then
        error "release without a credit";
      end;
      credits := credits - 1;
    end;
    credit_ready := credits != 0;

    -- tracker record into the input register
    in_valid := record_kind != NO_RECORD;
    in_good := record_kind = GOOD;
    in_hold := hold;
    if record_kind != NO_RECORD then
      record_tag := tracker[0];
      record_data.tag := record_tag;
      record_data.generation := generation[record_tag];
      for index : 0..READ_LIMIT - 2 do
        if index + 1 < tracker_count then
          tracker[index] := tracker[index + 1];
        end;
      end;
      tracker_count := tracker_count - 1;
      undefine tracker[tracker_count];
      in_tag := record_tag;
      if record_kind = GOOD then
        in_data := record_data;
      else
        undefine in_data;
      end;
    else
      undefine in_tag;
      undefine in_data;
    end;
    hold := next_hold;

    -- scheduler: a new read or a reissue on the tag port
    switch issue
    case NEW_READ:
      outstanding[new_tag] := true;
      generation[new_tag] := 1 - generation[new_tag];
      request_order[request_count] := new_tag;
      request_count := request_count + 1;
      tracker[tracker_count] := new_tag;
      tracker_count := tracker_count + 1;
    case REISSUE:
      tracker[tracker_count] := retry[0];
      tracker_count := tracker_count + 1;
      for index : 0..READ_LIMIT - 2 do
        if index + 1 < retry_count then
          retry[index] := retry[index + 1];
        end;
      end;
      retry_count := retry_count - 1;
      undefine retry[retry_count];
    end;

    -- l2 returns a credit
    credit_in := credit;
    if credit then
      l2_used := l2_used - 1;
    end;
  end;
end;

invariant "one slot per read"
  forall first : Slot do
    forall second : Slot do
      (first != second & state[first] != FREE & state[second] != FREE) -> slot_tag[first] != slot_tag[second]
    end
  end;

invariant "every slot belongs to an outstanding read"
  forall index : Slot do
    state[index] != FREE -> outstanding[slot_tag[index]]
  end;

invariant "slot count matches the table"
  count = taken_slots();

liveness "every read is released"
  request_count = 0 & count = 0;

cover "a buffered word is released after a credit stall"
  VARIANT != 0 | read_valid & !credit_ready;

cover "a hole at the head is filled straight to l2"
  VARIANT != 0 | in_good & count > 0 & state[head] = HOLE & slot_tag[head] = in_tag;

cover "a hole behind held data"
  VARIANT != 0 | count = 2 & state[head] = HELD & state[next_slot(head)] = HOLE;

cover "a read reaches the attempt limit"
  VARIANT != 0 | state[head] = FAILED;

cover "a reissue waits while the channel holds"
  VARIANT != 0 | reissue_count > 0 & in_hold;
