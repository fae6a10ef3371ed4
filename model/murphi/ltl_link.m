-- Link protocol between two ports, flit by flit, over channels that lose and corrupt flits

const
  SEQ_SIZE : 4;
  WINDOW : 2;
  EPOCH_SIZE : 4;
  COUNT_SIZE : 4;
  CREDITS : 2;
  CHANNEL_DEPTH : 2;
  REPLAY_LIMIT : 2;
  SILENCE_LIMIT : 2;
  RESETS : 2;
  CORE_RESET : true;
  WRAP_RESET : true;
  PACKET_MAX : 7;
  DATA_BOTH_WAYS : false;
  DEAD_PORT : false;

  -- Protocol rules. The values below are the specified ones. The model
  -- variants in mk/model.mk replace one line each with a rejected rule.
  ADVERTISE_AT_INIT : 0;   -- 0 balance, 1 zero, 2 count kept
  LAST_GOOD_START : 3;
  KEEPALIVE : true;
  INIT_EPOCH_CHECK : true;
  NO_ECHO_REINIT : true;
  EGRESS_ABORT : true;
  PACKER_DISCARD : true;
  REPLAY_LIMIT_RESET : true;
  SILENCE_RESET : false;
  SETTLE : true;

type
  port_id : scalarset(2);
  seq_t : 0..SEQ_SIZE-1;
  epoch_t : 0..EPOCH_SIZE-1;
  count_t : 0..COUNT_SIZE-1;
  packet_t : -2..PACKET_MAX;

  -- Packet numbers count from the next packet that the receiving egress
  -- expects, so -1 is the packet now open there and -2 anything older.
  slot_t : record
    packet : packet_t;
    last : boolean;
  end;

  kind_t : enum { data, control, init_flit };

  flit_t : record
    kind : kind_t;
    seq : seq_t;
    ack : seq_t;
    nak : boolean;
    epoch : epoch_t;
    echo : epoch_t;
    echo_valid : boolean;
    credit : count_t;
    slot : slot_t;

    -- checker state: the sender's link has been cleared since, and (data
    -- flits only) the sender heard from an instance of the receiver that is
    -- gone
    sender_gone : boolean;
    echo_gone : boolean;
  end;

  channel_t : record
    fill : 0..CHANNEL_DEPTH;
    flits : array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  link_t : enum { link_init, link_up };

  -- A settling port waits to send its first init flit of the epoch, then
  -- for that flit to leave the line.
  settle_t : enum { settled, settle_wait, settle_flight };

  port_t : record
    link : link_t;
    epoch : epoch_t;
    far_valid : boolean;
    far_epoch : epoch_t;
    dead : boolean;
    settle : settle_t;

    -- transmit
    base : seq_t;
    fill : 0..WINDOW;
    send : 0..WINDOW;
    sent : 0..WINDOW;
    window : array [0..WINDOW-1] of slot_t;
    used : count_t;
    far_count : count_t;
    timeouts : 0..REPLAY_LIMIT-1;
    silence : 0..SILENCE_LIMIT-1;
    update : boolean;
    nak_due : boolean;
    packet : packet_t;
    tail_next : boolean;

    -- receive
    last_good : seq_t;
    nak_sent : boolean;
    advertised : count_t;
    balance : 0..CREDITS;
    occupancy : 0..CREDITS;
    open : boolean;

    -- checker state
    cleared : 0..PACKET_MAX;
    fresh : boolean;
    far_resets : 0..RESETS;
    heard_gone : boolean;
  end;

var
  port : array [port_id] of port_t;
  channel : array [port_id] of channel_t;
  talker : port_id;
  resets_left : 0..RESETS;

-- helpers

function other(p : port_id) : port_id;
begin
  for q : port_id do
    if q != p then
      return q;
    end;
  end;
  error "a port without a far end";
end;

function any_dead() : boolean;
begin
  return exists q : port_id do port[q].dead end;
end;

function sends_data(p : port_id) : boolean;
begin
  return DATA_BOTH_WAYS | p = talker;
end;

function receives_data(p : port_id) : boolean;
begin
  return DATA_BOTH_WAYS | p != talker;
end;

function shifted(value : packet_t; amount : 0..PACKET_MAX + 2) : packet_t;
begin
  if value - amount < -2 then
    return -2;
  end;
  return value - amount;
end;

-- Packet numbers are kept relative to the receiving egress, so every
-- number on the stream from s moves down when a packet is opened there.
procedure renumber(s : port_id; amount : 0..PACKET_MAX + 2);
begin
  alias q : port[s] do
    for i : 0..WINDOW-1 do
      if i < q.fill then
        q.window[i].packet := shifted(q.window[i].packet, amount);
      end;
    end;
    q.packet := shifted(q.packet, amount);
  end;
  alias r : port[other(s)] do
    if r.cleared > amount then
      r.cleared := r.cleared - amount;
    else
      r.cleared := 0;
    end;
  end;
  alias c : channel[s] do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < c.fill then
        if c.flits[i].kind = data then
          c.flits[i].slot.packet := shifted(c.flits[i].slot.packet, amount);
        end;
      end;
    end;
  end;
end;

procedure next_packet(p : port_id);
begin
  if port[p].packet = PACKET_MAX then
    error "PACKET_MAX too small for this run";
  end;
  port[p].packet := port[p].packet + 1;
  port[p].tail_next := false;
end;

-- channels

-- a flit from p has left the line
procedure flit_gone(p : port_id);
begin
  if port[p].settle = settle_flight then
    port[p].settle := settled;
  end;
end;

-- A flit sent to a settling port is lost at once (see start_settle).
procedure push(p : port_id; f : flit_t);
begin
  if port[other(p)].settle = settled then
    alias c : channel[p] do
      assert c.fill < CHANNEL_DEPTH "push into a full channel";
      c.flits[c.fill] := f;
      c.fill := c.fill + 1;
    end;
  end;
end;

procedure pop(p : port_id);
begin
  alias c : channel[p] do
    for i : 0..CHANNEL_DEPTH-2 do
      c.flits[i] := c.flits[i+1];
    end;
    undefine c.flits[CHANNEL_DEPTH-1];
    c.fill := c.fill - 1;
  end;
end;

function header(p : port_id; kind : kind_t) : flit_t;
var f : flit_t;
begin
  undefine f;
  f.kind := kind;
  f.epoch := port[p].epoch;
  f.echo_valid := port[p].far_valid;
  if port[p].far_valid then
    f.echo := port[p].far_epoch;
  end;
  f.credit := port[p].advertised;
  f.sender_gone := false;
  f.echo_gone := kind = data & port[p].far_valid & port[p].heard_gone;
  if kind = init_flit then
    f.ack := LAST_GOOD_START;
    f.nak := false;
  else
    f.ack := port[p].last_good;
    f.nak := port[p].nak_due;
  end;
  return f;
end;

-- An init flit sent to a settling far end is lost at once, which ends the
-- flight of the first one at once too.
procedure send_init(p : port_id);
begin
  push(p, header(p, init_flit));
  if port[p].settle = settle_wait then
    if port[other(p)].settle = settled then
      port[p].settle := settle_flight;
    else
      port[p].settle := settled;
    end;
  end;
end;

-- link reset and re-init

-- The checker treats every link reset and re-init as a new instance of the
-- port. Flits already on the line in either direction, and whatever the far
-- end sends before it hears from the new instance, belong to the old one.
procedure new_instance(p : port_id);
begin
  for d : port_id do
    alias c : channel[d] do
      for i : 0..CHANNEL_DEPTH-1 do
        if i < c.fill then
          if d = p then
            c.flits[i].sender_gone := true;
          elsif c.flits[i].kind = data then
            c.flits[i].echo_gone := true;
          end;
        end;
      end;
    end;
  end;
  port[other(p)].heard_gone := port[other(p)].far_valid;
  port[p].heard_gone := false;
end;

procedure clear_link(p : port_id);
begin
  new_instance(p);

  alias q : port[p] do
    q.link := link_init;

    q.base := 0;
    q.fill := 0;
    q.send := 0;
    q.sent := 0;
    undefine q.window;
    q.used := 0;
    q.far_count := 0;
    q.timeouts := 0;
    q.silence := 0;
    q.update := false;
    q.nak_due := false;
    cover "link reset inside a packet at the packer" q.tail_next;
    if q.tail_next & PACKER_DISCARD then
      next_packet(p);
    end;
    if q.packet > 0 then
      port[other(p)].cleared := q.packet;
    else
      port[other(p)].cleared := 0;
    end;
    port[other(p)].fresh := false;

    q.last_good := LAST_GOOD_START;
    q.nak_sent := false;
    cover "link reset with crossbar credit held" q.balance > 0 & q.balance < CREDITS;
    if ADVERTISE_AT_INIT = 0 then
      q.advertised := q.balance;
    elsif ADVERTISE_AT_INIT = 1 then
      q.advertised := 0;
    end;
    cover "link reset inside a packet at the egress" q.open;
    if q.open & EGRESS_ABORT then
      q.open := false;
    end;
  end;
end;

-- A settling port drops every flit until its first init flit of the epoch
-- has left the line and every flit that the far end sent before then has
-- arrived. The model loses those flits on the line instead: the line to the
-- port is emptied here, and the far end's flits are lost as they are sent
-- until the first init flit has arrived or been lost. A far end that is never
-- held back by a full line can still do all it could do otherwise, so nothing
-- is missed. The first init flit leaves on entry to INIT if the line has room.
procedure start_settle(p : port_id);
begin
  if SETTLE then
    cover "settle with far flits on the line" channel[other(p)].fill > 0;
    port[p].settle := settle_wait;
    alias c : channel[other(p)] do
      for i : 0..CHANNEL_DEPTH-1 do
        undefine c.flits[i];
      end;
      c.fill := 0;
    end;
    flit_gone(other(p));
    if channel[p].fill = 0 then
      send_init(p);
    end;
  end;
end;

-- A wrap stands for EPOCH_SIZE link resets in a row that the far end never
-- sees. It costs one reset of the budget and leaves the epoch where it was,
-- but it passes epoch 0, so the port settles afterwards. Taking epoch 0
-- starts a settle, and a link reset during one starts it again.
procedure link_reset(p : port_id; wrap : boolean);
begin
  assert resets_left > 0 "reset without budget";
  resets_left := resets_left - 1;
  if !wrap then
    port[p].epoch := (port[p].epoch + 1) % EPOCH_SIZE;
  end;
  cover "wrap while up with far flits on the line" wrap & port[p].link = link_up & channel[other(p)].fill > 0;
  port[p].far_valid := false;
  undefine port[p].far_epoch;
  clear_link(p);
  port[p].far_resets := 0;
  port[other(p)].far_resets := port[other(p)].far_resets + 1;
  port[other(p)].fresh := false;
  if wrap | port[p].epoch = 0 | port[p].settle != settled then
    start_settle(p);
  end;
end;

-- A core reset also resets the crossbar behind the port, so the egress
-- forgets an open packet without an abort and the credits start over.
procedure core_reset(p : port_id);
begin
  assert resets_left > 0 "reset without budget";
  resets_left := resets_left - 1;
  alias q : port[p] do
    cover "core reset while up with far flits on the line" q.link = link_up & channel[other(p)].fill > 0;
    q.epoch := 0;
    q.far_valid := false;
    undefine q.far_epoch;
    q.balance := 0;
    q.occupancy := 0;
    q.open := false;
    q.fresh := false;
    if q.tail_next then
      next_packet(p);
    end;
    clear_link(p);
    q.advertised := 0;
    q.far_resets := 0;
  end;
  start_settle(p);
  port[other(p)].far_resets := port[other(p)].far_resets + 1;
end;

-- receive path

procedure deliver(r : port_id; slot : slot_t);
begin
  alias q : port[r] do
    if q.balance = 0 then
      error "slot delivered without a crossbar credit";
    end;
    q.balance := q.balance - 1;
    q.occupancy := q.occupancy + 1;

    if slot.last then
      if !q.open | slot.packet != -1 then
        error "packet tail out of order";
      end;
      q.open := false;
    else
      if q.open then
        error "packets merged at the egress";
      end;
      if slot.packet < 0 then
        error "duplicate packet";
      end;
      if slot.packet > q.cleared then
        error "packet lost without a link reset";
      end;
      cover "packets lost to a link reset" slot.packet > 0;
      if slot.packet >= q.cleared then
        q.fresh := true;
      end;
      q.open := true;
      renumber(other(r), slot.packet + 1);
    end;
  end;
end;

procedure take_header(r : port_id; f : flit_t);
var acked : seq_t;
begin
  alias q : port[r] do
    acked := (f.ack - q.base + 1 + SEQ_SIZE) % SEQ_SIZE;
    if acked > q.sent then
      error "acknowledge of a flit never sent";
    end;
    if acked > 0 then
      for i : 0..WINDOW-1 do
        if i + acked < q.fill then
          q.window[i] := q.window[i + acked];
        else
          undefine q.window[i];
        end;
      end;
      q.fill := q.fill - acked;
      q.sent := q.sent - acked;
      if q.send > acked then
        q.send := q.send - acked;
      else
        q.send := 0;
      end;
      q.base := (q.base + acked) % SEQ_SIZE;
      q.timeouts := 0;
    end;
    if f.nak then
      cover "NAK restarts a replay in progress" q.send > 0 & q.send < q.fill;
      q.send := 0;
    end;
    q.far_count := f.credit;
    q.silence := 0;
  end;
end;

procedure take_data(r : port_id; f : flit_t);
var ahead : seq_t;
begin
  alias q : port[r] do
    ahead := (f.seq - q.last_good - 1 + 2 * SEQ_SIZE) % SEQ_SIZE;
    if ahead = 0 then
      if f.echo_gone then
        error "data flit of an old link accepted";
      end;
      cover "first data flit after init" q.last_good = LAST_GOOD_START & f.seq = 0;
      deliver(r, f.slot);
      q.last_good := f.seq;
      q.nak_sent := false;
      q.update := true;
    elsif ahead < SEQ_SIZE / 2 then
      cover "gap triggers a NAK" !q.nak_sent;
      if !q.nak_sent then
        q.nak_due := true;
        q.nak_sent := true;
      end;
    else
      cover "duplicate dropped" true;
      q.update := true;
    end;
  end;
end;

procedure receive_good(r : port_id; f : flit_t);
var reused : boolean;
begin
  alias q : port[r] do
    assert q.settle = settled "a settling port received a flit";

    if f.kind = init_flit then
      reused := q.far_valid & f.epoch = q.far_epoch;
      if !q.far_valid | (INIT_EPOCH_CHECK & !reused) | (!INIT_EPOCH_CHECK & q.link = link_up)
         | (NO_ECHO_REINIT & q.link = link_up & !f.echo_valid) then
        q.far_valid := true;
        q.far_epoch := f.epoch;
        if q.link = link_up then
          if q.far_resets = 0 then
            error "link re-init without a far-end reset";
          end;
          q.far_resets := q.far_resets - 1;
          cover "re-init on a new far epoch" !reused;
          cover "re-init on a reused far epoch" reused | !NO_ECHO_REINIT;
          clear_link(r);
        end;
      elsif q.link = link_up then
        cover "repeated init ignored while up" true;
      end;
      if q.link = link_init & f.epoch = q.far_epoch then
        q.heard_gone := f.sender_gone;
      end;
    end;

    if !(q.far_valid & f.epoch = q.far_epoch & f.echo_valid & f.echo = q.epoch) then
      cover "stale flit dropped in INIT" q.link = link_init & f.kind != init_flit;
      return;
    end;
    if f.kind = init_flit & q.link = link_up then
      return;
    end;

    if q.link = link_init then
      q.link := link_up;
      q.update := true;
      q.heard_gone := f.sender_gone;
    end;
    take_header(r, f);
    if f.kind = data then
      take_data(r, f);
    end;
  end;
end;

procedure receive_bad(r : port_id);
begin
  alias q : port[r] do
    if receives_data(r) & q.link = link_up & !q.nak_sent then
      q.nak_due := true;
      q.nak_sent := true;
    end;
  end;
end;

-- start: both ports just out of core reset, the crossbar's initial grant not yet given

ruleset t : port_id do
  startstate "power-up"
    undefine port;
    undefine channel;
    talker := t;
    resets_left := RESETS;
    for p : port_id do
      alias q : port[p] do
        q.epoch := 0;
        q.far_valid := false;
        q.dead := false;
        q.settle := settled;
        q.heard_gone := false;
        q.packet := 0;
        q.tail_next := false;
        q.balance := 0;
        q.occupancy := 0;
        q.advertised := 0;
        q.open := false;
        q.cleared := 0;
        q.fresh := false;
        q.far_resets := 0;
      end;
      channel[p].fill := 0;
    end;
    for p : port_id do
      clear_link(p);
    end;
  end;
end;

ruleset p : port_id do
  alias q : port[p]; far : port[other(p)] do

    -- local events

    rule "link reset" !q.dead & !any_dead() & resets_left > 0 ==>
    begin
      link_reset(p, false);
    end;

    rule "core reset" CORE_RESET & !q.dead & !any_dead() & resets_left > 0 ==>
    begin
      core_reset(p);
    end;

    rule "link resets until the epoch wraps" WRAP_RESET & !q.dead & !any_dead() & resets_left > 0 ==>
    begin
      link_reset(p, true);
    end;

    rule "far end dies" DEAD_PORT & !any_dead() & resets_left > 0 ==>
    begin
      far.dead := true;
    end;

    rule "crossbar grants a credit" !q.dead & receives_data(p) & q.balance + q.occupancy < CREDITS ==>
    begin
      q.balance := q.balance + 1;
      q.advertised := (q.advertised + 1) % COUNT_SIZE;
      if q.link = link_up then
        q.update := true;
      end;
    end;

    rule "crossbar frees a slot" !q.dead & q.occupancy > 0 ==>
    begin
      q.occupancy := q.occupancy - 1;
    end;

    -- transmit

    rule "send init flit" !q.dead & q.link = link_init & channel[p].fill = 0 ==>
    begin
      send_init(p);
    end;

    rule "pack slot" !q.dead & q.link = link_up & sends_data(p) & q.fill < WINDOW
                     & (q.far_count - q.used + COUNT_SIZE) % COUNT_SIZE > 0 ==>
    begin
      q.window[q.fill].packet := q.packet;
      q.window[q.fill].last := q.tail_next;
      q.fill := q.fill + 1;
      q.used := (q.used + 1) % COUNT_SIZE;
      if q.tail_next then
        next_packet(p);
      else
        q.tail_next := true;
      end;
    end;

    rule "send data flit" !q.dead & q.link = link_up & q.send < q.fill & channel[p].fill < CHANNEL_DEPTH ==>
    var f : flit_t;
    begin
      f := header(p, data);
      f.seq := (q.base + q.send) % SEQ_SIZE;
      f.slot := q.window[q.send];
      push(p, f);
      q.send := q.send + 1;
      if q.send > q.sent then
        q.sent := q.send;
      end;
      q.update := false;
      q.nak_due := false;
    end;

    rule "send control flit" !q.dead & q.link = link_up & q.send = q.fill & channel[p].fill < CHANNEL_DEPTH
                             & (q.update | q.nak_due | KEEPALIVE & channel[p].fill = 0) ==>
    begin
      push(p, header(p, control));
      q.update := false;
      q.nak_due := false;
    end;

    rule "timeout" !q.dead & q.link = link_up & q.fill > 0 ==>
    begin
      q.send := 0;
      if q.timeouts + 1 < REPLAY_LIMIT then
        q.timeouts := q.timeouts + 1;
      elsif REPLAY_LIMIT_RESET & resets_left > 0 then
        cover "replay limit takes the link down" true;
        link_reset(p, false);
      end;
    end;

    rule "keepalive interval without a header" SILENCE_RESET & !q.dead & q.link = link_up ==>
    begin
      if q.silence + 1 < SILENCE_LIMIT then
        q.silence := q.silence + 1;
      elsif resets_left > 0 then
        link_reset(p, false);
      end;
    end;

    -- channel from p to its far end

    rule "flit arrives" channel[p].fill > 0 & !far.dead ==>
    var f : flit_t;
    begin
      f := channel[p].flits[0];
      pop(p);
      receive_good(other(p), f);
      flit_gone(p);
    end;

    -- A bad flit that can't raise a NAK is the same step as a lost one, so
    -- the rule is left out there to save time.
    rule "flit arrives with a bad CRC" channel[p].fill > 0 & !far.dead
                                       & receives_data(other(p)) & far.link = link_up & !far.nak_sent ==>
    begin
      pop(p);
      receive_bad(other(p));
      flit_gone(p);
    end;

    rule "flit lost" channel[p].fill > 0 ==>
    begin
      pop(p);
      flit_gone(p);
    end;

  end;
end;

-- properties

liveness "link comes up and carries data once resets stop"
  any_dead() | forall p : port_id do
    port[p].link = link_up & (port[p].fresh | !sends_data(other(p)))
  end;

liveness "a dead far end takes the link down"
  forall p : port_id do
    !port[p].dead | port[other(p)].link != link_up
  end;
