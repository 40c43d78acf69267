-- Lane slot window

const
  FRAME_CHIRPS: 4;
  FRAMES: 2;
  CHIRPS: 8;
  ADDRESSES: 3;
  SLOTS: 4;
  QUARTERS: 4;

type
  chirp_t: 0 .. CHIRPS - 1;
  count_t: 0 .. CHIRPS;
  frame_t: 0 .. FRAMES;
  index_t: 0 .. FRAME_CHIRPS - 1;
  next_t: 0 .. FRAME_CHIRPS;
  slot_t: 0 .. SLOTS - 1;
  address_t: 0 .. ADDRESSES - 1;
  words_t: 0 .. ADDRESSES;
  measure_t: 0 .. 10000;

  link_phase_t: enum { BETWEEN, ANNOUNCED, IN_PACKET };
  chirp_state_t: enum { ABSENT, UNSETTLED, GOOD, FLAGGED };
  receive_t: enum { IDLE, AFTER_LINE_START, STORING, DROPPING };
  content_t: enum { RECEIVED, VERIFIED, REBUILT };

  -- Tag which chirp's data a slot word holds
  word_t: record
    chirp: chirp_t;
    content: content_t;
  end;

var
  -- Link transmitter
  link_frame: frame_t;
  link_next: next_t;
  link_phase: link_phase_t;
  link_words: words_t;
  link_chirp: chirp_t;
  link_lost: boolean;

  -- Frame relay and readout
  relayed: frame_t;
  read_out: count_t;

  -- Tracker frame state
  own_frame: frame_t;
  own_seen: boolean;
  own_high: index_t;
  own_known: boolean;
  own_follow: boolean;
  open_frame: frame_t;
  pending_frame: frame_t;

  -- Tracker window, oldest is chirp n
  oldest: count_t;
  status: array [chirp_t] of chirp_state_t;
  receive: receive_t;
  receive_chirp: chirp_t;
  receive_words: words_t;

  -- Rebuild of chirp n
  rebuilding: boolean;
  read_address: words_t;
  sent_address: words_t;

  -- Slot contents
  slot: array [slot_t] of array [address_t] of word_t;

  -- Checker of what reaches the top
  top_next: count_t;


-- Chirp arithmetic

function frame_of(chirp: count_t): frame_t;
begin
  return chirp / FRAME_CHIRPS + 1;
end;

function index_of(chirp: count_t): index_t;
begin
  return chirp % FRAME_CHIRPS;
end;

function is_last(chirp: count_t): boolean;
begin
  return chirp % FRAME_CHIRPS = FRAME_CHIRPS - 1;
end;

-- Test (frame, index) order
function before(chirp: count_t; frame: frame_t; index: index_t): boolean;
begin
  return frame_of(chirp) < frame
         | (frame_of(chirp) = frame & index_of(chirp) < index);
end;

function in_window(chirp: count_t): boolean;
begin
  return chirp < CHIRPS
         & chirp >= oldest
         & chirp <= oldest + 2
         & open_frame != 0
         & (frame_of(chirp) = open_frame | frame_of(chirp) = pending_frame);
end;

-- Test a chirp against the highest Line Start seen on the link
function behind_link(chirp: count_t): boolean;
begin
  if own_frame = 0 then
    return false;
  end;
  if frame_of(chirp) < own_frame then
    return true;
  end;
  return frame_of(chirp) = own_frame & own_seen & index_of(chirp) <= own_high;
end;

function quarter_free(): boolean;
begin
  return oldest - read_out < QUARTERS;
end;


-- Ownership

-- Test whether a slot word is still needed by a chirp not yet sent
function needed(old: chirp_t; address: address_t): boolean;
begin
  if old >= oldest then
    return true;
  end;
  for user: chirp_t do
    if user >= oldest & user <= oldest + 2
       & (status[user] = UNSETTLED | status[user] = FLAGGED)
       & (old + 1 = user | old + 2 = user)
       & !(rebuilding & user = oldest & read_address > address) then
      return true;
    end;
  end;
  return false;
end;

-- Write words of chirp data into the slot of chirp owner
procedure write_slot(owner: chirp_t; address: address_t; data: chirp_t);
begin
  -- Check the word overwritten
  if !isundefined(slot[owner % SLOTS][address].chirp) then
    if slot[owner % SLOTS][address].chirp != owner then
      assert !needed(slot[owner % SLOTS][address].chirp, address)
        "slot word overwritten while a chirp still needs it";
    end;
  end;

  slot[owner % SLOTS][address].chirp := data;
  slot[owner % SLOTS][address].content := RECEIVED;
end;

-- Test that a slot word holds good data of a chirp
function holds(chirp: chirp_t; address: address_t): boolean;
begin
  if isundefined(slot[chirp % SLOTS][address].chirp) then
    return false;
  end;
  return slot[chirp % SLOTS][address].chirp = chirp
         & slot[chirp % SLOTS][address].content != RECEIVED;
end;

-- Clear words that no chirp can need again
procedure forget();
begin
  for target: slot_t do
    for address: address_t do
      if !isundefined(slot[target][address].chirp) then
        if slot[target][address].chirp + 2 < oldest then
          undefine slot[target][address];
        end;
      end;
    end;
  end;
end;


-- Window

-- Give each chirp entering the window its state
procedure fill_window();
begin
  for chirp: chirp_t do
    if in_window(chirp) & status[chirp] = ABSENT then
      if behind_link(chirp) then
        cover "chirp missing on entering the window" true;
        status[chirp] := FLAGGED;
      else
        status[chirp] := UNSETTLED;
      end;
    end;
  end;
end;

procedure end_packet();
begin
  receive := IDLE;
  undefine receive_chirp;
  undefine receive_words;
end;

-- End a Line Start's claim at the next packet header
procedure next_header();
begin
  switch receive
  case IDLE, AFTER_LINE_START:
    end_packet();
  else
    error "packet header inside a long packet";
  end;
end;

-- Send chirp n and move the window
procedure advance();
begin
  assert top_next = oldest "chirp sent out of order";
  top_next := top_next + 1;

  -- Close the frame after its last chirp
  if is_last(oldest) then
    if pending_frame != 0 then
      cover "pending frame opened" true;
    end;
    open_frame := pending_frame;
    pending_frame := 0;
  end;

  status[oldest] := ABSENT;
  oldest := oldest + 1;
  fill_window();
  forget();
end;


-- Tracker entry handlers

-- Settle the chirp of a waiting Line Start or of a stored packet as missing
procedure settle_claim();
begin
  switch receive
  case AFTER_LINE_START, STORING:
    if status[receive_chirp] = UNSETTLED then
      status[receive_chirp] := FLAGGED;
    end;
  else
  end;
end;

-- Take a long packet's uncorrectable header as the packet of a waiting Line
-- Start. A short packet's header error changes nothing, so it has no handler.
procedure receive_long_error();
begin
  cover "long packet header error settles its chirp"
    receive = AFTER_LINE_START & status[receive_chirp] = UNSETTLED;
  settle_claim();
  next_header();
  own_follow := false;
end;

-- End a Line Start's wait for its long packet after the bound, settling its
-- chirp as missing, so that a later long packet is taken as an orphan
procedure receive_wait_end();
begin
  if receive = AFTER_LINE_START then
    cover "wait bound settles a waiting line start" status[receive_chirp] = UNSETTLED;
    settle_claim();
    end_packet();
    own_follow := false;
  end;
end;

-- Take the rx reset, synchronized as for rx_fifo
procedure receive_link_reset();
begin
  cover "link reset in a stored packet" receive = STORING;
  cover "link reset settles a waiting line start"
    receive = AFTER_LINE_START & status[receive_chirp] = UNSETTLED;
  settle_claim();
  end_packet();
  own_known := false;
  own_follow := false;
end;

procedure receive_frame_start(frame: frame_t);
begin
  next_header();
  own_frame := frame;
  own_seen := false;
  undefine own_high;
  own_known := true;
  own_follow := false;
end;

procedure receive_line_start(index: index_t);
var
  chirp: 0 .. CHIRPS + FRAME_CHIRPS;
begin
  next_header();
  own_known := true;
  own_follow := true;

  -- Drop a Line Start before any Frame Start
  if own_frame = 0 then
    cover "line start without a frame" true;
    return;
  end;

  -- Settle earlier chirps as missing
  for earlier: chirp_t do
    if in_window(earlier) & status[earlier] = UNSETTLED
       & before(earlier, own_frame, index) then
      status[earlier] := FLAGGED;
    end;
  end;

  -- Record the highest index
  if !own_seen then
    own_high := index;
  elsif index > own_high then
    own_high := index;
  end;
  own_seen := true;

  -- Drop a Line Start of a frame neither open nor pending
  if own_frame != open_frame & own_frame != pending_frame then
    cover "line start of a frame not relayed" true;
    return;
  end;

  chirp := (own_frame - 1) * FRAME_CHIRPS + index;
  if chirp < oldest then
    cover "line start behind the window" true;
  elsif chirp > oldest + 2 then
    cover "line start beyond the window" true;
  elsif status[chirp] != UNSETTLED then
    cover "line start of a settled chirp" true;
  else
    receive := AFTER_LINE_START;
    receive_chirp := chirp;
  end;
end;

-- Take a long packet without a Line Start as a Line Start of the chirp
-- after the highest index, settling that chirp too
procedure settle_after_high();
var
  next: next_t;
  chirp: 0 .. CHIRPS + FRAME_CHIRPS;
begin
  if own_seen then
    next := own_high + 1;
  else
    next := 0;
  end;
  if next = FRAME_CHIRPS then
    cover "long packet without a line start after the last index" true;
    return;
  end;
  chirp := (own_frame - 1) * FRAME_CHIRPS + next;
  assert chirp <= link_chirp "long packet without a line start settles a chirp still to come";
  cover "long packet without a line start settles its chirp" in_window(chirp) & status[chirp] = UNSETTLED;
  for earlier: chirp_t do
    if in_window(earlier) & status[earlier] = UNSETTLED
       & (before(earlier, own_frame, next) | earlier = chirp) then
      status[earlier] := FLAGGED;
    end;
  end;
  own_high := next;
  own_seen := true;
end;

procedure receive_long_start();
begin
  switch receive
  case AFTER_LINE_START:
    if status[receive_chirp] != UNSETTLED then
      -- Drop the packet of a chirp settled since its Line Start
      cover "long packet of a settled chirp" true;
      receive := DROPPING;
      undefine receive_chirp;
    elsif receive_chirp = oldest + 2 & status[oldest] != GOOD & !rebuilding then
      -- Apply the n + 2 rule
      assert status[oldest] = FLAGGED "chirp n unsettled at the packet of n + 2";
      cover "n + 2 dropped" true;
      status[receive_chirp] := FLAGGED;
      receive := DROPPING;
      undefine receive_chirp;
    else
      cover "chirp of the pending frame stored" frame_of(receive_chirp) = pending_frame;
      receive := STORING;
      receive_words := 0;
    end;
  case IDLE:
    if own_follow then
      cover "long packet of a dropped line start" true;
    elsif own_known & own_frame != 0 then
      settle_after_high();
    else
      cover "long packet after a link reset" true;
    end;
    receive := DROPPING;
  case STORING, DROPPING:
    error "long packet start inside a long packet";
  end;
  own_follow := false;
end;

-- Test that the link writer may store its next word
function writer_ready(): boolean;
begin
  if receive != STORING | !rebuilding then
    return true;
  end;
  return receive_words < read_address;
end;

procedure receive_payload(data: chirp_t);
begin
  switch receive
  case STORING:
    assert status[receive_chirp] = UNSETTLED "link writes the slot of a settled chirp";
    if rebuilding then
      cover "n + 2 written during a rebuild" receive_chirp = oldest + 2;
    end;
    write_slot(receive_chirp, receive_words, data);
    receive_words := receive_words + 1;
  case DROPPING:
  else
    error "payload outside a long packet";
  end;
end;

procedure receive_long_end(good: boolean);
begin
  switch receive
  case STORING:
    assert status[receive_chirp] = UNSETTLED "chirp settled twice";
    if good & receive_words = ADDRESSES then
      status[receive_chirp] := GOOD;
      for address: address_t do
        slot[receive_chirp % SLOTS][address].content := VERIFIED;
      end;
    else
      status[receive_chirp] := FLAGGED;
    end;
  case DROPPING:
  else
    error "long packet end outside a long packet";
  end;
  end_packet();
end;


-- Progress measure, raised by every rule so that every run ends

function measure(): measure_t;
var
  total: measure_t;
begin
  total := oldest * 1000 + relayed + read_out;
  total := total + link_frame * 100 + link_next * 10;
  switch link_phase
  case ANNOUNCED:
  case IN_PACKET:
    total := total + 1 + link_words;
  case BETWEEN:
    total := total + 9;
  end;
  if !link_lost then
    total := total + 1;
  end;
  for chirp: chirp_t do
    if status[chirp] = GOOD | status[chirp] = FLAGGED then
      total := total + 1;
    end;
  end;
  if rebuilding then
    total := total + 1 + read_address + sent_address;
  end;
  return total;
end;


startstate "after core reset"
begin
  link_frame := 0;
  link_next := 0;
  link_phase := BETWEEN;
  undefine link_words;
  undefine link_chirp;
  link_lost := false;

  relayed := 0;
  read_out := 0;

  own_frame := 0;
  own_seen := false;
  undefine own_high;
  own_known := false;
  own_follow := false;
  open_frame := 0;
  pending_frame := 0;

  oldest := 0;
  for chirp: chirp_t do
    status[chirp] := ABSENT;
  end;
  receive := IDLE;
  undefine receive_chirp;
  undefine receive_words;

  rebuilding := false;
  undefine read_address;
  undefine sent_address;

  undefine slot;
  top_next := 0;
end;


-- Link transmitter

ruleset lost: boolean do
  rule "link frame start"
    link_phase = BETWEEN & !link_lost & link_frame < FRAMES
  ==>
  var start: measure_t;
  begin
    start := measure();
    link_frame := link_frame + 1;
    link_next := 0;

    -- Send it, or lose its header
    if !lost then
      receive_frame_start(link_frame);
    end;
    assert measure() > start "rule without progress";
  end;
end;

-- Hold a Line Start until the same index of the previous frame is settled.
-- A deadline shorter than a frame ensures it in the design.
function previous_frame_settled(index: index_t): boolean;
begin
  if link_frame < 2 then
    return true;
  end;
  return status[(link_frame - 2) * FRAME_CHIRPS + index] != UNSETTLED;
end;

ruleset index: index_t do
  rule "link line start"
    link_phase = BETWEEN & !link_lost & link_frame != 0 & index >= link_next
    & previous_frame_settled(index)
  ==>
  var start: measure_t;
  begin
    start := measure();
    link_next := index + 1;
    link_phase := ANNOUNCED;
    link_chirp := (link_frame - 1) * FRAME_CHIRPS + index;
    receive_line_start(index);
    assert measure() > start "rule without progress";
  end;
end;

rule "link line start header uncorrectable"
  link_phase = BETWEEN & !link_lost & link_frame != 0 & link_next < FRAME_CHIRPS
==>
var start: measure_t;
begin
  start := measure();
  link_chirp := (link_frame - 1) * FRAME_CHIRPS + link_next;
  link_next := link_next + 1;
  link_phase := ANNOUNCED;
  assert measure() > start "rule without progress";
end;

rule "link long start"
  link_phase = ANNOUNCED
==>
var start: measure_t;
begin
  start := measure();
  link_phase := IN_PACKET;
  link_words := 0;
  receive_long_start();
  assert measure() > start "rule without progress";
end;

rule "link long header uncorrectable"
  link_phase = ANNOUNCED
==>
var start: measure_t;
begin
  start := measure();
  link_phase := BETWEEN;
  undefine link_chirp;
  receive_long_error();
  assert measure() > start "rule without progress";
end;

-- Lose the long packet on the link, so that the tracker sees nothing of it
rule "link long packet lost"
  link_phase = ANNOUNCED
==>
var start: measure_t;
begin
  start := measure();
  link_phase := BETWEEN;
  undefine link_chirp;
  link_lost := true;
  assert measure() > start "rule without progress";
end;

-- End the wait of a Line Start whose long packet was lost. The bound is far
-- shorter than a long packet, so it passes before the link's next header.
rule "line start wait bound"
  link_lost
==>
var start: measure_t;
begin
  start := measure();
  link_lost := false;
  receive_wait_end();
  assert measure() > start "rule without progress";
end;

-- Resume after a link reset, at the next chirp's long packet when its
-- Line Start fell in the reset
procedure link_resume(across: boolean);
begin
  if across then
    link_chirp := (link_frame - 1) * FRAME_CHIRPS + link_next;
    link_next := link_next + 1;
    link_phase := IN_PACKET;
    link_words := 0;
    receive_long_start();
  end;
end;

ruleset across: boolean do
  rule "link reset before a long packet"
    link_phase = ANNOUNCED & (!across | link_next < FRAME_CHIRPS)
  ==>
  var start: measure_t;
  begin
    start := measure();
    link_phase := BETWEEN;
    undefine link_chirp;
    receive_link_reset();
    link_resume(across);
    assert measure() > start "rule without progress";
  end;
end;

-- Resume after a link reset at the same chirp's long packet
rule "link reset before its own long packet"
  link_phase = ANNOUNCED
==>
var start: measure_t;
begin
  start := measure();
  link_phase := IN_PACKET;
  link_words := 0;
  receive_link_reset();
  receive_long_start();
  assert measure() > start "rule without progress";
end;

rule "link payload word"
  link_phase = IN_PACKET & link_words < ADDRESSES & writer_ready()
==>
var start: measure_t;
begin
  start := measure();
  link_words := link_words + 1;
  receive_payload(link_chirp);
  assert measure() > start "rule without progress";
end;

ruleset good: boolean do
  rule "link long end"
    link_phase = IN_PACKET & (!good | link_words = ADDRESSES)
  ==>
  var start: measure_t;
  begin
    start := measure();
    link_phase := BETWEEN;
    undefine link_words;
    undefine link_chirp;
    receive_long_end(good);
    assert measure() > start "rule without progress";
  end;
end;

ruleset across: boolean do
  rule "link reset in a packet"
    link_phase = IN_PACKET & (!across | link_next < FRAME_CHIRPS)
  ==>
  var start: measure_t;
  begin
    start := measure();
    link_phase := BETWEEN;
    undefine link_words;
    undefine link_chirp;
    receive_link_reset();
    link_resume(across);
    assert measure() > start "rule without progress";
  end;
end;


-- Frame relay and readout

rule "relay frame start"
  relayed < FRAMES
==>
var start: measure_t;
begin
  start := measure();
  relayed := relayed + 1;

  -- Open it at once without an open frame, else hold it
  if open_frame = 0 then
    open_frame := relayed;
  else
    cover "frame start held as pending" true;
    pending_frame := relayed;
  end;
  fill_window();
  assert measure() > start "rule without progress";
end;

rule "readout frees a quarter"
  read_out < oldest
==>
var start: measure_t;
begin
  start := measure();
  read_out := read_out + 1;
  assert measure() > start "rule without progress";
end;


-- Deadlines

ruleset chirp: chirp_t do
  rule "deadline"
    in_window(chirp) & status[chirp] = UNSETTLED
  ==>
  var start: measure_t;
  begin
    start := measure();
    status[chirp] := FLAGGED;

    -- Discard a long packet in progress for it
    if receive = STORING then
      if receive_chirp = chirp then
        cover "deadline during a long packet" true;
        receive := DROPPING;
        undefine receive_chirp;
        undefine receive_words;
      end;
    end;
    assert measure() > start "rule without progress";
  end;
end;


-- Stream or rebuild chirp n

rule "stream chirp n"
  oldest < CHIRPS & status[oldest] = GOOD & quarter_free()
==>
var start: measure_t;
begin
  start := measure();
  for address: address_t do
    assert holds(oldest, address) "streamed word is not the received chirp";
  end;
  advance();
  assert measure() > start "rule without progress";
end;

rule "start rebuild of chirp n"
  oldest < CHIRPS & status[oldest] = FLAGGED & !rebuilding & quarter_free()
  & (is_last(oldest) | status[oldest + 1] = GOOD | status[oldest + 1] = FLAGGED)
==>
var start: measure_t;
begin
  start := measure();
  if is_last(oldest) then
    cover "last chirp rebuilt with the next frame pending" pending_frame != 0;
  end;
  if index_of(oldest) = 0 then
    cover "first chirp of a frame rebuilt" oldest > 0;
  end;
  rebuilding := true;
  read_address := 0;
  sent_address := 0;
  assert measure() > start "rule without progress";
end;

rule "rebuild reads neighbours"
  rebuilding & read_address < ADDRESSES
==>
var start: measure_t;
begin
  start := measure();

  -- Check the neighbours that the predictor flags let it use
  if index_of(oldest) >= 1 then
    assert holds(oldest - 1, read_address) "rebuild reads a wrong n - 1";
    cover "rebuilt n - 1 read back" slot[(oldest - 1) % SLOTS][read_address].content = REBUILT;
  end;
  if index_of(oldest) >= 2 then
    assert holds(oldest - 2, read_address) "rebuild reads a wrong n - 2";
  end;
  if !is_last(oldest) then
    if status[oldest + 1] = GOOD then
      assert holds(oldest + 1, read_address) "rebuild reads a wrong n + 1";
      cover "rebuild from both neighbours" index_of(oldest) >= 2;
    end;
  end;
  cover "read address passes a waiting writer"
    receive = STORING & receive_words = read_address & link_phase = IN_PACKET;

  read_address := read_address + 1;
  assert measure() > start "rule without progress";
end;

rule "rebuild sends and writes back"
  rebuilding & sent_address < read_address
==>
var start: measure_t;
begin
  start := measure();
  write_slot(oldest, sent_address, oldest);
  slot[oldest % SLOTS][sent_address].content := REBUILT;
  sent_address := sent_address + 1;

  -- Finish the chirp after its last word
  if sent_address = ADDRESSES then
    rebuilding := false;
    undefine read_address;
    undefine sent_address;
    advance();
  end;
  assert measure() > start "rule without progress";
end;


-- Idle once every chirp is sent, so that only an unfinished run can stop

rule "every chirp sent"
  oldest = CHIRPS
==>
begin
end;


-- Properties

invariant "window holds at most three chirps"
  forall chirp: chirp_t do
    status[chirp] != ABSENT -> in_window(chirp)
  end;

invariant "rebuild only of a flagged chirp n"
  rebuilding -> (oldest < CHIRPS & status[oldest] = FLAGGED);

invariant "each chirp sent once"
  top_next = oldest;
