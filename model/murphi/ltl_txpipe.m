-- Transmit pipeline of one port, cycle by cycle: packer, window banks, paced sender, retry pointers

const
  WINDOW : 4;
  INDEX_SIZE : 8;
  SLOTS : 2;
  WORDS : 4;
  PACE : 5;

  -- The drain liveness pass is slow, so it runs in its own configuration
  -- with the TX FIFO threshold always met.
  FIFO_STALLS : true;
  CHECK_DRAIN : false;

  -- The sender's flit stays allocated until its last word is read, even
  -- when an acknowledge frees it. The variant without this rule fails.
  HOLD_READ_FLIT : true;

type
  index_t : 0..INDEX_SIZE-1;
  distance_t : 0..INDEX_SIZE-1;
  bank_id : 0..1;
  row_t : 0..WINDOW/2-1;
  stored_t : 0..SLOTS;
  step_t : 0..WORDS-1;
  event_t : enum { no_event, ack_event, nak_event, timeout_event };
  input_t : 0..2 * WINDOW + 2;

  -- A stored word carries the index of the flit that wrote it, W0 also the
  -- number of slots in the flit.
  data_t : record
    flit : index_t;
    count : 0..SLOTS;
  end;

  access_t : record
    write : boolean;
    row : row_t;
    word : stored_t;
    data : data_t;
    flit : index_t;
  end;

  read_t : record
    word : stored_t;
    data : data_t;
    flit : index_t;
  end;

  bank_t : record
    request : access_t;
    register : access_t;
    words : array [row_t] of array [stored_t] of data_t;
  end;

var
  bank : array [bank_id] of bank_t;
  output : read_t;
  rdata : read_t;

  -- retry pointers
  ack : index_t;
  send : index_t;
  head : index_t;

  -- packer
  fill : 0..SLOTS;

  -- sender
  phase : 0..PACE-1;
  busy : boolean;
  current : index_t;
  step : step_t;

  -- checker state
  done : index_t;
  fresh : index_t;
  out_word : stored_t;
  out_count : 0..SLOTS;

function distance(first : index_t; last : index_t) : distance_t;
begin
  return (last + INDEX_SIZE - first) % INDEX_SIZE;
end;

function bank_of(flit : index_t) : bank_id;
begin
  return flit % 2;
end;

function row_of(flit : index_t) : row_t;
begin
  return (flit / 2) % (WINDOW / 2);
end;

-- Oldest flit that the packer must not overwrite
function oldest_held() : index_t;
begin
  if HOLD_READ_FLIT & busy & step <= SLOTS & distance(current, head) > distance(ack, head) then
    return current;
  end;
  return ack;
end;

-- Word leaving the rdata register towards header merge and CRC
procedure check_word(r : read_t);
begin
  if r.word != out_word then
    error "words of a flit out of order";
  end;
  if r.word = 0 then
    if isundefined(r.data.flit) then
      error "sent the descriptor word of a reallocated flit";
    end;
    if r.data.flit != r.flit then
      error "sent the descriptor word of another flit";
    end;
    out_count := r.data.count;
  elsif r.word <= out_count then
    if isundefined(r.data.flit) then
      error "sent a slot of a reallocated flit";
    end;
    if r.data.flit != r.flit then
      error "sent a slot of a freed flit";
    end;
  end;
  out_word := (r.word + 1) % (SLOTS + 1);
end;

startstate "window empty"
  undefine bank;
  undefine output;
  undefine rdata;
  ack := 0;
  send := 0;
  head := 0;
  fill := 0;
  phase := 0;
  busy := false;
  undefine current;
  step := 0;
  done := 0;
  fresh := 0;
  out_word := 0;
  out_count := 0;
end;

function event_of(input : input_t) : event_t;
begin
  if input = 0 then
    return no_event;
  elsif input <= WINDOW then
    return ack_event;
  elsif input <= 2 * WINDOW + 1 then
    return nak_event;
  end;
  return timeout_event;
end;

function target_of(input : input_t) : 0..WINDOW;
begin
  if input >= 1 & input <= WINDOW then
    return input;
  elsif input > WINDOW & input <= 2 * WINDOW + 1 then
    return input - WINDOW - 1;
  end;
  return 0;
end;

-- Input is none, an acknowledge of 1 to WINDOW flits, a NAK that
-- acknowledges 0 to WINDOW flits, or a timeout.
ruleset slot_in : boolean; start_ok : boolean; input : input_t do
  alias event : event_of(input); target : target_of(input) do
  rule "core cycle"
    (FIFO_STALLS | start_ok) & (event = no_event
    | (event = ack_event & target <= distance(ack, done))
    | (event = nak_event & target <= distance(ack, done))
    | (event = timeout_event & ack != send))
  ==>
  var
    read_bank : bank_id;
    reading : boolean;
    read_word : stored_t;
    held : index_t;
    sender_idle : boolean;
    packer_bank : bank_id;
    next_send : index_t;
    next_head : index_t;
    next_fill : 0..SLOTS;
    next_ack : index_t;
    flit : index_t;
  begin
    -- C3: rdata register to header merge
    if !isundefined(rdata.word) then
      check_word(rdata);
    end;
    rdata := output;

    -- C2: SRAM access
    undefine output;
    for b : bank_id do
      alias r : bank[b].register do
        if !isundefined(r.write) then
          if r.write then
            -- A flit's first slot reallocates the row, so older words are
            -- voided. A later read of the old flit then fails the check.
            if r.word = 1 then
              undefine bank[b].words[r.row];
            end;
            bank[b].words[r.row][r.word] := r.data;
          else
            output.word := r.word;
            output.data := bank[b].words[r.row][r.word];
            output.flit := r.flit;
          end;
        end;
      end;
    end;

    -- C1: bank registers
    for b : bank_id do
      bank[b].register := bank[b].request;
      undefine bank[b].request;
    end;

    -- C0: sender read request, paced at four words in five cycles
    held := oldest_held();
    sender_idle := send = head & !busy;
    next_send := send;
    reading := false;
    if phase != PACE - 1 then
      if busy then
        if step <= SLOTS then
          reading := true;
          read_word := step;
        end;
        if step = WORDS - 1 then
          busy := false;
          if current = done then
            done := (done + 1) % INDEX_SIZE;
          end;
        else
          step := step + 1;
        end;
      elsif send != head & start_ok then
        if distance(ack, send) >= distance(ack, head) then
          error "sender started a freed flit";
        end;
        if send = fresh then
          fresh := (fresh + 1) % INDEX_SIZE;
        elsif distance(ack, send) > distance(ack, fresh) then
          error "sender skipped a packed flit";
        end;
        busy := true;
        current := send;
        step := 1;
        reading := true;
        read_word := 0;
        next_send := (send + 1) % INDEX_SIZE;
      end;
    end;
    if reading then
      read_bank := bank_of(current);
      alias q : bank[read_bank].request do
        q.write := false;
        q.row := row_of(current);
        q.word := read_word;
        q.flit := current;
      end;
    end;

    -- C0: packer write request, stalled when the sender has the bank
    next_head := head;
    next_fill := fill;
    packer_bank := bank_of(head);
    if !(reading & read_bank = packer_bank) then
      if slot_in & fill < SLOTS & (fill > 0 | distance(held, head) < WINDOW) then
        if distance(ack, head) >= WINDOW then
          error "window overflow";
        end;
        alias q : bank[packer_bank].request do
          q.write := true;
          q.row := row_of(head);
          q.word := fill + 1;
          q.data.flit := head;
          undefine q.data.count;
        end;
        next_fill := fill + 1;
      elsif fill = SLOTS | (fill > 0 & !slot_in & sender_idle) then
        alias q : bank[packer_bank].request do
          q.write := true;
          q.row := row_of(head);
          q.word := 0;
          q.data.flit := head;
          q.data.count := fill;
        end;
        next_fill := 0;
        next_head := (head + 1) % INDEX_SIZE;
      end;
    end;

    -- retry: acknowledge, NAK and timeout
    next_ack := ack;
    if event = ack_event then
      next_ack := (ack + target) % INDEX_SIZE;
      if distance(ack, next_send) < target then
        next_send := next_ack;
      end;
    elsif event = nak_event then
      cover "NAK in the middle of a flit" busy;
      cover "NAK frees the flit being read" busy & step <= SLOTS & distance(ack, current) < target;
      next_ack := (ack + target) % INDEX_SIZE;
      next_send := next_ack;
    elsif event = timeout_event then
      cover "timeout in the middle of a replay" busy & distance(ack, current) + 1 < distance(ack, fresh);
      next_send := ack;
    end;
    if event = ack_event then
      cover "acknowledge frees the flit being read" busy & step <= SLOTS & distance(ack, current) < target;
    end;

    ack := next_ack;
    send := next_send;
    head := next_head;
    fill := next_fill;
    phase := (phase + 1) % PACE;
    cover "window full" distance(ack, head) = WINDOW;
  end;
  end;
end;

invariant "pointers in window order"
  distance(ack, send) <= distance(ack, head)
  & distance(ack, done) <= distance(ack, head)
  & distance(ack, fresh) <= distance(ack, head)
  & distance(ack, done) <= distance(ack, fresh)
  & distance(ack, head) <= WINDOW;

liveness "window drains"
  !CHECK_DRAIN | ack = head & fill = 0 & !busy;
