-- Lock-table pipeline, one rule per clk cycle.

-- SIZE AND VARIANTS
const
  ENTRIES : 4;
  ROWS : 2;
  FAULT : 0;         -- 0 is the design, other values select a known-bad rule

type
  Entry : 0..ENTRIES-1;
  Row : 0..ROWS-1;

var
  -- registered tables
  valid : array [Entry] of boolean;
  row : array [Entry] of Row;
  blocked : array [Entry] of boolean;
  tail : array [Entry] of boolean;       -- youngest entry of its row
  has_next : array [Entry] of boolean;
  next : array [Entry] of Entry;         -- entry waiting on this one
  free_any : boolean;                    -- precomputed free entry
  free_entry : Entry;
  last_valid : array [Entry] of boolean; -- used only by fault 1

  -- checking state, not hardware
  older : array [Entry] of array [Entry] of boolean;

startstate
begin
  for e : Entry do
    valid[e] := false;
    undefine row[e];
    blocked[e] := false;
    tail[e] := false;
    has_next[e] := false;
    undefine next[e];
    last_valid[e] := false;
    for f : Entry do
      older[e][f] := false;
    endfor;
  endfor;
  free_any := true;
  free_entry := 0;
end;

-- ONE CLOCK CYCLE
-- Inputs: the mapper's row (stalled while no entry is free) and the
-- dispatcher's end of one unblocked row operation.
ruleset insert : boolean; in_row : Row; release : boolean; done : Entry do
  rule "clock"
    (!insert | free_any) &
    (!release | (valid[done] & !blocked[done]))
  ==>
  var
    n_valid : array [Entry] of boolean;
    n_row : array [Entry] of Row;
    n_blocked : array [Entry] of boolean;
    n_tail : array [Entry] of boolean;
    n_has_next : array [Entry] of boolean;
    n_next : array [Entry] of Entry;
    hit : boolean;
    previous : Entry;
    f : Entry;
    found : boolean;
  begin
    n_valid := valid;
    n_row := row;
    n_blocked := blocked;
    n_tail := tail;
    n_has_next := has_next;
    n_next := next;

    -- lookup against all entries
    hit := false;
    if insert then
      for e : Entry do
        if valid[e] & (FAULT != 1 | last_valid[e]) & row[e] = in_row then
          if FAULT = 2 then
            if forall o : Entry do !(valid[o] & row[o] = in_row & older[o][e]) endforall then
              hit := true;
              previous := e;
            endif;
          elsif tail[e] then
            hit := true;
            previous := e;
          endif;
        endif;
      endfor;
    endif;

    -- release by the dispatcher
    if release then
      n_valid[done] := false;
      undefine n_row[done];
      n_tail[done] := false;
      n_has_next[done] := false;
      undefine n_next[done];
      if FAULT = 3 then
        for e : Entry do
          if valid[e] & row[e] = row[done] then
            n_blocked[e] := false;
          endif;
        endfor;
      elsif has_next[done] then
        n_blocked[next[done]] := false;
      endif;
    endif;

    -- insert into the precomputed free entry
    if insert then
      f := free_entry;
      assert !valid[f] "precomputed free entry is in use";
      n_valid[f] := true;
      n_row[f] := in_row;
      n_tail[f] := true;
      n_has_next[f] := false;
      undefine n_next[f];
      n_blocked[f] := hit;
      if hit then
        if release & done = previous & FAULT != 4 then
          -- The owner ends in this cycle, so the new entry starts unblocked.
          n_blocked[f] := false;
        else
          n_tail[previous] := false;
          n_has_next[previous] := true;
          n_next[previous] := f;
        endif;
      endif;
    endif;

    -- age of entries, for the checks
    if release then
      for e : Entry do
        older[done][e] := false;
        older[e][done] := false;
      endfor;
    endif;
    if insert then
      for e : Entry do
        older[e][f] := valid[e] & !(release & done = e);
        older[f][e] := false;
      endfor;
    endif;

    if FAULT = 1 then
      last_valid := valid;
    endif;
    valid := n_valid;
    row := n_row;
    blocked := n_blocked;
    tail := n_tail;
    has_next := n_has_next;
    next := n_next;

    -- precompute the next free entry
    found := false;
    for e : Entry do
      if !found & !valid[e] then
        free_entry := e;
        found := true;
      endif;
    endfor;
    free_any := found;
    if !found then
      free_entry := 0;
    endif;
  end;
endruleset;

-- CHECKS
invariant "one unblocked entry per row"
  forall a : Entry do forall b : Entry do
    a = b | !valid[a] | !valid[b] | row[a] != row[b] | blocked[a] | blocked[b]
  endforall endforall;

invariant "waiters released in arrival order"
  forall e : Entry do
    !valid[e] | blocked[e] |
    forall o : Entry do !(valid[o] & row[o] = row[e] & older[o][e]) endforall
  endforall;

invariant "every waiter is linked from an older entry of its row"
  forall e : Entry do
    !valid[e] | !blocked[e] |
    exists p : Entry do
      valid[p] & has_next[p] & next[p] = e & row[p] = row[e] & older[p][e]
    endexists
  endforall;

invariant "one youngest entry per busy row"
  forall r : Row do
    (exists e : Entry do valid[e] & row[e] = r endexists) ->
    (exists e : Entry do valid[e] & row[e] = r & tail[e] &
       forall o : Entry do !(valid[o] & row[o] = r & older[e][o]) endforall endexists)
  endforall;

liveness "table can drain"
  forall e : Entry do !valid[e] endforall;
