const
  CLIENTS : 2;
  SLOTS : 3;
  SLOT_CAP : 2;
  SEQUENCE : 4;

  -- a read that meets a write of the same client in one cycle takes the written word
  BYPASS : true;
  -- no choice in the cycle after a choice
  CHOICE_SPACING : true;

type
  client_t : 0..CLIENTS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  sequence_t : 0..SEQUENCE-1;

  word_t : record
    head : slot_t;
    tail : slot_t;
    count : count_t;
  end;

  operation_t : enum { NONE, DEQUEUE, PURGE, LINK };

  stage_t : record
    operation : operation_t;
    client : client_t;
    slot : slot_t;
    word : word_t;
    forward : boolean;
  end;

  choice_t : record
    valid : boolean;
    client : client_t;
    purge : boolean;
  end;

  arrival_t : enum { IDLE, WRITING, STORING, LINKING };

  frame_t : record
    state : arrival_t;
    slot : slot_t;
    client : client_t;
  end;

  ownership_t : enum { FREE, BEING_WRITTEN, QUEUED, BEING_READ };

var
  memory : array [client_t] of word_t;
  next_slot : array [slot_t] of slot_t;
  free : array [slot_t] of boolean;
  non_empty : array [client_t] of boolean;
  one_left : array [client_t] of boolean;
  enabled : array [client_t] of boolean;

  writer : frame_t;
  linker : frame_t;
  choice : choice_t;
  stage : stage_t;

  -- checker state
  owner : array [slot_t] of ownership_t;
  slot_client : array [slot_t] of client_t;
  slot_sequence : array [slot_t] of sequence_t;
  sequence_in : array [client_t] of sequence_t;
  sequence_out : array [client_t] of sequence_t;
  queued : array [client_t] of count_t;
  stale_cycles : array [client_t] of 0..3;
  link_wait : 0..3;

procedure clear_word(var word : word_t);
begin
  word.count := 0;
  undefine word.head;
  undefine word.tail;
end;

procedure release_slot(slot : slot_t);
begin
  assert !free[slot] "slot freed twice";
  free[slot] := true;
  owner[slot] := FREE;
  undefine slot_client[slot];
  undefine slot_sequence[slot];
end;

function pending_dequeues(client : client_t; new_choice : choice_t) : count_t;
var
  pending : count_t;
begin
  pending := 0;
  if choice.valid & choice.client = client then
    pending := pending + 1;
  end;
  if new_choice.valid & new_choice.client = client then
    pending := pending + 1;
  end;
  return pending;
end;

-- one core cycle: stage 2 of the last read, the read of this cycle, and the next choice

ruleset pick : 0..CLIENTS do
  rule "core cycle"
    pick = CLIENTS
    | (non_empty[pick] & !(CHOICE_SPACING & choice.valid))
  ==>
  var
    snapshot : word_t;
    word : word_t;
    written : boolean;
    written_client : client_t;
    slot : slot_t;
    new_choice : choice_t;
    next_stage : stage_t;
    left : count_t;
  begin
    undefine next_stage;
    next_stage.operation := NONE;
    undefine new_choice;
    new_choice.valid := false;

    -- read port: a registered choice owns it, otherwise a frame waiting to be linked
    if choice.valid then
      next_stage.client := choice.client;
      if choice.purge then
        next_stage.operation := PURGE;
      else
        next_stage.operation := DEQUEUE;
      end;
    elsif linker.state = LINKING then
      next_stage.operation := LINK;
      next_stage.client := linker.client;
      next_stage.slot := linker.slot;
      undefine linker;
      linker.state := IDLE;
    end;
    if next_stage.operation != NONE then
      snapshot := memory[next_stage.client];
    end;

    -- read data of last cycle, modified and written back
    written := false;
    if stage.operation != NONE then
      if stage.forward & BYPASS then
        word := memory[stage.client];
      else
        word := stage.word;
      end;

      if stage.operation = LINK then
        slot := stage.slot;
        if word.count >= SLOT_CAP then
          release_slot(slot);
        else
          if word.count = 0 then
            word.head := slot;
          else
            next_slot[word.tail] := slot;
          end;
          word.tail := slot;
          word.count := word.count + 1;
          owner[slot] := QUEUED;
          slot_sequence[slot] := sequence_in[stage.client];
          sequence_in[stage.client] := (sequence_in[stage.client] + 1) % SEQUENCE;
          queued[stage.client] := queued[stage.client] + 1;
          written := true;
        end;
      else
        assert word.count > 0 "dequeue from an empty queue";
        slot := word.head;
        assert owner[slot] = QUEUED "dequeued slot is not queued";
        assert slot_client[slot] = stage.client "dequeued slot belongs to another client";
        assert slot_sequence[slot] = sequence_out[stage.client] "frames of a client leave out of order";
        sequence_out[stage.client] := (sequence_out[stage.client] + 1) % SEQUENCE;
        word.count := word.count - 1;
        if word.count = 0 then
          clear_word(word);
        else
          word.head := next_slot[slot];
        end;
        undefine next_slot[slot];
        if stage.operation = PURGE then
          release_slot(slot);
        else
          owner[slot] := BEING_READ;
          undefine slot_sequence[slot];
        end;
        written := true;
      end;

      if written then
        memory[stage.client] := word;
        written_client := stage.client;
      end;
    end;

    if next_stage.operation != NONE then
      next_stage.word := snapshot;
      next_stage.forward := written & written_client = next_stage.client;
    end;

    -- choice, a disabled client is chosen only to remove its frames
    if pick != CLIENTS then
      assert queued[pick] > 0 "client chosen with no frame left";
      queued[pick] := queued[pick] - 1;
      new_choice.valid := true;
      new_choice.client := pick;
      new_choice.purge := !enabled[pick];
    end;

    -- eligibility flags
    for client : client_t do
      if written & written_client = client then
        left := memory[client].count - pending_dequeues(client, new_choice);
        non_empty[client] := left >= 1;
        one_left[client] := left = 1;
      elsif new_choice.valid & new_choice.client = client & one_left[client] then
        non_empty[client] := false;
        one_left[client] := false;
      end;
    end;

    stage := next_stage;
    choice := new_choice;

    -- checks on the flags and the link wait
    for client : client_t do
      if non_empty[client] = (queued[client] >= 1) & one_left[client] = (queued[client] = 1) then
        stale_cycles[client] := 0;
      else
        assert stale_cycles[client] < 2 "eligibility flags disagree with the count for three cycles";
        stale_cycles[client] := stale_cycles[client] + 1;
      end;
    end;
    if linker.state = LINKING then
      assert link_wait < 2 "frame waits too long for the read port";
      link_wait := link_wait + 1;
    else
      link_wait := 0;
    end;
  end;
end;

-- frames from the delineator, one at a time

ruleset client : client_t do
ruleset slot : slot_t do
  rule "first word takes a free slot"
    writer.state = IDLE & enabled[client] & free[slot]
  ==>
  begin
    free[slot] := false;
    owner[slot] := BEING_WRITTEN;
    slot_client[slot] := client;
    writer.state := WRITING;
    writer.slot := slot;
    writer.client := client;
  end;
end;
end;

rule "last word"
  writer.state = WRITING & linker.state = IDLE
==>
begin
  linker := writer;
  linker.state := STORING;
  undefine writer;
  writer.state := IDLE;
end;

rule "frame cut"
  writer.state = WRITING
==>
begin
  release_slot(writer.slot);
  undefine writer;
  writer.state := IDLE;
end;

rule "word 11 stored"
  linker.state = STORING
==>
begin
  linker.state := LINKING;
end;

-- builder returns a slot once it has read word 11

ruleset slot : slot_t do
  rule "slot read out"
    owner[slot] = BEING_READ
  ==>
  begin
    release_slot(slot);
  end;
end;

-- weight written to zero and back

ruleset client : client_t do
  rule "weight changed"
    true
  ==>
  begin
    enabled[client] := !enabled[client];
  end;
end;

startstate "after the initialization sweep"
begin
  undefine memory;
  undefine next_slot;
  undefine slot_client;
  undefine slot_sequence;
  for client : client_t do
    clear_word(memory[client]);
    non_empty[client] := false;
    one_left[client] := false;
    enabled[client] := true;
    sequence_in[client] := 0;
    sequence_out[client] := 0;
    queued[client] := 0;
    stale_cycles[client] := 0;
  end;
  for slot : slot_t do
    free[slot] := true;
    owner[slot] := FREE;
  end;
  undefine writer;
  writer.state := IDLE;
  undefine linker;
  linker.state := IDLE;
  undefine choice;
  choice.valid := false;
  undefine stage;
  stage.operation := NONE;
  link_wait := 0;
end;

-- checks

function list_holds(client : client_t; slot : slot_t) : boolean;
var
  cursor : slot_t;
begin
  if memory[client].count = 0 then
    return false;
  end;
  cursor := memory[client].head;
  for step : 1..SLOTS do
    if step <= memory[client].count then
      if cursor = slot then
        return true;
      end;
      if step < memory[client].count then
        cursor := next_slot[cursor];
      end;
    end;
  end;
  return false;
end;

invariant "every slot has exactly one owner"
  forall slot : slot_t do
    (free[slot] = (owner[slot] = FREE))
    & ((owner[slot] = BEING_WRITTEN)
       = ((writer.state != IDLE & writer.slot = slot) | (linker.state != IDLE & linker.slot = slot)
          | (stage.operation = LINK & stage.slot = slot)))
    & (forall client : client_t do
         list_holds(client, slot) = (owner[slot] = QUEUED & slot_client[slot] = client)
       end)
  end;

invariant "tail ends the list"
  forall client : client_t do
    memory[client].count > 0 -> list_holds(client, memory[client].tail)
  end;

invariant "a client never holds more than SLOT_CAP frames"
  forall client : client_t do
    memory[client].count <= SLOT_CAP
  end;

liveness "waiting frames are linked and disabled clients are emptied"
  linker.state = IDLE & stage.operation = NONE & !choice.valid
  & forall client : client_t do enabled[client] | memory[client].count = 0 end;
