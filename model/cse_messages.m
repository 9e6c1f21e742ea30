-- Snapshot command and status messages

const
  SLICES : 2;
  NUMBERS : 4;
  BROADCAST_DEPTH : 2;
  VARIANT : 0;

  -- VARIANT 0 is the design. Each variant below is a mistake that the
  -- model must catch.
  NO_BUSY_CHECK : 1;
  BUSY_ENDS_AT_LAST_SLICE : 2;
  DONE_SPLITS_RESPONSE : 3;
  STATUS_BUILT_AT_ACCEPT : 4;
  SEPARATE_WRITE_PATH : 5;

type
  -- A target of SLICES means every slice, or no slice for read_slice.
  -- A number of NUMBERS means no snapshot since reset (0xFFFF on cfg_out).
  slice_t : 0..SLICES-1;
  target_t : 0..SLICES;
  number_t : 0..NUMBERS;
  value_t : 0..1;
  words_t : 0..3;

  opcode_t : enum { WRITE_THRESHOLD, READ_THRESHOLD, SNAPSHOT, READ_STATUS };
  status_t : enum { OK, BUSY };
  word_kind_t : enum { RESPONSE, DATA, DONE };
  broadcast_kind_t : enum { SNAP_START, CFG_WRITE, CFG_READ };

  command_t : record
    valid : boolean;
    opcode : opcode_t;
    target : target_t;
    value : value_t;
    while_busy : boolean;  -- host's own note
  end;

  -- cfg_out word, with the fields that its kind does not use undefined
  word_t : record
    valid : boolean;
    kind : word_kind_t;
    opcode : opcode_t;
    status : status_t;
    busy : boolean;
    number : number_t;
    value : value_t;
  end;

  broadcast_t : record
    kind : broadcast_kind_t;
    target : target_t;
    value : value_t;
    number : number_t;
  end;

  slice_state_t : record
    scanning : boolean;
    number : number_t;
    threshold : value_t;
    read_data_valid : boolean;
    read_data : value_t;
    done : boolean;
  end;

var
  -- cfg_in and cfg_out
  cfg_in : command_t;
  cfg_out : word_t;

  -- top
  busy : boolean;
  number : number_t;
  accepting : boolean;
  reply : word_t;
  reply_words : words_t;
  reply_started : boolean;
  read_slice : target_t;
  slice_done : array [slice_t] of boolean;
  done_pending : boolean;

  -- registered broadcast, equal depth to every slice
  broadcast : array [0..BROADCAST_DEPTH-1] of broadcast_t;
  broadcast_count : 0..BROADCAST_DEPTH;
  write_path : broadcast_t;
  write_path_valid : boolean;

  slices : array [slice_t] of slice_state_t;

  -- what the host has seen, which it uses to check every word
  host_command : command_t;
  host_owed : boolean;
  host_number : number_t;
  host_words : words_t;
  host_threshold : array [slice_t] of value_t;

function next_number(current : number_t) : number_t;
begin
  if current >= NUMBERS - 1 then
    return 0;
  else
    return current + 1;
  end;
end;

function targets(target : target_t; slice : slice_t) : boolean;
begin
  return target = SLICES | target = slice;
end;

procedure push_broadcast(kind : broadcast_kind_t; target : target_t; value : value_t; snapshot : number_t);
begin
  assert broadcast_count < BROADCAST_DEPTH "broadcast overrun";
  undefine broadcast[broadcast_count];
  broadcast[broadcast_count].kind := kind;
  broadcast[broadcast_count].target := target;
  if kind = CFG_WRITE then
    broadcast[broadcast_count].value := value;
  end;
  if kind = SNAP_START then
    broadcast[broadcast_count].number := snapshot;
  end;
  broadcast_count := broadcast_count + 1;
end;

procedure set_reply(opcode : opcode_t; status : status_t; words : words_t);
begin
  undefine reply;
  reply.valid := true;
  reply.kind := RESPONSE;
  reply.opcode := opcode;
  reply.status := status;
  reply_words := words;
  reply_started := false;
end;

startstate "after reset"
begin
  undefine cfg_in;
  cfg_in.valid := false;
  undefine cfg_out;
  cfg_out.valid := false;
  busy := false;
  number := NUMBERS;
  accepting := true;
  undefine reply;
  reply.valid := false;
  reply_words := 0;
  reply_started := false;
  read_slice := SLICES;
  for slice : slice_t do
    slice_done[slice] := false;
    slices[slice].scanning := false;
    slices[slice].number := NUMBERS;
    slices[slice].threshold := 1;
    slices[slice].read_data_valid := false;
    undefine slices[slice].read_data;
    slices[slice].done := false;
    host_threshold[slice] := 1;
  end;
  done_pending := false;
  undefine broadcast;
  broadcast_count := 0;
  undefine write_path;
  write_path_valid := false;
  undefine host_command;
  host_command.valid := false;
  host_owed := false;
  host_number := NUMBERS;
  host_words := 0;
end;

-- Host

ruleset target : target_t; value : value_t do
  rule "host offers WRITE_THRESHOLD"
    !cfg_in.valid & accepting
  ==>
  begin
    undefine cfg_in;
    cfg_in.valid := true;
    cfg_in.opcode := WRITE_THRESHOLD;
    cfg_in.target := target;
    cfg_in.value := value;
  end;
end;

ruleset target : slice_t do
  rule "host offers READ_THRESHOLD"
    !cfg_in.valid & accepting
  ==>
  begin
    undefine cfg_in;
    cfg_in.valid := true;
    cfg_in.opcode := READ_THRESHOLD;
    cfg_in.target := target;
  end;
end;

rule "host offers SNAPSHOT"
  !cfg_in.valid & accepting
==>
begin
  undefine cfg_in;
  cfg_in.valid := true;
  cfg_in.opcode := SNAPSHOT;
end;

rule "host offers READ_STATUS"
  !cfg_in.valid & accepting
==>
begin
  undefine cfg_in;
  cfg_in.valid := true;
  cfg_in.opcode := READ_STATUS;
end;

-- cfg_out transfer, checked against what the host expects
rule "host takes a cfg_out word"
  cfg_out.valid
==>
begin
  if cfg_out.kind = DONE then
    assert host_owed "done status without an accepted SNAPSHOT";
    assert host_words = 0 | host_words = 3 "done status splits a response";
    assert cfg_out.number = host_number "done status has the wrong snapshot number";
    host_owed := false;
    busy := false;
  elsif cfg_out.kind = RESPONSE then
    assert host_command.valid & host_words = 3 "response without a command";
    assert cfg_out.opcode = host_command.opcode "response to another command";
    switch host_command.opcode
    case SNAPSHOT, WRITE_THRESHOLD:
      if host_command.while_busy then
        assert cfg_out.status = BUSY "command taken while busy";
      else
        assert cfg_out.status = OK "command refused while idle";
      end;
      host_words := 0;
    case READ_THRESHOLD:
      assert cfg_out.status = OK "read refused";
      host_words := 2;
    case READ_STATUS:
      assert cfg_out.status = OK "status read refused";
      assert cfg_out.busy = host_owed "status word disagrees with the done status";
      assert cfg_out.number = host_number "status word has the wrong snapshot number";
      host_words := 0;
    end;
  else
    assert host_command.valid & host_command.opcode = READ_THRESHOLD & (host_words = 1 | host_words = 2)
      "data word without a read";
    assert cfg_out.value = host_threshold[host_command.target] "read returns a stale threshold";
    host_words := host_words - 1;
  end;
  if host_command.valid & host_words = 0 then
    undefine host_command;
    host_command.valid := false;
    accepting := true;
  end;
  undefine cfg_out;
  cfg_out.valid := false;
end;

-- Top

rule "top takes a command"
  cfg_in.valid & accepting & broadcast_count < BROADCAST_DEPTH
  & (cfg_in.opcode != WRITE_THRESHOLD | !write_path_valid)
==>
begin
  assert !host_command.valid "command while another is answered";
  host_command := cfg_in;
  host_command.while_busy := host_owed;
  host_words := 3;

  switch cfg_in.opcode
  case SNAPSHOT:
    if busy & VARIANT != NO_BUSY_CHECK then
      set_reply(SNAPSHOT, BUSY, 1);
      accepting := false;
    else
      busy := true;
      number := next_number(number);
      push_broadcast(SNAP_START, SLICES, 0, number);
      host_owed := true;
      host_number := next_number(host_number);
      undefine host_command;
      host_command.valid := false;
      host_words := 0;
    end;
  case WRITE_THRESHOLD:
    if busy then
      set_reply(WRITE_THRESHOLD, BUSY, 1);
    else
      if VARIANT = SEPARATE_WRITE_PATH then
        undefine write_path;
        write_path.kind := CFG_WRITE;
        write_path.target := cfg_in.target;
        write_path.value := cfg_in.value;
        write_path_valid := true;
      else
        push_broadcast(CFG_WRITE, cfg_in.target, cfg_in.value, 0);
      end;
      set_reply(WRITE_THRESHOLD, OK, 1);
      for slice : slice_t do
        if targets(cfg_in.target, slice) then
          host_threshold[slice] := cfg_in.value;
        end;
      end;
    end;
    accepting := false;
  case READ_THRESHOLD:
    push_broadcast(CFG_READ, cfg_in.target, 0, 0);
    read_slice := cfg_in.target;
    accepting := false;
  case READ_STATUS:
    set_reply(READ_STATUS, OK, 1);
    if VARIANT = STATUS_BUILT_AT_ACCEPT then
      reply.busy := busy;
      reply.number := number;
    end;
    accepting := false;
  end;

  undefine cfg_in;
  cfg_in.valid := false;
end;

ruleset slice : slice_t do
  rule "top takes read data"
    slices[slice].read_data_valid
  ==>
  begin
    assert read_slice = slice & !reply.valid "read data nobody asked for";
    set_reply(READ_THRESHOLD, OK, 3);
    reply.value := slices[slice].read_data;
    read_slice := SLICES;
    slices[slice].read_data_valid := false;
    undefine slices[slice].read_data;
  end;

  rule "top takes snap_done"
    slices[slice].done
  ==>
  begin
    assert busy "snap_done while the top is idle";
    assert !slice_done[slice] "second snap_done from one slice";
    assert slices[slice].number = number "snap_done for another snapshot";
    slice_done[slice] := true;
    slices[slice].done := false;
    if forall other : slice_t do slice_done[other] end then
      assert !done_pending "done status lost";
      done_pending := true;
      for other : slice_t do
        slice_done[other] := false;
      end;
      if VARIANT = BUSY_ENDS_AT_LAST_SLICE then
        busy := false;
      end;
    end;
  end;
end;

-- The done status goes first, but never between the words of one response.
rule "top offers a cfg_out word"
  !cfg_out.valid & (done_pending | (reply.valid & reply_words > 0))
==>
begin
  undefine cfg_out;
  cfg_out.valid := true;
  if done_pending & (!reply_started | VARIANT = DONE_SPLITS_RESPONSE) then
    cfg_out.kind := DONE;
    cfg_out.number := number;
    done_pending := false;
  elsif reply.valid & reply_words > 0 then
    if reply_started then
      cfg_out.kind := DATA;
      cfg_out.value := reply.value;
    else
      cfg_out.kind := RESPONSE;
      cfg_out.opcode := reply.opcode;
      cfg_out.status := reply.status;
      if reply.opcode = READ_STATUS then
        if VARIANT = STATUS_BUILT_AT_ACCEPT then
          cfg_out.busy := reply.busy;
          cfg_out.number := reply.number;
        else
          cfg_out.busy := busy;
          cfg_out.number := number;
        end;
      end;
    end;
    reply_started := true;
    reply_words := reply_words - 1;
    if reply_words = 0 then
      undefine reply;
      reply.valid := false;
      reply_started := false;
    end;
  else
    error "cfg_out offered with nothing to send";
  end;
end;

-- Slices

-- Every slice takes the broadcast on the same cycle and cannot hold it off,
-- so a message that a slice does not expect in its state is an error.
procedure deliver(entry : broadcast_t);
begin
  for slice : slice_t do
    switch entry.kind
    case SNAP_START:
      assert !slices[slice].scanning "snap_start while the slice scans";
      assert !slices[slice].done "snap_start before the top took snap_done";
      slices[slice].scanning := true;
      slices[slice].number := entry.number;
    case CFG_WRITE:
      if targets(entry.target, slice) then
        assert !slices[slice].scanning "configuration write while the slice scans";
        slices[slice].threshold := entry.value;
      end;
    case CFG_READ:
      if entry.target = slice then
        assert !slices[slice].read_data_valid "read data overrun";
        slices[slice].read_data_valid := true;
        slices[slice].read_data := slices[slice].threshold;
      end;
    end;
  end;
end;

rule "slices take the broadcast"
  broadcast_count > 0
==>
begin
  deliver(broadcast[0]);
  for position : 0..BROADCAST_DEPTH-2 do
    broadcast[position] := broadcast[position + 1];
  end;
  undefine broadcast[BROADCAST_DEPTH-1];
  broadcast_count := broadcast_count - 1;
end;

rule "slices take the separate write"
  write_path_valid
==>
begin
  deliver(write_path);
  undefine write_path;
  write_path_valid := false;
end;

ruleset slice : slice_t do
  rule "slice finishes its scan"
    slices[slice].scanning & !slices[slice].done
  ==>
  begin
    slices[slice].scanning := false;
    slices[slice].done := true;
  end;
end;

invariant "a slice scans only while the top is busy"
  forall slice : slice_t do
    slices[slice].scanning -> busy
  end;

liveness "every accepted SNAPSHOT gets its done status"
  !host_owed;
