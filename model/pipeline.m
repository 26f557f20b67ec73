-- Home tracker pipeline, one rule firing per clock cycle

const
  DOMAINS: 2;

  -- Entry bits [1:0] pick the bank, so entries 0 and 4 share bank 0.
  -- Entries 0 and 1 start reserved and three carry requests.
  ENTRIES: 5;
  BANKS: 4;
  CARRIED: 3;

  BUFFER_DEPTH: 2;
  LINK_DEPTH: 1;
  QUEUE_DEPTH: 2;
  EARLY_LIMIT: 2;

  -- Nonzero only in the fault runs of model/model.mk.
  FAULT: 0;

type
  Domain: 0..DOMAINS-1;
  Entry: 0..ENTRIES-1;
  Bank: 0..BANKS-1;

  -- written once, at allocation
  TrackerRecord: record
    domain: Domain;
    early: boolean;
    next: Entry;
  end;

  -- dead marks a record whose entry has retired since it was written
  BufferSlot: record
    entry: Entry;
    data: TrackerRecord;
    dead: boolean;
  end;

  WriteBuffer: record
    count: 0..BUFFER_DEPTH;
    slot: array[0..BUFFER_DEPTH-1] of BufferSlot;
  end;

  -- current stands for an epoch field equal to the domain's epoch
  Attempt: record
    entry: Entry;
    domain: Domain;
    current: boolean;
  end;

  Completion: record
    entry: Entry;
    domain: Domain;
    current: boolean;
    retry: boolean;
  end;

  Link: record
    count: 0..LINK_DEPTH;
    slot: array[0..LINK_DEPTH-1] of Attempt;
  end;

  CompletionQueue: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH-1] of Completion;
  end;

  -- every request is a posted write, acknowledged early below the limit
  Request: record
    valid: boolean;
    domain: Domain;
  end;

  Retirement: record
    valid: boolean;
    entry: Entry;
    domain: Domain;
    early: boolean;
  end;

  Order: record
    count: 0..CARRIED;
    slot: array[0..CARRIED-1] of Entry;
  end;

var
  -- tracker state banks and their write buffers
  memory: array[Entry] of TrackerRecord;
  buffer: array[Bank] of WriteBuffer;

  -- flops
  free: array[Entry] of boolean;
  live: array[Entry] of boolean;
  reserved: array[Domain] of Entry;
  issue: array[Domain] of Entry;
  hold: array[Domain] of boolean;
  late_step: array[Domain] of boolean;  -- set only in fault run 2
  count: array[Domain] of 0..EARLY_LIMIT+1;
  allocation: Request;
  retiring: Retirement;

  -- link and completion queue
  link: Link;
  link_retried: array[Domain] of Entry;
  completions: CompletionQueue;

  -- observer
  accepted: array[Domain] of Order;
  expect: array[Domain] of 0..CARRIED;
  draining: boolean;

-- tables

function bank_of(e: Entry): Bank;
begin
  return e % BANKS;
end;

function buffered(e: Entry): boolean;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer[bank_of(e)].count then
      if buffer[bank_of(e)].slot[i].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Both readers look in the bank's write buffer first and take the
-- youngest matching slot.
function read_record(e: Entry): TrackerRecord;
var found: boolean;
    chosen: 0..BUFFER_DEPTH-1;
begin
  found := false;
  if FAULT != 1 then
    for i := 0 to BUFFER_DEPTH - 1 do
      if i < buffer[bank_of(e)].count then
        if buffer[bank_of(e)].slot[i].entry = e & !(FAULT = 7 & found) then
          found := true;
          chosen := i;
        end;
      end;
    end;
  end;
  if !found then
    return memory[e];
  end;
  assert !buffer[bank_of(e)].slot[chosen].dead "bypass returned a dead record";
  return buffer[bank_of(e)].slot[chosen].data;
end;

-- observer's view of a record, apart from the readers' own path
function record_of(e: Entry): TrackerRecord;
var data: TrackerRecord;
begin
  data := memory[e];
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer[bank_of(e)].count then
      if buffer[bank_of(e)].slot[i].entry = e then
        data := buffer[bank_of(e)].slot[i].data;
      end;
    end;
  end;
  return data;
end;

function early_of(e: Entry): boolean;
var data: TrackerRecord;
begin
  data := record_of(e);
  return data.early;
end;

function domain_of(e: Entry): Domain;
var data: TrackerRecord;
begin
  data := record_of(e);
  return data.domain;
end;

function early_live(d: Domain): 0..CARRIED;
var n: 0..CARRIED;
begin
  n := 0;
  for e: Entry do
    if live[e] then
      if domain_of(e) = d & early_of(e) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function live_in(d: Domain): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if live[e] then
      if domain_of(e) = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function position(d: Domain; e: Entry): 0..CARRIED;
begin
  for i := 0 to CARRIED - 1 do
    if i < accepted[d].count then
      if accepted[d].slot[i] = e then
        return i;
      end;
    end;
  end;
  return CARRIED;
end;

function quiescent(): boolean;
begin
  return !allocation.valid & !retiring.valid & link.count = 0 & completions.count = 0 &
         forall e: Entry do !live[e] end &
         forall b: Bank do buffer[b].count = 0 end;
end;

-- scheduling

-- The link takes a flit in the cycle it frees its buffer.
function can_issue(d: Domain; answer: 0..2): boolean;
begin
  return !hold[d] & issue[d] != reserved[d] &
         (link.count < LINK_DEPTH | answer != 0);
end;

-- Oldest completion whose bank the issue read leaves free. A Retry may not
-- pass an earlier completion of its own domain.
function pick_completion(busy: boolean; busy_bank: Bank): 0..QUEUE_DEPTH;
var blocked: boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < completions.count then
      blocked := busy & bank_of(completions.slot[i].entry) = busy_bank;
      if completions.slot[i].retry then
        for j := 0 to QUEUE_DEPTH - 1 do
          if j < i then
            if completions.slot[j].domain = completions.slot[i].domain then
              blocked := true;
            end;
          end;
        end;
      end;
      if !blocked then
        return i;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

-- The response unit frees a queue slot in the cycle it reads one.
function queue_room(sender: 0..DOMAINS): boolean;
var busy_bank: Bank;
begin
  if completions.count < QUEUE_DEPTH then
    return true;
  end;
  busy_bank := 0;
  if sender != 0 then
    busy_bank := bank_of(issue[sender - 1]);
  end;
  return pick_completion(sender != 0, busy_bank) < QUEUE_DEPTH;
end;

-- Everything of the domain in flight falls one epoch behind. An attempt
-- already behind would fall two behind, which the 3-bit compare survives
-- but which the protocol never needs.
procedure step_epoch(d: Domain);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < link.count then
      if link.slot[i].domain = d then
        assert link.slot[i].current "attempt falls two epochs behind";
        link.slot[i].current := false;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < completions.count then
      if completions.slot[i].domain = d then
        assert completions.slot[i].current "completion falls two epochs behind";
        completions.slot[i].current := false;
      end;
    end;
  end;
end;

-- reset

startstate
begin
  undefine memory;
  undefine buffer;
  for b: Bank do
    buffer[b].count := 0;
  end;
  for e: Entry do
    free[e] := e >= DOMAINS;
    live[e] := false;
  end;
  for d: Domain do
    reserved[d] := d;
    issue[d] := d;
    hold[d] := false;
    late_step[d] := false;
    count[d] := 0;
    undefine link_retried[d];
    accepted[d].count := 0;
    undefine accepted[d].slot;
    expect[d] := 0;
  end;
  undefine allocation;
  allocation.valid := false;
  undefine retiring;
  retiring.valid := false;
  undefine link;
  link.count := 0;
  undefine completions;
  completions.count := 0;
  draining := false;
end;

-- one clock cycle

-- arrival: 0 is none, else a request for domain arrival - 1
-- sender: 0 when no domain can issue, else domain sender - 1
-- answer: 0 is none, 1 performs the link's head request, 2 answers Retry
-- choice: the free entry that the allocation reserves next, if it allocates
ruleset arrival: 0..DOMAINS; sender: 0..DOMAINS; answer: 0..2; choice: Entry do
  rule "cycle"
    (allocation.valid & exists e: Entry do free[e] end -> free[choice]) &
    (!(allocation.valid & exists e: Entry do free[e] end) -> choice = 0) &
    (arrival = 0 | !draining) &
    (sender = 0 & forall d: Domain do !can_issue(d, answer) end |
     sender != 0 & can_issue(sender - 1, answer)) &
    (answer = 0 | link.count > 0 & queue_room(sender)) &
    (answer != 1 | isundefined(link_retried[link.slot[0].domain]) |
                   link_retried[link.slot[0].domain] = link.slot[0].entry) &
    (answer != 2 | !draining |
                   !isundefined(link_retried[link.slot[0].domain]) &
                   link_retried[link.slot[0].domain] != link.slot[0].entry)
  ==>
  var issuing: boolean;
      issue_domain: Domain;
      issue_entry: Entry;
      issue_bank: Bank;
      issue_next: Entry;
      data: TrackerRecord;
      pick: 0..QUEUE_DEPTH;
      taken: Completion;
      read_bank: Bank;
      reading: boolean;
      rewind: boolean;
      rewind_domain: Domain;
      retire: Retirement;
      drain: array[Bank] of boolean;
      allocate: boolean;
      f: Entry;
      r: Entry;
      early: boolean;
      increment: array[Domain] of 0..1;
      decrement: array[Domain] of 0..1;
      new_attempt: Attempt;
      new_completion: Completion;
      head: Attempt;
      k: 0..CARRIED;
      shift: 0..LINK_DEPTH;
  begin
    for d: Domain do
      increment[d] := 0;
      decrement[d] := 0;
    end;

    -- issue read
    issuing := sender != 0;
    if issuing then
      cover "issue read served by the write buffer" buffered(issue[sender - 1]);
      issue_domain := sender - 1;
      issue_entry := issue[issue_domain];
      issue_bank := bank_of(issue_entry);
      assert live[issue_entry] "issue read of an entry that is not live";
      data := read_record(issue_entry);
      assert data.domain = issue_domain "issue read returned another domain's record";
      issue_next := data.next;
      assert expect[issue_domain] < accepted[issue_domain].count &
             accepted[issue_domain].slot[expect[issue_domain]] = issue_entry
             "issue order differs from acceptance order";
      undefine new_attempt;
      new_attempt.entry := issue_entry;
      new_attempt.domain := issue_domain;
      new_attempt.current := true;
    end;

    -- completion read and compare
    pick := pick_completion(issuing, issue_bank);
    reading := pick < QUEUE_DEPTH;
    if issuing & completions.count > 0 then
      cover "oldest completion waits for the bank the issue read holds"
        bank_of(completions.slot[0].entry) = issue_bank;
      cover "younger completion passes one that waits for its bank"
        bank_of(completions.slot[0].entry) = issue_bank & reading & pick > 0;
    end;
    rewind := false;
    undefine retire;
    retire.valid := false;
    if reading then
      taken := completions.slot[pick];
      read_bank := bank_of(taken.entry);
      if taken.current then
        assert live[taken.entry] "current completion names an entry that is not live";
        cover "completion read served by the write buffer" buffered(taken.entry);
        data := read_record(taken.entry);
        assert data.domain = taken.domain "completion names an entry of another domain";
        if taken.retry then
          assert position(taken.domain, taken.entry) = 0 |
                 position(taken.domain, taken.entry) = 1 & retiring.valid &
                 retiring.domain = taken.domain & accepted[taken.domain].slot[0] = retiring.entry
                 "restart entry is not the oldest of its domain";
          rewind := true;
          rewind_domain := taken.domain;
        else
          retire.valid := true;
          retire.entry := taken.entry;
          retire.domain := taken.domain;
          retire.early := data.early;
        end;
      else
        assert taken.retry "a completion other than Retry arrived for an old epoch";
        cover "stale Retry dropped" true;
      end;
    end;

    -- write buffer drains on banks that no reader uses
    for b: Bank do
      drain[b] := buffer[b].count > 0 &
                  !(issuing & issue_bank = b) &
                  !(reading & read_bank = b);
    end;

    -- allocation, stalled when no entry is free or the bank's buffer stays full
    allocate := false;
    if allocation.valid then
      r := reserved[allocation.domain];
      if exists e: Entry do free[e] end &
         (buffer[bank_of(r)].count < BUFFER_DEPTH | drain[bank_of(r)]) then
        allocate := true;
        f := choice;
        early := count[allocation.domain] < EARLY_LIMIT;
        if early then
          increment[allocation.domain] := 1;
        end;
      end;
    end;

    -- retirement of last cycle's completion
    if retiring.valid & retiring.early then
      decrement[retiring.domain] := 1;
    end;
    if retiring.valid then
      cover "entry retires with its record still in the write buffer" buffered(retiring.entry);
      cover "retire and allocate to one domain in one cycle"
        allocate & allocation.domain = retiring.domain;
    end;
    cover "early count incremented and decremented in one cycle"
      exists d: Domain do increment[d] = 1 & decrement[d] = 1 end;

    -- link answers its head request
    if answer != 0 then
      head := link.slot[0];
      shift := 0;
      while shift + 1 < link.count do
        link.slot[shift] := link.slot[shift + 1];
        shift := shift + 1;
      end;
      link.count := link.count - 1;
      undefine link.slot[link.count];
      new_completion.entry := head.entry;
      new_completion.domain := head.domain;
      new_completion.current := head.current;
      new_completion.retry := answer = 2;
      if answer = 1 then
        assert head.current "link performs an attempt of an old epoch";
        undefine link_retried[head.domain];
      elsif isundefined(link_retried[head.domain]) then
        link_retried[head.domain] := head.entry;
      end;
    end;

    -- clock edge: tables

    for b: Bank do
      if drain[b] then
        alias s: buffer[b].slot[0] do
          if s.dead then
            undefine memory[s.entry];
          else
            memory[s.entry] := s.data;
          end;
        end;
        for i := 0 to BUFFER_DEPTH - 2 do
          if i + 1 < buffer[b].count then
            buffer[b].slot[i] := buffer[b].slot[i + 1];
          end;
        end;
        buffer[b].count := buffer[b].count - 1;
        undefine buffer[b].slot[buffer[b].count];
      end;
    end;

    if retiring.valid then
      assert live[retiring.entry] "retired entry is not live";
      live[retiring.entry] := false;
      free[retiring.entry] := true;
      undefine memory[retiring.entry];
      for b: Bank do
        for i := 0 to BUFFER_DEPTH - 1 do
          if i < buffer[b].count then
            if buffer[b].slot[i].entry = retiring.entry then
              buffer[b].slot[i].dead := true;
            end;
          end;
        end;
      end;
      k := position(retiring.domain, retiring.entry);
      assert k < accepted[retiring.domain].count "retired entry was never accepted";
      for i := 0 to CARRIED - 2 do
        if i >= k & i + 1 < accepted[retiring.domain].count then
          accepted[retiring.domain].slot[i] := accepted[retiring.domain].slot[i + 1];
        end;
      end;
      accepted[retiring.domain].count := accepted[retiring.domain].count - 1;
      undefine accepted[retiring.domain].slot[accepted[retiring.domain].count];
      if k < expect[retiring.domain] then
        expect[retiring.domain] := expect[retiring.domain] - 1;
      end;
      if FAULT = 5 & accepted[retiring.domain].count = 0 then
        free[reserved[retiring.domain]] := true;
      end;
    end;

    if allocate then
      alias d: allocation.domain do
        assert !live[r] & !free[r] "reserved entry is free or live";
        live[r] := true;
        free[f] := false;
        reserved[d] := f;
        alias w: buffer[bank_of(r)] do
          assert w.count < BUFFER_DEPTH "write buffer overflow";
          w.slot[w.count].entry := r;
          w.slot[w.count].data.domain := d;
          w.slot[w.count].data.early := early;
          w.slot[w.count].data.next := f;
          w.slot[w.count].dead := false;
          w.count := w.count + 1;
        end;
        assert accepted[d].count < CARRIED "more live entries than the tracker can carry";
        accepted[d].slot[accepted[d].count] := r;
        accepted[d].count := accepted[d].count + 1;
      end;
    end;

    -- clock edge: per-domain registers

    for d: Domain do
      if FAULT = 3 & increment[d] = 1 then
        count[d] := count[d] + 1;
      else
        count[d] := count[d] + increment[d] - decrement[d];
      end;
    end;

    for d: Domain do
      hold[d] := FAULT = 6 & issuing & issue_domain = d;
    end;
    if issuing then
      expect[issue_domain] := expect[issue_domain] + 1;
      issue[issue_domain] := issue_next;
    end;

    -- A rewind overrides the next field of an issue read of the same
    -- domain in the same cycle. The entry read then goes out under the old
    -- epoch and is dropped as stale.
    if rewind then
      cover "rewind in the cycle its domain issues" issuing & issue_domain = rewind_domain;
      if !(FAULT = 4 & issuing & issue_domain = rewind_domain) then
        issue[rewind_domain] := taken.entry;
        expect[rewind_domain] := position(rewind_domain, taken.entry);
        hold[rewind_domain] := true;
      end;
    end;

    retiring := retire;

    -- clock edge: queues

    if reading then
      for i := 0 to QUEUE_DEPTH - 2 do
        if i >= pick & i + 1 < completions.count then
          completions.slot[i] := completions.slot[i + 1];
        end;
      end;
      completions.count := completions.count - 1;
      undefine completions.slot[completions.count];
    end;
    if answer != 0 then
      completions.slot[completions.count] := new_completion;
      completions.count := completions.count + 1;
    end;
    if issuing then
      assert link.count < LINK_DEPTH "link credit overrun";
      link.slot[link.count] := new_attempt;
      link.count := link.count + 1;
    end;

    -- epoch steps
    for d: Domain do
      if late_step[d] then
        step_epoch(d);
        late_step[d] := false;
      end;
    end;
    if rewind then
      if FAULT = 2 then
        late_step[rewind_domain] := true;
      else
        step_epoch(rewind_domain);
      end;
    end;

    -- next request into the allocation stage
    if allocate | !allocation.valid then
      undefine allocation;
      allocation.valid := false;
      if arrival != 0 then
        allocation.valid := true;
        allocation.domain := arrival - 1;
      end;
    end;

    if issuing then
      cover "domain can issue its next entry in the following cycle"
        issue[issue_domain] = issue_next & live[issue_next] & !hold[issue_domain];
    end;
  end;
end;

-- drain

-- While draining no request arrives and the link retries only what its
-- rule forces. A drain that cannot finish shows as a state whose every
-- successor is itself.
rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

rule "drain ends"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- ownership

invariant "no entry both free and live"
  forall e: Entry do !(free[e] & live[e]) end;

invariant "reserved entries neither free nor live"
  forall d: Domain do !free[reserved[d]] & !live[reserved[d]] end &
  reserved[0] != reserved[1];

invariant "every entry free, reserved or live"
  forall e: Entry do
    free[e] | live[e] | exists d: Domain do reserved[d] = e end
  end;

invariant "issue pointer on the domain's list"
  forall d: Domain do
    issue[d] = reserved[d] | live[issue[d]] & domain_of(issue[d]) = d
  end;

invariant "live entries match acceptance record"
  forall d: Domain do
    accepted[d].count = live_in(d)
  end;

-- counts

invariant "early acknowledge count matches live entries"
  forall d: Domain do count[d] = early_live(d) end;

invariant "early acknowledge count within limit"
  forall d: Domain do count[d] <= EARLY_LIMIT end;

cover "two Retries of one domain queued together"
  completions.count = 2 & completions.slot[0].retry & completions.slot[1].retry &
  completions.slot[0].domain = completions.slot[1].domain;
