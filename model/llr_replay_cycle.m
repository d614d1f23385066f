const
  WORDS : 8;
  TABLE : 2;
  LMAX : 4;
  DEPTH : 8;
  BOUND : 12;
  PIPE : 5;

  -- rule mutations for the failing runs, 1 selects the wrong rule
  BROKEN_HIT : 0;
  BROKEN_ORDER : 0;
  BROKEN_MERGE : 0;

type
  Addr : 0..WORDS-1;
  Group : 0..3;
  Index : 0..TABLE-1;
  Length : 1..LMAX;
  Phase : enum { IDLE, PENDING, DECIDED, LOOKUP, READING };
  Event : enum { NONE, NAK0, NAK1, ACK, TIMEOUT };

  Entry : record
    start : Addr;
    length : Length;
    owed : boolean;
  end;

  Buffered : record
    valid : boolean;
    high : 0..WORDS/4-1;
  end;

  Read : record
    valid : boolean;
    good : boolean;
    first : boolean;
  end;

var
  slot : Group;

  -- stamp and table
  open : boolean;
  left : 0..LMAX;
  write_addr : Addr;
  count : 0..TABLE;
  entry : array [Index] of Entry;

  -- store interface
  wbuf : array [Group] of Buffered;
  fresh : array [Addr] of boolean;
  pipe : array [0..PIPE-1] of Read;
  fifo : 0..DEPTH;

  -- replay sequencer
  phase : Phase;
  read_addr : Addr;
  read_left : 0..LMAX;
  next_entry : 0..TABLE;
  restart : boolean;
  first_due : boolean;
  elapsed : 0..BOUND+1;
  fifo_held : boolean;
  idle_slots : 0..4;

function group(a : Addr) : Group;
begin
  return a % 4;
end;

function high(a : Addr) : 0..WORDS/4-1;
begin
  return a / 4;
end;

function used() : 0..WORDS;
var n : 0..WORDS;
begin
  n := 0;
  for i : Index do
    if i < count then
      n := n + entry[i].length;
    end;
  end;
  return n;
end;

function in_flight() : 0..PIPE;
var n : 0..PIPE;
begin
  n := 0;
  for i : 0..PIPE-1 do
    if pipe[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function replaying() : boolean;
begin
  return phase = DECIDED | phase = LOOKUP | phase = READING;
end;

procedure owe_all();
begin
  for i : Index do
    if i < count then
      entry[i].owed := true;
    end;
  end;
end;

-- table

procedure free_oldest();
begin
  assert count > 0 "free of an empty table";
  if count > 1 then
    entry[0] := entry[1];
  end;
  count := count - 1;
  undefine entry[count];
  if next_entry > 0 then
    next_entry := next_entry - 1;
  end;
end;

procedure start_entry(i : Index);
begin
  read_addr := entry[i].start;
  read_left := entry[i].length;
  next_entry := i + 1;
end;

procedure decide();
begin
  next_entry := 0;
  phase := DECIDED;
  elapsed := 0;
  first_due := true;
  fifo_held := false;
  restart := false;
end;

procedure replay_from_oldest();
begin
  if phase = IDLE then
    phase := PENDING;
  elsif replaying() then
    -- the oldest entry was resent already in this replay, or is being resent
    if next_entry > 0 & BROKEN_MERGE = 0 then
      restart := true;
    end;
  end;
end;

startstate "reset"
begin
  slot := 0;
  open := false;
  left := 0;
  write_addr := 0;
  count := 0;
  undefine entry;
  for g : Group do
    wbuf[g].valid := false;
    undefine wbuf[g].high;
  end;
  for i : 0..PIPE-1 do
    pipe[i].valid := false;
    undefine pipe[i].good;
    undefine pipe[i].first;
  end;
  for a : Addr do
    fresh[a] := true;
  end;
  fifo := 0;
  phase := IDLE;
  undefine read_addr;
  read_left := 0;
  next_entry := 0;
  restart := false;
  first_due := false;
  elapsed := 0;
  fifo_held := false;
  idle_slots := 0;
end;

ruleset valid : boolean; size : Length; event : Event; pop : boolean do
  rule "cycle"
    -- events only for complete packets, an entry still being stamped is neither acked nor NAKed
    (event != NAK0 | (count >= 1 & !(open & count = 1))) &
    (event != NAK1 | (count = 2 & !open)) &
    (event != ACK | (count >= 1 & !(open & count = 1))) &
    (event != TIMEOUT | (count >= 1 & phase = IDLE)) &
    (!pop | fifo > 0) &
    (size = 1 | (valid & !open))
  ==>
  var
    access : boolean;
    accesses : 0..2;
    waiting : boolean;
    writes : 0..2;
    g : Group;
    a : Addr;
    busy : boolean;
  begin
    busy := replaying();
    access := false;
    accesses := 0;
    writes := 0;
    g := slot;

    -- ack and nak, applied to the table at once
    if event = ACK then
      free_oldest();
    elsif event = NAK0 then
      owe_all();
      replay_from_oldest();
    elsif event = NAK1 then
      free_oldest();
      owe_all();
      replay_from_oldest();
    elsif event = TIMEOUT then
      owe_all();
      replay_from_oldest();
    end;

    -- read data into the transmit fifo
    if pipe[PIPE-1].valid then
      assert pipe[PIPE-1].good "replay read returned a stale word";
      assert fifo < DEPTH "transmit fifo overflow";
      fifo := fifo + 1;
      writes := writes + 1;
      if pipe[PIPE-1].first then
        assert fifo_held | elapsed <= BOUND "first replayed word later than the bound";
      end;
    end;
    for i := PIPE-1 to 1 by -1 do
      pipe[i] := pipe[i-1];
    end;
    pipe[0].valid := false;
    undefine pipe[0].good;
    undefine pipe[0].first;

    -- store slot: a waiting read first, else the drain
    waiting := phase = READING & read_left > 0 & fifo + in_flight() < DEPTH;
    if BROKEN_ORDER = 1 & wbuf[g].valid then
      access := true;
      accesses := accesses + 1;
      fresh[g + 4 * wbuf[g].high] := true;
      wbuf[g].valid := false;
      undefine wbuf[g].high;
    end;
    if !access & phase = READING & read_left > 0 & group(read_addr) = g then
      if fifo + in_flight() < DEPTH then
        access := true;
        accesses := accesses + 1;
        a := read_addr;
        pipe[0].valid := true;
        if wbuf[g].valid & wbuf[g].high = high(a) & BROKEN_HIT = 0 then
          pipe[0].good := true;
        else
          pipe[0].good := fresh[a];
        end;
        pipe[0].first := first_due;
        first_due := false;
        if next_entry >= 1 then
          if read_left = entry[next_entry - 1].length then
            entry[next_entry - 1].owed := false;
          end;
        end;
        read_addr := (read_addr + 1) % WORDS;
        read_left := read_left - 1;
      elsif first_due then
        fifo_held := true;
      end;
    end;
    if !access & wbuf[g].valid then
      access := true;
      accesses := accesses + 1;
      fresh[g + 4 * wbuf[g].high] := true;
      wbuf[g].valid := false;
      undefine wbuf[g].high;
    end;

    assert accesses <= 1 "two store accesses in one cycle";

    -- a read that can go waits at most for the rotation
    if waiting & !(access & pipe[0].valid) then
      assert idle_slots < 3 "replay read waits past its bank group slot";
      idle_slots := idle_slots + 1;
    else
      idle_slots := 0;
    end;

    -- replay sequencer
    if phase = PENDING & !open then
      decide();
    elsif phase = DECIDED then
      phase := LOOKUP;
      elapsed := elapsed + 1;
    elsif phase = LOOKUP then
      if count = 0 then
        phase := READING;
        read_left := 0;
        first_due := false;
      else
        start_entry(0);
        phase := READING;
        elapsed := elapsed + 1;
      end;
    elsif phase = READING then
      if elapsed <= BOUND then
        elapsed := elapsed + 1;
      end;
      if read_left = 0 then
        if restart then
          decide();
        elsif next_entry < count then
          start_entry(next_entry);
        elsif in_flight() = 0 then
          for i : Index do
            if i < count then
              assert !entry[i].owed "replay ended with a NAKed packet not resent";
            end;
          end;
          phase := IDLE;
          undefine read_addr;
          first_due := false;
        end;
      end;
    end;

    -- stamp, one word per cycle while no replay runs
    if valid & !busy & !replaying() & in_flight() = 0 then
      if open then
        if !wbuf[group(write_addr)].valid & fifo < DEPTH then
          fresh[write_addr] := false;
          wbuf[group(write_addr)].valid := true;
          wbuf[group(write_addr)].high := high(write_addr);
          write_addr := (write_addr + 1) % WORDS;
          left := left - 1;
          open := left > 0;
          fifo := fifo + 1;
          writes := writes + 1;
        end;
      elsif phase = IDLE & count < TABLE & used() + size <= WORDS &
            !wbuf[group(write_addr)].valid & fifo < DEPTH then
        entry[count].start := write_addr;
        entry[count].length := size;
        entry[count].owed := false;
        count := count + 1;
        fresh[write_addr] := false;
        wbuf[group(write_addr)].valid := true;
        wbuf[group(write_addr)].high := high(write_addr);
        write_addr := (write_addr + 1) % WORDS;
        left := size - 1;
        open := left > 0;
        fifo := fifo + 1;
        writes := writes + 1;
      end;
    end;

    assert writes <= 1 "new and replayed words in the same cycle";

    if pop then
      fifo := fifo - 1;
    end;

    slot := (slot + 1) % 4;
  end;
endruleset;

-- a word not yet written to the sram sits in its write buffer entry, so no entry was overwritten
invariant "unwritten words are buffered"
  forall a : Addr do
    !fresh[a] -> (wbuf[group(a)].valid & wbuf[group(a)].high = high(a))
  endforall;
