const
  TAGS : 3;
  READ_LIMIT : 2;
  SLOTS : 2;
  ATTEMPT_LIMIT : 2;
  WINDOW_START : 1;
  WINDOW_END : 2;
  LATE_MARGIN : 2;
  LATE_END : WINDOW_END + LATE_MARGIN;
  PHY_FAULTS : 1;
  CREDITS : 1;
  PHY_DEPTH : 4;

  -- variant 0 is the contract and 1 fails every burst. Variants 2 to 7 are
  -- bad inputs that must trip a check: reads beyond the slots, a credit
  -- beyond the return buffer, lost and duplicated bursts on both lanes, a
  -- burst later than LATE_END, reissues counted against the read limit, and
  -- every burst failing with no attempt limit
  VARIANT : 0;

  EXTRA_READS : (VARIANT = 2) ? 1 : 0;
  EXTRA_CREDITS : (VARIANT = 3) ? 1 : 0;
  BOTH_LANE_FAULTS : VARIANT = 4;
  LATE_LIMIT : (VARIANT = 5) ? LATE_END + 3 : LATE_END;
  ALL_FAIL : VARIANT = 1 | VARIANT = 7;
  REISSUE_COUNTS : VARIANT = 6;
  NO_ATTEMPT_LIMIT : VARIANT = 7;

  MAX_READS : READ_LIMIT + EXTRA_READS;
  QUIET_END : WINDOW_END - WINDOW_START + LATE_MARGIN + 1;

type
  Tag : 0..TAGS - 1;
  Generation : 0..1;
  Data : record
    tag : Tag;
    generation : Generation;
  end;
  Status : enum { GOOD, EDC_ERROR, TIMEOUT, LANE_ERROR };
  Fate : enum { ON_TIME_GOOD, ON_TIME_EDC, LANE_FAULT, LOST, DUPLICATED };
  PhyAge : 0..LATE_LIMIT + 1;
  TrackerAge : 0..WINDOW_END + 1;
  DrainAge : 0..WINDOW_END + LATE_MARGIN + 1;
  Phase : enum { MATCH, FAIL, DRAIN };
  SlotState : enum { HOLE, HELD, FAILED };

var
  -- scheduler
  outstanding : array [Tag] of boolean;
  generation : array [Tag] of Generation;
  request_order : array [0..MAX_READS - 1] of Tag;
  request_count : 0..MAX_READS;
  retry : array [0..MAX_READS - 1] of Tag;
  retry_count : 0..MAX_READS;
  issued : boolean;

  -- phy, in issue order
  phy : array [0..PHY_DEPTH - 1] of record
    data : Data;
    age : PhyAge;
    due : PhyAge;
    fate : Fate;
  end;
  phy_count : 0..PHY_DEPTH;
  faults_left : 0..PHY_FAULTS;

  -- tag tracker
  tracker : array [0..MAX_READS - 1] of record
    tag : Tag;
    age : TrackerAge;
  end;
  tracker_count : 0..MAX_READS;
  phase : Phase;
  quiet : 0..QUIET_END;
  last_failed_age : DrainAge;
  tag_arrived : boolean;

  -- aligner, slots in request order
  slot : array [0..SLOTS - 1] of record
    state : SlotState;
    tag : Tag;
    data : Data;
    attempts : 0..ATTEMPT_LIMIT;
  end;
  slot_count : 0..SLOTS;
  reissue_queue : array [0..SLOTS - 1] of Tag;
  reissue_count : 0..SLOTS;
  credits : 0..CREDITS;

  -- reissue port and arbiter
  offered : boolean;
  offered_tag : Tag;

  -- l2
  l2_used : 0..CREDITS;
  credits_in_flight : 0..CREDITS + EXTRA_CREDITS;

function remaining_cycles() : PhyAge;
begin
  if phy_count = 0 then
    return 0;
  end;
  if phy[phy_count - 1].fate = DUPLICATED then
    return phy[phy_count - 1].due - phy[phy_count - 1].age + 1;
  end;
  return phy[phy_count - 1].due - phy[phy_count - 1].age;
end;

function fate_allowed(fate : Fate; due : PhyAge) : boolean;
var
  busy : PhyAge;
  late : boolean;
  forced : boolean;
begin
  busy := remaining_cycles();
  late := due > WINDOW_END;
  forced := busy >= WINDOW_END;
  if phy_count = PHY_DEPTH | due < WINDOW_START | due > LATE_LIMIT | due <= busy then
    return false;
  end;
  if forced & due != busy + 1 then
    return false;
  end;
  if late & !forced & faults_left = 0 then
    return false;
  end;
  if ALL_FAIL & fate != ON_TIME_EDC then
    return false;
  end;
  switch fate
  case LANE_FAULT:
    return !late & faults_left > 0;
  case LOST, DUPLICATED:
    return BOTH_LANE_FAULTS & !late & faults_left > 0;
  else
    return true;
  end;
end;

-- tag port: the tracker and the phy see the read in the same cycle
procedure send_read(tag : Tag; due : PhyAge; fate : Fate);
begin
  if tracker_count = MAX_READS then
    error "tag tracker overflow";
  end;
  tracker[tracker_count].tag := tag;
  tracker[tracker_count].age := 0;
  tracker_count := tracker_count + 1;
  tag_arrived := true;

  if (due > WINDOW_END & remaining_cycles() < WINDOW_END) | fate = LANE_FAULT | fate = LOST | fate = DUPLICATED then
    faults_left := faults_left - 1;
  end;
  phy[phy_count].data.tag := tag;
  phy[phy_count].data.generation := generation[tag];
  phy[phy_count].age := 0;
  phy[phy_count].due := due;
  phy[phy_count].fate := fate;
  phy_count := phy_count + 1;
  issued := true;
end;

procedure queue_reissue(tag : Tag);
begin
  if reissue_count = SLOTS then
    error "reissue queue overflow";
  end;
  reissue_queue[reissue_count] := tag;
  reissue_count := reissue_count + 1;
end;

procedure count_failure(index : 0..SLOTS - 1; hold : boolean);
begin
  if !hold then
    slot[index].attempts := slot[index].attempts + 1;
  end;
  if slot[index].attempts = ATTEMPT_LIMIT & NO_ATTEMPT_LIMIT then
    slot[index].attempts := ATTEMPT_LIMIT - 1;
  end;
  if slot[index].attempts = ATTEMPT_LIMIT then
    slot[index].state := FAILED;
  else
    queue_reissue(slot[index].tag);
  end;
end;

-- a tracker record reaches the aligner
procedure take_record(tag : Tag; status : Status; data : Data; hold : boolean);
var
  hole : 0..SLOTS;
begin
  hole := SLOTS;
  for index : 0..SLOTS - 1 do
    if index < slot_count then
      if slot[index].tag = tag then
        if slot[index].state != HOLE then
          error "record for a read that the aligner already holds";
        end;
        hole := index;
      end;
    end;
  end;

  if hole < SLOTS then
    if status = GOOD then
      slot[hole].state := HELD;
      slot[hole].data := data;
    else
      count_failure(hole, hold);
    end;
    return;
  end;

  if slot_count = SLOTS then
    error "holding buffer overflow";
  end;
  hole := slot_count;
  slot_count := slot_count + 1;
  slot[hole].tag := tag;
  slot[hole].attempts := 0;
  if status = GOOD then
    slot[hole].state := HELD;
    slot[hole].data := data;
  else
    slot[hole].state := HOLE;
    count_failure(hole, hold);
  end;
end;

procedure start_fail();
begin
  phase := FAIL;
  last_failed_age := WINDOW_END + LATE_MARGIN + 1;
end;

procedure tracker_pop();
begin
  for index : 0..MAX_READS - 2 do
    if index + 1 < tracker_count then
      tracker[index] := tracker[index + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

-- one cycle of the tracker, with at most one burst and one record
procedure tracker_cycle(burst_valid : boolean; status : Status; data : Data);
var
  oldest : Tag;
  age : TrackerAge;
begin
  switch phase
  case MATCH:
    if tracker_count > 0 then
      oldest := tracker[0].tag;
      age := tracker[0].age;
    end;
    if tracker_count > 0 & age > WINDOW_END then
      tracker_pop();
      start_fail();
      last_failed_age := age;
      take_record(oldest, TIMEOUT, data, false);
    elsif burst_valid & status = LANE_ERROR then
      start_fail();
      if tracker_count > 0 then
        tracker_pop();
        last_failed_age := age;
        take_record(oldest, LANE_ERROR, data, false);
      end;
    elsif burst_valid then
      if tracker_count = 0 then
        start_fail();
      elsif age < WINDOW_START then
        start_fail();
      else
        tracker_pop();
        take_record(oldest, status, data, false);
      end;
    end;
  case FAIL:
    if tracker_count > 0 then
      oldest := tracker[0].tag;
      last_failed_age := tracker[0].age;
      tracker_pop();
      take_record(oldest, TIMEOUT, data, true);
    elsif quiet = QUIET_END then
      phase := DRAIN;
    end;
  case DRAIN:
    if last_failed_age > WINDOW_END + LATE_MARGIN then
      phase := MATCH;
    end;
  end;
end;

procedure l2_receive(tag : Tag; failed : boolean; data : Data);
begin
  if l2_used = CREDITS then
    error "l2 word without a free return buffer entry";
  end;
  if request_count = 0 then
    error "l2 word with no read outstanding";
  end;
  if request_order[0] != tag then
    error "l2 word out of request order";
  end;
  if !failed & (data.tag != tag | data.generation != generation[tag]) then
    error "another read's data marked good";
  end;
  l2_used := l2_used + 1;
  outstanding[tag] := false;
  for index : 0..MAX_READS - 2 do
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
  issued := false;

  undefine phy;
  phy_count := 0;
  faults_left := PHY_FAULTS;

  undefine tracker;
  tracker_count := 0;
  phase := FAIL;
  quiet := 0;
  last_failed_age := 0;
  tag_arrived := false;

  undefine slot;
  slot_count := 0;
  undefine reissue_queue;
  reissue_count := 0;
  credits := 0;

  offered := false;
  undefine offered_tag;

  l2_used := 0;
  credits_in_flight := CREDITS + EXTRA_CREDITS;
end;

-- scheduler
ruleset tag : Tag; due : PhyAge; fate : Fate do
  rule "issue a new read"
    !issued & !outstanding[tag] & request_count < MAX_READS & fate_allowed(fate, due)
  ==>
  begin
    outstanding[tag] := true;
    generation[tag] := 1 - generation[tag];
    request_order[request_count] := tag;
    request_count := request_count + 1;
    send_read(tag, due, fate);
  end;
end;

ruleset due : PhyAge; fate : Fate do
  rule "issue a reissued read"
    !issued & retry_count > 0 & fate_allowed(fate, due)
  ==>
  var
    tag : Tag;
  begin
    tag := retry[0];
    for index : 0..MAX_READS - 2 do
      if index + 1 < retry_count then
        retry[index] := retry[index + 1];
      end;
    end;
    retry_count := retry_count - 1;
    undefine retry[retry_count];
    send_read(tag, due, fate);
  end;
end;

-- reissue port: ready may stay low for any number of cycles
rule "offer the head of the reissue queue"
  !offered & reissue_count > 0 & phase = MATCH
==>
begin
  offered := true;
  offered_tag := reissue_queue[0];
end;

rule "scheduler accepts the reissue"
  offered & !(REISSUE_COUNTS & request_count + retry_count >= READ_LIMIT)
==>
begin
  if !outstanding[offered_tag] then
    error "reissue of a read that is not outstanding";
  end;
  for index : 0..MAX_READS - 1 do
    if index < retry_count then
      if retry[index] = offered_tag then
        error "reissue of a read that is already queued at the scheduler";
      end;
    end;
    if index < tracker_count then
      if tracker[index].tag = offered_tag then
        error "reissue of a read that the tracker still holds";
      end;
    end;
  end;
  if reissue_queue[0] != offered_tag then
    error "offered reissue is not the head of the queue";
  end;
  retry[retry_count] := offered_tag;
  retry_count := retry_count + 1;
  for index : 0..SLOTS - 2 do
    if index + 1 < reissue_count then
      reissue_queue[index] := reissue_queue[index + 1];
    end;
  end;
  reissue_count := reissue_count - 1;
  undefine reissue_queue[reissue_count];
  offered := false;
  undefine offered_tag;
end;

-- aligner release and credits
rule "release the oldest slot"
  slot_count > 0 & credits > 0 & slot[0].state != HOLE
==>
begin
  if slot[0].state = FAILED then
    l2_receive(slot[0].tag, true, slot[0].data);
  else
    l2_receive(slot[0].tag, false, slot[0].data);
  end;
  credits := credits - 1;
  for index : 0..SLOTS - 2 do
    if index + 1 < slot_count then
      slot[index] := slot[index + 1];
    end;
  end;
  slot_count := slot_count - 1;
  undefine slot[slot_count];
end;

rule "l2 frees an entry"
  l2_used > 0
==>
begin
  l2_used := l2_used - 1;
  credits_in_flight := credits_in_flight + 1;
end;

rule "credit reaches the aligner"
  credits_in_flight > 0
==>
begin
  if credits = CREDITS then
    error "credit beyond the l2 return buffer";
  end;
  credits_in_flight := credits_in_flight - 1;
  credits := credits + 1;
end;

-- end of a cycle: phy burst, tracker, ages
rule "clock edge"
  true
==>
var
  burst_valid : boolean;
  status : Status;
  data : Data;
begin
  burst_valid := false;
  status := GOOD;
  data.tag := 0;
  data.generation := 0;
  if phy_count > 0 then
    if phy[0].age = phy[0].due then
      data := phy[0].data;
      burst_valid := phy[0].fate != LOST;
      switch phy[0].fate
      case ON_TIME_EDC:
        status := EDC_ERROR;
      case LANE_FAULT:
        status := LANE_ERROR;
      else
        status := GOOD;
      end;
      if phy[0].fate = DUPLICATED then
        phy[0].fate := ON_TIME_GOOD;
        phy[0].due := phy[0].due + 1;
      else
        for index : 0..PHY_DEPTH - 2 do
          if index + 1 < phy_count then
            phy[index] := phy[index + 1];
          end;
        end;
        phy_count := phy_count - 1;
        undefine phy[phy_count];
      end;
    end;
  end;

  tracker_cycle(burst_valid, status, data);

  for index : 0..PHY_DEPTH - 1 do
    if index < phy_count then
      phy[index].age := phy[index].age + 1;
    end;
  end;
  for index : 0..MAX_READS - 1 do
    if index < tracker_count & tracker[index].age <= WINDOW_END then
      tracker[index].age := tracker[index].age + 1;
    end;
  end;
  if last_failed_age <= WINDOW_END + LATE_MARGIN then
    last_failed_age := last_failed_age + 1;
  end;
  if tag_arrived then
    quiet := 0;
  elsif quiet < QUIET_END then
    quiet := quiet + 1;
  end;
  tag_arrived := false;
  issued := false;
end;

invariant "one slot per read"
  forall first : 0..SLOTS - 1 do
    forall second : 0..SLOTS - 1 do
      (first < second & second < slot_count) -> slot[first].tag != slot[second].tag
    end
  end;

invariant "every slot belongs to an outstanding read"
  forall index : 0..SLOTS - 1 do
    index < slot_count -> outstanding[slot[index].tag]
  end;

invariant "every queued reissue names a hole"
  forall index : 0..SLOTS - 1 do
    index < reissue_count ->
      exists held : 0..SLOTS - 1 do
        held < slot_count & slot[held].tag = reissue_queue[index] & slot[held].state = HOLE
      end
  end;

liveness "every read is released"
  request_count = 0 & slot_count = 0;

-- the covers apply to the contract variant only
cover "a hole holds back later data"
  VARIANT != 0 | slot_count = 2 & slot[0].state = HOLE & slot[1].state = HELD;

cover "a read reaches the attempt limit"
  VARIANT != 0 | exists index : 0..SLOTS - 1 do
    index < slot_count & slot[index].state = FAILED
  end;

cover "a held hole is filled by its reissue"
  VARIANT != 0 | slot_count = 2 & slot[0].state = HELD & slot[0].attempts > 0;

cover "a tag is kept through the drain"
  VARIANT != 0 | phase = DRAIN & tracker_count > 0;

cover "a reissue stays offered while the channel resynchronizes"
  VARIANT != 0 | offered & phase != MATCH;

cover "a late burst is on its way"
  VARIANT != 0 | exists index : 0..PHY_DEPTH - 1 do
    index < phy_count & phy[index].due > WINDOW_END
  end;

cover "both slots and the return buffer are full"
  VARIANT != 0 | slot_count = SLOTS & l2_used = CREDITS;
