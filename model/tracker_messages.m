const
  WINDOW: 2;             -- window entries per direction (8 in the design)
  HISTORY: 2;            -- history entries per direction (4 in the design)
  NUMBERS: 4;            -- frame counts wrap here (256 in the design)
  CREDIT_MAX: 1;         -- credit a receiver may grant ahead (255 in the design)
  TAGS: 2;
  OUTSTANDING_MAX: 2;    -- unanswered frames per transmitter
  SEGMENT: 1;            -- messages on one wire segment

  -- Environment switches, false for the protocol as the tracker expects it
  RESPONSE_RACE: false;  -- a timeout may happen while a response is between the probe and the transmitter
  BREAK_RACE: false;     -- a connection end may pass the probe while the other stream still carries messages
  TAG_REUSE: false;      -- a new frame may take a tag that is outstanding or waiting for retransmission

type
  Stream: 0..1;          -- stream s carries direction s frames and the responses and credit for direction 1 - s
  Number: 0..NUMBERS-1;
  Slot: 0..WINDOW-1;
  Age: 0..HISTORY-1;     -- 0 is the oldest history entry
  Tag: scalarset(TAGS);
  Credit: 0..CREDIT_MAX;
  Failure: enum {NAKED, TIMED_OUT, CLOSED};
  Retry: 0..3;
  Code: enum {FRAME, ACK, NAK, RRDY, CONN};
  Epoch: 0..1;

  Message: record
    code: Code;
    tag: Tag;                  -- frames
    retransmit: boolean;       -- frames
    original: Failure;         -- retransmissions: why the transmitter sent it again
    original_number: Number;   -- retransmissions of a NAKed or timed-out frame
    matched: boolean;          -- responses: the tracker found a frame for it
    match_number: Number;      -- responses: the tracker's frame number
    epoch: Epoch;              -- connection the sender was in
  end;

  Segment: record
    count: 0..SEGMENT;
    item: array [0..SEGMENT-1] of Message;
  end;

  Sent: record
    tag: Tag;
    probed: boolean;           -- passed the probe, so the tracker numbered it
    number: Number;
  end;

  Pending: record
    tag: Tag;
    kind: Failure;
    number: Number;
  end;

  Transmitter: record
    sent_count: 0..OUTSTANDING_MAX;
    sent: array [0..OUTSTANDING_MAX-1] of Sent;
    pending_count: 0..OUTSTANDING_MAX + TAGS;
    pending: array [0..OUTSTANDING_MAX + TAGS - 1] of Pending;
    credit: Credit;
  end;

  Receiver: record
    queued: 0..OUTSTANDING_MAX;    -- frames received and not answered
    withheld: boolean;             -- the oldest queued frame will never be answered
    granted: Credit;               -- RRDY sent and not used
  end;

  Entry: record
    stored: boolean;
    tag: Tag;
  end;

  Past: record
    valid: boolean;
    tag: Tag;
    kind: Failure;
    number: Number;
  end;

  Direction: record
    f: Number;
    r: Number;
    window: array [Slot] of Entry;
    credit: Credit;
    history: array [Age] of Past;
  end;

var
  to_probe: array [Stream] of Segment;     -- from the sender of the stream to the probe
  from_probe: array [Stream] of Segment;   -- from the probe to the far end
  tx: array [Stream] of Transmitter;       -- tx[s] sends frames on stream s
  rx: array [Stream] of Receiver;          -- rx[s] receives stream s frames and answers on stream 1 - s
  epoch: array [Stream] of Epoch;          -- connection of the end that sends stream s
  tracker: array [Stream] of Direction;

-- WIRES

procedure Push(var q: Segment; m: Message);
begin
  assert q.count < SEGMENT "segment full";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Segment);
begin
  for i := 0 to SEGMENT - 1 do
    if i < SEGMENT - 1 then q.item[i] := q.item[i + 1]; end;
  end;
  undefine q.item[SEGMENT - 1];
  q.count := q.count - 1;
end;

function HasResponse(q: Segment): boolean;
begin
  for i := 0 to SEGMENT - 1 do
    if i < q.count then
      if q.item[i].code = ACK | q.item[i].code = NAK then return true; end;
    end;
  end;
  return false;
end;

function NewMessage(code: Code; e: Epoch): Message;
var
  m: Message;
begin
  undefine m;
  m.code := code;
  m.epoch := e;
  return m;
end;

-- TRACKER RULES

function Outstanding(d: Direction): Number;
begin
  return (d.f - d.r + NUMBERS) % NUMBERS;
end;

procedure ClearEntry(var e: Entry);
begin
  e.stored := false;
  undefine e.tag;
end;

procedure ClearPast(var p: Past);
begin
  p.valid := false;
  undefine p.tag;
  undefine p.kind;
  undefine p.number;
end;

procedure Insert(var d: Direction; tag: Tag; kind: Failure; number: Number);
begin
  for a := 0 to HISTORY - 2 do
    d.history[a] := d.history[a + 1];
  end;
  d.history[HISTORY - 1].valid := true;
  d.history[HISTORY - 1].tag := tag;
  d.history[HISTORY - 1].kind := kind;
  d.history[HISTORY - 1].number := number;
end;

-- The entries older than the removed one move up, so valid entries stay together at the newest end.
procedure Remove(var d: Direction; index: Age);
begin
  for a := HISTORY - 1 to 1 by -1 do
    if a <= index then d.history[a] := d.history[a - 1]; end;
  end;
  ClearPast(d.history[0]);
end;

procedure Retire(var d: Direction);
begin
  ClearEntry(d.window[d.r % WINDOW]);
  d.r := (d.r + 1) % NUMBERS;
end;

procedure TrackResponse(var d: Direction; var m: Message);
begin
  m.matched := d.f != d.r;
  if m.matched then
    m.match_number := d.r;
    if m.code = NAK & d.window[d.r % WINDOW].stored then
      Insert(d, d.window[d.r % WINDOW].tag, NAKED, d.r);
    end;
    Retire(d);
  end;
end;

procedure TrackConnectionEnd();
begin
  for x: Stream do
    tracker[x].r := tracker[x].f;
    for s: Slot do ClearEntry(tracker[x].window[s]); end;
    tracker[x].credit := 0;
  end;
end;

procedure TrackFrame(var d: Direction; m: Message; var number: Number);
var
  retry: Retry;
  sequence: Number;
  found: boolean;
  hit: Age;
begin
  assert d.credit != 0 "credit underflow on a frame sent with credit";
  d.credit := d.credit - 1;
  -- A transmitter that may have more frames outstanding than the window holds makes the tracker
  -- number the extra frames without storing them.
  assert OUTSTANDING_MAX > WINDOW | Outstanding(d) < WINDOW "window overflow";
  if Outstanding(d) < WINDOW then
    d.window[d.f % WINDOW].stored := true;
    d.window[d.f % WINDOW].tag := m.tag;
  end;
  number := d.f;
  sequence := d.f;
  d.f := (d.f + 1) % NUMBERS;
  retry := 0;
  if m.retransmit then
    found := false;
    for a := HISTORY - 1 to 0 by -1 do
      if !found & d.history[a].valid then
        if d.history[a].tag = m.tag then
          found := true;
          retry := (d.history[a].kind = NAKED) ? 1 : 2;
          sequence := d.history[a].number;
          hit := a;
        end;
      end;
    end;
    if found then Remove(d, hit); else retry := 3; end;

    -- The link must name the frame that the transmitter sends again.
    cover "retransmission linked to a NAKed frame" m.original = NAKED;
    cover "retransmission linked to a timed-out frame" m.original = TIMED_OUT;
    cover "retransmission after a connection end" m.original = CLOSED;
    switch m.original
    case NAKED:
      assert retry = 1 & sequence = m.original_number "retransmission not linked to its NAKed original";
    case TIMED_OUT:
      assert retry = 2 & sequence = m.original_number "retransmission not linked to its timed-out original";
    case CLOSED:
      assert retry = 3 "retransmission after a connection end linked to an earlier frame";
    end;
  end;
end;

-- TRANSMITTER AND RECEIVER

function TagInUse(t: Transmitter; tag: Tag): boolean;
begin
  for i := 0 to OUTSTANDING_MAX - 1 do
    if i < t.sent_count then
      if t.sent[i].tag = tag then return true; end;
    end;
  end;
  for i := 0 to OUTSTANDING_MAX + TAGS - 1 do
    if i < t.pending_count then
      if t.pending[i].tag = tag then return true; end;
    end;
  end;
  return false;
end;

procedure AddSent(var t: Transmitter; tag: Tag);
begin
  t.sent[t.sent_count].tag := tag;
  t.sent[t.sent_count].probed := false;
  undefine t.sent[t.sent_count].number;
  t.sent_count := t.sent_count + 1;
end;

procedure DropOldestSent(var t: Transmitter);
begin
  for i := 0 to OUTSTANDING_MAX - 2 do
    t.sent[i] := t.sent[i + 1];
  end;
  undefine t.sent[OUTSTANDING_MAX - 1];
  t.sent_count := t.sent_count - 1;
end;

procedure AddPending(var t: Transmitter; tag: Tag; kind: Failure; number: Number);
begin
  t.pending[t.pending_count].tag := tag;
  t.pending[t.pending_count].kind := kind;
  if kind = CLOSED then
    undefine t.pending[t.pending_count].number;
  else
    t.pending[t.pending_count].number := number;
  end;
  t.pending_count := t.pending_count + 1;
end;

procedure RemovePending(var t: Transmitter; index: 0..OUTSTANDING_MAX + TAGS - 1);
begin
  for i := 0 to OUTSTANDING_MAX + TAGS - 2 do
    if i >= index then t.pending[i] := t.pending[i + 1]; end;
  end;
  undefine t.pending[OUTSTANDING_MAX + TAGS - 1];
  t.pending_count := t.pending_count - 1;
end;

-- Every frame still unanswered at a connection end may be sent again in a later connection.
procedure CloseTransmitter(var t: Transmitter);
var
  tag: Tag;
  n: Number;
begin
  while t.sent_count > 0 do
    tag := t.sent[0].tag;
    undefine n;
    AddPending(t, tag, CLOSED, n);
    DropOldestSent(t);
  end;
  t.credit := 0;
end;

procedure CloseReceiver(var r: Receiver);
begin
  r.queued := 0;
  r.withheld := false;
  r.granted := 0;
end;

-- The end that sends stream s holds tx[s] and rx[1 - s].
procedure CloseEnd(s: Stream);
begin
  CloseTransmitter(tx[s]);
  CloseReceiver(rx[1 - s]);
  if BREAK_RACE then epoch[s] := 1 - epoch[s]; end;
end;

-- START

startstate
begin
  for s: Stream do
    to_probe[s].count := 0;
    from_probe[s].count := 0;
    for i := 0 to SEGMENT - 1 do
      undefine to_probe[s].item[i];
      undefine from_probe[s].item[i];
    end;
    tx[s].sent_count := 0;
    tx[s].pending_count := 0;
    undefine tx[s].sent;
    undefine tx[s].pending;
    tx[s].credit := 0;
    rx[s].queued := 0;
    rx[s].withheld := false;
    rx[s].granted := 0;
    epoch[s] := 0;
    tracker[s].f := 0;
    tracker[s].r := 0;
    for x: Slot do ClearEntry(tracker[s].window[x]); end;
    tracker[s].credit := 0;
    for a: Age do ClearPast(tracker[s].history[a]); end;
  end;
end;

-- TRANSMITTER RULES

ruleset s: Stream do

  ruleset tag: Tag do
    rule "send a new frame"
      tx[s].credit > 0 & tx[s].sent_count < OUTSTANDING_MAX & to_probe[s].count < SEGMENT
      & (TAG_REUSE | !TagInUse(tx[s], tag))
      & tx[s].sent_count + tx[s].pending_count < OUTSTANDING_MAX + TAGS
    ==>
    var
      m: Message;
    begin
      m := NewMessage(FRAME, epoch[s]);
      m.tag := tag;
      m.retransmit := false;
      Push(to_probe[s], m);
      AddSent(tx[s], tag);
      tx[s].credit := tx[s].credit - 1;
    end;
  end;

  ruleset index: 0..OUTSTANDING_MAX + TAGS - 1 do
    rule "send a frame again"
      index < tx[s].pending_count
      & tx[s].credit > 0 & tx[s].sent_count < OUTSTANDING_MAX & to_probe[s].count < SEGMENT
    ==>
    var
      m: Message;
    begin
      m := NewMessage(FRAME, epoch[s]);
      m.tag := tx[s].pending[index].tag;
      m.retransmit := true;
      m.original := tx[s].pending[index].kind;
      if m.original != CLOSED then
        m.original_number := tx[s].pending[index].number;
      end;
      Push(to_probe[s], m);
      AddSent(tx[s], m.tag);
      RemovePending(tx[s], index);
      tx[s].credit := tx[s].credit - 1;
    end;
  end;

  -- Transmitter and tracker time out together, since both count from the frame passing the probe and
  -- use the same limit. The receiver has kept the frame without an answer.
  rule "timeout"
    tx[s].sent_count > 0
    & ((rx[s].withheld & !HasResponse(to_probe[1 - s]) & !HasResponse(from_probe[1 - s]))
       | (RESPONSE_RACE & HasResponse(from_probe[1 - s])))
  ==>
  begin
    assert tx[s].sent[0].probed "timeout before the frame passed the probe";
    assert tracker[s].f != tracker[s].r & tracker[s].window[tracker[s].r % WINDOW].stored
      "tracker has no stored frame to time out";
    assert tracker[s].r = tx[s].sent[0].number "tracker times out another frame than the transmitter";
    Insert(tracker[s], tracker[s].window[tracker[s].r % WINDOW].tag, TIMED_OUT, tracker[s].r);
    Retire(tracker[s]);
    AddPending(tx[s], tx[s].sent[0].tag, TIMED_OUT, tx[s].sent[0].number);
    DropOldestSent(tx[s]);
    if rx[s].withheld then
      rx[s].withheld := false;
      rx[s].queued := rx[s].queued - 1;
    end;
  end;

  -- RECEIVER RULES (rx[s] answers on stream 1 - s)

  ruleset nak: boolean do
    rule "answer the oldest frame"
      rx[s].queued > 0 & !rx[s].withheld & to_probe[1 - s].count < SEGMENT
    ==>
    begin
      Push(to_probe[1 - s], NewMessage(nak ? NAK : ACK, epoch[1 - s]));
      rx[s].queued := rx[s].queued - 1;
    end;
  end;

  rule "keep the oldest frame unanswered"
    rx[s].queued > 0 & !rx[s].withheld
  ==>
  begin
    rx[s].withheld := true;
  end;

  rule "grant credit"
    rx[s].granted < CREDIT_MAX & to_probe[1 - s].count < SEGMENT
  ==>
  begin
    Push(to_probe[1 - s], NewMessage(RRDY, epoch[1 - s]));
    rx[s].granted := rx[s].granted + 1;
  end;

  -- PROBE

  rule "message passes the probe"
    to_probe[s].count > 0 & from_probe[s].count < SEGMENT
  ==>
  var
    m: Message;
    number: Number;
    found: boolean;
  begin
    m := to_probe[s].item[0];
    Pop(to_probe[s]);
    switch m.code
    case FRAME:
      TrackFrame(tracker[s], m, number);
      if m.epoch = epoch[s] then
        found := false;
        for i := 0 to OUTSTANDING_MAX - 1 do
          if !found & i < tx[s].sent_count then
            if !tx[s].sent[i].probed then
              tx[s].sent[i].probed := true;
              tx[s].sent[i].number := number;
              found := true;
            end;
          end;
        end;
      end;
    case ACK, NAK:
      TrackResponse(tracker[1 - s], m);
    case RRDY:
      if tracker[1 - s].credit < CREDIT_MAX then
        tracker[1 - s].credit := tracker[1 - s].credit + 1;
      end;
    case CONN:
      TrackConnectionEnd();
    end;
    Push(from_probe[s], m);
  end;

  -- FAR END OF STREAM s

  rule "message arrives"
    from_probe[s].count > 0
  ==>
  var
    m: Message;
  begin
    m := from_probe[s].item[0];
    Pop(from_probe[s]);
    if m.code = CONN then
      if m.epoch = epoch[1 - s] then CloseEnd(1 - s); end;
    elsif m.epoch != epoch[1 - s] then
      -- sent before a connection end that this end has already taken: discarded
    else
      switch m.code
      case FRAME:
        assert rx[s].granted > 0 "frame without credit at the receiver";
        rx[s].granted := rx[s].granted - 1;
        assert rx[s].queued < OUTSTANDING_MAX "receiver queue";
        rx[s].queued := rx[s].queued + 1;
      case ACK, NAK:
        assert tx[1 - s].sent_count > 0 "response with no frame outstanding";
        assert tx[1 - s].sent[0].probed "response for a frame the probe has not seen";
        assert m.matched "tracker found no frame for a response";
        assert m.match_number = tx[1 - s].sent[0].number "tracker matched a response to another frame";
        if m.code = NAK then
          AddPending(tx[1 - s], tx[1 - s].sent[0].tag, NAKED, tx[1 - s].sent[0].number);
        end;
        DropOldestSent(tx[1 - s]);
      case RRDY:
        assert tx[1 - s].credit < CREDIT_MAX "transmitter credit";
        tx[1 - s].credit := tx[1 - s].credit + 1;
      end;
    end;
  end;

  -- CONNECTION END

  rule "connection end with the link idle"
    !BREAK_RACE
    & to_probe[0].count = 0 & to_probe[1].count = 0 & from_probe[0].count = 0 & from_probe[1].count = 0
  ==>
  begin
    cover "connection end with frames outstanding" tracker[0].f != tracker[0].r | tracker[1].f != tracker[1].r;
    TrackConnectionEnd();
    CloseEnd(s);
    CloseEnd(1 - s);
  end;

  rule "break"
    BREAK_RACE & to_probe[s].count < SEGMENT & epoch[s] = epoch[1 - s]
  ==>
  begin
    Push(to_probe[s], NewMessage(CONN, epoch[s]));
    CloseEnd(s);
  end;

end;

-- INVARIANTS

liveness "the link can always drain, with no frame outstanding at the tracker"
  forall s: Stream do
    tracker[s].f = tracker[s].r & to_probe[s].count = 0 & from_probe[s].count = 0
  end;

invariant "tracker credit never exceeds what the receiver granted"
  forall s: Stream do
    BREAK_RACE | tracker[s].credit <= rx[s].granted
  end;

invariant "tracker counts the frames the transmitter has outstanding past the probe"
  forall s: Stream do
    BREAK_RACE | RESPONSE_RACE
    | Outstanding(tracker[s]) <= tx[s].sent_count
  end;
