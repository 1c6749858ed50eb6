-- =====================================================================
-- reg_transaction.m  Register access, clock crossing and staging commit
-- =====================================================================

-- Each rule is one event: a host step, a step of the register port on
-- clk_reg, a step of the core side on clk_core, a synchronizer output
-- taking the current value of its source level, or a reset edge. A
-- synchronizer that is not stepped while its source pulses misses the
-- pulse.
--
-- The staging buffer is cut to two words a fill and row counts of 0 to
-- 2. The first row of a commit is left out, because no check here
-- depends on it. A word holds the number of the host fill that wrote
-- it (modulo 2), or STALE when it was left by an earlier fill. Tags
-- number the accesses modulo 3, enough to tell the current access from
-- the two before it.

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------
const
  STAGING_DEPTH : 2;
  MAX_COUNT     : 2;
  WORDS         : 2;
  TAGS          : 3;
  STALE         : 2;

type
  Tag        : 0..TAGS-1;
  Entry_Id   : 0..STAGING_DEPTH-1;
  Queue_Len  : 0..STAGING_DEPTH;
  Count      : 0..MAX_COUNT;
  Word_Id    : 0..WORDS-1;
  Word_Count : 0..WORDS;
  Fill       : 0..1;
  Word_Data  : 0..STALE;

  Kind : enum { K_READ, K_WORD, K_COMMIT };

  -- Fields not used by the kind stay undefined. A tag left undefined
  -- marks the reset value of the crossing registers.
  Access : record
    kind  : Kind;
    word  : Word_Id;
    data  : Fill;
    count : Count;
    tag   : Tag;
  end;

  Read_Data : record
    abort : boolean;
    tag   : Tag;
  end;

  Host_Phase : enum { H_IDLE, H_WAIT_ACK, H_WAIT_LOW };
  Port_Phase : enum { P_RESET, P_IDLE, P_HELD, P_BUSY, P_DONE };
  Core_Phase : enum { C_RESET, C_WAIT_LOW, C_IDLE, C_ACK };
  Reg_Reset  : enum { RR_OFF, RR_ON, RR_RELEASE };

  Entry_State : enum { E_FREE, E_OPEN, E_QUEUED };

  Entry : record
    state : Entry_State;
    word  : array [Word_Id] of Word_Data;
    count : Count;
    done  : Count;
  end;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------
var
  -- host
  host_phase  : Host_Phase;
  host_access : Access;
  host_tag    : Tag;
  host_fill   : Fill;
  host_refill : boolean;
  host_held   : boolean;

  -- register port, clk_reg
  reg_reset     : Reg_Reset;
  port_phase    : Port_Phase;
  port_armed    : boolean;
  port_rdata    : Read_Data;
  port_cack     : boolean;
  port_core_rst : boolean;
  cross         : Access;

  -- core side, clk_core
  core_reset : boolean;
  core_phase : Core_Phase;
  core_creq  : boolean;
  core_rdata : Read_Data;

  -- staging buffer
  entry        : array [Entry_Id] of Entry;
  queue        : array [Entry_Id] of Entry_Id;
  queue_len    : Queue_Len;
  fill_open    : boolean;
  fill_entry   : Entry_Id;
  fill_next    : Word_Count;
  fill_broken  : boolean;

  -- checks
  host_taken : boolean;
  performed  : array [Tag] of boolean;
  resets_on  : boolean;

-- ---------------------------------------------------------------------
-- Levels
-- ---------------------------------------------------------------------
function host_req() : boolean;
begin
  return host_phase = H_WAIT_ACK;
end;

function reg_ack() : boolean;
begin
  return port_phase = P_DONE;
end;

function creq() : boolean;
begin
  return port_phase = P_BUSY;
end;

function cack() : boolean;
begin
  return core_phase = C_ACK;
end;

-- High from core reset until the core side has seen the request level
-- low. The register side holds new accesses while it sees this high.
function core_not_ready() : boolean;
begin
  return core_phase = C_RESET | core_phase = C_WAIT_LOW;
end;

-- ---------------------------------------------------------------------
-- Staging buffer
-- ---------------------------------------------------------------------
procedure free_entry(e : Entry_Id);
begin
  entry[e].state := E_FREE;
  for w : Word_Id do
    entry[e].word[w] := STALE;
  end;
  undefine entry[e].count;
  undefine entry[e].done;
end;

procedure end_fill();
begin
  fill_open   := false;
  undefine fill_entry;
  fill_next   := 0;
  fill_broken := false;
end;

procedure clear_staging();
begin
  for e : Entry_Id do
    free_entry(e);
  end;
  undefine queue;
  queue_len    := 0;
  end_fill();
end;

-- Word 0 reuses the open entry or takes a free one. Older words in the
-- entry belong to an earlier fill and are marked stale.
procedure stage_word(w : Word_Id; d : Fill);
var
  found : boolean;
begin
  if w = 0 then
    if !fill_open then
      found := false;
      for e : Entry_Id do
        if !found & entry[e].state = E_FREE then
          found      := true;
          fill_open  := true;
          fill_entry := e;
          entry[e].state := E_OPEN;
        end;
      end;
    end;
    if fill_open then
      for v : Word_Id do
        entry[fill_entry].word[v] := STALE;
      end;
      entry[fill_entry].word[0] := d;
      fill_next   := 1;
      fill_broken := false;
    else
      fill_broken := true;
    end;
  else
    if fill_open then
      entry[fill_entry].word[w] := d;
      if fill_next = w & !fill_broken then
        fill_next := w + 1;
      else
        fill_broken := true;
      end;
    else
      fill_broken := true;
    end;
  end;
end;

procedure stage_commit(count : Count);
begin
  if fill_open & fill_next = WORDS & !fill_broken & count >= 1 then
    entry[fill_entry].state := E_QUEUED;
    entry[fill_entry].count := count;
    entry[fill_entry].done  := 0;
    queue[queue_len]        := fill_entry;
    queue_len               := queue_len + 1;
    cover "commit taken" true;
  else
    if fill_open then
      cover "commit of an open fill refused" true;
      free_entry(fill_entry);
    end;
  end;
  end_fill();
end;

-- ---------------------------------------------------------------------
-- Core access
-- ---------------------------------------------------------------------
procedure perform(a : Access);
begin
  assert !isundefined(a.tag) "core takes the crossing before any access";
  assert !performed[a.tag] "access performed twice";
  performed[a.tag] := true;
  core_rdata.tag   := a.tag;
  core_rdata.abort := false;

  switch a.kind
    case K_WORD:   stage_word(a.word, a.data);
    case K_COMMIT: stage_commit(a.count);
    case K_READ:
  end;
end;

-- ---------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------
startstate "both resets released, all idle"
  host_phase := H_IDLE;
  undefine host_access;
  host_tag    := 0;
  host_fill   := 0;
  host_refill := false;
  host_held   := false;

  reg_reset     := RR_OFF;
  port_phase    := P_IDLE;
  port_armed    := true;
  undefine port_rdata;
  port_cack     := false;
  port_core_rst := false;
  undefine cross;
  cross.kind    := K_READ;

  core_reset := false;
  core_phase := C_IDLE;
  core_creq  := false;
  undefine core_rdata;
  core_rdata.abort := false;

  clear_staging();

  host_taken := false;
  for t : Tag do
    performed[t] := false;
  end;
  resets_on := true;
end;

-- ---------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------

-- The host may raise reg_req from the first cycle after rst_reg_n
-- rises, while the port is still in reset.
function host_may_start() : boolean;
begin
  return host_phase = H_IDLE & !reg_ack() & reg_reset != RR_ON;
end;

procedure host_start(a : Access);
begin
  if reg_reset = RR_RELEASE then
    cover "access raised before the port leaves reset" true;
  end;
  host_access     := a;
  host_access.tag := host_tag;
  host_taken          := false;
  performed[host_tag] := false;
  host_tag   := (host_tag + 1) % TAGS;
  host_phase := H_WAIT_ACK;
end;

rule "host read"
  host_may_start()
==>
var a : Access;
begin
  undefine a;
  a.kind := K_READ;
  host_start(a);
end;

-- A word lost to register reset can not be told from one that was
-- written, so a fill cut by register reset starts again at word 0.
ruleset w : Word_Id do
  rule "host staging word"
    host_may_start() & (w = 0 | !host_refill)
  ==>
  var a : Access;
  begin
    if w = 0 then
      host_fill   := (host_fill + 1) % 2;
      host_refill := false;
    end;
    undefine a;
    a.kind := K_WORD;
    a.word := w;
    a.data := host_fill;
    host_start(a);
  end;
end;

ruleset count : Count do
  rule "host staging commit"
    host_may_start()
  ==>
  var a : Access;
  begin
    undefine a;
    a.kind  := K_COMMIT;
    a.count := count;
    host_start(a);
  end;
end;

rule "host takes acknowledge"
  host_phase = H_WAIT_ACK & reg_ack()
==>
begin
  assert port_rdata.abort | (!isundefined(port_rdata.tag)
                             & port_rdata.tag = host_access.tag)
    "read data of another access";
  undefine host_access;
  host_taken := false;
  host_held  := false;
  host_phase := H_WAIT_LOW;
end;

-- reg_req stays low for at least one clk_reg cycle, so the port has
-- sampled it low before the next access
rule "host sees acknowledge low"
  host_phase = H_WAIT_LOW & !reg_ack() & port_armed
==>
begin
  host_phase := H_IDLE;
end;

rule "host lowers request in register reset"
  reg_reset = RR_ON & host_phase != H_IDLE
==>
begin
  if host_phase = H_WAIT_ACK then
    host_refill := true;
  end;
  undefine host_access;
  host_taken := false;
  host_phase := H_IDLE;
end;

-- Out of protocol: the host left reg_req high through a register reset
-- for an access the port had taken. It is never acknowledged after the
-- reset, so the host gives up on it and lowers the request.
rule "host withdraws a request held through register reset"
  host_held & reg_reset = RR_OFF & host_phase = H_WAIT_ACK
==>
begin
  cover "request held through register reset withdrawn" true;
  host_refill := true;
  host_taken  := false;
  host_held   := false;
  undefine host_access;
  host_phase  := H_WAIT_LOW;
end;

-- ---------------------------------------------------------------------
-- Register port
-- ---------------------------------------------------------------------
-- Sampled in every phase, register reset included
rule "port samples request low"
  !port_armed & !host_req()
==>
begin
  port_armed := true;
end;

rule "port takes access"
  port_phase = P_IDLE & port_armed & host_req()
==>
begin
  assert !host_taken "access taken twice";
  assert !(core_creq & core_phase = C_IDLE)
    "held fields change under a core capture";
  host_taken := true;
  port_armed := false;
  cross      := host_access;
  port_phase := P_HELD;
end;

rule "port raises crossing request"
  port_phase = P_HELD & !port_cack & !port_core_rst
==>
begin
  assert host_req() "held access without a request";
  port_phase := P_BUSY;
end;

rule "port sees crossing acknowledge"
  port_phase = P_BUSY & port_cack
==>
begin
  assert host_req() "acknowledge without a request";
  port_rdata := core_rdata;
  port_phase := P_DONE;
end;

rule "port ends access at core reset"
  port_phase = P_BUSY & port_core_rst
==>
begin
  assert host_req() "abort without a request";
  cover "access ended at core reset" true;
  if performed[host_access.tag] then
    cover "access ended at core reset after the core did it" true;
  end;
  undefine port_rdata;
  port_rdata.abort := true;
  port_phase := P_DONE;
end;

rule "port lowers acknowledge"
  port_phase = P_DONE & !host_req()
==>
begin
  undefine port_rdata;
  port_armed := true;
  port_phase := P_IDLE;
end;

-- ---------------------------------------------------------------------
-- Core side
-- ---------------------------------------------------------------------
rule "core sees request low after reset"
  core_phase = C_WAIT_LOW & !core_creq
==>
begin
  core_phase := C_IDLE;
end;

rule "core takes access"
  core_phase = C_IDLE & core_creq
==>
begin
  if reg_reset != RR_OFF then
    cover "core takes an access after register reset began" true;
  end;
  perform(cross);
  core_phase := C_ACK;
end;

rule "core lowers acknowledge"
  core_phase = C_ACK & !core_creq
==>
begin
  if reg_reset != RR_OFF then
    cover "core finishes an access cut by register reset" true;
  end;
  core_phase := C_IDLE;
end;

rule "staging drain writes a row"
  !core_reset & queue_len > 0
==>
var
  e : Entry_Id;
begin
  e := queue[0];
  assert entry[e].word[0] != STALE "row holds no data";
  for w : Word_Id do
    assert entry[e].word[w] = entry[e].word[0] "torn row written";
  end;
  entry[e].done := entry[e].done + 1;
  if entry[e].done = entry[e].count then
    free_entry(e);
    for i : Entry_Id do
      if i + 1 < queue_len then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_len := queue_len - 1;
    undefine queue[queue_len];
  end;
end;

-- ---------------------------------------------------------------------
-- Synchronizers
-- ---------------------------------------------------------------------

-- A synchronizer output holds each value for at least one cycle of its
-- clock, so the receiving state machine acts on a value before the
-- output changes again. Only the source level can pulse unseen.
function core_must_act() : boolean;
begin
  return (core_phase = C_IDLE & core_creq)
       | (core_phase = C_ACK & !core_creq)
       | (core_phase = C_WAIT_LOW & !core_creq);
end;

function port_must_act() : boolean;
begin
  return (port_phase = P_BUSY & (port_cack | port_core_rst))
       | (port_phase = P_HELD & !port_cack & !port_core_rst);
end;

rule "request level reaches core"
  core_creq != creq() & !core_must_act()
==>
begin
  if creq() then
    assert core_phase = C_IDLE | core_phase = C_RESET "request not expected";
  end;
  core_creq := creq();
end;

rule "acknowledge level reaches port"
  reg_reset = RR_OFF & port_cack != cack() & !port_must_act()
==>
begin
  if cack() then
    assert port_phase = P_BUSY "acknowledge not expected";
  end;
  port_cack := cack();
end;

rule "core reset level reaches port"
  reg_reset = RR_OFF & port_core_rst != core_not_ready() & !port_must_act()
==>
begin
  port_core_rst := core_not_ready();
end;

-- ---------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------

-- The read data register of the crossing keeps its contents, because
-- the port can see the acknowledge of an access just after the reset.
rule "core reset asserted"
  resets_on & !core_reset
==>
begin
  core_reset := true;
  core_phase := C_RESET;
  clear_staging();
end;

-- The minimum reset width covers the register side seeing the reset
-- and ending the access in flight.
rule "core reset released"
  core_reset & port_core_rst & port_phase != P_BUSY
==>
begin
  core_reset := false;
  core_phase := C_WAIT_LOW;
end;

-- The held fields and the armed flag keep their values, so a request
-- level seen late by the core still carries the access it was raised
-- for. The port's view of core reset comes up as in reset and waits
-- for the core side to show ready.
rule "register reset asserted"
  resets_on & reg_reset = RR_OFF
==>
begin
  reg_reset     := RR_ON;
  port_phase    := P_RESET;
  undefine port_rdata;
  port_cack     := false;
  port_core_rst := true;
end;

-- The minimum reset width covers the core side seeing the request
-- level low and lowering its acknowledge. A host that lowers reg_req
-- in the last cycle of the reset is still sampled by the port, which
-- stays in reset for four more edges.
rule "register reset pin released"
  reg_reset = RR_ON & !core_creq & !cack() & (port_armed | host_req())
==>
begin
  if host_req() & !host_taken then
    cover "request left high through register reset before its take" true;
  end;
  host_held := host_req() & host_taken;
  reg_reset := RR_RELEASE;
end;

rule "register port leaves reset"
  reg_reset = RR_RELEASE
==>
begin
  reg_reset  := RR_OFF;
  port_phase := P_IDLE;
end;

rule "resets stay released from here on"
  resets_on & !core_reset & reg_reset = RR_OFF
==>
begin
  resets_on := false;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------
invariant "request level only while the host requests"
  creq() -> host_req();

invariant "staging queue holds queued entries only"
  forall i : Entry_Id do
    i < queue_len -> entry[queue[i]].state = E_QUEUED
  end;

cover "access held in core reset"
  port_phase = P_HELD & port_core_rst & core_reset;

cover "core sees the old request level after reset"
  core_phase = C_WAIT_LOW & core_creq;

cover "both staging entries busy in a fill"
  fill_broken & queue_len = STAGING_DEPTH;

liveness "host is served once resets stay released"
  !resets_on & host_phase = H_IDLE;

liveness "staging buffer drains once resets stay released"
  !resets_on & queue_len = 0;
