-- Context pipeline, cycle by cycle: C0, C1, the packet-number memory with its
-- one-cycle read and the forward from C1, the stream table, install admission
-- with the in-use counts, frames until their J0 block leaves the ring, and
-- software packet-number writes. One rule is one core_clk cycle.
--
-- Sizes: one stream with four ANs and packet numbers 0 to 2 (PN_MAX + 1 wraps
-- to 0), threshold 2. A descriptor of another stream only breaks the forward,
-- as a bubble does, so other streams are left out and the stream compare is
-- left to the unit bench. The frame queue and the ring are one in-order FIFO
-- of three frames, each kept as the parity of its AN, whose credit returns at
-- the J0 exit (the RTL returns it earlier, at the queue's pop). Software writes
-- only PN_MAX, the value next to the wrap. Left out: software packet-number
-- reads, threshold writes, invalid lengths, the drop counters and the events.

const
  PN_MAX: 2;
  THRESHOLD: 2;
  FLIGHT_MAX: 3;

  -- faulty rule sets, each false here; mk/murphi.mk sets one at a time to see the model fail
  FORWARD_ON_STREAM_ONLY: false;
  READ_SWITCHED_AN_FROM_TABLE: false;
  FORWARD_ONE_AFTER_EXHAUSTED: false;
  ACCESS_WITHOUT_DRAIN: false;
  ADMIT_AT_REQUEST: false;

type
  an_t: 0..3;
  parity_t: 0..1;
  pn_t: 0..PN_MAX;
  key_e: enum { NO_KEY, WRITING, KEYED };
  job_e: enum { JOB_IDLE, JOB_WAIT, JOB_RUN };
  access_e: enum { ACCESS_IDLE, ACCESS_DRAIN };
  control_e: enum { CONTROL_NONE, CONTROL_ENABLE, CONTROL_DISABLE, CONTROL_AN };

var
  -- stream table of stream 0
  enable: boolean;
  current: an_t;
  next_ready: boolean;

  -- packet-number memory of stream 0, and the wrapper's read register
  memory: array [an_t] of pn_t;
  read_data: pn_t;

  -- C0
  c0_valid: boolean;
  c0_install: boolean;
  c0_same: boolean;
  c0_install_an: an_t;

  -- C1
  c1_valid: boolean;
  c1_install: boolean;
  c1_reads: boolean;
  c1_an: an_t;
  c1_next_ready: boolean;
  c1_forward: boolean;
  forward_pn: pn_t;

  -- output register and flight FIFO (frame queue, injector and ring)
  out_valid: boolean;
  out_an: an_t;
  flight: array [0..FLIGHT_MAX - 1] of parity_t;
  flight_count: 0..FLIGHT_MAX;
  credit: 0..FLIGHT_MAX;

  -- install admission and the expander
  in_use: array [parity_t] of 0..FLIGHT_MAX + 1;
  job: job_e;
  job_an: an_t;
  key: array [an_t] of key_e;

  -- requests from the register block
  install_valid: boolean;
  install_taken: boolean;
  install_an: an_t;
  access_valid: boolean;
  access_state: access_e;
  access_an: an_t;
  access_value: pn_t;
  control: control_e;
  control_an: an_t;

function next_an(a: an_t): an_t;
begin
  return (a + 1) % 4;
end;

function parity(a: an_t): parity_t;
begin
  return a % 2;
end;

procedure push_flight(a: parity_t);
begin
  flight[flight_count] := a;
  flight_count := flight_count + 1;
end;

procedure pop_flight();
begin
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

startstate
begin
  enable := false;
  current := 0;
  next_ready := false;
  for a: an_t do
    memory[a] := 1;
    key[a] := NO_KEY;
  endfor;
  undefine read_data;
  c0_valid := false;
  undefine c0_install;
  undefine c0_same;
  undefine c0_install_an;
  c1_valid := false;
  undefine c1_install;
  undefine c1_reads;
  undefine c1_an;
  undefine c1_next_ready;
  undefine c1_forward;
  undefine forward_pn;
  out_valid := false;
  undefine out_an;
  undefine flight;
  flight_count := 0;
  credit := FLIGHT_MAX;
  for p: parity_t do
    in_use[p] := 0;
  endfor;
  job := JOB_IDLE;
  undefine job_an;
  install_valid := false;
  install_taken := false;
  undefine install_an;
  access_valid := false;
  access_state := ACCESS_IDLE;
  undefine access_an;
  undefine access_value;
  control := CONTROL_NONE;
  undefine control_an;
end;

-- entry: a descriptor is offered
-- leave: the oldest frame's J0 block leaves the ring
-- finish: the expander writes the second half of H in this cycle
ruleset entry: boolean; leave: boolean; finish: boolean do
rule "cycle"
  (!leave | flight_count > 0) & (!finish | job = JOB_RUN)
==>
var
  pn: pn_t;
  exhausted: boolean;
  switch_c1: boolean;
  clear_c1: boolean;
  write_enable: boolean;
  write_an: an_t;
  c1_frame: boolean;
  c0_forward: boolean;
  c0_switch: boolean;
  read_an: an_t;
  chosen_an: an_t;
  chosen_ready: boolean;
  pipeline_entries: 0..2;
  take_install: boolean;
  take_descriptor: boolean;
  access_now: boolean;
  done_set: boolean;
  n_current: an_t;
  n_next_ready: boolean;
  n_enable: boolean;
begin
  switch_c1 := false;
  clear_c1 := false;
  write_enable := false;
  c1_frame := false;
  n_current := current;
  n_next_ready := next_ready;
  n_enable := enable;

  -- C1
  if c1_valid & !c1_install & c1_reads then
    pn := c1_forward ? forward_pn : read_data;
    if pn != memory[c1_an] then
      error "C1 took a packet number other than the memory's";
    endif;
    if c1_an != current then
      error "C1 holds an AN other than the stream's current AN";
    endif;
    if c1_next_ready & !next_ready then
      error "C1 holds a stale next-ready";
    endif;
    exhausted := pn = 0;
    switch_c1 := (exhausted | pn >= THRESHOLD) & c1_next_ready;
    if !exhausted then
      if key[c1_an] != KEYED then
        error "frame sent on an AN without a complete key";
      endif;
      write_enable := true;
      write_an := c1_an;
      c1_frame := true;
    endif;
    if exhausted & !FORWARD_ONE_AFTER_EXHAUSTED then
      forward_pn := 0;
    else
      forward_pn := (pn = PN_MAX) ? 0 : pn + 1;
    endif;
    if switch_c1 then
      n_current := next_an(c1_an);
      n_next_ready := false;
      clear_c1 := true;
    endif;
  else
    undefine forward_pn;
  endif;

  if ADMIT_AT_REQUEST & install_valid then
    if job = JOB_IDLE & (!enable | install_an = next_an(current)) then
      if parity(install_an) = parity(next_an(current)) then
        n_next_ready := false;
        clear_c1 := true;
      endif;
      job := JOB_WAIT;
      job_an := install_an;
    endif;
    install_valid := false;
    undefine install_an;
  endif;

  if c1_valid & c1_install then
    if job = JOB_IDLE & (!enable | c1_an = next_an(current)) then
      if parity(c1_an) = parity(next_an(current)) then
        n_next_ready := false;
        clear_c1 := true;
      endif;
      job := JOB_WAIT;
      job_an := c1_an;
    endif;
    install_valid := false;
    install_taken := false;
    undefine install_an;
  endif;

  -- C0: the AN, next-ready and read address of the entry behind C1
  c0_forward := c0_valid & !c0_install & c0_same & c1_valid & !c1_install & c1_reads;
  if FORWARD_ON_STREAM_ONLY then
    c0_switch := false;
  else
    c0_switch := c0_forward & switch_c1;
  endif;
  if c0_valid then
    read_an := (c0_forward & !READ_SWITCHED_AN_FROM_TABLE) ? next_an(current) : current;
    chosen_an := c0_switch ? next_an(current) : current;
    chosen_ready := next_ready & !(c0_same & c1_valid & clear_c1);
  endif;

  -- memory: C1's write, then the read register of C0
  access_now := access_state = ACCESS_DRAIN & !c0_valid & !c1_valid;
  if ACCESS_WITHOUT_DRAIN then
    access_now := access_valid;
  endif;
  if c0_valid & !c0_install & enable
     & (write_enable & read_an = write_an | access_now & read_an = access_an) then
    error "read and write of one address in one cycle";
  endif;
  if write_enable then
    memory[write_an] := (memory[write_an] = PN_MAX) ? 0 : memory[write_an] + 1;
  endif;
  if access_now then
    memory[access_an] := access_value;
  endif;
  if c0_valid & !c0_install & enable & !(c0_forward & !c0_switch) then
    read_data := memory[read_an];
  else
    undefine read_data;
  endif;

  -- flight FIFO and in-use counts
  if leave then
    if in_use[flight[0]] = 0 then
      error "J0 exit of a frame that is not counted";
    endif;
    in_use[flight[0]] := in_use[flight[0]] - 1;
    pop_flight();
    credit := credit + 1;
  endif;
  if out_valid then
    push_flight(parity(out_an));
  endif;
  out_valid := c1_frame;
  if c1_frame then
    credit := credit - 1;
    out_an := c1_an;
    in_use[parity(c1_an)] := in_use[parity(c1_an)] + 1;
  else
    undefine out_an;
  endif;

  -- install job
  done_set := false;
  if finish then
    if switch_c1 then
      error "install done in the cycle of a switchover";
    endif;
    key[job_an] := KEYED;
    if job_an = next_an(current) then
      n_next_ready := true;
    endif;
    job := JOB_IDLE;
    undefine job_an;
  elsif job = JOB_WAIT & in_use[parity(job_an)] = 0 then
    job := JOB_RUN;
    key[job_an] := WRITING;
    key[(job_an + 2) % 4] := NO_KEY;
  endif;

  -- software table write, applied in one cycle
  switch control
  case CONTROL_ENABLE:
    n_enable := true;
  case CONTROL_DISABLE:
    n_enable := false;
  case CONTROL_AN:
    if !enable & control_an != current then
      n_current := control_an;
      n_next_ready := false;
    endif;
  endswitch;
  control := CONTROL_NONE;
  undefine control_an;

  -- entry into C0
  pipeline_entries := (c0_valid & !c0_install ? 1 : 0) + (c1_valid & !c1_install ? 1 : 0);
  take_install := !ADMIT_AT_REQUEST & install_valid & !install_taken & access_state = ACCESS_IDLE;
  take_descriptor := entry & !take_install & access_state = ACCESS_IDLE
                     & (ACCESS_WITHOUT_DRAIN | !access_valid) & credit > pipeline_entries;

  -- C0 to C1
  c1_valid := c0_valid;
  if c0_valid then
    c1_install := c0_install;
    if c0_install then
      c1_an := c0_install_an;
      undefine c1_reads;
      undefine c1_next_ready;
      undefine c1_forward;
    else
      c1_reads := enable;
      if enable then
        c1_an := chosen_an;
        c1_next_ready := chosen_ready;
        c1_forward := c0_forward & !c0_switch;
      else
        undefine c1_an;
        undefine c1_next_ready;
        undefine c1_forward;
      endif;
    endif;
  else
    undefine c1_install;
      undefine c1_reads;
    undefine c1_an;
    undefine c1_next_ready;
    undefine c1_forward;
  endif;
  if !(c1_valid & !c1_install & c1_reads & c1_forward) then
    undefine forward_pn;
  endif;

  -- entry to C0
  if take_install | take_descriptor then
    c0_same := c0_valid;
    c0_valid := true;
    c0_install := take_install;
    if take_install then
      c0_install_an := install_an;
      install_taken := true;
    else
      undefine c0_install_an;
    endif;
  else
    c0_valid := false;
    undefine c0_install;
      undefine c0_same;
    undefine c0_install_an;
  endif;

  -- packet-number access: drain C0 and C1, then one cycle of its own
  if access_now then
    access_valid := false;
    access_state := ACCESS_IDLE;
    undefine access_an;
    undefine access_value;
  elsif access_valid then
    access_state := ACCESS_DRAIN;
  endif;

  if clear_c1 & n_next_ready & !finish then
    error "next-ready set and cleared in one cycle";
  endif;
  current := n_current;
  next_ready := n_next_ready;
  enable := n_enable;
end;
endruleset;

-- software, through the register block, which runs one access at a time

function register_idle(): boolean;
begin
  return !install_valid & !access_valid & control = CONTROL_NONE;
end;

ruleset a: an_t do
  rule "software writes INSTALL"
    register_idle()
  ==>
  begin
    install_valid := true;
    install_an := a;
  end;
endruleset;

ruleset a: an_t; v: pn_t do
  rule "software writes a packet number"
    register_idle() & v = PN_MAX
  ==>
  begin
    access_valid := true;
    access_an := a;
    access_value := v;
  end;
endruleset;

-- software enables a stream only when its current AN holds a complete key and no install is busy
rule "software enables the stream"
  register_idle() & !enable & job = JOB_IDLE & key[current] = KEYED
==>
begin
  control := CONTROL_ENABLE;
end;

rule "software disables the stream"
  register_idle() & enable
==>
begin
  control := CONTROL_DISABLE;
end;

ruleset a: an_t do
  rule "software writes the current AN"
    register_idle() & !enable
  ==>
  begin
    control := CONTROL_AN;
    control_an := a;
  end;
endruleset;

-- properties

invariant "next ready only with a complete key"
  next_ready -> key[next_an(current)] = KEYED;

-- a frame in the FIFO keeps only its parity, so its AN is checked through the
-- round keys of that parity: no install of the parity may be writing
invariant "frames in flight have a complete key"
  (out_valid -> key[out_an] = KEYED)
  & forall i: 0..FLIGHT_MAX - 1 do
      i < flight_count -> !(job = JOB_RUN & parity(job_an) = flight[i])
    endforall;

invariant "the current AN of an enabled stream has a complete key"
  enable & job = JOB_IDLE -> key[current] = KEYED;

liveness "an accepted install finishes"
  job = JOB_IDLE;

liveness "a packet-number write completes"
  !access_valid;

liveness "a frame can be sent"
  out_valid;
