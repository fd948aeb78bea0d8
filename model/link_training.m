-- Elvan-D2D link training and restart

const
  -- Sizes
  BLOCK: 4;
  CHANNEL: 3;
  RATE_SLACK: 3;
  WINDOW: 2;
  FLITS: 1;
  CRC_FAILS: 2;

  -- Restarts in a run: core resets and CTRL.link_enable pulses together
  RESTARTS: 1;
  CORE_RESET: true;
  LINK_ENABLE: true;

  -- Any good flit of the session marks session data, as IDLE and CTRL flits
  -- carry a good CRC. False reads rule 3 as sequenced flits only.
  SESSION_ON_ANY_FLIT: true;

  -- Escape through the recovery timeout, off so that the rules alone must bring
  -- the link up
  RECOVERY_TIMEOUT: false;

  -- Whole TRAIN blocks that a node sends with the aligned bit clear after reset
  -- and after each entry into DOWN, counted from its first count-top word, before
  -- it sends the bit or goes up. The link controller sends 3, and 0 gives the
  -- rules without clear blocks.
  CLEAR_BLOCKS: 3;

  -- Checks, each turned off to look for one kind of failure alone
  CHECK_DELIVERY: true;
  CHECK_EARLY: true;
  CHECK_LIVENESS: true;

  -- Mended rules, each switched off by run.sh to show its counterexample
  RESTART_WITHOUT_DATA: true;
  STALE_CLEAR: true;
  FRESH_WINDOW: true;

type
  NodeId: 0..1;
  Count: 0..BLOCK-1;
  Seq: 0..FLITS-1;
  Slot: 0..WINDOW-1;
  LinkState: enum { DOWN, TRAINING, UP };
  RxState: enum { RX_OK, RX_RECOVER, RX_WATCH };
  Kind: enum { TRAIN, IDLE, DATA, ZERO, RECOVER };

  -- Ghost marks of a sequenced flit: its sender's session has ended (ENDED),
  -- the receiver has since taken a word sent after that end (KNOWN), and the
  -- receiver has entered UP after that (DEAD)
  Age: enum { LIVE, ENDED, KNOWN, DEAD };

  Word: record
    kind: Kind;
    count: Count;
    aligned: boolean;
    up: boolean;
    seq: Seq;
    age: Age;
    early: boolean;
  end;

  Channel: record
    count: 0..CHANNEL;
    slot: array [0..CHANNEL-1] of Word;
  end;

  Entry: record
    valid: boolean;
    seq: Seq;
    age: Age;
    early: boolean;
  end;

  Node: record
    state: LinkState;
    cleanup: boolean;
    enable: boolean;
    inReset: boolean;
    aligned: boolean;
    trainCount: Count;
    clearStarted: boolean;
    clearCount: 0..CLEAR_BLOCKS;
    partnerAligned: boolean;
    tracking: boolean;
    expect: Count;
    unaligned: boolean;
    sessionData: boolean;
    ownAlignedSent: boolean;
    blockFresh: boolean;
    partnerRestarted: boolean;
    rxState: RxState;
    fails: 0..CRC_FAILS;
    runActive: boolean;
    sent: 0..FLITS;
    head: 0..FLITS;
    window: array [Slot] of Entry;
  end;

var
  node: array [NodeId] of Node;
  chan: array [NodeId] of Channel;
  lead: -RATE_SLACK..RATE_SLACK;
  restarts: 0..RESTARTS;

  -- Ghost: the partner has not yet received a word that this node sent after
  -- the end of its latest session, and how many older words are still ahead
  -- of it
  unseen: array [NodeId] of boolean;
  older: array [NodeId] of 0..CHANNEL;

  -- Ghost: this node's UP session began before it took a word that the partner
  -- sent after the end of the partner's latest session
  behind: array [NodeId] of boolean;

-- Channel

procedure push(n: NodeId; w: Word);
begin
  assert chan[n].count < CHANNEL "channel overflow";
  chan[n].slot[chan[n].count] := w;
  chan[n].count := chan[n].count + 1;
  if RATE_SLACK > 0 then
    lead := lead + (n = 0 ? 1 : -1);
  end;
end;

procedure pop(n: NodeId);
begin
  for i := 0 to CHANNEL-1 do
    if i + 1 < chan[n].count then
      chan[n].slot[i] := chan[n].slot[i+1];
    end;
  end;
  chan[n].count := chan[n].count - 1;
  undefine chan[n].slot[chan[n].count];
end;

function mayPush(n: NodeId): boolean;
begin
  return chan[n].count < CHANNEL & (RATE_SLACK = 0 | (n = 0 ? lead < RATE_SLACK : lead > -RATE_SLACK));
end;

-- Ghost marks

-- The flits of this node's session, in flight or in the partner's window, now
-- belong to an ended session
procedure endSession(n: NodeId);
var p: NodeId;
begin
  p := 1 - n;
  for i := 0 to CHANNEL-1 do
    if i < chan[n].count then
      if chan[n].slot[i].kind = DATA & chan[n].slot[i].age = LIVE then
        chan[n].slot[i].age := ENDED;
      end;
    end;
  end;
  for e: Slot do
    if node[p].window[e].valid & node[p].window[e].age = LIVE then
      node[p].window[e].age := ENDED;
    end;
  end;
end;

-- The end of the partner's session is now visible to this node
procedure markKnown(n: NodeId);
begin
  for e: Slot do
    if node[n].window[e].valid & node[n].window[e].age = ENDED then
      node[n].window[e].age := KNOWN;
    end;
  end;
end;

-- Flits of sessions whose end this node saw before its session began
procedure markDead(n: NodeId);
begin
  for e: Slot do
    if node[n].window[e].valid & node[n].window[e].age = KNOWN then
      node[n].window[e].age := DEAD;
    end;
  end;
end;

-- The end of this node's session: flits that the partner has sent so far were
-- sent before the partner could see it
procedure markEnd(n: NodeId);
var p: NodeId;
begin
  p := 1 - n;
  for i := 0 to CHANNEL-1 do
    if i < chan[p].count then
      if chan[p].slot[i].kind = DATA then
        chan[p].slot[i].early := true;
      end;
    end;
  end;
  unseen[n] := true;
  older[n] := chan[n].count;
  if CHECK_EARLY & node[p].state = UP then
    behind[p] := true;
  end;
end;

-- Node state

procedure clearWindow(n: NodeId);
begin
  node[n].head := 0;
  for e: Slot do
    node[n].window[e].valid := false;
    undefine node[n].window[e].seq;
    undefine node[n].window[e].age;
    undefine node[n].window[e].early;
  end;
end;

procedure stopTracking(n: NodeId);
begin
  node[n].tracking := false;
  undefine node[n].expect;
  undefine node[n].unaligned;
end;

procedure forgetFreshness(n: NodeId);
begin
  node[n].sessionData := false;
  node[n].blockFresh := false;
  node[n].partnerRestarted := false;
end;

procedure leaveUp(n: NodeId);
begin
  if node[n].state = UP then
    if CHECK_DELIVERY then
      endSession(n);
      markEnd(n);
    end;
  end;
  node[n].rxState := RX_OK;
  node[n].fails := 0;
  node[n].runActive := false;
  stopTracking(n);
  undefine node[n].sent;
  behind[n] := false;
end;

procedure enterDown(n: NodeId; cleanup: boolean);
begin
  leaveUp(n);
  node[n].state := DOWN;
  node[n].cleanup := cleanup;
  node[n].partnerAligned := false;
  node[n].ownAlignedSent := false;
  node[n].clearStarted := false;
  node[n].clearCount := 0;
  forgetFreshness(n);
  clearWindow(n);
end;

procedure resetNode(n: NodeId);
begin
  leaveUp(n);
  node[n].state := TRAINING;
  node[n].cleanup := false;
  node[n].enable := true;
  node[n].inReset := true;
  node[n].aligned := false;
  node[n].trainCount := BLOCK-1;
  node[n].clearStarted := false;
  node[n].clearCount := 0;
  node[n].partnerAligned := false;
  node[n].ownAlignedSent := false;
  forgetFreshness(n);
  clearWindow(n);
end;

procedure enterUp(n: NodeId);
begin
  node[n].state := UP;
  node[n].rxState := RX_OK;
  node[n].fails := 0;
  node[n].runActive := false;
  node[n].sent := 0;
  node[n].ownAlignedSent := false;
  stopTracking(n);
  if CHECK_DELIVERY then
    markDead(n);
    behind[n] := CHECK_EARLY & unseen[1-n];
  end;
end;

-- Aligned bit of the TRAIN words this node sends
function alignedBit(n: NodeId): boolean;
begin
  return node[n].state = TRAINING & node[n].aligned & node[n].clearCount = CLEAR_BLOCKS;
end;

-- Receive side

procedure takeFlit(n: NodeId; w: Word);
var e: Slot; accept: boolean;
begin
  if node[n].state = UP then
    stopTracking(n);
    node[n].fails := 0;
    if node[n].rxState = RX_WATCH then
      node[n].rxState := RX_OK;
    end;
  end;
  accept := node[n].state = UP | (node[n].state = TRAINING & (!FRESH_WINDOW | node[n].partnerRestarted));
  if !accept then
    return;
  end;
  if SESSION_ON_ANY_FLIT | w.kind = DATA then
    node[n].sessionData := true;
  end;
  if w.kind = DATA & w.seq >= node[n].head & w.seq < node[n].head + WINDOW then
    e := w.seq % WINDOW;
    if !node[n].window[e].valid then
      node[n].window[e].valid := true;
      node[n].window[e].seq := w.seq;
      node[n].window[e].age := w.age;
      node[n].window[e].early := w.early;
    end;
  end;
end;

procedure takePartnerWord(n: NodeId; w: Word);
var restart: boolean;
begin
  -- Restart seen in UP: a whole block without the link-up bit
  restart := false;
  if node[n].state = UP then
    if w.count = BLOCK-1 then
      node[n].tracking := true;
      node[n].expect := BLOCK-2;
      node[n].unaligned := !w.aligned;
    elsif node[n].tracking & w.count = node[n].expect then
      node[n].unaligned := node[n].unaligned & !w.aligned;
      if w.count = 0 then
        restart := node[n].sessionData | (RESTART_WITHOUT_DATA & node[n].unaligned);
        stopTracking(n);
      else
        node[n].expect := node[n].expect - 1;
      end;
    else
      stopTracking(n);
    end;
  end;

  if node[n].state != DOWN then
    -- Window freshness
    if w.count = BLOCK-1 then
      node[n].blockFresh := node[n].ownAlignedSent;
      node[n].partnerRestarted := node[n].partnerRestarted | node[n].ownAlignedSent;
    else
      node[n].partnerRestarted := node[n].partnerRestarted | node[n].blockFresh;
    end;
    node[n].partnerAligned := w.aligned;
  end;

  -- The partner has left the session whose flits this node holds
  if STALE_CLEAR & node[n].state = TRAINING & node[n].sessionData then
    forgetFreshness(n);
    clearWindow(n);
  end;

  if restart then
    enterDown(n, true);
  end;
end;

procedure takeWord(n: NodeId; w: Word);
begin
  switch w.kind
  case TRAIN:
    if !w.up then
      takePartnerWord(n, w);
    elsif node[n].state = UP then
      stopTracking(n);
      if node[n].rxState = RX_RECOVER then
        node[n].rxState := RX_WATCH;
      end;
    end;
  case IDLE, DATA:
    takeFlit(n, w);
  case ZERO:
    if node[n].state = UP then
      stopTracking(n);
      if node[n].rxState = RX_OK then
        node[n].fails := node[n].fails + 1;
        if node[n].fails = CRC_FAILS then
          node[n].fails := 0;
          node[n].rxState := RX_RECOVER;
        end;
      elsif node[n].rxState = RX_WATCH then
        node[n].rxState := RX_OK;
      end;
    end;
  case RECOVER:
    if node[n].state = UP then
      stopTracking(n);
      if !node[n].runActive then
        node[n].runActive := true;
        assert node[n].trainCount = BLOCK-1 "TRAIN run starts inside a block";
      end;
    end;
  end;
end;

startstate
begin
  for n: NodeId do
    undefine node[n];
    node[n].state := TRAINING;
    node[n].cleanup := false;
    node[n].enable := true;
    node[n].inReset := false;
    node[n].aligned := false;
    node[n].trainCount := BLOCK-1;
    node[n].clearStarted := false;
    node[n].clearCount := 0;
    node[n].partnerAligned := false;
    node[n].tracking := false;
    forgetFreshness(n);
    node[n].ownAlignedSent := false;
    node[n].rxState := RX_OK;
    node[n].fails := 0;
    node[n].runActive := false;
    clearWindow(n);
    chan[n].count := 0;
    undefine chan[n].slot;
    unseen[n] := false;
    older[n] := 0;
    behind[n] := false;
  end;
  lead := 0;
  restarts := 0;
end;

ruleset n: NodeId do

  -- One word a step from DOWN and TRAINING
  rule "send TRAIN word"
    !node[n].inReset & node[n].state != UP & mayPush(n)
  ==>
  var w: Word; count: Count; bit: boolean;
  begin
    count := node[n].trainCount;
    bit := alignedBit(n);
    undefine w;
    w.kind := TRAIN;
    w.count := count;
    w.aligned := bit;
    w.up := false;
    push(n, w);
    node[n].trainCount := (count + BLOCK - 1) % BLOCK;

    -- Count whole blocks with the aligned bit clear
    if node[n].clearCount < CLEAR_BLOCKS then
      if count = BLOCK-1 then
        node[n].clearStarted := true;
      elsif count = 0 & node[n].clearStarted then
        node[n].clearCount := node[n].clearCount + 1;
        if node[n].clearCount = CLEAR_BLOCKS then
          node[n].clearStarted := false;
        end;
      end;
    end;

    if node[n].state = TRAINING then
      if bit then
        node[n].ownAlignedSent := true;
      end;
      if count = 0 & bit & node[n].partnerAligned & node[n].enable then
        enterUp(n);
      end;
    end;
  end;

  rule "send in UP"
    !node[n].inReset & node[n].state = UP & mayPush(n)
  ==>
  var w: Word;
  begin
    undefine w;
    if node[n].rxState = RX_RECOVER then
      w.kind := RECOVER;
    elsif node[n].runActive then
      w.kind := TRAIN;
      w.count := node[n].trainCount;
      w.aligned := node[n].aligned;
      w.up := true;
      if node[n].trainCount = 0 then
        node[n].runActive := false;
      end;
      node[n].trainCount := (node[n].trainCount + BLOCK - 1) % BLOCK;
    elsif node[n].sent < FLITS then
      w.kind := DATA;
      w.seq := node[n].sent;
      w.age := LIVE;
      w.early := CHECK_DELIVERY & CHECK_EARLY & (unseen[1-n] | behind[n]);
      node[n].sent := node[n].sent + 1;
    else
      w.kind := IDLE;
    end;
    push(n, w);
  end;

  -- An IDLE slot may also come before the next data flit
  rule "send IDLE in UP"
    !node[n].inReset & node[n].state = UP & node[n].rxState != RX_RECOVER & !node[n].runActive
    & node[n].sent < FLITS & mayPush(n)
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := IDLE;
    push(n, w);
  end;

  rule "send zeros in reset"
    node[n].inReset & mayPush(n)
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := ZERO;
    push(n, w);
  end;

  -- The receiver takes the head of the partner's channel at any step
  rule "receive"
    chan[1-n].count > 0
  ==>
  var w: Word; p: NodeId;
  begin
    p := 1 - n;
    w := chan[p].slot[0];
    pop(p);

    -- A word sent after the end of the partner's session makes that end visible
    if w.kind != ZERO & older[p] = 0 & unseen[p] then
      unseen[p] := false;
      markKnown(n);
    end;
    if older[p] > 0 then
      older[p] := older[p] - 1;
    end;

    if node[n].inReset then
      return;
    end;
    if !node[n].aligned then
      -- Lanes line up on a TRAIN word with the top count, which is not checked
      if w.kind = TRAIN & w.count = BLOCK-1 then
        node[n].aligned := true;
      end;
      return;
    end;
    takeWord(n, w);
  end;

  rule "release"
    !node[n].inReset & node[n].state = UP & node[n].head < FLITS
    & node[n].window[node[n].head % WINDOW].valid
  ==>
  var e: Slot;
  begin
    e := node[n].head % WINDOW;
    assert node[n].window[e].seq = node[n].head "flit released out of order";
    assert !CHECK_DELIVERY | node[n].window[e].age != DEAD "flit of a session that ended before this session began";
    assert !CHECK_EARLY | !node[n].window[e].early "flit sent in a session that began before its sender saw the end of this node's previous session";
    node[n].window[e].valid := false;
    undefine node[n].window[e].seq;
    undefine node[n].window[e].age;
    undefine node[n].window[e].early;
    node[n].head := node[n].head + 1;
  end;

  rule "cleanup done"
    node[n].state = DOWN & node[n].cleanup
  ==>
  begin
    node[n].cleanup := false;
  end;

  rule "leave DOWN"
    node[n].state = DOWN & !node[n].cleanup & node[n].enable
  ==>
  begin
    node[n].state := TRAINING;
  end;

  rule "recovery timeout"
    RECOVERY_TIMEOUT & !node[n].inReset & node[n].state = UP & node[n].rxState != RX_OK
  ==>
  begin
    enterDown(n, true);
  end;

  -- Restarts
  rule "core reset"
    CORE_RESET & restarts < RESTARTS & !node[n].inReset
  ==>
  begin
    restarts := restarts + 1;
    resetNode(n);
  end;

  rule "core reset released"
    node[n].inReset
  ==>
  begin
    node[n].inReset := false;
  end;

  rule "link_enable cleared"
    LINK_ENABLE & restarts < RESTARTS & !node[n].inReset & node[n].enable
  ==>
  begin
    restarts := restarts + 1;
    node[n].enable := false;
    if node[n].state != DOWN then
      enterDown(n, node[n].state = UP);
    end;
  end;

  rule "link_enable set"
    !node[n].enable
  ==>
  begin
    node[n].enable := true;
  end;

end;

-- Both ends in UP with nothing of a restart in flight
function settled(): boolean;
begin
  for n: NodeId do
    if node[n].state != UP | node[n].rxState != RX_OK | node[n].runActive | node[n].inReset then
      return false;
    end;
    for i := 0 to CHANNEL-1 do
      if i < chan[n].count then
        if chan[n].slot[i].kind = TRAIN | chan[n].slot[i].kind = ZERO then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "UP only with an aligned receiver"
  forall n: NodeId do
    node[n].state = UP -> node[n].aligned
  end;

liveness "both ends come up"
  !CHECK_LIVENESS | settled();
