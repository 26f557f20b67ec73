-- Agent and link message protocol at the smallest size where requests collide

const
  DOMAINS: 2;
  REQUESTERS: 2;

  -- Each domain always holds one reserved entry, so five entries leave
  -- exactly three that can carry requests at once.
  ENTRIES: 5;
  CARRIED: 3;

  LINES: 2;
  RETRY_LIMIT: 1;
  EARLY_LIMIT: 1;

  -- The 3-bit epoch is counted modulo 3 here. The epoch margin invariant
  -- shows that nothing in flight falls two epochs behind, so the compare
  -- gives the same result as with eight values.
  EPOCHS: 3;

  -- credits per class
  TRANSMIT_NODATA: 1;
  TRANSMIT_DATA: 1;
  RECEIVE_NODATA: 2;
  RECEIVE_DATA: 1;

  LINK_IN_DEPTH: 2;
  QUEUE_DEPTH: 3;

  -- Nonzero only in the fault runs of model/model.mk.
  FAULT: 0;

type
  Domain: scalarset(DOMAINS);
  Requester: scalarset(REQUESTERS);
  Entry: scalarset(ENTRIES);
  Line: scalarset(LINES);
  Epoch: 0..EPOCHS-1;
  Class: enum { NoData, WithData };
  Operation: enum { Read, Write };
  EntryState: enum { Free, Reserved, Live };
  Fate: enum { Open, Performed, Cancelled };
  MessageKind: enum { Request, Cancel };
  Answer: enum { Done, Retry, CancelDone };
  RegisterAccess: enum { Idle, Pending, Acknowledged };

  -- fate is observer state, not hardware
  EntryRecord: record
    state: EntryState;
    domain: Domain;
    operation: Operation;
    requester: Requester;
    early: boolean;
    line: Line;
    next: Entry;
    retries: 0..RETRY_LIMIT;
    cancel: boolean;
    fate: Fate;
  end;

  Message: record
    kind: MessageKind;
    domain: Domain;
    entry: Entry;
    epoch: Epoch;
    operation: Operation;
    data: Requester;
  end;

  Completion: record
    answer: Answer;
    domain: Domain;
    entry: Entry;
    epoch: Epoch;
    class: Class;
  end;

  MessageQueue: record
    count: 0..LINK_IN_DEPTH;
    slot: array[0..LINK_IN_DEPTH-1] of Message;
  end;

  CompletionQueue: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH-1] of Completion;
  end;

  Order: record
    count: 0..CARRIED;
    slot: array[0..CARRIED-1] of Entry;
  end;

var
  -- agent
  tracker: array[Entry] of EntryRecord;
  reserved: array[Domain] of Entry;
  issue: array[Domain] of Entry;
  epoch: array[Domain] of Epoch;
  line_owner: array[Line] of Entry;
  line_data: array[Line] of Requester;
  transmit_credit: array[Class] of 0..1;
  credits_loaded: boolean;
  completions: CompletionQueue;

  -- mesh requesters
  waiting: array[Requester] of boolean;

  -- link controller
  link_in: MessageQueue;
  link_retried: array[Domain] of Entry;
  receive_credit: array[Class] of 0..2;

  -- software on the register port
  register_access: RegisterAccess;
  credits_written: boolean;

  -- observer
  accepted: array[Domain] of Order;
  draining: boolean;

-- classes and credits

function transmit_depth(c: Class): 0..2;
begin
  if c = NoData then return TRANSMIT_NODATA; end;
  return TRANSMIT_DATA;
end;

function receive_depth(c: Class): 0..2;
begin
  if c = NoData then return RECEIVE_NODATA; end;
  return RECEIVE_DATA;
end;

function message_class(m: Message): Class;
begin
  if m.kind = Request & m.operation = Write then return WithData; end;
  return NoData;
end;

function answer_class(m: Message): Class;
begin
  if m.kind = Request & m.operation = Read then return WithData; end;
  return NoData;
end;

-- queues

procedure push_message(var q: MessageQueue; m: Message);
begin
  assert q.count < LINK_IN_DEPTH "link input buffer overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_message(var q: MessageQueue);
begin
  for i := 0 to LINK_IN_DEPTH - 2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_completion(var q: CompletionQueue; c: Completion);
begin
  assert q.count < QUEUE_DEPTH "completion queue overflow";
  q.slot[q.count] := c;
  q.count := q.count + 1;
end;

procedure remove_completion(var q: CompletionQueue; index: 0..QUEUE_DEPTH-1);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i >= index & i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- acceptance order

procedure remember(d: Domain; e: Entry);
begin
  assert accepted[d].count < CARRIED "more live entries than the tracker can carry";
  accepted[d].slot[accepted[d].count] := e;
  accepted[d].count := accepted[d].count + 1;
end;

procedure forget(d: Domain; e: Entry);
var found: boolean;
begin
  found := false;
  for i := 0 to CARRIED - 1 do
    if i < accepted[d].count then
      if accepted[d].slot[i] = e then
        found := true;
      end;
      if found & i + 1 < accepted[d].count then
        accepted[d].slot[i] := accepted[d].slot[i + 1];
      end;
    end;
  end;
  assert found "retired entry was never accepted";
  accepted[d].count := accepted[d].count - 1;
  undefine accepted[d].slot[accepted[d].count];
end;

-- Every older request of the domain is performed or cancelled, and e is not.
function next_in_order(d: Domain; e: Entry): boolean;
begin
  for i := 0 to CARRIED - 1 do
    if i < accepted[d].count then
      if accepted[d].slot[i] = e then
        return tracker[e].fate = Open;
      end;
      if tracker[accepted[d].slot[i]].fate = Open then
        return false;
      end;
    end;
  end;
  return false;
end;

function early_count(d: Domain): 0..CARRIED;
var n: 0..CARRIED;
begin
  n := 0;
  for e: Entry do
    if tracker[e].state = Live then
      if tracker[e].domain = d & tracker[e].early then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function live_count(d: Domain): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if tracker[e].state = Live then
      if tracker[e].domain = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function sent_count(c: Class): 0..LINK_IN_DEPTH;
var n: 0..LINK_IN_DEPTH;
begin
  n := 0;
  for i := 0 to LINK_IN_DEPTH - 1 do
    if i < link_in.count then
      if message_class(link_in.slot[i]) = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued_count(c: Class): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < completions.count then
      if completions.slot[i].class = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function within_margin(d: Domain; e: Epoch): boolean;
begin
  return e = epoch[d] | (e + 1) % EPOCHS = epoch[d];
end;

function quiescent(): boolean;
begin
  return credits_loaded & link_in.count = 0 & completions.count = 0 &
         forall e: Entry do tracker[e].state != Live end &
         forall d: Domain do isundefined(link_retried[d]) end &
         forall r: Requester do !waiting[r] end;
end;

-- reset

-- The mesh stop and the link controller are reset with the core, so
-- nothing survives in flight.
procedure reset_core();
begin
  undefine tracker;
  for e: Entry do
    tracker[e].state := Free;
  end;
  undefine reserved;
  for d: Domain do
    for e: Entry do
      if isundefined(reserved[d]) & tracker[e].state = Free then
        tracker[e].state := Reserved;
        tracker[e].domain := d;
        reserved[d] := e;
      end;
    end;
    issue[d] := reserved[d];
    epoch[d] := 0;
    accepted[d].count := 0;
    undefine accepted[d].slot;
    undefine link_retried[d];
  end;
  undefine line_owner;
  undefine line_data;
  for c: Class do
    transmit_credit[c] := 0;
    receive_credit[c] := receive_depth(c);
  end;
  credits_loaded := false;
  undefine completions;
  completions.count := 0;
  undefine link_in;
  link_in.count := 0;
  for r: Requester do
    waiting[r] := false;
  end;
  register_access := Idle;
  credits_written := false;
end;

startstate
begin
  reset_core();
  draining := false;
end;

-- allocation

procedure allocate(r: Requester; d: Domain; f: Entry; operation: Operation; early: boolean);
var e: Entry;
begin
  e := reserved[d];
  alias t: tracker[e] do
    t.state := Live;
    t.operation := operation;
    t.requester := r;
    t.early := early;
    t.next := f;
    t.retries := 0;
    t.cancel := false;
    t.fate := Open;
  end;
  tracker[f].state := Reserved;
  tracker[f].domain := d;
  reserved[d] := f;
  waiting[r] := !early;
  remember(d, e);
end;

function free_line(): Line;
var l: Line;
begin
  for k: Line do
    if isundefined(l) & isundefined(line_owner[k]) then
      l := k;
    end;
  end;
  return l;
end;

ruleset r: Requester; d: Domain; f: Entry do
  rule "accept read"
    !draining & !waiting[r] & tracker[f].state = Free
  ==>
  begin
    allocate(r, d, f, Read, false);
  end;

  -- Free lines are alike, so taking the first loses no behaviour.
  rule "accept posted write"
    !draining & !waiting[r] & tracker[f].state = Free &
    exists k: Line do isundefined(line_owner[k]) end
  ==>
  var e: Entry;
      l: Line;
  begin
    e := reserved[d];
    l := free_line();
    allocate(r, d, f, Write, early_count(d) < EARLY_LIMIT);
    tracker[e].line := l;
    line_owner[l] := e;
    line_data[l] := r;
  end;
end;

-- retirement

procedure answer_mesh(e: Entry);
begin
  if !tracker[e].early then
    assert waiting[tracker[e].requester] "answer for a requester that is not waiting";
    waiting[tracker[e].requester] := false;
  end;
end;

procedure retire(e: Entry);
begin
  forget(tracker[e].domain, e);
  if tracker[e].operation = Write then
    undefine line_owner[tracker[e].line];
    undefine line_data[tracker[e].line];
  end;
  undefine tracker[e];
  tracker[e].state := Free;
end;

-- link packer

function next_message(d: Domain): Message;
var e: Entry;
    m: Message;
begin
  e := issue[d];
  undefine m;
  m.domain := d;
  m.entry := e;
  m.epoch := epoch[d];
  if tracker[e].cancel then
    m.kind := Cancel;
  else
    m.kind := Request;
    m.operation := tracker[e].operation;
    if m.operation = Write then
      m.data := line_data[tracker[e].line];
    end;
  end;
  return m;
end;

ruleset d: Domain do
  rule "packer sends"
    tracker[issue[d]].state = Live &
    transmit_credit[message_class(next_message(d))] > 0
  ==>
  var e: Entry;
      m: Message;
  begin
    e := issue[d];
    m := next_message(d);
    transmit_credit[message_class(m)] := transmit_credit[message_class(m)] - 1;
    push_message(link_in, m);
    issue[d] := tracker[e].next;
    if FAULT = 3 & m.kind = Cancel then
      answer_mesh(e);
      retire(e);
    end;
  end;
end;

-- response unit

function retry_blocked(i: 0..QUEUE_DEPTH-1): boolean;
begin
  if completions.slot[i].answer != Retry | FAULT = 1 then
    return false;
  end;
  for j := 0 to QUEUE_DEPTH - 1 do
    if j < i then
      if completions.slot[j].domain = completions.slot[i].domain then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "response unit takes a completion"
    i < completions.count & !retry_blocked(i)
  ==>
  var c: Completion;
      d: Domain;
      e: Entry;
      current: boolean;
  begin
    c := completions.slot[i];
    remove_completion(completions, i);
    receive_credit[c.class] := receive_credit[c.class] + 1;
    e := c.entry;

    if FAULT = 2 then
      current := false;
      if tracker[e].state = Live then
        d := tracker[e].domain;
        current := c.epoch = epoch[d];
      end;
    else
      d := c.domain;
      current := c.epoch = epoch[d];
    end;

    if !current then
      assert c.answer = Retry "a completion other than Retry arrived for an old epoch";
      cover "stale Retry dropped" true;
      cover "stale Retry names an entry that has been reused"
        tracker[e].state != Live | tracker[e].domain != c.domain;
    else
      assert tracker[e].state = Live "current completion names an entry that is not live";
      assert tracker[e].domain = d "current completion names an entry of another domain";
      switch c.answer
      case Done:
        assert tracker[e].fate = Performed "completed request was not performed";
        answer_mesh(e);
        retire(e);

      case Retry:
        assert tracker[e].fate = Open "retried request was already performed";
        assert accepted[d].slot[0] = e "restart entry is not the oldest request of its domain";
        if tracker[e].retries = RETRY_LIMIT then
          if FAULT = 6 then
            answer_mesh(e);
            issue[d] := tracker[e].next;
            retire(e);
          else
            tracker[e].cancel := true;
            issue[d] := e;
          end;
        else
          tracker[e].retries := tracker[e].retries + 1;
          issue[d] := e;
        end;
        if FAULT != 4 then
          epoch[d] := (epoch[d] + 1) % EPOCHS;
        end;

      case CancelDone:
        cover "early-acknowledged write cancelled" tracker[e].early;
        cover "read cancelled" tracker[e].operation = Read;
        assert tracker[e].cancel "link completed a Cancel that was never sent";
        assert tracker[e].fate = Cancelled "cancelled request was performed";
        answer_mesh(e);
        retire(e);
      end;
    end;
  end;
end;

-- link controller

procedure link_take(var m: Message);
begin
  m := link_in.slot[0];
  pop_message(link_in);
  transmit_credit[message_class(m)] := transmit_credit[message_class(m)] + 1;
end;

procedure link_answer(m: Message; answer: Answer; class: Class);
var c: Completion;
begin
  c.answer := answer;
  c.domain := m.domain;
  c.entry := m.entry;
  c.epoch := m.epoch;
  c.class := class;
  assert receive_credit[class] > 0 "link answers without a receive credit";
  receive_credit[class] := receive_credit[class] - 1;
  push_completion(completions, c);
end;

procedure link_retry(m: Message);
begin
  if isundefined(link_retried[m.domain]) then
    link_retried[m.domain] := m.entry;
  end;
  link_answer(m, Retry, NoData);
end;

-- After a request has been performed or cancelled its next entry and retry
-- count are never read again, so they are dropped to keep states few.
procedure settle(e: Entry);
begin
  undefine tracker[e].next;
  undefine tracker[e].retries;
end;

rule "link answers Retry"
  link_in.count > 0 & link_in.slot[0].kind = Request & receive_credit[NoData] > 0
==>
var m: Message;
begin
  cover "Retry forced by an earlier Retry of the domain"
    !isundefined(link_retried[link_in.slot[0].domain]) &
    link_retried[link_in.slot[0].domain] != link_in.slot[0].entry;
  link_take(m);
  link_retry(m);
end;

rule "link answers Retry to two requests in one flit"
  link_in.count = 2 & link_in.slot[0].kind = Request & link_in.slot[1].kind = Request &
  receive_credit[NoData] = 2
==>
var m: Message;
begin
  cover "two Retries of one domain in one flit" link_in.slot[0].domain = link_in.slot[1].domain;
  link_take(m);
  link_retry(m);
  link_take(m);
  link_retry(m);
end;

rule "link performs a request"
  link_in.count > 0 & link_in.slot[0].kind = Request &
  receive_credit[answer_class(link_in.slot[0])] > 0 &
  (isundefined(link_retried[link_in.slot[0].domain]) |
   link_retried[link_in.slot[0].domain] = link_in.slot[0].entry)
==>
var m: Message;
    d: Domain;
    e: Entry;
begin
  link_take(m);
  d := m.domain;
  e := m.entry;
  undefine link_retried[d];

  assert m.epoch = epoch[d] "link performs an attempt of an old epoch";
  assert tracker[e].state = Live & tracker[e].domain = d "link performs a request the tracker does not hold";
  assert tracker[e].fate = Open "request performed twice";
  assert next_in_order(d, e) "request performed out of acceptance order";
  if m.operation = Write then
    assert m.data = tracker[e].requester "write carries another request's data";
  end;
  tracker[e].fate := Performed;
  settle(e);
  link_answer(m, Done, answer_class(m));
end;

rule "link completes a Cancel"
  link_in.count > 0 & link_in.slot[0].kind = Cancel & receive_credit[NoData] > 0
==>
var m: Message;
begin
  link_take(m);
  if isundefined(link_retried[m.domain]) then
    error "Cancel while the domain has no Retry outstanding";
  end;
  if link_retried[m.domain] != m.entry then
    error "Cancel for a request that is not the retried one";
  end;
  undefine link_retried[m.domain];

  assert tracker[m.entry].state = Live "Cancel names an entry that is not live";
  assert next_in_order(m.domain, m.entry) "Cancel out of acceptance order";
  tracker[m.entry].fate := Cancelled;
  settle(m.entry);
  link_answer(m, CancelDone, NoData);
end;

-- register port

rule "software writes the transmit credits"
  register_access = Idle & !credits_written
==>
begin
  register_access := Pending;
end;

rule "credit write reaches the core"
  register_access = Pending
==>
begin
  cover "credit write repeated after a register-port reset" credits_loaded;
  if !credits_loaded | FAULT = 5 then
    for c: Class do
      transmit_credit[c] := transmit_depth(c);
    end;
    credits_loaded := true;
  end;
  register_access := Acknowledged;
end;

rule "software sees the acknowledge"
  register_access = Acknowledged
==>
begin
  register_access := Idle;
  credits_written := true;
end;

-- A register-port reset ends the access in progress and nothing else.
rule "register-port reset"
  !draining & register_access != Idle
==>
begin
  register_access := Idle;
end;

rule "core reset"
  !draining
==>
begin
  cover "core reset with a Retry outstanding" exists d: Domain do !isundefined(link_retried[d]) end;
  reset_core();
end;

-- drain

-- While draining no request is accepted and nothing is reset, so a drain
-- that cannot finish with the tracker empty shows as a deadlock.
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

invariant "one reserved entry per domain"
  forall d: Domain do
    tracker[reserved[d]].state = Reserved & tracker[reserved[d]].domain = d
  end &
  forall e: Entry do
    tracker[e].state = Reserved ->
      exists d: Domain do reserved[d] = e end
  end;

invariant "issue pointer on the domain's list"
  forall d: Domain do
    issue[d] = reserved[d] |
    (tracker[issue[d]].state = Live & tracker[issue[d]].domain = d)
  end;

invariant "write owns its line"
  forall e: Entry do
    (tracker[e].state = Live & tracker[e].operation = Write) ->
      (!isundefined(line_owner[tracker[e].line]) & line_owner[tracker[e].line] = e)
  end &
  forall l: Line do
    !isundefined(line_owner[l]) ->
      (tracker[line_owner[l]].state = Live & tracker[line_owner[l]].line = l)
  end;

invariant "acceptance record matches live entries"
  forall d: Domain do accepted[d].count = live_count(d) end;

invariant "early acknowledge limit"
  forall d: Domain do early_count(d) <= EARLY_LIMIT end;

-- credits

invariant "transmit credits conserved"
  forall c: Class do
    (credits_loaded -> transmit_credit[c] + sent_count(c) = transmit_depth(c)) &
    (!credits_loaded -> transmit_credit[c] + sent_count(c) = 0)
  end;

invariant "receive credits conserved"
  forall c: Class do receive_credit[c] + queued_count(c) = receive_depth(c) end;

-- epochs

invariant "epoch margin"
  forall i: 0..QUEUE_DEPTH-1 do
    i < completions.count ->
      within_margin(completions.slot[i].domain, completions.slot[i].epoch)
  end &
  forall i: 0..LINK_IN_DEPTH-1 do
    i < link_in.count ->
      within_margin(link_in.slot[i].domain, link_in.slot[i].epoch)
  end;

cover "three requests of one domain live"
  exists d: Domain do live_count(d) = CARRIED end;
