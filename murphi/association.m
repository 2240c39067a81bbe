-- Association life cycle of one stream, as messages between software, the
-- context unit, the key expander and the cipher ring.
--
-- Sizes: one stream, four ANs, packet numbers of two bits (PN_MAX + 1 wraps to 0,
-- which stands for 2^64), two frames between the context and the ring exit and
-- two commands in the context's ordered input. The context handles each command
-- atomically here; the pipeline model covers its cycle timing. Left out: the
-- other streams, the threshold write (the threshold is fixed at 2 or 3 per start state),
-- software packet-number reads, the next-missing event and the drop counters.

const
  PN_MAX: 3;
  FLIGHT_MAX: 2;
  QUEUE_MAX: 2;

  -- faulty rule sets, each false here; mk/murphi.mk sets one at a time to see the model fail
  SET_ON_ANY_DONE: false;
  CLEAR_ON_ANY_ACCEPT: false;
  KEEP_NEXT_READY_ON_ACCEPT: false;
  GO_WITHOUT_IN_USE_WAIT: false;
  KEEP_NEXT_READY_ON_AN_WRITE: false;
  REKEY_WHILE_NEXT_READY: false;
  ENABLE_DURING_INSTALL: false;

type
  an_t: 0..3;
  parity_t: 0..1;
  pn_t: 0..PN_MAX;
  key_e: enum { NO_KEY, WRITING, KEYED };
  command_e: enum { DESCRIPTOR, INSTALL, PN_WRITE };
  command_t: record
    kind: command_e;
    an: an_t;
    value: pn_t;
  end;
  job_e: enum { JOB_IDLE, JOB_WAIT, JOB_RUN };
  software_e: enum { SW_IDLE, SW_PN_WRITE, SW_INSTALL, SW_WAIT_REPLY, SW_WAIT_DONE };

var
  -- stream table and packet-number memory
  enable: boolean;
  current: an_t;
  next_ready: boolean;
  threshold: pn_t;
  pn: array [an_t] of pn_t;

  -- install job and in-use counts
  job: job_e;
  job_an: an_t;
  in_use: array [parity_t] of 0..FLIGHT_MAX;

  -- ordered input of the context (descriptors, installs, packet-number writes)
  queue: array [0..QUEUE_MAX - 1] of command_t;
  queue_count: 0..QUEUE_MAX;

  -- frames between the context and the ring exit, oldest first
  flight: array [0..FLIGHT_MAX - 1] of an_t;
  flight_count: 0..FLIGHT_MAX;

  -- context to expander and back
  go_valid: boolean;
  go_an: an_t;
  expander_busy: boolean;
  expander_an: an_t;
  done_valid: boolean;
  done_an: an_t;

  -- context to software
  reply_valid: boolean;
  reply_accepted: boolean;
  rekey_pending: boolean;

  -- software
  software: software_e;
  software_an: an_t;

  -- key storage as the frames see it, and the last PN sent under each key
  key: array [an_t] of key_e;
  last_sent: array [an_t] of pn_t;  -- undefined while the AN has no complete key

  -- software wrote the current AN after the last install of the next AN finished
  an_written: boolean;

function next_an(a: an_t): an_t;
begin
  return (a + 1) % 4;
end;

function parity(a: an_t): parity_t;
begin
  return a % 2;
end;

procedure push_command(kind: command_e; a: an_t; v: pn_t);
begin
  queue[queue_count].kind := kind;
  if kind != DESCRIPTOR then
    queue[queue_count].an := a;
  endif;
  if kind = PN_WRITE then
    queue[queue_count].value := v;
  endif;
  queue_count := queue_count + 1;
end;

procedure pop_command();
begin
  for i: 0..QUEUE_MAX - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE_MAX - 1];
  queue_count := queue_count - 1;
end;

procedure take_descriptor();
var a: an_t;
var p: pn_t;
begin
  if enable then
    a := current;
    p := pn[a];

    -- send
    if p != 0 then
      if key[a] != KEYED then
        error "frame sent on an association without a complete key";
      endif;
      if !isundefined(last_sent[a]) & p <= last_sent[a] then
        error "packet number repeated or decreasing on an association";
      endif;
      last_sent[a] := p;
      pn[a] := (p = PN_MAX) ? 0 : p + 1;
      in_use[parity(a)] := in_use[parity(a)] + 1;
      flight[flight_count] := a;
      flight_count := flight_count + 1;
    endif;

    -- switchover; an exhausted association counts as past its threshold
    if (p = 0 | p >= threshold) & next_ready then
      current := next_an(a);
      next_ready := false;
      rekey_pending := true;
    endif;
  endif;
end;

procedure take_install(a: an_t);
begin
  if reply_valid then
    error "install reply while software holds the previous one";
  endif;
  reply_valid := true;
  if job = JOB_IDLE & (!enable | a = next_an(current)) then
    reply_accepted := true;
    if CLEAR_ON_ANY_ACCEPT | (!KEEP_NEXT_READY_ON_ACCEPT & parity(a) = parity(next_an(current))) then
      next_ready := false;
    endif;
    job := JOB_WAIT;
    job_an := a;
  else
    reply_accepted := false;
  endif;
end;

ruleset t: 2..PN_MAX do
startstate "threshold"
begin
  for a: an_t do
    pn[a] := 1;
    key[a] := NO_KEY;
    undefine last_sent[a];
  endfor;
  enable := false;
  current := 0;
  next_ready := false;
  threshold := t;
  job := JOB_IDLE;
  undefine job_an;
  for p: parity_t do
    in_use[p] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  go_valid := false;
  undefine go_an;
  expander_busy := false;
  undefine expander_an;
  done_valid := false;
  undefine done_an;
  reply_valid := false;
  undefine reply_accepted;
  rekey_pending := false;
  software := SW_IDLE;
  undefine software_an;
  an_written := false;
end;
endruleset;

-- scheduler

rule "descriptor arrives"
  queue_count < QUEUE_MAX
==>
begin
  push_command(DESCRIPTOR, 0, 0);
end;

-- context

rule "context takes a command"
  queue_count > 0 & flight_count < FLIGHT_MAX
==>
begin
  switch queue[0].kind
  case DESCRIPTOR:
    take_descriptor();
  case INSTALL:
    take_install(queue[0].an);
  case PN_WRITE:
    pn[queue[0].an] := queue[0].value;
  endswitch;
  pop_command();
end;

rule "context starts the install"
  job = JOB_WAIT & (GO_WITHOUT_IN_USE_WAIT | in_use[parity(job_an)] = 0)
==>
begin
  if go_valid then
    error "install go while the previous one is unread";
  endif;
  go_valid := true;
  go_an := job_an;
  job := JOB_RUN;
end;

rule "context receives install done"
  done_valid
==>
begin
  if job != JOB_RUN | done_an != job_an then
    error "install done that the context does not expect";
  endif;
  if SET_ON_ANY_DONE | done_an = next_an(current) then
    next_ready := true;
  endif;
  if done_an = next_an(current) then
    an_written := false;
  endif;
  job := JOB_IDLE;
  undefine job_an;
  done_valid := false;
  undefine done_an;
end;

-- key expander; an install overwrites the round keys of both ANs of its parity

rule "expander receives go"
  go_valid
==>
begin
  if expander_busy then
    error "install go while the expander is busy";
  endif;
  expander_busy := true;
  expander_an := go_an;
  key[go_an] := WRITING;
  key[(go_an + 2) % 4] := NO_KEY;
  undefine last_sent[go_an];
  undefine last_sent[(go_an + 2) % 4];
  go_valid := false;
  undefine go_an;
end;

rule "expander writes H"
  expander_busy & !done_valid
==>
begin
  key[expander_an] := KEYED;
  done_valid := true;
  done_an := expander_an;
  expander_busy := false;
  undefine expander_an;
end;

-- cipher ring: the oldest frame's J0 block leaves

rule "J0 block leaves the ring"
  flight_count > 0
==>
var p: parity_t;
begin
  p := parity(flight[0]);
  if in_use[p] = 0 then
    error "J0 exit of a frame that is not in use";
  endif;
  in_use[p] := in_use[p] - 1;
  for i: 0..FLIGHT_MAX - 2 do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    else
      undefine flight[i];
    endif;
  endfor;
  undefine flight[FLIGHT_MAX - 1];
  flight_count := flight_count - 1;
end;

-- software

-- software enables a stream only when its current AN holds a complete key and
-- INSTALL_STATUS shows no install busy, because the context cannot tell
rule "software enables the stream"
  !enable & (ENABLE_DURING_INSTALL | software = SW_IDLE & job = JOB_IDLE) & key[current] = KEYED
==>
begin
  enable := true;
end;

rule "software disables the stream"
  enable
==>
begin
  enable := false;
end;

ruleset a: an_t do
  rule "software writes the current AN"
    !enable & a != current
  ==>
  begin
    current := a;
    an_written := true;
    if !KEEP_NEXT_READY_ON_AN_WRITE then
      next_ready := false;
    endif;
  end;
endruleset;

ruleset a: an_t do
  rule "software prepares an install on the disabled stream"
    !enable & software = SW_IDLE
  ==>
  begin
    software := SW_PN_WRITE;
    software_an := a;
  end;
endruleset;

-- software reads INSTALL_STATUS and STATE before a rekey, and installs only
-- when nothing is busy and the next association is not ready
rule "software takes the rekey event"
  enable & software = SW_IDLE & rekey_pending
  & job = JOB_IDLE & (REKEY_WHILE_NEXT_READY | !next_ready)
==>
begin
  rekey_pending := false;
  software := SW_PN_WRITE;
  software_an := next_an(current);
end;

ruleset v: 1..PN_MAX do
  rule "software writes the packet number"
    software = SW_PN_WRITE & queue_count < QUEUE_MAX & (v = 1 | v = PN_MAX)
  ==>
  begin
    push_command(PN_WRITE, software_an, v);
    software := SW_INSTALL;
  end;
endruleset;

rule "software writes INSTALL"
  software = SW_INSTALL & queue_count < QUEUE_MAX
==>
begin
  push_command(INSTALL, software_an, 0);
  software := SW_WAIT_REPLY;
end;

rule "software reads the install reply"
  software = SW_WAIT_REPLY & reply_valid
==>
begin
  if reply_accepted then
    software := SW_WAIT_DONE;
  else
    software := SW_IDLE;
    undefine software_an;
  endif;
  reply_valid := false;
  undefine reply_accepted;
end;

rule "software sees the install finish"
  software = SW_WAIT_DONE & job = JOB_IDLE
==>
begin
  software := SW_IDLE;
  undefine software_an;
end;

-- properties

invariant "next ready only with a complete key"
  next_ready -> key[next_an(current)] = KEYED;

invariant "frames in flight have a complete key"
  forall i: 0..FLIGHT_MAX - 1 do
    i < flight_count -> key[flight[i]] = KEYED
  endforall;

invariant "in-use counts match the frames in flight"
  forall p: parity_t do
    in_use[p] = (flight_count > 0 & parity(flight[0]) = p ? 1 : 0)
              + (flight_count > 1 & parity(flight[1]) = p ? 1 : 0)
  endforall;

-- an install of the other parity must not clear next-ready
invariant "a complete next key stays ready"
  (job = JOB_IDLE & key[next_an(current)] = KEYED & !an_written) -> next_ready;

liveness "an accepted install finishes"
  job = JOB_IDLE;

liveness "the next association can be made ready"
  next_ready;
