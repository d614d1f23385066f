const
  TABLE : 2;
  SEQ : 8;
  HALF : 4;
  NPKT : 2;
  NPKT1 : 1;
  QMAX : 1;
  CMOD : 8;
  VLSIZE : 1;
  MAXDROPS : 1;
  MAXRESETS : 1;
  QUIET_REENABLE : 1;

  -- rule mutations for the failing runs
  -- BROKEN_FC 1 applies FC whatever its seq
  -- BROKEN_KEPT 1 defers the peer-lost discard to completion, 2 also lets the latest kept flag win
  BROKEN_FC : 0;
  BROKEN_KEPT : 0;
  BROKEN_REACK : 0;

type
  Port : 0..1;
  Seq : 0..SEQ-1;
  Gid : 0..NPKT-1;
  Credit : 0..CMOD-1;
  Slot : 0..QMAX-1;
  Kind : enum { DATA, ACK, NAK, FC, INIT, INIT_ACK };
  Damage : enum { CLEAN, BAD_CRC };
  Link : enum { DOWN, STARTING, ACTIVE };
  Fate : enum { NEW, HELD, DELIVERED, DISCARDED };

  Word : record
    kind : Kind;
    seq : Seq;
    ack : Seq;
    gid : Gid;
    tbs : Credit;
    ccl : Credit;
    kept : boolean;
    epoch : 0..MAXRESETS;
    old : boolean;
    damage : Damage;
  end;

  Entry : record
    gid : Gid;
    ack : Seq;
  end;

  Node : record
    link : Link;
    kept : boolean;
    tx_next : Seq;
    expected : Seq;
    count : 0..TABLE;
    send_ptr : 0..TABLE;
    entry : array [0..TABLE-1] of Entry;
    nak_outstanding : boolean;
    nak_due : boolean;
    ack_due : boolean;
    own_sent : boolean;
    own_acked : boolean;
    answer_due : boolean;
    answer_old : boolean;
    peer_known : boolean;
    peer_tx : Seq;
    peer_rx : Seq;
    peer_kept : boolean;
    peer_epoch : 0..MAXRESETS;
    fctbs : Credit;
    fccl_tx : Credit;
    abr : Credit;
    occupied : 0..VLSIZE;
  end;

  Wire : record
    count : 0..QMAX;
    word : array [Slot] of Word;
  end;

var
  node : array [Port] of Node;
  wire : array [Port] of Wire;

  -- bookkeeping per direction, indexed by the sending port
  fate : array [Port] of array [Gid] of Fate;
  taken : array [Port] of 0..NPKT;
  last_delivered : array [Port] of -1..NPKT-1;
  discards_allowed : array [Port] of boolean;
  epoch : array [Port] of 0..MAXRESETS;
  drops : 0..MAXDROPS;
  resets : 0..MAXRESETS;

function inc(s : Seq) : Seq;
begin
  return (s + 1) % SEQ;
end;

function dec(s : Seq) : Seq;
begin
  return (s + SEQ - 1) % SEQ;
end;

function dist(a : Seq; b : Seq) : 0..SEQ-1;
begin
  return (b + SEQ - a) % SEQ;
end;

function before(a : Seq; b : Seq) : boolean;
begin
  return dist(a, b) >= 1 & dist(a, b) <= HALF - 1;
end;

function oldest(p : Port) : Seq;
begin
  return (node[p].tx_next + SEQ - node[p].count) % SEQ;
end;

function fccl_rx(p : Port) : Credit;
begin
  return (node[p].abr + VLSIZE - node[p].occupied) % CMOD;
end;

function credit_ok(p : Port) : boolean;
begin
  return (node[p].fccl_tx + CMOD - ((node[p].fctbs + 1) % CMOD)) % CMOD <= CMOD / 2;
end;

-- packets the switch core behind each port offers
function offered(p : Port) : 0..NPKT;
begin
  if p = 1 then
    return NPKT1;
  end;
  return NPKT;
end;

function settled() : boolean;
begin
  return forall q : Port do
    !node[q].answer_due | !node[q].answer_old
  endforall & forall q : Port do
    forall i : Slot do i < wire[q].count -> !wire[q].word[i].old endforall
  endforall;
end;

function room(p : Port) : boolean;
begin
  return wire[p].count < QMAX;
end;

-- wire

procedure send(p : Port; w : Word);
begin
  assert wire[p].count < QMAX "send on a full wire";
  wire[p].word[wire[p].count] := w;
  wire[p].count := wire[p].count + 1;
end;

procedure pop(p : Port);
begin
  for i : Slot do
    if i + 1 < wire[p].count then
      wire[p].word[i] := wire[p].word[i + 1];
    end;
  end;
  wire[p].count := wire[p].count - 1;
  undefine wire[p].word[wire[p].count];
end;

procedure control(p : Port; k : Kind; s : Seq; a : Seq);
var w : Word;
begin
  undefine w;
  w.kind := k;
  w.seq := s;
  w.ack := a;
  w.old := false;
  w.damage := CLEAN;
  send(p, w);
end;

procedure send_entry(p : Port; i : 0..TABLE-1);
var w : Word;
begin
  undefine w;
  w.kind := DATA;
  w.seq := (oldest(p) + i) % SEQ;
  w.ack := node[p].entry[i].ack;
  w.gid := node[p].entry[i].gid;
  w.old := false;
  w.damage := CLEAN;
  send(p, w);
end;

procedure send_init(p : Port; k : Kind);
var w : Word;
begin
  undefine w;
  w.kind := k;
  w.seq := node[p].tx_next;
  w.ack := node[p].expected;
  w.kept := node[p].kept;
  w.epoch := epoch[p];
  w.old := k = INIT_ACK & node[p].answer_old;
  w.damage := CLEAN;
  send(p, w);
end;

-- table

procedure free_entries(p : Port; n : 0..TABLE);
begin
  for k : 1..TABLE do
    if k <= n then
    assert fate[p][node[p].entry[0].gid] = DELIVERED "table entry freed before its packet was delivered";
    for i : 0..TABLE-2 do
      if i + 1 < node[p].count then
        node[p].entry[i] := node[p].entry[i + 1];
      end;
    end;
    node[p].count := node[p].count - 1;
    undefine node[p].entry[node[p].count];
    if node[p].send_ptr > 0 then
      node[p].send_ptr := node[p].send_ptr - 1;
    end;
    end;
  end;
end;

-- cumulative ack, in the window it frees, older is stale, anything else was never sent
procedure take_ack(p : Port; a : Seq);
var d : 0..SEQ-1;
begin
  d := dist(dec(oldest(p)), a);
  if d <= node[p].count then
    free_entries(p, d);
  else
    assert before(a, dec(oldest(p))) "ack for a sequence number never sent";
  end;
end;

procedure discard_table(p : Port);
begin
  for i : 0..TABLE-1 do
    if i < node[p].count then
      if fate[p][node[p].entry[i].gid] = HELD then
        fate[p][node[p].entry[i].gid] := DISCARDED;
      end;
    end;
  end;
  undefine node[p].entry;
  node[p].count := 0;
  node[p].send_ptr := 0;
end;

-- link control

-- peer lost its state, so its unacked packets and credit totals go at once
procedure peer_lost(p : Port; peer_epoch : 0..MAXRESETS);
begin
  if node[p].kept then
    assert node[p].count = 0 | discards_allowed[p] "unacked packets discarded without a core reset";
    if peer_epoch = epoch[1 - p] then
      discards_allowed[p] := false;
    end;
    discard_table(p);
    node[p].fctbs := 0;
    node[p].abr := 0;
    node[p].fccl_tx := 0;
  end;
end;

procedure resync(p : Port);
var d : 0..SEQ-1;
begin
  if node[p].kept & node[p].peer_kept then
    d := dist(oldest(p), node[p].peer_rx);
    if d <= node[p].count then
      free_entries(p, d);
    else
      assert before(node[p].peer_rx, oldest(p)) "peer expects a sequence number never sent";
    end;
    node[p].send_ptr := 0;
  elsif node[p].kept & BROKEN_KEPT >= 1 then
    peer_lost(p, node[p].peer_epoch);
  elsif !node[p].kept then
    node[p].tx_next := node[p].peer_rx;
    node[p].expected := node[p].peer_tx;
  end;

  node[p].kept := true;
  node[p].nak_outstanding := false;
  node[p].nak_due := false;
  node[p].ack_due := false;
  node[p].own_sent := false;
  node[p].own_acked := false;
  node[p].peer_known := false;
  undefine node[p].peer_tx;
  undefine node[p].peer_rx;
  undefine node[p].peer_kept;
  undefine node[p].peer_epoch;
  node[p].link := ACTIVE;
end;

procedure try_complete(p : Port);
begin
  if node[p].link = STARTING & node[p].own_acked & node[p].peer_known then
    resync(p);
  end;
end;

-- a lost state reported once in an exchange stays reported
procedure note_peer(p : Port; w : Word);
begin
  if node[p].peer_known & BROKEN_KEPT != 2 then
    node[p].peer_kept := node[p].peer_kept & w.kept;
  else
    node[p].peer_kept := w.kept;
  end;
  if !w.kept & BROKEN_KEPT = 0 then
    peer_lost(p, w.epoch);
  end;
  node[p].peer_known := true;
  node[p].peer_tx := w.seq;
  node[p].peer_rx := w.ack;
  node[p].peer_epoch := w.epoch;
end;

procedure go_down(p : Port);
begin
  node[p].link := DOWN;
  node[p].own_sent := false;
  node[p].own_acked := false;
  node[p].answer_due := false;
  node[p].peer_known := false;
  undefine node[p].peer_tx;
  undefine node[p].peer_rx;
  undefine node[p].peer_kept;
  undefine node[p].peer_epoch;
  node[p].nak_due := false;
  node[p].ack_due := false;
end;

procedure reset_node(p : Port);
begin
  undefine node[p];
  node[p].link := DOWN;
  node[p].kept := false;
  node[p].tx_next := 0;
  node[p].expected := 0;
  node[p].count := 0;
  node[p].send_ptr := 0;
  node[p].nak_outstanding := false;
  node[p].nak_due := false;
  node[p].ack_due := false;
  node[p].own_sent := false;
  node[p].own_acked := false;
  node[p].answer_due := false;
  node[p].peer_known := false;
  node[p].fctbs := 0;
  node[p].fccl_tx := 0;
  node[p].abr := 0;
  node[p].occupied := 0;
end;

-- receive

procedure request_nak(p : Port);
begin
  if !node[p].nak_outstanding then
    node[p].nak_outstanding := true;
    node[p].nak_due := true;
  end;
end;

procedure deliver(p : Port; w : Word);
var q : Port;
begin
  q := 1 - p;
  assert fate[q][w.gid] != DELIVERED "packet delivered twice";
  assert w.gid > last_delivered[q] "packet delivered out of order";
  for g : Gid do
    if g < w.gid then
      assert fate[q][g] = DELIVERED | fate[q][g] = DISCARDED "packet lost without a discard";
    end;
  end;
  assert node[p].occupied < VLSIZE "receiver VL buffer overflow";
  fate[q][w.gid] := DELIVERED;
  last_delivered[q] := w.gid;
  node[p].occupied := node[p].occupied + 1;
  node[p].abr := (node[p].abr + 1) % CMOD;
  node[p].expected := inc(node[p].expected);
  node[p].nak_outstanding := false;
  node[p].ack_due := true;
end;

procedure receive_data(p : Port; w : Word);
var d : 0..SEQ-1;
begin
  take_ack(p, w.ack);

  if w.seq = node[p].expected then
    if w.damage = BAD_CRC then
      request_nak(p);
    else
      deliver(p, w);
    end;
  elsif before(w.seq, node[p].expected) then
    -- a duplicate is dropped but acked again, its ack may have been lost on an idle link
    if BROKEN_REACK = 0 then
      node[p].ack_due := true;
    end;
  else
    d := dist(node[p].expected, w.seq);
    assert d < TABLE "data beyond the sender's window";
    request_nak(p);
  end;
end;

procedure receive_nak(p : Port; e : Seq);
begin
  take_ack(p, dec(e));
  if node[p].count > 0 & e = oldest(p) then
    node[p].send_ptr := 0;
  else
    assert node[p].count = 0 | before(e, oldest(p)) "NAK for a sequence number never sent";
  end;
end;

procedure receive_fc(p : Port; w : Word);
begin
  if w.seq = dec(node[p].expected) | BROKEN_FC = 1 then
    node[p].abr := w.tbs;
    node[p].fccl_tx := w.ccl;
  end;
end;

procedure receive(p : Port; w : Word);
begin
  if node[p].link = DOWN then
    return;
  end;

  if w.kind = INIT then
    if node[p].link = ACTIVE then
      node[p].link := STARTING;
      node[p].own_sent := false;
      node[p].own_acked := false;
      node[p].peer_known := false;
    end;
    note_peer(p, w);
    node[p].answer_due := true;
    node[p].answer_old := w.old;
    try_complete(p);
    return;
  end;

  if w.kind = INIT_ACK then
    if node[p].link = STARTING & node[p].own_sent then
      note_peer(p, w);
      node[p].own_acked := true;
      try_complete(p);
    end;
    return;
  end;

  if node[p].link != ACTIVE then
    return;
  end;

  if w.kind = DATA then
    receive_data(p, w);
  elsif w.kind = ACK then
    take_ack(p, w.ack);
  elsif w.kind = NAK then
    receive_nak(p, w.seq);
  else
    receive_fc(p, w);
  end;
end;

startstate "power-up"
begin
  for p : Port do
    reset_node(p);
    wire[p].count := 0;
    undefine wire[p].word;
    for g : Gid do
      fate[p][g] := NEW;
    end;
    taken[p] := 0;
    last_delivered[p] := -1;
    discards_allowed[p] := false;
    epoch[p] := 0;
  end;
  drops := 0;
  resets := 0;
end;

ruleset p : Port do

  -- link control

  -- after a core reset software enables the port only once every word sent before the reset, and every answer to one, has arrived
  rule "port_run rises"
    node[p].link = DOWN & (QUIET_REENABLE = 0 | settled())
  ==>
  begin
    node[p].link := STARTING;
    node[p].own_sent := false;
    node[p].own_acked := false;
    node[p].peer_known := false;
  end;

  rule "send INIT"
    node[p].link = STARTING & !node[p].own_acked & !node[p].answer_due & room(p)
  ==>
  begin
    send_init(p, INIT);
    node[p].own_sent := true;
  end;

  rule "send INIT_ACK"
    node[p].link != DOWN & node[p].answer_due & room(p)
  ==>
  begin
    send_init(p, INIT_ACK);
    node[p].answer_due := false;
      undefine node[p].answer_old;
  end;

  rule "core reset"
    resets < MAXRESETS
  ==>
  begin
    resets := resets + 1;
    epoch[p] := epoch[p] + 1;
    for i : 0..TABLE-1 do
      if i < node[p].count then
        if fate[p][node[p].entry[i].gid] = HELD then
          fate[p][node[p].entry[i].gid] := DISCARDED;
        end;
      end;
    end;
    reset_node(p);
    discards_allowed[1 - p] := true;
    for q : Port do
      for i : Slot do
        if i < wire[q].count then
          wire[q].word[i].old := true;
        end;
      end;
      if node[q].answer_due then
        node[q].answer_old := true;
      end;
    end;
  end;

  -- transmit, one packet boundary per firing

  rule "send NAK"
    node[p].link = ACTIVE & !node[p].answer_due & node[p].nak_due & room(p)
  ==>
  begin
    control(p, NAK, node[p].expected, node[p].expected);
    node[p].nak_due := false;
  end;

  rule "send replay"
    node[p].link = ACTIVE & !node[p].answer_due & !node[p].nak_due &
    node[p].send_ptr < node[p].count & room(p)
  ==>
  begin
    send_entry(p, node[p].send_ptr);
    node[p].send_ptr := node[p].send_ptr + 1;
  end;

  rule "send FC"
    node[p].link = ACTIVE & !node[p].answer_due & !node[p].nak_due &
    node[p].send_ptr = node[p].count & room(p)
  ==>
  var w : Word;
  begin
    undefine w;
    w.kind := FC;
    w.seq := dec(node[p].tx_next);
    w.tbs := node[p].fctbs;
    w.ccl := fccl_rx(p);
    w.old := false;
    w.damage := CLEAN;
    send(p, w);
  end;

  rule "send ACK"
    node[p].link = ACTIVE & !node[p].answer_due & !node[p].nak_due &
    node[p].send_ptr = node[p].count & node[p].ack_due & room(p)
  ==>
  begin
    control(p, ACK, node[p].expected, dec(node[p].expected));
    node[p].ack_due := false;
  end;

  rule "accept packet"
    node[p].link = ACTIVE & !node[p].answer_due & !node[p].nak_due &
    node[p].send_ptr = node[p].count & node[p].count < TABLE &
    taken[p] < offered(p) & credit_ok(p) & room(p)
  ==>
  var i : 0..TABLE-1;
  begin
    i := node[p].count;
    node[p].entry[i].gid := taken[p];
    node[p].entry[i].ack := dec(node[p].expected);
    fate[p][taken[p]] := HELD;
    taken[p] := taken[p] + 1;
    node[p].count := node[p].count + 1;
    node[p].tx_next := inc(node[p].tx_next);
    node[p].fctbs := (node[p].fctbs + 1) % CMOD;
    send_entry(p, i);
    node[p].send_ptr := node[p].count;
    node[p].ack_due := false;
  end;

  -- timers

  rule "replay timeout"
    node[p].link = ACTIVE & node[p].count > 0 & node[p].send_ptr = node[p].count
  ==>
  begin
    node[p].send_ptr := 0;
  end;

  rule "NAK timeout"
    node[p].link = ACTIVE & node[p].nak_outstanding & !node[p].nak_due
  ==>
  begin
    node[p].nak_due := true;
  end;

  -- switch core returns a block
  rule "block free"
    node[p].occupied > 0
  ==>
  begin
    node[p].occupied := node[p].occupied - 1;
  end;

  -- receive and line faults on the wire from p

  rule "receive"
    wire[p].count > 0
  ==>
  var w : Word;
  begin
    w := wire[p].word[0];
    pop(p);
    receive(1 - p, w);
  end;

  rule "lose word"
    wire[p].count > 0
  ==>
  begin
    pop(p);
  end;

  rule "corrupt payload"
    wire[p].count > 0 & wire[p].word[0].kind = DATA & wire[p].word[0].damage = CLEAN
  ==>
  begin
    wire[p].word[0].damage := BAD_CRC;
  end;

end;

-- link drop, optionally with a half-accepted packet finished into the table of one port
ruleset half : 0..2 do
  rule "link drop"
    drops < MAXDROPS & (node[0].link != DOWN | node[1].link != DOWN) &
    (half = 2 | (node[half].link = ACTIVE & node[half].send_ptr = node[half].count &
                 node[half].count < TABLE & taken[half] < offered(half) & credit_ok(half)))
  ==>
  var i : 0..TABLE-1;
  begin
    drops := drops + 1;
    if half != 2 then
      i := node[half].count;
      node[half].entry[i].gid := taken[half];
      node[half].entry[i].ack := dec(node[half].expected);
      fate[half][taken[half]] := HELD;
      taken[half] := taken[half] + 1;
      node[half].count := node[half].count + 1;
      node[half].tx_next := inc(node[half].tx_next);
      node[half].fctbs := (node[half].fctbs + 1) % CMOD;
      node[half].send_ptr := node[half].count - 1;
    end;
    for q : Port do
      go_down(q);
      wire[q].count := 0;
      undefine wire[q].word;
    end;
  end;
endruleset;

invariant "table within window"
  forall p : Port do
    node[p].send_ptr <= node[p].count
  endforall;

invariant "sender and receiver in step"
  forall p : Port do
    (node[p].link = ACTIVE & node[1 - p].link = ACTIVE & node[p].kept & node[1 - p].kept)
    -> (dist(oldest(p), node[1 - p].expected) <= node[p].count
        | before(node[1 - p].expected, oldest(p)))
  endforall;

liveness "every packet settles"
  forall p : Port do
    taken[p] = offered(p) & node[p].count = 0 &
    forall g : Gid do g < offered(p) -> (fate[p][g] = DELIVERED | fate[p][g] = DISCARDED) endforall
  endforall;
