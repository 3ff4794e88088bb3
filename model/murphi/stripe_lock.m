-- Stripe-lock protocol of the mapper, lock table, dispatcher, drive port and completion unit.

-- SIZE AND VARIANTS
const
  MEMBERS : 3;
  ROWS : 2;
  CHUNKS : 4;        -- host chunks over the two rows
  COMMANDS : 2;
  ENTRIES : 2;
  TAGS : 2;          -- member NCQ tags per drive
  SLOTS : 7;
  RESERVE : 3;       -- largest row operation, kept for the oldest
  SEQUENCES : 4;
  FAULT_BUDGET : 1;  -- member errors, aborts, timeouts and port resets per run
  FAULT : 0;         -- 0 is the design, other values select a known-bad rule

type
  Member : 0..MEMBERS-1;
  MemberOrNone : 0..MEMBERS;
  Row : 0..ROWS-1;
  Chunk : 0..MEMBERS-2;
  HostChunk : 0..CHUNKS-1;
  Command : 0..COMMANDS-1;
  CommandCount : 0..COMMANDS;
  Entry : 0..ENTRIES-1;
  Tag : 0..TAGS-1;
  Sequence : 0..SEQUENCES;
  SlotCount : 0..SLOTS;
  Bit : 0..1;

  HostState : enum { H_IDLE, H_QUEUED, H_MAPPED, H_DONE };
  Stage : enum { S_ALLOC, S_READ, S_DATA, S_PARITY, S_WRITE };
  Phase : enum { P_WAIT, P_OPEN, P_DONE };
  MemberCommand : enum { M_NONE, M_NEED, M_OUT, M_OK, M_FAIL, M_ABORT, M_TIMEOUT, M_PORT_RESET };
  Context : enum { T_FREE, T_BUSY, T_RESERVED };

  HostCommand : record
    state : HostState;
    write : boolean;
    first : HostChunk;
    last : HostChunk;
    rows_left : 0..ROWS;
    phases_left : 0..ROWS;
    next_phase_row : Row;
    completed : boolean;   -- waiting for the next Set Device Bits
  end;

  RowOperation : record
    valid : boolean;
    locked : boolean;      -- holds its row until released
    blocked : boolean;
    waits : Entry;
    row : Row;
    command : Command;
    seq : Sequence;
    write : boolean;
    chunks : array [Chunk] of boolean;
    new_data : array [Chunk] of Bit;
    expect : array [Chunk] of Bit;
    stage : Stage;
    phase : Phase;
    slots : SlotCount;
    around : MemberOrNone; -- member the current plan rebuilds around
    avoid : MemberOrNone;  -- member of the last aborted read
    rmw : boolean;
    parity : Bit;          -- new parity, in its slots once the stage leaves S_PARITY
    member : array [Member] of MemberCommand;
    tag : array [Member] of Tag;
    value : array [Member] of Bit;
    reissued : array [Member] of boolean;
    result : array [Chunk] of Bit;
  end;

  MemberContext : record
    state : Context;
    entry : Entry;
  end;

  DriveCommand : record
    valid : boolean;
    write : boolean;
    row : Row;
    value : Bit;
  end;

var
  host : array [Command] of HostCommand;
  next_issue : CommandCount;
  next_map : CommandCount;
  map_offset : 0..ROWS-1;   -- next row of the command being mapped
  next_seq : Sequence;
  next_phase : Sequence;
  golden : array [Row] of array [Chunk] of Bit;
  lock : array [Entry] of RowOperation;
  free_slots : SlotCount;
  context : array [Member] of array [Tag] of MemberContext;
  drive : array [Member] of array [Tag] of DriveCommand;
  media : array [Member] of array [Row] of Bit;
  failed : MemberOrNone;
  port_enabled : boolean;
  faults_left : 0..FAULT_BUDGET;

-- LAYOUT
function parity_member(r : Row) : Member;
begin
  return (MEMBERS - 1) - (r % MEMBERS);
end;

function data_member(r : Row; d : Chunk) : Member;
begin
  return (parity_member(r) + 1 + d) % MEMBERS;
end;

function xor(a : Bit; b : Bit) : Bit;
begin
  return (a + b) % 2;
end;

-- DATA CHECKS
function rebuilt(r : Row; d : Chunk) : Bit;
var
  sum : Bit;
begin
  if failed != data_member(r, d) then
    return media[data_member(r, d)][r];
  endif;
  sum := media[parity_member(r)][r];
  for other : Chunk do
    if other != d then
      sum := xor(sum, media[data_member(r, other)][r]);
    endif;
  endfor;
  return sum;
end;

function parity_holds(r : Row) : boolean;
var
  sum : Bit;
begin
  if failed != MEMBERS then
    return true;
  endif;
  sum := media[parity_member(r)][r];
  for d : Chunk do
    sum := xor(sum, media[data_member(r, d)][r]);
  endfor;
  return sum = 0;
end;

function row_locked(r : Row) : boolean;
begin
  return exists e : Entry do lock[e].valid & lock[e].row = r endexists;
end;

-- FUNCTIONS
function is_oldest(e : Entry) : boolean;
begin
  return forall other : Entry do
    other = e | !lock[other].valid | lock[other].seq > lock[e].seq
  endforall;
end;

function has_reserved(m : Member) : boolean;
begin
  return exists t : Tag do context[m][t].state = T_RESERVED endexists;
end;

function writing(e : Entry) : boolean;
begin
  return lock[e].stage = S_PARITY | lock[e].stage = S_WRITE;
end;

function member_busy(e : Entry) : boolean;
begin
  return exists m : Member do
    lock[e].member[m] = M_NEED | lock[e].member[m] = M_OUT
  endexists;
end;

function member_bad(e : Entry) : boolean;
begin
  return exists m : Member do
    lock[e].member[m] = M_FAIL | lock[e].member[m] = M_ABORT | lock[e].member[m] = M_TIMEOUT |
    lock[e].member[m] = M_PORT_RESET
  endexists;
end;

procedure clear_members(e : Entry);
begin
  for m : Member do
    lock[e].member[m] := M_NONE;
    undefine lock[e].tag[m];
    undefine lock[e].value[m];
  endfor;
end;

procedure mark_failed(m : Member);
begin
  assert failed = MEMBERS | failed = m "second member failed";
  failed := m;
end;

procedure release(e : Entry);
begin
  lock[e].locked := false;
  for other : Entry do
    if lock[other].valid & lock[other].blocked & lock[other].waits = e then
      lock[other].blocked := false;
      undefine lock[other].waits;
    endif;
  endfor;
end;

procedure end_operation(e : Entry);
var
  c : Command;
begin
  if lock[e].locked then
    release(e);
  endif;
  free_slots := free_slots + lock[e].slots;
  c := lock[e].command;
  host[c].rows_left := host[c].rows_left - 1;
  if host[c].rows_left = 0 then
    host[c].completed := true;
  endif;
  for other : Entry do
    if lock[other].valid & lock[other].blocked & lock[other].waits = e then
      error "waiter left on an ended entry";
    endif;
  endfor;
  undefine lock[e];
  lock[e].valid := false;
end;

-- Read plan. The plan rebuilds around the failed member if there is one, so an
-- aborted read of a healthy member is reissued to it instead of needing the failed one.
procedure plan_reads(e : Entry);
var
  r : Row;
  around : MemberOrNone;
  degraded : boolean;
  need : 0..MEMBERS;
  d : Chunk;
  md : Member;
  mp : Member;
  mo : Member;
begin
  r := lock[e].row;
  if FAULT = 7 then
    around := (lock[e].avoid != MEMBERS) ? lock[e].avoid : failed;
  else
    around := (failed != MEMBERS) ? failed : lock[e].avoid;
  endif;
  lock[e].around := around;
  clear_members(e);

  if !lock[e].write then
    degraded := around != MEMBERS &
                exists c : Chunk do lock[e].chunks[c] & data_member(r, c) = around endexists;
    if degraded then
      for m : Member do
        if m != around then
          lock[e].member[m] := M_NEED;
        endif;
      endfor;
    else
      for c : Chunk do
        if lock[e].chunks[c] then
          lock[e].member[data_member(r, c)] := M_NEED;
        endif;
      endfor;
    endif;
  else
    lock[e].rmw := false;
    if !(forall c : Chunk do lock[e].chunks[c] endforall) then
      d := lock[e].chunks[0] ? 0 : 1;
      md := data_member(r, d);
      mp := parity_member(r);
      mo := data_member(r, 1 - d);
      if around = md | around = mp then
        lock[e].member[mo] := M_NEED;
      else
        lock[e].rmw := true;
        lock[e].member[md] := M_NEED;
        lock[e].member[mp] := M_NEED;
      endif;
    endif;
  endif;

  for m : Member do
    if lock[e].member[m] = M_NEED & m = failed then
      error "row cannot be rebuilt with one member failed";
    endif;
  endfor;
end;

function slots_needed(e : Entry) : SlotCount;
var
  r : Row;
  around : MemberOrNone;
  count : SlotCount;
begin
  if lock[e].write then
    return MEMBERS;
  endif;
  r := lock[e].row;
  around := (failed != MEMBERS) ? failed : lock[e].avoid;
  if FAULT = 7 & lock[e].avoid != MEMBERS then
    around := lock[e].avoid;
  endif;
  count := 0;
  for c : Chunk do
    if lock[e].chunks[c] then
      if data_member(r, c) = around then
        return MEMBERS;
      endif;
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A younger operation must leave RESERVE slots free after it allocates.
function may_allocate(e : Entry) : boolean;
var
  need : SlotCount;
begin
  need := slots_needed(e);
  if is_oldest(e) | FAULT = 3 then
    return free_slots >= need;
  elsif FAULT = 5 then
    return free_slots > RESERVE & free_slots >= need;
  else
    return free_slots >= need + RESERVE;
  endif;
end;

function slots_held() : SlotCount;
var
  sum : 0..SLOTS;
begin
  sum := 0;
  for e : Entry do
    if lock[e].valid then
      sum := sum + lock[e].slots;
    endif;
  endfor;
  return sum;
end;

-- START
startstate
begin
  for c : Command do
    undefine host[c];
    host[c].state := H_IDLE;
    host[c].completed := false;
  endfor;
  next_issue := 0;
  next_map := 0;
  map_offset := 0;
  next_seq := 0;
  next_phase := 0;
  for r : Row do
    for d : Chunk do
      golden[r][d] := 0;
    endfor;
    for m : Member do
      media[m][r] := 0;
    endfor;
  endfor;
  for e : Entry do
    undefine lock[e];
    lock[e].valid := false;
  endfor;
  free_slots := SLOTS;
  for m : Member do
    for t : Tag do
      context[m][t].state := T_FREE;
      undefine context[m][t].entry;
      undefine drive[m][t];
      drive[m][t].valid := false;
    endfor;
  endfor;
  failed := MEMBERS;
  port_enabled := true;
  faults_left := FAULT_BUDGET;
end;

-- HOST COMMANDS
ruleset first : HostChunk; count : 1..2; write : boolean do
  rule "host sends command"
    next_issue < COMMANDS &
    first + count <= CHUNKS
  ==>
  var
    c : Command;
  begin
    c := next_issue;
    host[c].state := H_QUEUED;
    host[c].write := write;
    host[c].first := first;
    host[c].last := first + count - 1;
    host[c].rows_left := host[c].last / (MEMBERS - 1) - first / (MEMBERS - 1) + 1;
    host[c].phases_left := host[c].rows_left;
    host[c].next_phase_row := first / (MEMBERS - 1);
    host[c].completed := false;
    next_issue := next_issue + 1;
  end;
endruleset;

-- MAPPER AND LOCK TABLE
-- The mapper writes the lowest free entry, which the lock table keeps precomputed.
ruleset e : Entry do
  rule "mapper inserts row operation"
    next_map < next_issue & !lock[e].valid &
    forall other : Entry do other >= e | lock[other].valid endforall
  ==>
  var
    c : Command;
    r : Row;
    youngest : Sequence;
    hit : boolean;
  begin
    c := next_map;
    r := host[c].first / (MEMBERS - 1) + map_offset;
    undefine lock[e];
    lock[e].valid := true;
    lock[e].locked := true;
    lock[e].row := r;
    lock[e].command := c;
    lock[e].seq := next_seq;
    lock[e].write := host[c].write;
    lock[e].stage := S_ALLOC;
    lock[e].phase := P_WAIT;
    lock[e].slots := 0;
    lock[e].avoid := MEMBERS;
    lock[e].rmw := false;
    clear_members(e);
    for m : Member do
      lock[e].reissued[m] := false;
    endfor;
    for d : Chunk do
      lock[e].chunks[d] := false;
    endfor;
    -- Every write inverts the chunks it covers, so a lost write always shows.
    for h : HostChunk do
      if h >= host[c].first & h <= host[c].last & h / (MEMBERS - 1) = r then
        lock[e].chunks[h % (MEMBERS - 1)] := true;
        if host[c].write then
          lock[e].new_data[h % (MEMBERS - 1)] := 1 - golden[r][h % (MEMBERS - 1)];
          golden[r][h % (MEMBERS - 1)] := 1 - golden[r][h % (MEMBERS - 1)];
        else
          lock[e].expect[h % (MEMBERS - 1)] := golden[r][h % (MEMBERS - 1)];
        endif;
      endif;
    endfor;

    hit := false;
    youngest := 0;
    for other : Entry do
      if other != e & lock[other].valid & lock[other].locked & lock[other].row = r then
        if !hit | lock[other].seq > youngest then
          lock[e].waits := other;
          youngest := lock[other].seq;
        endif;
        hit := true;
      endif;
    endfor;
    lock[e].blocked := hit;

    next_seq := next_seq + 1;
    if r = host[c].last / (MEMBERS - 1) then
      host[c].state := H_MAPPED;
      next_map := next_map + 1;
      map_offset := 0;
    else
      map_offset := map_offset + 1;
    endif;
  end;
endruleset;

-- DISPATCHER
ruleset e : Entry do

  -- Only the oldest row operation may dip into the last RESERVE slots.
  rule "dispatcher allocates slots"
    lock[e].valid & !lock[e].blocked & lock[e].stage = S_ALLOC & may_allocate(e)
  ==>
  var
    need : SlotCount;
  begin
    need := slots_needed(e);
    free_slots := free_slots - need;
    lock[e].slots := need;
    plan_reads(e);
    lock[e].stage := S_READ;
  end;

  rule "dispatcher ends read phase"
    lock[e].valid & lock[e].stage = S_READ & !member_busy(e)
  ==>
  var
    r : Row;
    sum : Bit;
    bad : MemberOrNone;
  begin
    r := lock[e].row;
    if member_bad(e) then
      bad := MEMBERS;
      for m : Member do
        if lock[e].member[m] = M_FAIL then
          mark_failed(m);
        endif;
        if lock[e].member[m] != M_OK & lock[e].member[m] != M_NONE then
          bad := m;
        endif;
      endfor;
      lock[e].avoid := bad;
      if lock[e].write then
        plan_reads(e);
      else
        free_slots := free_slots + lock[e].slots;
        lock[e].slots := 0;
        clear_members(e);
        undefine lock[e].around;
        lock[e].stage := S_ALLOC;
      endif;
    else
      if !lock[e].write then
        for d : Chunk do
          if lock[e].chunks[d] then
            if data_member(r, d) = lock[e].around then
              sum := 0;
              for m : Member do
                if m != lock[e].around then
                  sum := xor(sum, lock[e].value[m]);
                endif;
              endfor;
              lock[e].result[d] := sum;
            else
              lock[e].result[d] := lock[e].value[data_member(r, d)];
            endif;
          endif;
        endfor;
      endif;
      if FAULT = 1 & lock[e].write & lock[e].rmw & lock[e].locked then
        release(e);
      endif;
      lock[e].stage := S_DATA;
    endif;
  end;

  -- Host data phases open in lock-table order.
  rule "host data phase opens"
    lock[e].valid & lock[e].phase = P_WAIT & lock[e].seq = next_phase &
    (lock[e].write ? lock[e].stage != S_ALLOC : lock[e].stage = S_DATA)
  ==>
  var
    c : Command;
  begin
    c := lock[e].command;
    assert host[c].next_phase_row = lock[e].row "data phase out of row order";
    assert forall older : Command do older >= c | host[older].phases_left = 0 endforall
      "data phase before an older command's data";
    if !lock[e].write then
      for d : Chunk do
        if lock[e].chunks[d] then
          assert lock[e].result[d] = lock[e].expect[d] "host read returns stale or wrong data";
        endif;
      endfor;
    endif;
    lock[e].phase := P_OPEN;
  end;

  rule "host data phase good status"
    lock[e].valid & lock[e].phase = P_OPEN
  ==>
  var
    c : Command;
  begin
    c := lock[e].command;
    lock[e].phase := P_DONE;
    next_phase := next_phase + 1;
    host[c].phases_left := host[c].phases_left - 1;
    if host[c].phases_left > 0 then
      host[c].next_phase_row := host[c].next_phase_row + 1;
    endif;
    if !lock[e].write then
      end_operation(e);
    endif;
  end;

  -- The data writes start when the data phase has ended, and the parity write when
  -- the XOR engine has put the new parity into its slots. The parity sources are
  -- slots that nothing writes after the data phase, so the parity is fixed here.
  rule "dispatcher starts data writes"
    lock[e].valid & lock[e].write & lock[e].stage = S_DATA & lock[e].phase = P_DONE
  ==>
  var
    r : Row;
    d : Chunk;
    mp : Member;
  begin
    r := lock[e].row;
    mp := parity_member(r);
    if forall c : Chunk do lock[e].chunks[c] endforall then
      lock[e].parity := 0;
      for c : Chunk do
        lock[e].parity := xor(lock[e].parity, lock[e].new_data[c]);
      endfor;
    else
      d := lock[e].chunks[0] ? 0 : 1;
      if lock[e].rmw then
        lock[e].parity := xor(xor(lock[e].value[mp], lock[e].value[data_member(r, d)]), lock[e].new_data[d]);
      else
        lock[e].parity := xor(lock[e].value[data_member(r, 1 - d)], lock[e].new_data[d]);
      endif;
    endif;
    clear_members(e);
    for c : Chunk do
      if lock[e].chunks[c] & data_member(r, c) != failed then
        lock[e].member[data_member(r, c)] := M_NEED;
        lock[e].value[data_member(r, c)] := lock[e].new_data[c];
      endif;
    endfor;
    lock[e].stage := S_PARITY;
  end;

  rule "XOR engine ends parity jobs"
    lock[e].valid & lock[e].stage = S_PARITY
  ==>
  var
    r : Row;
    mp : Member;
  begin
    r := lock[e].row;
    mp := parity_member(r);
    if FAULT = 10 & forall c : Chunk do lock[e].chunks[c] endforall then
      -- parity taken again without the chunks whose writes have failed since the data start
      lock[e].parity := 0;
      for c : Chunk do
        if data_member(r, c) != failed | lock[e].member[data_member(r, c)] = M_NONE then
          lock[e].parity := xor(lock[e].parity, lock[e].new_data[c]);
        endif;
      endfor;
    endif;
    if mp != failed then
      lock[e].member[mp] := M_NEED;
      lock[e].value[mp] := lock[e].parity;
    endif;
    undefine lock[e].parity;
    lock[e].stage := S_WRITE;
  end;

  -- An aborted write keeps its slots and lock and is reissued once. A port reset
  -- abort is not the member's fault, so it is always reissued and not counted.
  -- A timed-out write waits until its member has been reset, because the drive
  -- may still execute the first copy.
  ruleset m : Member do
    rule "dispatcher handles write end"
      lock[e].valid & writing(e) &
      (lock[e].member[m] = M_FAIL | lock[e].member[m] = M_ABORT | lock[e].member[m] = M_TIMEOUT |
       lock[e].member[m] = M_PORT_RESET) &
      !(lock[e].member[m] = M_TIMEOUT & FAULT != 6 & has_reserved(m) & failed != m & !lock[e].reissued[m])
    ==>
    begin
      if lock[e].member[m] = M_FAIL then
        mark_failed(m);
        lock[e].member[m] := M_OK;
      elsif failed = m then
        lock[e].member[m] := M_OK;
      elsif FAULT = 2 then
        lock[e].member[m] := M_OK;
      elsif lock[e].member[m] = M_PORT_RESET & FAULT != 8 then
        lock[e].member[m] := M_NEED;
      elsif lock[e].reissued[m] then
        mark_failed(m);
        lock[e].member[m] := M_OK;
      else
        lock[e].reissued[m] := true;
        lock[e].member[m] := M_NEED;
      endif;
    end;
  endruleset;

  rule "dispatcher ends row operation"
    lock[e].valid & (lock[e].stage = S_WRITE | FAULT = 9 & lock[e].stage = S_PARITY) &
    !member_busy(e) & !member_bad(e)
  ==>
  begin
    end_operation(e);
  end;

  -- Commands for a member that has since failed are dropped.
  ruleset m : Member do
    rule "dispatcher skips failed member"
      lock[e].valid & lock[e].member[m] = M_NEED & failed = m
    ==>
    begin
      lock[e].member[m] := writing(e) ? M_OK : M_ABORT;
    end;
  endruleset;

  ruleset m : Member do
    rule "dispatcher issues member command"
      lock[e].valid & lock[e].member[m] = M_NEED & failed != m & port_enabled &
      exists t : Tag do context[m][t].state = T_FREE endexists
    ==>
    var
      t : Tag;
      found : boolean;
    begin
      found := false;
      for candidate : Tag do
        if !found & context[m][candidate].state = T_FREE then
          t := candidate;
          found := true;
        endif;
      endfor;
      assert !drive[m][t].valid "member tag reused while the drive still owns it";

      if !writing(e) then
        for other : Entry do
          if other != e & lock[other].valid & lock[other].row = lock[e].row &
             lock[other].write & lock[other].stage != S_ALLOC &
             (m = parity_member(lock[e].row) |
              exists d : Chunk do lock[other].chunks[d] & data_member(lock[e].row, d) = m endexists) then
            error "read inside another operation's read-modify-write window";
          endif;
        endfor;
      endif;

      context[m][t].state := T_BUSY;
      context[m][t].entry := e;
      drive[m][t].valid := true;
      drive[m][t].write := writing(e);
      drive[m][t].row := lock[e].row;
      if writing(e) then
        drive[m][t].value := lock[e].value[m];
      endif;
      lock[e].member[m] := M_OUT;
      lock[e].tag[m] := t;
    end;
  endruleset;

endruleset;

-- MEMBER DRIVES
-- A drive executes its queued commands in any order. Frames are refused while the
-- drive port is disabled, and frames for a timed-out tag are discarded.
ruleset m : Member; t : Tag do
  rule "drive completes command"
    drive[m][t].valid
  ==>
  var
    value : Bit;
    e : Entry;
  begin
    if drive[m][t].write then
      media[m][drive[m][t].row] := drive[m][t].value;
    endif;
    value := media[m][drive[m][t].row];
    undefine drive[m][t];
    drive[m][t].valid := false;

    if port_enabled & context[m][t].state != T_RESERVED then
      assert context[m][t].state = T_BUSY "member completion for a free tag";
      e := context[m][t].entry;
      assert lock[e].valid & lock[e].member[m] = M_OUT & lock[e].tag[m] = t
        "member completion does not match its context";
      context[m][t].state := T_FREE;
      undefine context[m][t].entry;
      lock[e].member[m] := M_OK;
      if !writing(e) then
        lock[e].value[m] := value;
      endif;
    endif;
  end;

  -- NCQ error. The failing command marks its member failed, and firmware names
  -- every other queued command of that drive as aborted.
  rule "drive NCQ error"
    faults_left > 0 & failed = MEMBERS & port_enabled & context[m][t].state = T_BUSY
  ==>
  var
    e : Entry;
  begin
    faults_left := faults_left - 1;
    failed := m;
    for other : Tag do
      if context[m][other].state = T_BUSY then
        e := context[m][other].entry;
        lock[e].member[m] := (other = t) ? M_FAIL : M_ABORT;
        context[m][other].state := T_FREE;
        undefine context[m][other].entry;
      endif;
      undefine drive[m][other];
      drive[m][other].valid := false;
    endfor;
  end;

  rule "firmware times out member command"
    faults_left > 0 & context[m][t].state = T_BUSY
  ==>
  var
    e : Entry;
  begin
    faults_left := faults_left - 1;
    e := context[m][t].entry;
    lock[e].member[m] := M_TIMEOUT;
    if FAULT = 4 then
      context[m][t].state := T_FREE;
    else
      context[m][t].state := T_RESERVED;
    endif;
    undefine context[m][t].entry;
  end;
endruleset;

-- DRIVE PORT AND FIRMWARE
rule "drive port reset"
  faults_left > 0 & port_enabled &
  exists m : Member do exists t : Tag do context[m][t].state = T_BUSY endexists endexists
==>
var
  e : Entry;
begin
  faults_left := faults_left - 1;
  port_enabled := false;
  for m : Member do
    for t : Tag do
      if context[m][t].state = T_BUSY then
        e := context[m][t].entry;
        lock[e].member[m] := M_PORT_RESET;
        context[m][t].state := T_FREE;
        undefine context[m][t].entry;
      endif;
    endfor;
  endfor;
end;

rule "firmware resets members and enables port"
  !port_enabled
==>
begin
  for m : Member do
    for t : Tag do
      undefine drive[m][t];
      drive[m][t].valid := false;
      if context[m][t].state = T_RESERVED then
        context[m][t].state := T_FREE;
      endif;
    endfor;
  endfor;
  port_enabled := true;
end;

ruleset m : Member do
  rule "firmware resets timed-out member"
    port_enabled & has_reserved(m)
  ==>
  var
    e : Entry;
  begin
    for t : Tag do
      if context[m][t].state = T_BUSY then
        e := context[m][t].entry;
        lock[e].member[m] := M_ABORT;
        undefine context[m][t].entry;
      endif;
      context[m][t].state := T_FREE;
      undefine drive[m][t];
      drive[m][t].valid := false;
    endfor;
  end;
endruleset;

-- COMPLETION UNIT
rule "Set Device Bits"
  exists c : Command do host[c].completed endexists
==>
begin
  for c : Command do
    if host[c].completed then
      assert host[c].state = H_MAPPED "Set Device Bits for a tag that is not outstanding";
      assert host[c].phases_left = 0 "tag completed before its data moved";
      assert forall e : Entry do !lock[e].valid | lock[e].command != c endforall
        "tag completed before its member writes ended";
      host[c].state := H_DONE;
      host[c].completed := false;
    endif;
  endfor;
end;

rule "all commands done"
  next_issue = COMMANDS &
  forall c : Command do host[c].state = H_DONE endforall &
  forall e : Entry do !lock[e].valid endforall &
  forall m : Member do !has_reserved(m) endforall &
  port_enabled
==>
begin
end;

-- INVARIANTS
invariant "one owner per row"
  forall a : Entry do forall b : Entry do
    a = b | !lock[a].valid | !lock[b].valid | lock[a].row != lock[b].row |
    lock[a].blocked | lock[b].blocked | !lock[a].locked | !lock[b].locked
  endforall endforall;

invariant "no acknowledged write lost"
  forall r : Row do
    row_locked(r) |
    forall d : Chunk do rebuilt(r, d) = golden[r][d] endforall
  endforall;

invariant "parity matches data"
  forall r : Row do row_locked(r) | parity_holds(r) endforall;

invariant "slots add up"
  free_slots + slots_held() = SLOTS;
