-- ============================================================================
-- obf_messages.m : crossbar, credit and drain message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES         : 2;
  BANKS         : 2;
  ROWS          : 3;
  GROUPS        : 2;
  QUEUE_DEPTH   : 2;
  CREDITS       : 2;
  DRAIN_CREDITS : 1;
  STAGING_ROWS  : 1;
  BASE_SLOTS    : 1;
  UPDATES       : 3;
  SHRINKS       : 2;

type
  row_t       : 0..ROWS-1;
  row_count_t : 0..ROWS;
  bank_t      : 0..BANKS-1;
  seq_t       : 0..UPDATES;
  lane_t      : 0..LANES-1;
  kind_t      : enum { UPDATE, MARKER };

  -- A marker carries the drain range in row and last.
  message_t : record
    kind : kind_t;
    row  : row_t;
    last : row_t;
    seq  : seq_t;
  end;

  group_t : record
    size    : 1..LANES;
    message : array [lane_t] of message_t;
  end;

  group_fifo_t : record
    count : 0..GROUPS+1;
    slot  : array [0..GROUPS] of group_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    slot  : array [0..QUEUE_DEPTH-1] of message_t;
  end;

  ingress_t : record
    count : 0..CREDITS;
    slot  : array [0..CREDITS-1] of message_t;
  end;

  row_fifo_t : record
    count : 0..DRAIN_CREDITS;
    slot  : array [0..DRAIN_CREDITS-1] of row_t;
  end;

  staging_t : record
    count : 0..STAGING_ROWS;
    slot  : array [0..STAGING_ROWS-1] of row_t;
  end;

  range_t : record
    first : row_t;
    last  : row_t;
  end;

  descriptor_fifo_t : record
    count : 0..BASE_SLOTS;
    slot  : array [0..BASE_SLOTS-1] of range_t;
  end;

  link_t : record
    queue           : queue_t;
    credit          : 0..CREDITS;
    transport_valid : boolean;
    transport       : message_t;
    credit_return   : 0..CREDITS;
  end;

  bank_state_t : record
    ingress      : ingress_t;
    draining     : boolean;
    drain_next   : row_t;
    drain_last   : row_t;
    drain_credit : 0..DRAIN_CREDITS;
    drain_return : 0..DRAIN_CREDITS;
    drain_buffer : row_fifo_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- top
  group_fifo     : group_fifo_t;
  link           : array [bank_t] of link_t;
  pointer        : row_t;
  bank_rows_left : row_count_t;
  merge_next     : row_t;
  merge_left     : 0..ROWS*SHRINKS;
  staging        : staging_t;
  descriptor     : descriptor_fifo_t;

  -- banks
  bank           : array [bank_t] of bank_state_t;
  applied        : array [row_t] of seq_t;

  -- reference
  accepted       : array [row_t] of seq_t;
  pending        : array [row_t] of boolean;
  cut            : array [row_t] of seq_t;
  axi_next       : row_t;
  axi_left       : 0..ROWS*SHRINKS;
  updates_left   : 0..UPDATES;
  shrinks_left   : 0..SHRINKS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_row(row : row_t) : row_t;
begin
  if row = ROWS-1 then
    return 0;
  else
    return row + 1;
  endif;
end;

function groups_waiting() : 0..GROUPS+1;
var count : 0..GROUPS+1;
begin
  count := 0;
  for i : 0..GROUPS do
    if i < group_fifo.count & group_fifo.slot[i].message[0].kind = UPDATE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function fits(group : group_t) : boolean;
var need : array [bank_t] of 0..LANES;
begin
  if group.message[0].kind = MARKER then
    return forall b : bank_t do link[b].queue.count < QUEUE_DEPTH endforall;
  endif;
  for b : bank_t do
    need[b] := 0;
  endfor;
  for i : lane_t do
    if i < group.size then
      need[group.message[i].row % BANKS] := need[group.message[i].row % BANKS] + 1;
    endif;
  endfor;
  return forall b : bank_t do link[b].queue.count + need[b] <= QUEUE_DEPTH endforall;
end;

procedure queue_push(var queue : queue_t; message : message_t);
begin
  if queue.count = QUEUE_DEPTH then
    error "bank queue written while full";
  endif;
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure queue_pop(var queue : queue_t);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i+1];
    endif;
  endfor;
  undefine queue.slot[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure ingress_pop(var fifo : ingress_t);
begin
  for i : 0..CREDITS-1 do
    if i + 1 < fifo.count then
      fifo.slot[i] := fifo.slot[i+1];
    endif;
  endfor;
  undefine fifo.slot[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure row_fifo_pop(var fifo : row_fifo_t);
begin
  for i : 0..DRAIN_CREDITS-1 do
    if i + 1 < fifo.count then
      fifo.slot[i] := fifo.slot[i+1];
    endif;
  endfor;
  undefine fifo.slot[fifo.count - 1];
  fifo.count := fifo.count - 1;
end;

procedure staging_pop();
begin
  for i : 0..STAGING_ROWS-1 do
    if i + 1 < staging.count then
      staging.slot[i] := staging.slot[i+1];
    endif;
  endfor;
  undefine staging.slot[staging.count - 1];
  staging.count := staging.count - 1;
end;

procedure group_pop();
begin
  for i : 0..GROUPS do
    if i + 1 < group_fifo.count then
      group_fifo.slot[i] := group_fifo.slot[i+1];
    endif;
  endfor;
  undefine group_fifo.slot[group_fifo.count - 1];
  group_fifo.count := group_fifo.count - 1;
end;

procedure descriptor_pop();
begin
  for i : 0..BASE_SLOTS-1 do
    if i + 1 < descriptor.count then
      descriptor.slot[i] := descriptor.slot[i+1];
    endif;
  endfor;
  undefine descriptor.slot[descriptor.count - 1];
  descriptor.count := descriptor.count - 1;
end;

-- A drain's base and bound are held until its last row is written, so the
-- next command waits for that slot as well as for the banks.
function shrink_ready() : boolean;
begin
  return bank_rows_left = 0 & descriptor.count < BASE_SLOTS;
end;

function quiescent() : boolean;
begin
  return group_fifo.count = 0
       & bank_rows_left = 0
       & merge_left = 0
       & staging.count = 0
       & descriptor.count = 0
       & forall b : bank_t do
           link[b].queue.count = 0
         & !link[b].transport_valid
         & link[b].credit_return = 0
         & bank[b].ingress.count = 0
         & !bank[b].draining
         & bank[b].drain_return = 0
         & bank[b].drain_buffer.count = 0
         endforall;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine group_fifo;
  group_fifo.count := 0;
  for b : bank_t do
    undefine link[b];
    link[b].queue.count := 0;
    link[b].credit := CREDITS;
    link[b].transport_valid := false;
    link[b].credit_return := 0;
    undefine bank[b];
    bank[b].ingress.count := 0;
    bank[b].draining := false;
    bank[b].drain_credit := DRAIN_CREDITS;
    bank[b].drain_return := 0;
    bank[b].drain_buffer.count := 0;
  endfor;
  pointer := 0;
  bank_rows_left := 0;
  merge_next := 0;
  merge_left := 0;
  undefine staging;
  staging.count := 0;
  undefine descriptor;
  descriptor.count := 0;
  for r : row_t do
    applied[r] := 0;
    accepted[r] := 0;
    pending[r] := false;
    undefine cut[r];
  endfor;
  axi_next := 0;
  axi_left := 0;
  updates_left := UPDATES;
  shrinks_left := SHRINKS;
end;

-- ----------------------------------------------------------------------------
-- Lanes and shrink command
-- ----------------------------------------------------------------------------

-- Only the rows matter, so a group of one update uses lane 0.
ruleset size : 1..LANES; row0 : row_t; row1 : row_t do
  rule "accept lanes"
    groups_waiting() < GROUPS
    & updates_left >= size
    & (size = 2 | row1 = 0)
  ==>
  var group : group_t;
  begin
    undefine group;
    group.size := size;
    for i : lane_t do
      if i < size then
        group.message[i].kind := UPDATE;
        if i = 0 then
          group.message[i].row := row0;
        else
          group.message[i].row := row1;
        endif;
        group.message[i].seq := accepted[group.message[i].row];
        accepted[group.message[i].row] := accepted[group.message[i].row] + 1;
      endif;
    endfor;
    updates_left := updates_left - size;
    group_fifo.slot[group_fifo.count] := group;
    group_fifo.count := group_fifo.count + 1;
  end;
endruleset;

ruleset bound : row_t do
  rule "accept shrink"
    shrink_ready() & shrinks_left > 0
  ==>
  var marker : group_t;
  begin
    shrinks_left := shrinks_left - 1;

    -- a bound below the pointer is counted and drains nothing
    if bound >= pointer then
      undefine marker;
      marker.size := 1;
      marker.message[0].kind := MARKER;
      marker.message[0].row := pointer;
      marker.message[0].last := bound;
      group_fifo.slot[group_fifo.count] := marker;
      group_fifo.count := group_fifo.count + 1;

      bank_rows_left := bound - pointer + 1;
      merge_left := merge_left + bound - pointer + 1;
      if descriptor.count = BASE_SLOTS then
        error "base and bound of a drain overwritten while its rows are in the top";
      endif;
      descriptor.slot[descriptor.count].first := pointer;
      descriptor.slot[descriptor.count].last := bound;
      descriptor.count := descriptor.count + 1;

      -- reference
      for r : row_t do
        if r >= pointer & r <= bound then
          pending[r] := true;
          cut[r] := accepted[r];
        endif;
      endfor;
      axi_left := axi_left + bound - pointer + 1;

      pointer := next_row(bound);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Crossbar dispatch
-- ----------------------------------------------------------------------------

rule "dispatch"
  group_fifo.count > 0 & fits(group_fifo.slot[0])
==>
var group : group_t;
begin
  group := group_fifo.slot[0];
  if group.message[0].kind = MARKER then
    for b : bank_t do
      queue_push(link[b].queue, group.message[0]);
    endfor;
  else
    for i : lane_t do
      if i < group.size then
        queue_push(link[group.message[i].row % BANKS].queue, group.message[i]);
      endif;
    endfor;
  endif;
  group_pop();
end;

-- ----------------------------------------------------------------------------
-- Credit links
-- ----------------------------------------------------------------------------

ruleset b : bank_t do
  rule "send"
    link[b].queue.count > 0 & !link[b].transport_valid & link[b].credit > 0
  ==>
  begin
    link[b].transport := link[b].queue.slot[0];
    link[b].transport_valid := true;
    link[b].credit := link[b].credit - 1;
    queue_pop(link[b].queue);
  end;

  rule "deliver"
    link[b].transport_valid
  ==>
  begin
    if bank[b].ingress.count = CREDITS then
      error "ingress FIFO written while full";
    endif;
    bank[b].ingress.slot[bank[b].ingress.count] := link[b].transport;
    bank[b].ingress.count := bank[b].ingress.count + 1;
    link[b].transport_valid := false;
    undefine link[b].transport;
  end;

  rule "ingress credit"
    link[b].credit_return > 0
  ==>
  begin
    if link[b].credit = CREDITS then
      error "ingress credit returned with the counter full";
    endif;
    link[b].credit := link[b].credit + 1;
    link[b].credit_return := link[b].credit_return - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Bank ingress and drain sequencer
-- ----------------------------------------------------------------------------

ruleset b : bank_t do
  -- The marker holds D until the bank's last drain operation has issued.
  rule "pop ingress"
    !bank[b].draining & bank[b].ingress.count > 0
  ==>
  var message : message_t;
  var first : 0..ROWS+BANKS;
  begin
    message := bank[b].ingress.slot[0];
    ingress_pop(bank[b].ingress);
    if link[b].credit_return = CREDITS then
      error "ingress credit pulse with every credit outstanding";
    endif;
    link[b].credit_return := link[b].credit_return + 1;

    if message.kind = UPDATE then
      if message.row % BANKS != b then
        error "update delivered to the wrong bank";
      endif;
      if message.seq != applied[message.row] then
        error "update applied out of order, lost or twice";
      endif;
      applied[message.row] := applied[message.row] + 1;
    else
      first := message.row;
      while first % BANKS != b do
        first := first + 1;
      endwhile;
      if first <= message.last then
        bank[b].draining := true;
        bank[b].drain_next := first;
        bank[b].drain_last := message.last;
      endif;
    endif;
  end;

  rule "drain operation"
    bank[b].draining & bank[b].drain_credit > 0
  ==>
  var row : row_t;
  var next : 0..ROWS+BANKS;
  begin
    row := bank[b].drain_next;
    if !pending[row] then
      error "row drained that no command named";
    endif;
    if applied[row] < cut[row] then
      error "drained row misses an update accepted at or before its shrink";
    endif;
    pending[row] := false;
    undefine cut[row];

    bank[b].drain_credit := bank[b].drain_credit - 1;
    if bank[b].drain_buffer.count = DRAIN_CREDITS then
      error "drain buffer written while full";
    endif;
    bank[b].drain_buffer.slot[bank[b].drain_buffer.count] := row;
    bank[b].drain_buffer.count := bank[b].drain_buffer.count + 1;
    if bank_rows_left = 0 then
      error "drained row after the last of its command";
    endif;
    bank_rows_left := bank_rows_left - 1;

    next := row + BANKS;
    if next > bank[b].drain_last then
      bank[b].draining := false;
      undefine bank[b].drain_next;
      undefine bank[b].drain_last;
    else
      bank[b].drain_next := next;
    endif;
  end;

  rule "drain credit"
    bank[b].drain_return > 0
  ==>
  begin
    if bank[b].drain_credit = DRAIN_CREDITS then
      error "drain credit returned with the counter full";
    endif;
    bank[b].drain_credit := bank[b].drain_credit + 1;
    bank[b].drain_return := bank[b].drain_return - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Row merge, staging and AXI
-- ----------------------------------------------------------------------------

rule "merge row"
  merge_left > 0
  & staging.count < STAGING_ROWS
  & bank[merge_next % BANKS].drain_buffer.count > 0
==>
var b : bank_t;
begin
  b := merge_next % BANKS;
  if bank[b].drain_buffer.slot[0] != merge_next then
    error "drain buffer head is not the next row in index order";
  endif;
  row_fifo_pop(bank[b].drain_buffer);
  bank[b].drain_return := bank[b].drain_return + 1;
  staging.slot[staging.count] := merge_next;
  staging.count := staging.count + 1;
  merge_next := next_row(merge_next);
  merge_left := merge_left - 1;
end;

-- The slave may hold wready low for any time, so this rule may wait.
rule "axi beat"
  staging.count > 0
==>
var row : row_t;
begin
  row := staging.slot[0];
  staging_pop();
  if axi_left = 0 | row != axi_next then
    error "row written out of index order or not owed";
  endif;
  if descriptor.count = 0 then
    error "row written with no drain descriptor";
  endif;
  if row < descriptor.slot[0].first | row > descriptor.slot[0].last then
    error "row written with the base of another drain";
  endif;
  if row = descriptor.slot[0].last then
    descriptor_pop();
  endif;
  axi_next := next_row(axi_next);
  axi_left := axi_left - 1;
end;

-- ----------------------------------------------------------------------------
-- End of run
-- ----------------------------------------------------------------------------

-- Every rule moves a message forward, so the graph has no cycle and a state
-- with no enabled rule is a deadlock unless it is this idle end state.
rule "idle"
  quiescent() & updates_left = 0 & shrinks_left = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ingress credits conserved"
  forall b : bank_t do
    link[b].credit
    + (link[b].transport_valid ? 1 : 0)
    + bank[b].ingress.count
    + link[b].credit_return
    = CREDITS
  endforall;

invariant "drain credits conserved"
  forall b : bank_t do
    bank[b].drain_credit
    + bank[b].drain_buffer.count
    + bank[b].drain_return
    = DRAIN_CREDITS
  endforall;

invariant "rows owed to AXI match the merge"
  merge_left + staging.count = axi_left;

invariant "idle buffet holds every update once"
  quiescent() ->
    forall r : row_t do
      applied[r] = accepted[r] & !pending[r]
    endforall;

