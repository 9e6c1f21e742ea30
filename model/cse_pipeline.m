-- Slice update pipeline and scan slots

const
  COUNTERS : 2;
  VALUES : 4;
  MAX_UPDATES : 5;
  STAGING_RECORDS : 2;
  FRAME_RECORDS : 2;
  VARIANT : 0;

  -- VARIANT 0 is the design. Each variant below is a mistake that the
  -- model must catch.
  NO_WRITE_BYPASS : 1;
  SHADOW_AT_READ : 2;
  SAVED_AT_WRITE : 3;
  BYPASS_REVERSED : 4;
  ARM_AFTER_FREEZE : 5;
  EARLY_FIRST_SLOT : 6;
  COPY_REGFILE_WORD : 7;
  ROOM_IGNORES_FLIGHT : 8;
  EXTRA_PORT_STAGE : 9;

type
  counter_t : 0..COUNTERS-1;
  scan_pointer_t : 0..COUNTERS;
  value_t : 0..VALUES-1;
  update_count_t : 0..MAX_UPDATES;
  staging_t : 0..STAGING_RECORDS;
  frame_t : 0..FRAME_RECORDS;
  uses_t : 0..5;

  kind_t : enum { EMPTY, UPDATE, SCAN };

  -- Fields that a stage does not use are kept undefined.
  stage_t : record
    kind : kind_t;
    index : counter_t;
    read_word : value_t;
    result : value_t;
    old : value_t;
    copy : boolean;
    saved : boolean;
    live_word : value_t;
    shadow_word : value_t;
    after_freeze : boolean;
    expect : value_t;
  end;

  written_t : record
    valid : boolean;
    index : counter_t;
    result : value_t;
  end;

var
  -- memories and bitmaps
  live : array [counter_t] of value_t;
  shadow : array [counter_t] of value_t;
  unscanned : array [counter_t] of boolean;
  saved : array [counter_t] of boolean;

  -- pipeline, one entry per stage, with the port flops as the read stage
  -- (port_stage is used only by the variant with an extra port register)
  port_stage : stage_t;
  read_stage : stage_t;
  add_stage : stage_t;
  write_stage : stage_t;
  delta_stage : stage_t;
  last_write : written_t;

  -- snapshot control
  scanning : boolean;
  freeze_age : 0..1;
  slot_age : 0..3;
  next_scan : scan_pointer_t;
  staged : staging_t;
  open_records : frame_t;
  updates : update_count_t;

  -- reference values, never read by the design
  total : array [counter_t] of value_t;
  frozen : array [counter_t] of value_t;

function empty_stage() : stage_t;
var
  stage : stage_t;
begin
  undefine stage;
  stage.kind := EMPTY;
  return stage;
end;

function in_flight(index : counter_t) : boolean;
begin
  return (port_stage.kind = UPDATE & port_stage.index = index)
       | (read_stage.kind = UPDATE & read_stage.index = index)
       | (add_stage.kind = UPDATE & add_stage.index = index)
       | (write_stage.kind = UPDATE & write_stage.index = index);
end;

function scans_in_flight() : uses_t;
var
  count : uses_t;
begin
  count := 0;
  if port_stage.kind = SCAN then count := count + 1; end;
  if read_stage.kind = SCAN then count := count + 1; end;
  if add_stage.kind = SCAN then count := count + 1; end;
  if write_stage.kind = SCAN then count := count + 1; end;
  if delta_stage.kind = SCAN then count := count + 1; end;
  return count;
end;

-- One rising edge of clk.  The rule reads every stage as it stands in the
-- cycle before the edge and then writes the state after it, so a read and a
-- write of one row on one edge see the old word, as the register file does.
procedure clock(offer : boolean; index : counter_t; snap : boolean; drain : boolean);
var
  shadow_uses : uses_t;
  bubble : boolean;
  room : boolean;
  operand : value_t;
  value : value_t;
  next_read : stage_t;
  next_add : stage_t;
  next_write : stage_t;
  next_port : stage_t;
  next_delta : stage_t;
  next_written : written_t;
begin
  -- count the shadow accesses of this cycle
  shadow_uses := 0;
  if write_stage.kind = UPDATE & write_stage.copy then
    shadow_uses := shadow_uses + 1;
  end;
  if write_stage.kind = SCAN & write_stage.saved & VARIANT != SHADOW_AT_READ then
    shadow_uses := shadow_uses + 1;
  end;
  if read_stage.kind = SCAN & VARIANT = SHADOW_AT_READ then
    if saved[read_stage.index] then
      shadow_uses := shadow_uses + 1;
    end;
  end;
  assert shadow_uses <= 1 "shadow port used twice in one cycle";

  -- check the scanned value against the frozen one
  if delta_stage.kind = SCAN then
    if delta_stage.saved then
      value := delta_stage.shadow_word;
    else
      value := delta_stage.live_word;
    end;
    assert value = frozen[delta_stage.index] "exported value differs from the value at the freeze";
  end;

  -- write stage: live write, shadow copy, or the scanner's shadow read
  next_delta := empty_stage();
  undefine next_written;
  next_written.valid := false;
  if write_stage.kind = UPDATE then
    assert write_stage.result = write_stage.expect "update lost or applied out of order";
    next_written.valid := true;
    next_written.index := write_stage.index;
    next_written.result := write_stage.result;
    if write_stage.copy then
      assert write_stage.after_freeze "an update accepted before the freeze copies into the shadow";
    end;
  elsif write_stage.kind = SCAN then
    next_delta := write_stage;
    if write_stage.saved & VARIANT != SHADOW_AT_READ then
      next_delta.shadow_word := shadow[write_stage.index];
    end;
  end;

  -- add stage with the add-stage and write-stage bypasses
  next_write := empty_stage();
  if add_stage.kind = UPDATE then
    operand := add_stage.read_word;
    if VARIANT = BYPASS_REVERSED then
      if write_stage.kind = UPDATE & write_stage.index = add_stage.index then
        operand := write_stage.result;
      end;
      if last_write.valid & last_write.index = add_stage.index then
        operand := last_write.result;
      end;
    else
      if last_write.valid & last_write.index = add_stage.index & VARIANT != NO_WRITE_BYPASS then
        operand := last_write.result;
      end;
      if write_stage.kind = UPDATE & write_stage.index = add_stage.index then
        operand := write_stage.result;
      end;
    end;
    next_write := add_stage;
    next_write.result := (operand + 1) % VALUES;
    if add_stage.copy then
      if VARIANT = COPY_REGFILE_WORD then
        next_write.old := add_stage.read_word;
      else
        next_write.old := operand;
      end;
    end;
    undefine next_write.read_word;
  elsif add_stage.kind = SCAN then
    next_write := add_stage;
  end;

  -- read stage: live read and bitmap lookup, or the scanner's slot
  next_add := empty_stage();
  if read_stage.kind = UPDATE then
    next_add := read_stage;
    next_add.read_word := live[read_stage.index];
    next_add.copy := unscanned[read_stage.index] & !saved[read_stage.index];
  elsif read_stage.kind = SCAN then
    next_add := read_stage;
    assert unscanned[read_stage.index] "counter scanned twice";
    next_add.live_word := live[read_stage.index];
    next_add.saved := saved[read_stage.index];
    if next_add.saved & VARIANT = SHADOW_AT_READ then
      next_add.shadow_word := shadow[read_stage.index];
    end;
  end;

  -- scan slot or update at the port
  if VARIANT = ROOM_IGNORES_FLIGHT then
    room := staged < STAGING_RECORDS;
  else
    room := staged + scans_in_flight() < STAGING_RECORDS;
  end;
  bubble := scanning & next_scan < COUNTERS & slot_age = 3 & room
          & (freeze_age = 1 | VARIANT = EARLY_FIRST_SLOT);
  next_port := empty_stage();
  if bubble then
    next_port.kind := SCAN;
    next_port.index := next_scan;
  elsif offer then
    next_port.kind := UPDATE;
    next_port.index := index;
    next_port.after_freeze := scanning | snap;
    next_port.expect := (total[index] + 1) % VALUES;
  end;
  if VARIANT = EXTRA_PORT_STAGE then
    next_read := port_stage;
  else
    next_read := next_port;
    next_port := empty_stage();
  end;

  -- freeze on the edge after snap_start
  if snap then
    assert !scanning "snap_start during a scan";
    for counter : counter_t do
      frozen[counter] := total[counter];
    end;
    if VARIANT = EXTRA_PORT_STAGE & next_read.kind = UPDATE then
      next_read.after_freeze := false;
    end;
    if next_add.kind = UPDATE then
      next_add.after_freeze := false;
    end;
    if next_write.kind = UPDATE then
      next_write.after_freeze := false;
    end;
  end;

  -- commit the live write
  if write_stage.kind = UPDATE then
    live[write_stage.index] := write_stage.result;
  end;

  -- commit the shadow copy and set saved
  if write_stage.kind = UPDATE & write_stage.copy then
    shadow[write_stage.index] := write_stage.old;
    if VARIANT = SAVED_AT_WRITE then
      saved[write_stage.index] := true;
    end;
  end;
  if read_stage.kind = UPDATE & next_add.copy & VARIANT != SAVED_AT_WRITE then
    saved[read_stage.index] := true;
  end;

  -- clear unscanned for the counter in its slot
  if read_stage.kind = SCAN then
    unscanned[read_stage.index] := false;
    undefine saved[read_stage.index];
  end;
  if write_stage.kind = SCAN & write_stage.saved then
    undefine shadow[write_stage.index];
  end;

  -- record into staging
  if delta_stage.kind = SCAN then
    undefine frozen[delta_stage.index];
    assert staged < STAGING_RECORDS "staging overflow";
    staged := staged + 1;
    open_records := open_records + 1;
    if open_records = FRAME_RECORDS | delta_stage.index = COUNTERS - 1 then
      open_records := 0;
    end;
    if delta_stage.index = COUNTERS - 1 then
      scanning := false;
    end;
  end;

  -- drain a closed record
  if drain then
    staged := staged - 1;
  end;

  -- arm the bitmaps
  if (VARIANT != ARM_AFTER_FREEZE & snap) | (VARIANT = ARM_AFTER_FREEZE & scanning & freeze_age = 0) then
    for counter : counter_t do
      unscanned[counter] := true;
      saved[counter] := false;
      undefine shadow[counter];
    end;
  end;

  -- advance the slot counters
  if bubble then
    slot_age := 0;
    next_scan := next_scan + 1;
  elsif slot_age < 3 then
    slot_age := slot_age + 1;
  end;
  if freeze_age = 0 then
    freeze_age := 1;
  end;
  if snap then
    scanning := true;
    freeze_age := 0;
    next_scan := 0;
    slot_age := 3;
  end;

  -- accept the update
  if !bubble & offer then
    total[index] := (total[index] + 1) % VALUES;
    updates := updates + 1;
  end;

  -- advance the pipeline
  port_stage := next_port;
  read_stage := next_read;
  add_stage := next_add;
  write_stage := next_write;
  delta_stage := next_delta;
  last_write := next_written;
end;

startstate "after the reset sweep"
begin
  for counter : counter_t do
    live[counter] := 0;
    total[counter] := 0;
    unscanned[counter] := false;
    undefine saved[counter];
    undefine shadow[counter];
    undefine frozen[counter];
  end;
  port_stage := empty_stage();
  read_stage := empty_stage();
  add_stage := empty_stage();
  write_stage := empty_stage();
  delta_stage := empty_stage();
  undefine last_write;
  last_write.valid := false;
  scanning := false;
  freeze_age := 1;
  slot_age := 3;
  next_scan := COUNTERS;
  staged := 0;
  open_records := 0;
  updates := 0;
end;

ruleset snap : boolean; drain : boolean do

  rule "idle"
    (!snap | !scanning) & (!drain | staged > open_records)
  ==>
  begin
    clock(false, 0, snap, drain);
  end;

  ruleset index : counter_t do
    rule "update"
      updates < MAX_UPDATES & (!snap | !scanning) & (!drain | staged > open_records)
    ==>
    begin
      clock(true, index, snap, drain);
    end;
  end;

end;

invariant "live value is the sum of accepted updates"
  forall counter : counter_t do
    in_flight(counter) | live[counter] = total[counter]
  end;

-- A scan has one slot per counter, so reaching the next slot from every
-- state is enough to show that every scan completes.
liveness "the scan reaches its next slot or its end"
  !scanning | slot_age = 0;
