-- =====================================================================
-- bank_pipeline.m  Bank SRAM cycles: client, staging drain and scrub
-- =====================================================================

-- Each rule is one clk_core cycle of one bank, ending on the edge where
-- the SRAM address is sampled (E3 for a client read). The inputs of the
-- cycle are free: a client read of any row or none, a new commit, a
-- single upset of a stored row, whether the sweep interval has passed,
-- and a write of the scrub enable. A scrub read sampled at edge t is in
-- the raw row register at t+1 and in the corrected row register at t+2,
-- so its write-back can use the SRAM from edge t+3 on. The scrubber
-- reads in every idle cycle without waiting for results, and a result
-- that calls for a write-back drops the reads sampled at t+1 and t+2,
-- which are read again after the write-back.
--
-- Row contents are a version (the commit that wrote them, modulo
-- VERSIONS) and an error state, in which an upset turns a clean row
-- into one with a correctable error and that into an uncorrectable
-- one. The bank is cut to two rows, so a count of 2 from row 1 wraps.

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------
const
  ROWS          : 2;
  STAGING_DEPTH : 2;
  VERSIONS      : 3;

type
  Row       : 0..ROWS-1;
  Pointer   : 0..ROWS;
  Count     : 1..ROWS;
  Done      : 0..ROWS-1;
  Version   : 0..VERSIONS-1;
  Entry_Id  : 0..STAGING_DEPTH-1;
  Queue_Len : 0..STAGING_DEPTH;

  Ecc_State  : enum { CLEAN, SINGLE, DOUBLE };
  User       : enum { U_NONE, U_CLIENT, U_WRITE_BACK, U_SCRUB_READ, U_STAGING };

  Stored : record
    version : Version;
    ecc     : Ecc_State;
  end;

  Entry : record
    first   : Row;
    count   : Count;
    done    : Done;
    version : Version;
  end;

  -- Row, data and cancel mark of a scrub read in flight, undefined
  -- while the stage holds none.
  Scrub_Read : record
    valid   : boolean;
    row     : Row;
    data    : Stored;
    cancel  : boolean;
  end;

  Write_Back : record
    valid   : boolean;
    row     : Row;
    version : Version;
  end;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------
var
  sram : array [Row] of Stored;

  -- staging queue, oldest first
  queue       : array [Entry_Id] of Entry;
  queue_len   : Queue_Len;
  next_commit : Version;

  -- scrubber
  scrub_enable : boolean;
  sweep        : boolean;
  scrub_next   : Pointer;
  written      : array [Row] of boolean;
  read_raw     : Scrub_Read;
  read_correct : Scrub_Read;
  write_back   : Write_Back;

  -- checks
  last_written   : array [Row] of Version;
  last_committed : array [Row] of Version;
  last_drained   : Version;
  fix_due        : array [Row] of boolean;
  decoded        : array [Row] of boolean;
  sweep_ended    : boolean;
  resets_on      : boolean;

-- ---------------------------------------------------------------------
-- Procedures
-- ---------------------------------------------------------------------
procedure clear_read(var stage : Scrub_Read);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write_back();
begin
  undefine write_back;
  write_back.valid := false;
end;

procedure start_sweep();
begin
  sweep      := true;
  scrub_next := 0;
  for r : Row do
    written[r] := false;
    decoded[r] := false;
  end;
end;

-- Core reset keeps the SRAM and starts a sweep at once. Queued commits
-- are lost, so the rows keep what was last written.
procedure core_reset_state();
begin
  undefine queue;
  queue_len := 0;
  clear_read(read_raw);
  clear_read(read_correct);
  clear_write_back();
  scrub_enable := true;
  start_sweep();
  for r : Row do
    fix_due[r]        := false;
    last_committed[r] := last_written[r];
  end;
  last_drained := (next_commit + VERSIONS - 1) % VERSIONS;
  sweep_ended  := false;
end;

function head_row() : Row;
begin
  return (queue[0].first + queue[0].done) % ROWS;
end;

-- ---------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------
startstate "leaving core reset"
  for r : Row do
    sram[r].version := 0;
    sram[r].ecc     := CLEAN;
    last_written[r] := 0;
  end;
  next_commit := 1;
  resets_on   := true;
  core_reset_state();
end;

-- ---------------------------------------------------------------------
-- One bank cycle
-- ---------------------------------------------------------------------

-- A client or upset value of ROWS stands for none. A commit queues
-- count rows from first, and first and count are held at 0 and 1
-- without one.
ruleset client : Pointer; upset : Pointer; commit : boolean;
        first : Row; count : Count; interval : boolean;
        enable : boolean do
  rule "bank cycle"
    (commit | (first = 0 & count = 1))
    & (!commit | queue_len < STAGING_DEPTH)
    & (!interval | (!sweep & scrub_enable))
  ==>
  var
    user         : User;
    row          : Row;
    want_write   : boolean;
    want_read    : boolean;
    skip         : boolean;
    returned     : Scrub_Read;
  begin
    sweep_ended := false;

    -- Arbitration
    want_write := sweep & write_back.valid;
    want_read  := sweep & scrub_enable & !write_back.valid & scrub_next < ROWS;
    if want_read then
      want_read := !written[scrub_next];
    end;
    skip := sweep & scrub_enable & scrub_next < ROWS;
    if skip then
      skip := written[scrub_next];
    end;

    if client < ROWS then
      user := U_CLIENT;
    elsif want_write then
      user := U_WRITE_BACK;
    elsif want_read then
      user := U_SCRUB_READ;
    elsif queue_len > 0 then
      user := U_STAGING;
    else
      user := U_NONE;
    end;

    -- Every idle cycle of a sweep goes to the scrubber while it has rows
    -- left or a write-back pending
    if sweep & client = ROWS then
      if write_back.valid then
        assert user = U_WRITE_BACK "idle cycle without the pending write-back";
      elsif scrub_enable & scrub_next < ROWS then
        assert user = U_SCRUB_READ | skip "idle cycle without scrub progress";
      end;
    end;

    -- Pipeline moves on before the SRAM edge takes a new scrub read
    returned     := read_correct;
    read_correct := read_raw;
    clear_read(read_raw);

    -- SRAM edge
    switch user
      case U_CLIENT:
        assert sram[client].version = last_written[client]
          "client read does not see the latest row written";

      case U_WRITE_BACK:
        row := write_back.row;
        assert write_back.version = last_written[row]
          "scrub write-back over newer data";
        sram[row].version := write_back.version;
        sram[row].ecc     := CLEAN;
        fix_due[row]      := false;
        clear_write_back();

      case U_SCRUB_READ:
        read_raw.valid  := true;
        read_raw.row    := scrub_next;
        read_raw.data   := sram[scrub_next];
        read_raw.cancel := false;
        scrub_next      := scrub_next + 1;

      -- The write-back goes first in a sweep, so a staging write never
      -- finds one pending and only the reads in flight need the cancel.
      case U_STAGING:
        assert !write_back.valid "staging write with a write-back pending";
        row := head_row();
        if queue[0].done = 0 then
          assert queue[0].version = (last_drained + 1) % VERSIONS
            "staging drain out of commit order";
          last_drained := queue[0].version;
        end;
        sram[row].version := queue[0].version;
        sram[row].ecc     := CLEAN;
        last_written[row] := queue[0].version;
        written[row]      := true;
        fix_due[row]      := false;

        -- Cancel of the write-back of a row in flight
        if returned.valid then
          if returned.row = row then
            returned.cancel := true;
          end;
        end;
        if read_correct.valid then
          if read_correct.row = row then
            read_correct.cancel := true;
          end;
        end;

        if queue[0].done + 1 = queue[0].count then
          for i : Entry_Id do
            if i + 1 < queue_len then
              queue[i] := queue[i + 1];
            end;
          end;
          queue_len := queue_len - 1;
          undefine queue[queue_len];
        else
          queue[0].done := queue[0].done + 1;
        end;

      case U_NONE:
    end;

    -- Rows written by staging since the sweep began are skipped
    if skip then
      scrub_next := scrub_next + 1;
    end;

    -- Corrected row register. Each row is decoded once a sweep, so it
    -- counts once in SCRUB_CORRECTED or SCRUB_UNCORR. A write-back
    -- drops the younger reads and restarts at the row after it.
    if returned.valid then
      assert !decoded[returned.row] "row decoded twice in one sweep";
      decoded[returned.row] := true;
      if returned.data.ecc = SINGLE & !returned.cancel then
        write_back.valid   := true;
        write_back.row     := returned.row;
        write_back.version := returned.data.version;
        fix_due[returned.row] := true;
        cover "write-back drops a younger scrub read" read_correct.valid;
        clear_read(read_correct);
        clear_read(read_raw);
        scrub_next := returned.row + 1;
      end;
    end;

    -- Sweep end and start
    if sweep & scrub_next = ROWS & !read_raw.valid & !read_correct.valid
       & !write_back.valid then
      for r : Row do
        assert decoded[r] | written[r] "row neither read nor written in the sweep";
        assert !fix_due[r] "corrected error left in a row";
      end;
      sweep       := false;
      sweep_ended := true;
      undefine scrub_next;
    end;

    -- With scrub enable 0 the sweep stops once its current row is done,
    -- write-back included.
    if sweep & !scrub_enable & !read_raw.valid & !read_correct.valid
       & !write_back.valid then
      for r : Row do
        assert !fix_due[r] "corrected error left in a row";
      end;
      sweep := false;
      undefine scrub_next;
    end;
    if interval then
      sweep      := true;
      scrub_next := 0;
      for r : Row do
        written[r] := user = U_STAGING & row = r;
        decoded[r] := false;
      end;
    end;
    if !sweep then
      for r : Row do
        written[r] := false;
        decoded[r] := false;
      end;
    end;

    -- Upset of a stored row
    if upset < ROWS then
      if sram[upset].ecc = CLEAN then
        sram[upset].ecc := SINGLE;
      else
        sram[upset].ecc := DOUBLE;
      end;
    end;

    -- New commit, a later commit to a row wins
    if commit then
      queue[queue_len].first   := first;
      queue[queue_len].count   := count;
      queue[queue_len].done    := 0;
      queue[queue_len].version := next_commit;
      queue_len := queue_len + 1;
      for i := 0 to count - 1 do
        last_committed[(first + i) % ROWS] := next_commit;
      end;
      next_commit := (next_commit + 1) % VERSIONS;
    end;

    scrub_enable := enable;
  end;
end;

rule "core reset"
  resets_on
==>
begin
  core_reset_state();
end;

rule "core reset stays released from here on"
  resets_on
==>
begin
  resets_on := false;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------
invariant "every row holds the latest write"
  forall r : Row do
    sram[r].version = last_written[r]
  end;

invariant "an empty queue leaves the last commit of each row"
  queue_len = 0 ->
    forall r : Row do
      last_written[r] = last_committed[r]
    end;

cover "scrub write-back cancelled by a staging write"
  read_correct.valid & read_correct.cancel;

cover "two scrub reads in flight"
  read_raw.valid & read_correct.valid;

cover "corrected row waiting for its write-back"
  write_back.valid;

cover "sweep stopped by scrub enable 0 with a write-back pending"
  sweep & !scrub_enable & write_back.valid;

cover "row skipped by the sweep"
  sweep & scrub_next < ROWS & written[scrub_next];

invariant "no scrub read in flight with a write-back pending"
  !(write_back.valid & (read_raw.valid | read_correct.valid));

liveness "sweeps complete once core reset stays released"
  !resets_on & sweep_ended;

liveness "staging queue drains once core reset stays released"
  !resets_on & queue_len = 0;
