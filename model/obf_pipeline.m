-- ============================================================================
-- obf_pipeline.m : bank combining stage and read-add-write pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Rows 0 and 1 share macro 0, rows 2 and 3 macro 1. Nothing enters R while
-- D waits, so D never waits longer than the five stages R to A3 take to empty.
const
  ROWS         : 4;
  MACRO_ROWS   : 2;
  OPERATIONS   : 6;
  MAX_WAIT     : 5;
  CHANGE_ORDER : false;

type
  row_t    : 0..ROWS-1;
  macro_t  : 0..(ROWS-1)/MACRO_ROWS;
  seq_t    : 0..OPERATIONS;
  kind_t   : enum { UPDATE, DRAIN };
  source_t : enum { READ, FORWARD_A3, FORWARD_W };

  -- A sum is the run of updates first..next-1 of one row, or +0.0.
  value_t : record
    zero  : boolean;
    row   : row_t;
    first : seq_t;
    next  : seq_t;
  end;

  -- seq is an update's place in its row, or for a drain the updates before
  -- it. first is the first update after the row's previous drain.
  operation_t : record
    valid   : boolean;
    kind    : kind_t;
    row     : row_t;
    seq     : seq_t;
    first   : seq_t;
    source  : source_t;
    touched : boolean;
    value   : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- pipeline registers
  d              : operation_t;
  r              : operation_t;
  m              : operation_t;
  a1             : operation_t;
  a2             : operation_t;
  a3             : operation_t;
  w              : operation_t;
  forward        : value_t;

  -- storage
  sram           : array [row_t] of value_t;
  first_touch    : array [row_t] of boolean;

  -- reference
  issued         : array [row_t] of seq_t;
  epoch          : array [row_t] of seq_t;
  operations_left: 0..OPERATIONS;
  wait           : 0..MAX_WAIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function macro(row : row_t) : macro_t;
begin
  return row / MACRO_ROWS;
end;

procedure empty_stage(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure set_zero(var value : value_t);
begin
  undefine value;
  value.zero := true;
end;

function expected(operation : operation_t) : value_t;
var value : value_t;
begin
  if operation.first = operation.seq then
    set_zero(value);
  else
    value.zero := false;
    value.row := operation.row;
    value.first := operation.first;
    value.next := operation.seq;
  endif;
  return value;
end;

function same_value(x : value_t; y : value_t) : boolean;
begin
  if x.zero | y.zero then
    return x.zero & y.zero;
  endif;
  return x.row = y.row & x.first = y.first & x.next = y.next;
end;

function visible(row : row_t) : value_t;
var value : value_t;
begin
  if first_touch[row] then
    return sram[row];
  endif;
  set_zero(value);
  return value;
end;

function same_row(stage : operation_t) : boolean;
begin
  return stage.valid & stage.row = d.row;
end;

-- Y is the youngest older operation of D's row in R to A3. A drain in A3
-- writes no macro, so it blocks no read of another row.
function goes() : boolean;
begin
  if same_row(r) | same_row(m) | same_row(a1) then
    return false;
  elsif same_row(a2) then
    return true;
  elsif same_row(a3) then
    return CHANGE_ORDER;
  elsif a3.valid & a3.kind = UPDATE & macro(a3.row) = macro(d.row) then
    return false;
  endif;
  return true;
end;

function source_of() : source_t;
begin
  if same_row(a2) then
    return FORWARD_A3;
  elsif same_row(a3) then
    return FORWARD_W;
  endif;
  return READ;
end;

function expected_row(row : row_t) : value_t;
var value : value_t;
begin
  if epoch[row] = issued[row] then
    set_zero(value);
  else
    value.zero := false;
    value.row := row;
    value.first := epoch[row];
    value.next := issued[row];
  endif;
  return value;
end;

function row_holds_its_updates(row : row_t) : boolean;
var held : value_t;
var want : value_t;
begin
  held := visible(row);
  want := expected_row(row);
  return same_value(held, want);
end;

function idle() : boolean;
begin
  return !d.valid & !r.valid & !m.valid & !a1.valid & !a2.valid & !a3.valid & !w.valid;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  empty_stage(d);
  empty_stage(r);
  empty_stage(m);
  empty_stage(a1);
  empty_stage(a2);
  empty_stage(a3);
  empty_stage(w);
  undefine forward;
  for row : row_t do
    undefine sram[row];
    first_touch[row] := false;
    issued[row] := 0;
    epoch[row] := 0;
  endfor;
  operations_left := OPERATIONS;
  wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- input 0 is an idle cycle, 1 an update and 2 a drain operation of row.
ruleset input : 0..2; row : row_t do
  rule "cycle"
    (input = 0 & row = 0)
    | (input > 0 & operations_left > 0 & (!d.valid | goes()))
  ==>
  var go       : boolean;
  var source   : source_t;
  var operand  : value_t;
  var sum      : value_t;
  var next_r   : operation_t;
  var next_m   : operation_t;
  var next_a1  : operation_t;
  var next_fwd : value_t;
  begin
    -- SRAM port
    if r.valid & r.source = READ & w.valid & w.kind = UPDATE & macro(r.row) = macro(w.row) then
      error "SRAM read in R and write from W to one macro in one cycle";
    endif;

    -- combining decision
    go := d.valid & goes();
    if go then
      source := source_of();
    endif;

    -- forward register
    undefine next_fwd;
    if r.valid & r.source = FORWARD_A3 then
      if !a3.valid then
        error "forward from an empty A3";
      endif;
      next_fwd := a3.value;
    elsif r.valid & r.source = FORWARD_W then
      if !w.valid then
        error "forward from an empty W";
      endif;
      next_fwd := w.value;
    endif;

    -- R to M: read data and first-touch bit
    next_m := r;
    if r.valid then
      next_m.touched := first_touch[r.row];
      if r.source = READ then
        next_m.value := sram[r.row];
      endif;
    endif;

    -- M to A1: operand select, drain output and the add
    -- The first-touch mask applies to the SRAM leg only, because a forwarded
    -- sum of a row's first update arrives while the row's bit is still clear.
    next_a1 := m;
    if m.valid then
      if m.source != READ then
        operand := forward;
      elsif m.touched then
        operand := m.value;
      else
        set_zero(operand);
      endif;
      if !same_value(operand, expected(m)) then
        if m.kind = DRAIN then
          error "drained value is not the row's updates since its last drain";
        else
          error "addend is not the row's updates before this one";
        endif;
      endif;
      undefine next_a1.seq;
      undefine next_a1.first;
      undefine next_a1.source;
      undefine next_a1.touched;
      if m.kind = DRAIN then
        set_zero(sum);
      elsif operand.zero then
        sum.zero := false;
        sum.row := m.row;
        sum.first := m.seq;
        sum.next := m.seq + 1;
      else
        sum := operand;
        sum.next := m.seq + 1;
      endif;
      next_a1.value := sum;
    endif;

    -- W: SRAM write and first-touch bit
    if w.valid then
      if w.kind = UPDATE then
        sram[w.row] := w.value;
        first_touch[w.row] := true;
      else
        first_touch[w.row] := false;
      endif;
    endif;

    -- D to R
    if go then
      next_r := d;
      next_r.source := source;
      wait := 0;
    else
      empty_stage(next_r);
      if d.valid then
        if wait = MAX_WAIT then
          error "operation held in D beyond the stall bound";
        endif;
        wait := wait + 1;
      endif;
    endif;

    -- advance
    w := a3;
    a3 := a2;
    a2 := a1;
    a1 := next_a1;
    m := next_m;
    r := next_r;
    forward := next_fwd;
    if go | !d.valid then
      empty_stage(d);
    endif;

    -- ingress FIFO pops into D
    if input > 0 & !d.valid then
      d.valid := true;
      d.row := row;
      d.first := epoch[row];
      d.seq := issued[row];
      if input = 1 then
        d.kind := UPDATE;
        issued[row] := issued[row] + 1;
      else
        d.kind := DRAIN;
        epoch[row] := issued[row];
      endif;
      operations_left := operations_left - 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "idle bank holds each row's updates since its last drain"
  idle() ->
    forall row : row_t do
      row_holds_its_updates(row)
    endforall;
