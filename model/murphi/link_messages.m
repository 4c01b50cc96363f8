-- CONSTANTS

-- One model, four runs. The retry run (all switches 0) has two faults and no
-- resets. The window run has two credits a side so that the window fills with
-- protocol flits, and one fault. The reset run has one message a side, a
-- longer channel and one reset among its two faults. The link run adds the
-- PHY handshake that leaves DOWN, starts both sides in an lclk reset and has
-- one fault, which may be a reset.
const
  WINDOW_RUN: 0;
  RESET_RUN: 0;
  LINK_RUN: 0;
  RELEASE_1_2: 0;                   -- DOWN left without waiting for the request to fall at the port
  N: 4;                             -- sequence numbers and retry words
  MESSAGES: 2 - RESET_RUN - LINK_RUN;  -- protocol messages each side sends
  QUEUE_DEPTH: 1 + WINDOW_RUN;      -- rx_queue entries, one channel
  CREDIT_INIT: 1 + WINDOW_RUN;
  CAPACITY: 2 + RESET_RUN;          -- flits in flight one way
  FAULTS: 2 - WINDOW_RUN - LINK_RUN;  -- corruptions, early timeouts, pclk resets, link-downs
  RESETS: RESET_RUN + LINK_RUN;     -- pclk resets and link-downs among the faults
  ACK_THRESHOLD: 2;                 -- at least 2 and at most N-2

-- TYPES

type
  side_t: scalarset(2);
  seq_t: 0..N-1;
  count_t: 0..N-1;
  message_t: 0..MESSAGES-1;
  message_count_t: 0..MESSAGES;
  credit_t: 0..QUEUE_DEPTH;
  slot_t: 0..CAPACITY-1;
  fill_t: 0..CAPACITY;

  kind_t: enum { PROTO, LLCRD, RETRY_REQ, RETRY_ACK, RETRY_FRAME, INIT_PARAM, FREED_WORD };
  link_t: enum { DOWN, INIT, ACTIVE };
  local_t: enum { LOCAL_IDLE, LOCAL_FRAME, LOCAL_REQ, LOCAL_WAIT, LOCAL_FINISH };
  remote_t: enum { REMOTE_IDLE, REMOTE_FRAME, REMOTE_ACK, REMOTE_FIRST, REMOTE_REPLAY };

  flit_t: record
    kind: kind_t;
    good: boolean;        -- CRC
    seq: seq_t;           -- RETRY.Req eseq, RETRY.Ack seq
    empty: boolean;
    message: message_t;
    ack: count_t;
    credit: credit_t;
    number: seq_t;        -- ghost, sequence number of a sequenced flit
    lap: boolean;         -- ghost, number wrapped an odd number of times
    epoch: boolean;       -- ghost, flips at each link-down
  end;

  word_t: record
    kind: kind_t;
    message: message_t;
    ack: count_t;
    credit: credit_t;
    lap: boolean;         -- ghost
    held: boolean;        -- ghost, not yet accepted by the peer
  end;

  channel_t: record
    fill: fill_t;
    flit: array [slot_t] of flit_t;
  end;

  port_t: record
    down_request: boolean;       -- lclk register
    down_request_pclk: boolean;  -- its synchronizer output in pclk
    down_req_port: boolean;      -- phy_link_down_req, low in a pclk reset
    link_up_port: boolean;       -- phy_link_up
    link_up_pclk: boolean;       -- pclk sample of phy_link_up
    up_released_pclk: boolean;   -- pclk sample of phy_link_up with the request low at the port and its synchronizer
    link_up: boolean;            -- the two samples seen in lclk
    up_released: boolean;
    up_after_fall: boolean;      -- ghost, phy_link_up high at the port since the request fell
  end;

  layer_t: record
    link: link_t;

    wr_ptr: seq_t;
    unacked: count_t;
    buffer: array [seq_t] of word_t;
    credits: credit_t;
    local: local_t;
    remote: remote_t;
    ack_seq: seq_t;
    ack_empty: boolean;
    replay_ptr: seq_t;
    invert_crc: boolean;
    answer_init: boolean;

    eseq: seq_t;
    discard: boolean;
    acks_owed: count_t;
    proto_acks_owed: boolean;
    credits_owed: credit_t;
    queue: credit_t;
    init_dropped: boolean;
    accepted: boolean;                  -- a sequenced flit since ACTIVE entry

    lap: boolean;                       -- ghost
    rx_lap: boolean;                    -- ghost
    next_message: message_count_t;      -- ghost, protocol layer above
    expected_message: message_count_t;  -- ghost
  end;

var
  layer: array [side_t] of layer_t;
  channel: array [side_t] of channel_t;     -- indexed by sender
  port: array [side_t] of port_t;
  faults: 0..FAULTS;
  resets: 0..RESETS;
  epoch: boolean;                           -- ghost

-- FUNCTIONS

function peer(x: side_t): side_t;
begin
  for y: side_t do
    if y != x then
      return y;
    end;
  end;
  error "one side only";
end;

function oldest(x: side_t): seq_t;
begin
  return (layer[x].wr_ptr + N - layer[x].unacked) % N;
end;

function room(x: side_t): boolean;
begin
  return channel[x].fill < CAPACITY;
end;

function in_channel(x: side_t; kind: kind_t): boolean;
begin
  return exists i: slot_t do i < channel[x].fill & channel[x].flit[i].kind = kind end;
end;

-- CHANNEL

procedure push(x: side_t; f: flit_t);
var sent: flit_t;
begin
  assert room(x) "channel overflow";
  sent := f;
  sent.epoch := epoch;
  if layer[x].invert_crc then
    sent.good := false;
    layer[x].invert_crc := false;
  end;
  channel[x].flit[channel[x].fill] := sent;
  channel[x].fill := channel[x].fill + 1;
end;

procedure pop(x: side_t);
begin
  for i: slot_t do
    if i < channel[x].fill - 1 then
      channel[x].flit[i] := channel[x].flit[i + 1];
    end;
  end;
  channel[x].fill := channel[x].fill - 1;
  undefine channel[x].flit[channel[x].fill];
end;

procedure drop_head(x: side_t; count: fill_t);
begin
  for i: fill_t do
    if i < count then
      pop(x);
    end;
  end;
end;

procedure drop_tail(x: side_t; count: fill_t);
begin
  for i: fill_t do
    if i < count then
      channel[x].fill := channel[x].fill - 1;
      undefine channel[x].flit[channel[x].fill];
    end;
  end;
end;

-- LINK STATE

procedure reset_layer(x: side_t; queue: credit_t; next_message: message_count_t;
                      expected_message: message_count_t);
begin
  undefine layer[x];
  layer[x].link := DOWN;
  layer[x].wr_ptr := 0;
  layer[x].unacked := 0;
  layer[x].credits := 0;
  layer[x].local := LOCAL_IDLE;
  layer[x].remote := REMOTE_IDLE;
  layer[x].invert_crc := false;
  layer[x].answer_init := false;
  layer[x].eseq := 0;
  layer[x].discard := false;
  layer[x].acks_owed := 0;
  layer[x].proto_acks_owed := false;
  layer[x].credits_owed := 0;
  layer[x].queue := queue;
  layer[x].init_dropped := false;
  layer[x].accepted := false;
  layer[x].lap := false;
  layer[x].rx_lap := false;
  layer[x].next_message := next_message;
  layer[x].expected_message := expected_message;
end;

-- Every end sees phy_link_up low at once, and the side that asked for the
-- link-down keeps its request high.
procedure phy_link_down(x: side_t; requested: boolean);
begin
  for y: side_t do
    port[y].link_up_port := false;
    port[y].link_up_pclk := false;
    port[y].up_released_pclk := false;
    port[y].link_up := false;
    port[y].up_released := false;
    port[y].up_after_fall := false;
  end;
  if requested then
    port[x].down_request := true;
    port[x].down_request_pclk := true;
    port[x].down_req_port := true;
  end;
end;

-- No flit sent before a link-down is sent after it. Only the side that took
-- the lclk reset loses its rx_queue.
procedure link_down(x: side_t; lclk_reset: boolean);
begin
  epoch := !epoch;
  drop_tail(x, channel[x].fill);
  drop_tail(peer(x), channel[peer(x)].fill);
  reset_layer(x, lclk_reset ? 0 : layer[x].queue,
              layer[x].next_message, layer[peer(x)].next_message);
  reset_layer(peer(x), layer[peer(x)].queue,
              layer[peer(x)].next_message, layer[x].next_message);
end;

-- Only the link run carries the handshake. The other runs leave DOWN at any
-- time, which includes every time that either release can.
function may_leave_down(x: side_t): boolean;
begin
  return LINK_RUN = 0
       | (!port[x].down_request & port[x].link_up
          & (RELEASE_1_2 = 1 | port[x].up_released));
end;

function released_sample(x: side_t): boolean;
begin
  return port[x].link_up_port & !port[x].down_req_port & !port[x].down_request_pclk;
end;

procedure start_request(x: side_t);
begin
  layer[x].discard := true;
  layer[x].local := LOCAL_FRAME;
end;

-- The grant leaves out rx_queue entries left from before the link-down, which
-- return their credits when they leave.
procedure enter_active(x: side_t);
begin
  layer[x].link := ACTIVE;
  layer[x].credits_owed := CREDIT_INIT - layer[x].queue;
  if layer[x].init_dropped then
    start_request(x);
  end;
  layer[x].init_dropped := false;
end;

procedure end_replay(x: side_t);
begin
  layer[x].remote := REMOTE_IDLE;
  undefine layer[x].ack_seq;
  undefine layer[x].ack_empty;
  undefine layer[x].replay_ptr;
end;

-- ACKS AND CREDITS

procedure take_ack(x: side_t; count: count_t);
var w: seq_t;
begin
  assert count <= layer[x].unacked "ack beyond the write pointer";
  for i: count_t do
    if i < count then
      w := (oldest(x) + i) % N;
      assert !layer[x].buffer[w].held "retry word freed before the peer accepted it";
      undefine layer[x].buffer[w];
    end;
  end;
  layer[x].unacked := layer[x].unacked - count;
end;

procedure take_credit(x: side_t; count: credit_t);
begin
  assert layer[x].credits + count <= QUEUE_DEPTH "credits above the queue depth";
  layer[x].credits := layer[x].credits + count;
end;

function llcrd_due(x: side_t): boolean;
begin
  return layer[x].credits_owed > 0
       | layer[x].proto_acks_owed
       | layer[x].acks_owed >= ACK_THRESHOLD;
end;

-- RECEIVE

procedure accept(x: side_t; f: flit_t);
var p: side_t;
begin
  p := peer(x);
  assert f.epoch = epoch "flit from before the link-down accepted";
  assert f.number = layer[x].eseq & f.lap = layer[x].rx_lap "flit accepted under the wrong number";
  layer[x].accepted := true;
  layer[p].buffer[f.number].held := false;

  layer[x].eseq := (layer[x].eseq + 1) % N;
  if layer[x].eseq = 0 then
    layer[x].rx_lap := !layer[x].rx_lap;
  end;
  assert layer[x].acks_owed < N - 1 "acks owed above the window";
  layer[x].acks_owed := layer[x].acks_owed + 1;

  if f.kind = PROTO then
    layer[x].proto_acks_owed := true;
    assert f.message = layer[x].expected_message "message lost, repeated or out of order";
    layer[x].expected_message := layer[x].expected_message + 1;
    assert layer[x].queue < QUEUE_DEPTH "rx_queue overflow";
    layer[x].queue := layer[x].queue + 1;
  end;

  take_ack(x, f.ack);
  take_credit(x, f.credit);
end;

procedure take_request(x: side_t; eseq: seq_t);
var offset: seq_t;
begin
  offset := (eseq + N - oldest(x)) % N;
  -- Never taken between two layers that follow these rules: the requester's
  -- acks for flits at or above its eseq travel behind the request.
  if offset > layer[x].unacked then
    error "request outside the window";
  end;

  if layer[x].local = LOCAL_REQ then
    layer[x].local := LOCAL_FRAME;
  end;
  if layer[x].local = LOCAL_FINISH then
    layer[x].local := LOCAL_IDLE;
  end;
  layer[x].remote := REMOTE_FRAME;
  layer[x].ack_seq := eseq;
  layer[x].ack_empty := offset = layer[x].unacked;
  layer[x].replay_ptr := eseq;
end;

-- A RETRY.Req sequence that has started is finished, with no timer after it.
procedure take_retry_ack(x: side_t; f: flit_t);
begin
  if f.seq = layer[x].eseq then
    layer[x].discard := false;
    switch layer[x].local
    case LOCAL_FRAME, LOCAL_WAIT:
      layer[x].local := LOCAL_IDLE;
    case LOCAL_REQ:
      layer[x].local := LOCAL_FINISH;
    end;
  elsif !layer[x].discard then
    start_request(x);
  end;
end;

procedure receive(x: side_t; good: boolean);
var f: flit_t;
begin
  f := channel[peer(x)].flit[0];
  pop(peer(x));

  switch layer[x].link
  case DOWN:
    return;
  case INIT:
    if good & f.good & f.kind = INIT_PARAM then
      if f.epoch != epoch then
        error "INIT.Param from before the link-down ends INIT";
      end;
      enter_active(x);
    else
      layer[x].init_dropped := true;
    end;
    return;
  end;

  if !(good & f.good) then
    if !layer[x].discard then
      start_request(x);
    end;
    return;
  end;

  if f.epoch != epoch then
    error "flit from before the link-down reaches ACTIVE";
  end;

  switch f.kind
  case RETRY_ACK:
    take_retry_ack(x, f);

  case RETRY_REQ:
    take_request(x, f.seq);

  case RETRY_FRAME:

  case INIT_PARAM:
    if !layer[x].accepted then
      layer[x].answer_init := true;
    end;

  case PROTO, LLCRD:
    if !layer[x].discard then
      accept(x, f);
    end;

  case FREED_WORD:
    if !layer[x].discard then
      error "freed retry word accepted";
    end;
  end;
end;

-- SEND

procedure send_control(x: side_t; kind: kind_t; seq: seq_t; empty: boolean);
var f: flit_t;
begin
  undefine f;
  f.kind := kind;
  f.good := true;
  if kind = RETRY_REQ | kind = RETRY_ACK then
    f.seq := seq;
  end;
  if kind = RETRY_ACK then
    f.empty := empty;
  end;
  push(x, f);
end;

-- A stale request can replay words that were acknowledged after it was taken.
-- They hold older flits or newer ones, so they go out as FREED_WORD.
procedure send_word(x: side_t; w: seq_t);
var f: flit_t;
begin
  undefine f;
  f.good := true;
  if isundefined(layer[x].buffer[w].kind) then
    f.kind := FREED_WORD;
  else
    f.kind := layer[x].buffer[w].kind;
    if f.kind = PROTO then
      f.message := layer[x].buffer[w].message;
    end;
    f.ack := layer[x].buffer[w].ack;
    f.credit := layer[x].buffer[w].credit;
    f.number := w;
    f.lap := layer[x].buffer[w].lap;
  end;
  push(x, f);
end;

procedure send_replay(x: side_t);
begin
  send_word(x, layer[x].replay_ptr);
  layer[x].replay_ptr := (layer[x].replay_ptr + 1) % N;
  if layer[x].replay_ptr = layer[x].wr_ptr then
    end_replay(x);
  else
    layer[x].remote := REMOTE_REPLAY;
  end;
end;

procedure send_new(x: side_t; kind: kind_t);
var w: seq_t;
begin
  w := layer[x].wr_ptr;
  assert isundefined(layer[x].buffer[w].kind) "retry word overwritten while unacknowledged";
  layer[x].buffer[w].kind := kind;
  if kind = PROTO then
    layer[x].buffer[w].message := layer[x].next_message;
    layer[x].next_message := layer[x].next_message + 1;
    layer[x].credits := layer[x].credits - 1;
  end;
  layer[x].buffer[w].ack := layer[x].acks_owed;
  layer[x].buffer[w].credit := layer[x].credits_owed;
  layer[x].buffer[w].lap := layer[x].lap;
  layer[x].buffer[w].held := true;
  layer[x].acks_owed := 0;
  layer[x].proto_acks_owed := false;
  layer[x].credits_owed := 0;

  layer[x].wr_ptr := (w + 1) % N;
  if layer[x].wr_ptr = 0 then
    layer[x].lap := !layer[x].lap;
  end;
  layer[x].unacked := layer[x].unacked + 1;
  send_word(x, w);
end;

function retry_pending(x: side_t): boolean;
begin
  return layer[x].remote != REMOTE_IDLE
       | layer[x].local = LOCAL_FRAME
       | layer[x].local = LOCAL_REQ
       | layer[x].local = LOCAL_FINISH
       | layer[x].invert_crc;
end;

-- tx_mux order: RETRY.Ack sequence with the first replayed flit, RETRY.Req
-- sequence, rest of the replay.
procedure send_retry(x: side_t);
begin
  switch layer[x].remote
  case REMOTE_FRAME:
    send_control(x, RETRY_FRAME, 0, false);
    layer[x].remote := REMOTE_ACK;
    return;
  case REMOTE_ACK:
    send_control(x, RETRY_ACK, layer[x].ack_seq, layer[x].ack_empty);
    if layer[x].ack_empty then
      end_replay(x);
    else
      layer[x].remote := REMOTE_FIRST;
    end;
    return;
  case REMOTE_FIRST:
    send_replay(x);
    return;
  end;

  switch layer[x].local
  case LOCAL_FRAME:
    send_control(x, RETRY_FRAME, 0, false);
    layer[x].local := LOCAL_REQ;
    return;
  case LOCAL_REQ:
    send_control(x, RETRY_REQ, layer[x].eseq, false);
    layer[x].local := LOCAL_WAIT;
    return;
  case LOCAL_FINISH:
    send_control(x, RETRY_REQ, layer[x].eseq, false);
    layer[x].local := LOCAL_IDLE;
    return;
  end;

  if layer[x].remote = REMOTE_REPLAY then
    send_replay(x);
    return;
  end;

  -- A RETRY.Ack can cancel the RETRY.Req sequence of a flush before its first
  -- frame. The inverted CRC must still go out, so a lone frame carries it.
  send_control(x, RETRY_FRAME, 0, false);
end;

-- A timeout while the request or its answer is still on its way is early and
-- counts as a fault.
function answer_pending(x: side_t): boolean;
var p: side_t;
begin
  p := peer(x);
  return in_channel(x, RETRY_REQ)
       | in_channel(p, RETRY_ACK)
       | layer[p].remote = REMOTE_FRAME
       | layer[p].remote = REMOTE_ACK;
end;

-- START

startstate "link down"
begin
  for x: side_t do
    reset_layer(x, 0, 0, 0);
    undefine channel[x];
    channel[x].fill := 0;
  end;
  for x: side_t do
    port[x].down_request := LINK_RUN = 1;
    port[x].down_request_pclk := LINK_RUN = 1;
    port[x].down_req_port := LINK_RUN = 1;
    port[x].link_up_port := LINK_RUN = 0;
    port[x].link_up_pclk := LINK_RUN = 0;
    port[x].up_released_pclk := LINK_RUN = 0;
    port[x].link_up := LINK_RUN = 0;
    port[x].up_released := LINK_RUN = 0;
    port[x].up_after_fall := LINK_RUN = 0;
  end;
  faults := FAULTS;
  resets := RESETS;
  epoch := false;
end;

-- RULES

ruleset x: side_t do

  rule "receive"
    channel[peer(x)].fill > 0
  ==>
    receive(x, true);
  end;

  rule "receive corrupted"
    channel[peer(x)].fill > 0 & faults > 0
  ==>
    faults := faults - 1;
    receive(x, false);
  end;

  rule "send retry flit"
    layer[x].link != DOWN & room(x) & retry_pending(x)
  ==>
    send_retry(x);
  end;

  rule "send INIT.Param"
    room(x) & !retry_pending(x)
    & ((layer[x].link = INIT & !in_channel(x, INIT_PARAM))
       | (layer[x].link = ACTIVE & layer[x].answer_init))
  ==>
    send_control(x, INIT_PARAM, 0, false);
    layer[x].answer_init := false;
  end;

  rule "send protocol flit"
    layer[x].link = ACTIVE & room(x) & !retry_pending(x) & !layer[x].answer_init
    & layer[x].next_message < MESSAGES & layer[x].credits > 0
    & layer[x].unacked <= N - 3
  ==>
    send_new(x, PROTO);
  end;

  rule "send LLCRD"
    layer[x].link = ACTIVE & room(x) & !retry_pending(x) & !layer[x].answer_init
    & llcrd_due(x) & layer[x].unacked <= N - 2
  ==>
    send_new(x, LLCRD);
  end;

  rule "retry timeout"
    layer[x].local = LOCAL_WAIT & (!answer_pending(x) | faults > 0)
  ==>
    if answer_pending(x) then
      faults := faults - 1;
    end;
    layer[x].local := LOCAL_FRAME;
  end;

  rule "rx_queue drains"
    layer[x].queue > 0
  ==>
    layer[x].queue := layer[x].queue - 1;
    if layer[x].link = ACTIVE then
      assert layer[x].credits_owed < QUEUE_DEPTH "credits owed above the queue depth";
      layer[x].credits_owed := layer[x].credits_owed + 1;
    end;
  end;

  rule "link up"
    layer[x].link = DOWN & may_leave_down(x)
  ==>
    layer[x].link := INIT;
    if room(x) then
      send_control(x, INIT_PARAM, 0, false);
    end;
  end;

  ruleset tx_lost: fill_t; rx_lost: fill_t do
    rule "pclk reset"
      faults > 0 & resets > 0
      & tx_lost <= channel[x].fill & rx_lost <= channel[peer(x)].fill
    ==>
      faults := faults - 1;
      resets := resets - 1;
      drop_tail(x, tx_lost);
      drop_head(peer(x), rx_lost);
      -- phy_link_down_req is held low through the reset
      if port[x].down_req_port & LINK_RUN = 1 then
        port[x].down_req_port := false;
        port[x].up_after_fall := port[x].link_up_port;
      end;
      switch layer[x].link
      case INIT:
        layer[x].init_dropped := true;
        layer[x].invert_crc := true;
      case ACTIVE:
        start_request(x);
        layer[x].invert_crc := true;
      end;
    end;
  end;

  -- In the link run a link-down comes from the PHY alone, or from a request
  -- after a parity error or an lclk reset.
  ruleset lclk_reset: boolean; requested: boolean do
    rule "link down"
      faults > 0 & resets > 0
      & (LINK_RUN = 1 ? (requested | !lclk_reset) : !requested)
    ==>
      faults := faults - 1;
      resets := resets - 1;
      link_down(x, lclk_reset);
      if LINK_RUN = 1 then
        phy_link_down(x, requested);
      end;
    end;
  end;

  -- PHY HANDSHAKE

  -- From release 1.3 the PHY may raise phy_link_up while the request is high.
  rule "PHY raises phy_link_up"
    LINK_RUN = 1 & !port[x].link_up_port
  ==>
    port[x].link_up_port := true;
    port[x].up_after_fall := !port[x].down_req_port;
  end;

  -- The release sample also needs the synchronizer output low, because a pclk
  -- reset holds the port low while lclk may still ask for the link-down.
  rule "phy_link_up sampled in pclk"
    LINK_RUN = 1
    & (port[x].link_up_pclk != port[x].link_up_port
       | port[x].up_released_pclk != released_sample(x))
  ==>
    port[x].link_up_pclk := port[x].link_up_port;
    port[x].up_released_pclk := released_sample(x);
  end;

  -- One step for both synchronizers. They have the same depth, and a low level
  -- of at least 80 pclk cycles hides a skew of one cycle between them.
  rule "pclk samples seen in lclk"
    LINK_RUN = 1
    & (port[x].link_up != port[x].link_up_pclk
       | port[x].up_released != port[x].up_released_pclk)
  ==>
    port[x].link_up := port[x].link_up_pclk;
    port[x].up_released := port[x].up_released_pclk;
  end;

  rule "down request cleared"
    LINK_RUN = 1 & port[x].down_request & !port[x].link_up
  ==>
    port[x].down_request := false;
  end;

  rule "down request reaches pclk"
    LINK_RUN = 1 & port[x].down_request_pclk != port[x].down_request
  ==>
    port[x].down_request_pclk := port[x].down_request;
  end;

  rule "phy_link_down_req follows the request"
    LINK_RUN = 1 & port[x].down_req_port != port[x].down_request_pclk
  ==>
    port[x].down_req_port := port[x].down_request_pclk;
    port[x].up_after_fall := !port[x].down_req_port & port[x].link_up_port;
  end;

  -- The request is held until phy_link_up is seen low, so a PHY that came up
  -- before that must take the link down again. It is not counted as a fault.
  rule "PHY takes the link down on request"
    LINK_RUN = 1 & port[x].down_req_port & port[x].link_up_port
  ==>
    link_down(x, false);
    phy_link_down(x, false);
  end;

end;

-- PROPERTIES

invariant "discard only while a request is open"
  forall x: side_t do
    layer[x].discard
    = (layer[x].local = LOCAL_FRAME | layer[x].local = LOCAL_REQ | layer[x].local = LOCAL_WAIT)
  end;

invariant "DOWN left only after the request fell and phy_link_up was then high"
  LINK_RUN = 0 | forall x: side_t do
    layer[x].link != DOWN -> (!port[x].down_req_port & port[x].up_after_fall)
  end;

function next_flit_is(x: side_t; kind: kind_t): boolean;
begin
  return channel[peer(x)].fill > 0
       & channel[peer(x)].flit[0].kind = kind
       & channel[peer(x)].flit[0].good;
end;

cover "both retry buffers full"
  forall x: side_t do layer[x].unacked = N - 1 end;

cover "sequence numbers wrap"
  exists x: side_t do layer[x].rx_lap end;

cover "empty RETRY.Ack on its way"
  exists x: side_t do
    exists i: slot_t do
      i < channel[x].fill & channel[x].flit[i].kind = RETRY_ACK & channel[x].flit[i].empty
    end
  end;

cover "sequenced flit reaches a side in INIT"
  exists x: side_t do layer[x].link = INIT & next_flit_is(x, LLCRD) end;

-- Covers below need two faults and are checked in the retry and reset runs.

cover "requests cross"
  FAULTS < 2 | forall x: side_t do layer[x].local = LOCAL_WAIT end;

cover "RETRY.Req reaches a side sending its own RETRY.Req sequence"
  FAULTS < 2 | exists x: side_t do layer[x].local = LOCAL_REQ & next_flit_is(x, RETRY_REQ) end;

cover "RETRY.Req reaches a side that is replaying"
  FAULTS < 2 | exists x: side_t do layer[x].remote = REMOTE_REPLAY & next_flit_is(x, RETRY_REQ) end;

cover "stale RETRY.Ack reaches a side that is not discarding"
  FAULTS < 2 | exists x: side_t do
    next_flit_is(x, RETRY_ACK) & !layer[x].discard
    & channel[peer(x)].flit[0].seq != layer[x].eseq
  end;

cover "freed retry word on its way"
  FAULTS < 2 | exists x: side_t do in_channel(x, FREED_WORD) end;

-- Covers below are checked in the link run.

cover "phy_link_up seen in DOWN while the request is still high at the port"
  LINK_RUN = 0 | exists x: side_t do
    layer[x].link = DOWN & !port[x].down_request & port[x].link_up & port[x].down_req_port
  end;

cover "phy_link_up seen before the down request cleared"
  LINK_RUN = 0 | exists x: side_t do port[x].down_request & port[x].link_up end;

cover "request held low at the port by a pclk reset"
  LINK_RUN = 0 | exists x: side_t do port[x].down_request_pclk & !port[x].down_req_port end;

cover "phy_link_up high in DOWN while a pclk reset hides a request that lclk has cleared"
  LINK_RUN = 0 | exists x: side_t do
    layer[x].link = DOWN & !port[x].down_request & port[x].down_request_pclk
    & !port[x].down_req_port & port[x].link_up_port
  end;

liveness "quiescent"
  forall x: side_t do
    layer[x].link = ACTIVE
    & channel[x].fill = 0
    & !layer[x].discard
    & layer[x].local = LOCAL_IDLE
    & layer[x].remote = REMOTE_IDLE
    & !layer[x].answer_init
    & !llcrd_due(x)
    & layer[x].expected_message = MESSAGES
    & layer[x].queue = 0
    & layer[x].credits = QUEUE_DEPTH
  end;
