-- ============================================================================
-- link.m : block exchange between two link ends
-- ============================================================================
--
-- End A sends frames of two classes to end B, and B answers with ACK, NAK
-- and CREDIT blocks. Both ends run the INIT exchange and either or both may
-- be reset once. Class 0 is preemptable and carries the sequence, window
-- and credit rules. Class 1 is express and not retried, and its frames
-- interrupt class 0 frames without sequence numbers or credits. Sequence
-- numbers and credit totals are 2 bits wide instead of 8, with two
-- descriptors per class at A and one fabric buffer per class at B. A frame
-- is START, END and one data block for its last beat, and a preemptable
-- frame may be suspended between its START and END. Each direction is an
-- ordered channel of one block that may lose any block. A block whose
-- corruption a CRC detects counts as lost. In the second start state, one
-- corrupted block in either direction passes its CRC-8 as a CREDIT block
-- of class 0 with any total and transmit number, and each end keeps the
-- last CREDIT block of each class. A false block in the forward direction
-- acts only through its transmit number and one in the reverse direction
-- only through its total, since frames go only from A to B.
--
-- Three start states split the work to keep the run under five minutes:
-- class 0 retried with a reset of B, class 0 not retried with a reset of
-- A, B or both, and one retried class 0 frame interrupted by two express
-- frames without a reset. A reset end takes a new tag that may equal its
-- old one, since rst_n loses the old tag. To stay under five minutes, a
-- repeated tag is tried only in the second start state and when A alone
-- is reset, and an end takes a second tag on a stale echo only after a
-- reset, not at power-up, when nothing stale is in flight. The other two
-- start states keep no CREDIT blocks and see no false one, because the
-- kept blocks alone took the first start state past five minutes. For the
-- same reason the first start state resets neither A alone nor both ends,
-- so the loss of retried frames at the sender's own reset is not checked.
--
-- Left out: frames from B to A (the rules are symmetric), ACK blocks sent
-- by A, a retried express class and the express class's own sequence
-- numbers and credits (the rules are the same for every class), more than
-- one reset, gate timing and shapers, frame length and the 64-byte
-- suspension limit, lane alignment and markers, CTRL.restart, and the NAK
-- hold-off. The ACK_INTERVAL and REPLAY_TIMEOUT timers may expire at any
-- moment, and B sends its repeated ACK and CREDIT blocks whenever its
-- channel is empty. A sends IDLE or CREDIT only between frames.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CLASSES      : 2;
  SEQUENCES    : 4;
  DESCRIPTORS  : 2;
  BUFFERS      : 1;
  FORWARD_SIZE : 1;
  REVERSE_SIZE : 1;
  RESETS       : 1;
  PREEMPTABLE  : 0;
  EXPRESS      : 1;

  TAGS         : 4;
  IDENTITIES   : 8;
  UNLIMITED    : 3;

  -- Each switch below set to false gives a rule as first written, and
  -- the check then fails.
  -- a corrupted control-block field is caught by the CRC-8
  CRC8_CHECKED : true;
  -- INIT carries restart tags, not only the ack bit
  RESTART_TAGS : true;
  -- a retried START finds no free fabric buffer, so it is dropped and NAKed
  BUFFER_NAK   : true;
  -- a CREDIT skips e forward only for a class that is not retried
  SKIP_RETRIED : true;
  -- an IDLE or CREDIT closes a frame whose END was lost
  IDLE_CLOSES  : true;
  -- an INIT with waiting set and ack clear restarts a normal end
  FRESH_INIT_RESTARTS : true;
  -- an end that hears its own tag echoed before any INIT takes a new tag
  STALE_ECHO_RETAGS : true;
  -- a CREDIT block acts only together with the kept one before it
  CREDIT_COPIES : true;
  -- a START of the class makes the kept transmit number stale
  START_STALES_COPY : true;

type
  class_t    : 0..CLASSES-1;
  tag_t      : 0..TAGS-1;
  identity_t : 0..IDENTITIES-1;
  sequence_t : 0..SEQUENCES-1;
  count_t    : 0..DESCRIPTORS;
  buffer_t   : 0..BUFFERS;

  link_t     : enum { LINK_UP, LINK_WAIT, LINK_SEEN };
  stage_t    : enum { TX_NONE, TX_START, TX_END };
  pending_t  : enum { PEND_NONE, PEND_ACK, PEND_NAK };

  forward_kind_t : enum { F_START, F_DATA, F_END, F_RESUME, F_CREDIT, F_IDLE,
                          F_INIT };
  reverse_kind_t : enum { R_ACK, R_CREDIT, R_INIT };

  -- identity is a checking aid that no real block carries
  forward_block_t : record
    kind     : forward_kind_t;
    class    : class_t;
    sequence : sequence_t;
    identity : identity_t;
    corrupt  : boolean;
    ack      : boolean;
    waiting  : boolean;
    tag      : tag_t;
    echo     : tag_t;
  end;

  reverse_block_t : record
    kind  : reverse_kind_t;
    class : class_t;
    value : sequence_t;
    nak   : boolean;
    ack   : boolean;
    waiting : boolean;
    tag   : tag_t;
    echo  : tag_t;
  end;

  sender_class_t : record
    oldest   : sequence_t;
    next     : sequence_t;
    send     : sequence_t;
    queued   : count_t;
    far_total : sequence_t;
    kept_total : sequence_t;
    identity : identity_t;
    stage    : stage_t;
    on_wire  : identity_t;
  end;

  receive_frame_t : record
    open     : boolean;
    deliver  : boolean;
    ended    : boolean;
    identity : identity_t;
    intact   : boolean;
  end;

  receiver_class_t : record
    expected : sequence_t;
    total    : sequence_t;
    pending  : pending_t;
    fabric   : buffer_t;
    kept_next : sequence_t;
    frame    : receive_frame_t;
    -- delivery check
    next_identity : identity_t;
    may_repeat    : boolean;
    may_skip      : 0..RESETS;
  end;

var
  retried       : array [class_t] of boolean;
  frames_left   : array [class_t] of 0..UNLIMITED;
  resets_left   : 0..RESETS;
  false_credits_left : 0..1;
  copies_kept   : boolean;

  a_link        : link_t;
  a_tag         : tag_t;
  a_far_tag     : tag_t;
  a_answer      : boolean;
  a_class       : array [class_t] of sender_class_t;
  a_current     : 0..CLASSES;
  a_suspended   : boolean;

  b_link        : link_t;
  b_tag         : tag_t;
  b_far_tag     : tag_t;
  b_answer      : boolean;
  b_class       : array [class_t] of receiver_class_t;
  b_current     : 0..CLASSES;

  forward       : array [0..FORWARD_SIZE-1] of forward_block_t;
  forward_count : 0..FORWARD_SIZE;
  reverse       : array [0..REVERSE_SIZE-1] of reverse_block_t;
  reverse_count : 0..REVERSE_SIZE;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function plus(a : sequence_t; k : 0..SEQUENCES) : sequence_t;
begin
  return (a + k) % SEQUENCES;
end;

function distance(origin : sequence_t; target : sequence_t) : sequence_t;
begin
  return (target + SEQUENCES - origin) % SEQUENCES;
end;

function signed_distance(origin : sequence_t; target : sequence_t)
  : -(SEQUENCES / 2)..SEQUENCES / 2 - 1;
begin
  if distance(origin, target) < SEQUENCES / 2 then
    return distance(origin, target);
  else
    return distance(origin, target) - SEQUENCES;
  end;
end;

-- ahead by 1 to half the space less one
function ahead(origin : sequence_t; target : sequence_t) : boolean;
begin
  return distance(origin, target) >= 1
       & distance(origin, target) <= SEQUENCES / 2 - 1;
end;

function later(a : identity_t; k : 0..IDENTITIES) : identity_t;
begin
  return (a + k) % IDENTITIES;
end;

function gap(origin : identity_t; target : identity_t) : identity_t;
begin
  return (target + IDENTITIES - origin) % IDENTITIES;
end;

function available(c : class_t) : sequence_t;
begin
  return distance(a_class[c].next, a_class[c].far_total);
end;

function in_use(c : class_t) : 0..SEQUENCES+DESCRIPTORS+1;
begin
  if retried[c] then
    return distance(a_class[c].oldest, a_class[c].next) + a_class[c].queued;
  else
    return a_class[c].queued + (a_class[c].stage = TX_NONE ? 0 : 1);
  end;
end;

-- ============================================================================
-- Channels
-- ============================================================================

procedure push_forward(kind : forward_kind_t; c : class_t; s : sequence_t;
                       identity : identity_t);
var block : forward_block_t;
begin
  undefine block;
  block.kind := kind;
  switch kind
  case F_START:
    block.class := c; block.sequence := s; block.identity := identity;
    block.corrupt := false;
  case F_DATA, F_END:
    block.class := c; block.identity := identity;
  case F_RESUME:
    block.class := c;
  case F_CREDIT:
    block.class := c; block.sequence := s;
  case F_INIT:
    block.ack := a_link != LINK_WAIT;
    if RESTART_TAGS then
      block.waiting := a_link != LINK_UP;
      block.tag := a_tag;
      if block.ack then
        block.echo := a_far_tag;
      end;
    end;
  end;
  assert forward_count < FORWARD_SIZE "forward channel full";
  forward[forward_count] := block;
  forward_count := forward_count + 1;
end;

procedure pop_forward();
begin
  for i : 1..FORWARD_SIZE do
    if i < FORWARD_SIZE then
      forward[i-1] := forward[i];
    end;
  end;
  undefine forward[FORWARD_SIZE-1];
  forward_count := forward_count - 1;
end;

procedure push_reverse(kind : reverse_kind_t; c : class_t; v : sequence_t;
                       nak : boolean);
var block : reverse_block_t;
begin
  undefine block;
  block.kind := kind;
  switch kind
  case R_ACK:
    block.class := c; block.value := v; block.nak := nak;
  case R_CREDIT:
    block.class := c; block.value := v;
  case R_INIT:
    block.ack := b_link != LINK_WAIT;
    if RESTART_TAGS then
      block.waiting := b_link != LINK_UP;
      block.tag := b_tag;
      if block.ack then
        block.echo := b_far_tag;
      end;
    end;
  end;
  assert reverse_count < REVERSE_SIZE "reverse channel full";
  reverse[reverse_count] := block;
  reverse_count := reverse_count + 1;
end;

procedure pop_reverse();
begin
  for i : 1..REVERSE_SIZE do
    if i < REVERSE_SIZE then
      reverse[i-1] := reverse[i];
    end;
  end;
  undefine reverse[REVERSE_SIZE-1];
  reverse_count := reverse_count - 1;
end;

-- ============================================================================
-- End A, sender
-- ============================================================================

procedure a_clear_class(c : class_t);
begin
  a_class[c].oldest := 0;
  a_class[c].next := 0;
  a_class[c].send := 0;
  a_class[c].far_total := 0;
  undefine a_class[c].kept_total;
  a_class[c].stage := TX_NONE;
  undefine a_class[c].on_wire;
end;

-- rst_n loses the old tag, so the new one may repeat it
procedure a_reset(same_tag : boolean);
begin
  for c : class_t do
    -- frames sent and lost are skipped over
    if retried[c] then
      a_class[c].identity := later(a_class[c].identity,
        distance(a_class[c].oldest, a_class[c].next));
    end;
    if retried[c] & a_class[c].oldest != a_class[c].next
       & b_class[c].may_skip < RESETS then
      b_class[c].may_skip := b_class[c].may_skip + 1;
    end;
    a_class[c].queued := 0;
    a_clear_class(c);
  end;
  a_link := LINK_WAIT;
  if !same_tag then
    a_tag := (a_tag + 1) % TAGS;
  end;
  a_answer := false;
  undefine a_far_tag;
  a_current := CLASSES;
  a_suspended := false;
end;

-- unacknowledged frames count as not yet sent, a cut frame of a
-- class that is not retried is dropped
procedure a_restart();
begin
  for c : class_t do
    if retried[c] then
      a_class[c].queued := a_class[c].queued
        + distance(a_class[c].oldest, a_class[c].next);
      b_class[c].may_repeat := true;
    end;
    a_clear_class(c);
  end;
  a_link := LINK_SEEN;
  a_tag := (a_tag + 1) % TAGS;
  a_answer := false;
  a_current := CLASSES;
  a_suspended := false;
end;

procedure a_receive_ack(c : class_t; m : sequence_t; nak : boolean);
var s : sender_class_t;
begin
  s := a_class[c];
  if !retried[c] then
    error "ACK for a class that is not retried";
  end;
  if distance(s.oldest, m) <= distance(s.oldest, s.next) then
    s.identity := later(s.identity, distance(s.oldest, m));
    s.oldest := m;
    if distance(s.oldest, s.send) > distance(s.oldest, s.next) then
      s.send := m;
    end;
    if nak & m != s.next then
      s.send := m;
    end;
  end;
  a_class[c] := s;
end;

-- returns true when the block is still to be handled as traffic
function a_receive_link(block : reverse_block_t) : boolean;
begin
  if block.kind = R_INIT then
    if RESTART_TAGS then
      if a_link = LINK_UP then
        if block.tag != a_far_tag
           | FRESH_INIT_RESTARTS & block.waiting & !block.ack then
          a_restart();
          a_far_tag := block.tag;
        elsif block.waiting & block.ack & block.echo = a_tag then
          a_answer := true;
        end;
      else
        a_far_tag := block.tag;
        if block.ack & block.echo = a_tag
           & a_link = LINK_WAIT & resets_left = 0 & STALE_ECHO_RETAGS then
          -- the echo can be older than a reset that repeated the tag
          a_tag := (a_tag + 1) % TAGS;
          a_link := LINK_SEEN;
        elsif block.ack & block.echo = a_tag then
          -- tell the far end at once, so that no frame is sent into its wait
          a_link := LINK_UP;
          a_answer := true;
        else
          a_link := LINK_SEEN;
        end;
      end;
    else
      switch a_link
      case LINK_WAIT:
        a_link := (block.ack ? LINK_UP : LINK_SEEN);
      case LINK_SEEN:
        if block.ack then
          a_link := LINK_UP;
        end;
      case LINK_UP:
        if !block.ack then
          a_restart();
        end;
      end;
    end;
    return false;
  end;

  if a_link = LINK_SEEN & !RESTART_TAGS then
    a_link := LINK_UP;
  end;
  return a_link = LINK_UP;
end;

-- the first CREDIT block after a restart is only kept
procedure a_receive_credit(c : class_t; total : sequence_t);
var s : sender_class_t;
begin
  s := a_class[c];
  if !copies_kept then
    s.far_total := total;
  elsif !isundefined(s.kept_total) then
    -- each total is judged by the frames it leaves beyond n
    if signed_distance(s.next, total) < signed_distance(s.next, s.kept_total)
    then
      s.far_total := total;
    else
      s.far_total := s.kept_total;
    end;
  end;
  if copies_kept then
    s.kept_total := total;
  end;
  a_class[c] := s;
end;

procedure a_receive(block : reverse_block_t);
begin
  if a_receive_link(block) then
    switch block.kind
    case R_ACK:
      a_receive_ack(block.class, block.value, block.nak);
    case R_CREDIT:
      a_receive_credit(block.class, block.value);
    end;
  end;
end;

-- ============================================================================
-- End B, receiver
-- ============================================================================

-- shift the identities of a class by k, which keeps the checking aid
-- from multiplying the states
procedure normalize(c : class_t; k : identity_t);
begin
  a_class[c].identity := gap(k, a_class[c].identity);
  if !isundefined(a_class[c].on_wire) then
    a_class[c].on_wire := gap(k, a_class[c].on_wire);
  end;
  if b_class[c].frame.open then
    b_class[c].frame.identity := gap(k, b_class[c].frame.identity);
  end;
  b_class[c].next_identity := gap(k, b_class[c].next_identity);
  for i : 0..FORWARD_SIZE-1 do
    if i < forward_count then
      if (forward[i].kind = F_START | forward[i].kind = F_DATA
          | forward[i].kind = F_END) & forward[i].class = c then
        forward[i].identity := gap(k, forward[i].identity);
      end;
    end;
  end;
end;

-- a class that is not retried may lose frames but never repeats one
procedure b_check_delivery(c : class_t; identity : identity_t);
var r : receiver_class_t;
begin
  r := b_class[c];
  if !retried[c] then
    return;
  end;
  if identity = r.next_identity then
    r.next_identity := later(identity, 1);
    r.may_repeat := false;
  elsif r.may_skip > 0
        & gap(r.next_identity, identity) <= r.may_skip * DESCRIPTORS then
    r.next_identity := later(identity, 1);
    r.may_skip := 0;
  elsif r.may_repeat & gap(identity, r.next_identity) <= DESCRIPTORS then
  else
    error "frame delivered out of order, twice or after a loss";
  end;
  b_class[c] := r;
  normalize(c, r.next_identity);
end;

-- close an open frame, with _error unless it passed its check
procedure b_close(c : class_t; good : boolean);
var r : receiver_class_t;
begin
  r := b_class[c];
  if r.frame.deliver then
    if good then
      if retried[c] then
        r.expected := plus(r.expected, 1);
        r.pending := PEND_ACK;
      end;
      b_class[c] := r;
      b_check_delivery(c, r.frame.identity);
      r := b_class[c];
    else
      if retried[c] then
        r.total := plus(r.total, SEQUENCES - 1);
        r.pending := PEND_NAK;
      end;
    end;
  end;
  undefine r.frame;
  r.frame.open := false;
  b_class[c] := r;
  if b_current = c then
    b_current := CLASSES;
  end;
end;

procedure b_close_all();
begin
  for c : class_t do
    if b_class[c].frame.open then
      b_close(c, false);
    end;
  end;
end;

procedure b_open(c : class_t; deliver : boolean; identity : identity_t);
begin
  if deliver & c = PREEMPTABLE then
    if b_class[c].fabric >= BUFFERS then
      error "frame sent without a fabric buffer";
    end;
    b_class[c].fabric := b_class[c].fabric + 1;
  end;
  b_class[c].frame.open := true;
  b_class[c].frame.deliver := deliver;
  b_class[c].frame.ended := false;
  b_class[c].frame.identity := identity;
  b_class[c].frame.intact := true;
  b_current := c;
end;

procedure b_receive_start(c : class_t; s : sequence_t; identity : identity_t);
var r : receiver_class_t;
begin
  if b_class[c].frame.open then
    b_close(c, false);
  end;
  -- an express START may only suspend a preemptable frame before its END,
  -- and an express frame is never suspended
  if c = EXPRESS & b_current = PREEMPTABLE then
    if b_class[PREEMPTABLE].frame.ended then
      b_close(PREEMPTABLE, false);
    end;
  elsif c = PREEMPTABLE & b_current = EXPRESS then
    b_close(EXPRESS, false);
  end;
  r := b_class[c];

  if retried[c] then
    if s = r.expected then
      if r.fabric < BUFFERS | !BUFFER_NAK then
        b_open(c, true, identity);
      else
        -- the errored copy still holds the buffer
        b_open(c, false, identity);
        b_class[c].pending := PEND_NAK;
      end;
    elsif ahead(r.expected, s) then
      b_open(c, false, identity);
      b_class[c].pending := PEND_NAK;
    else
      b_open(c, false, identity);
      if r.pending = PEND_NONE then
        b_class[c].pending := PEND_ACK;
      end;
    end;
  elsif c = EXPRESS then
    b_open(c, true, identity);
  else
    if s = r.expected | ahead(r.expected, s) then
      b_class[c].total := plus(r.total, distance(r.expected, s));
      b_class[c].expected := plus(s, 1);
      b_open(c, true, identity);
    else
      error "START of a class that is not retried behind e";
    end;
  end;
end;

procedure b_receive_data(identity : identity_t);
var c : 0..CLASSES;
begin
  c := b_current;
  if c = CLASSES then
    -- RESUME lost, so the suspended frame can never end
    if b_class[PREEMPTABLE].frame.open then
      b_close(PREEMPTABLE, false);
    end;
    return;
  end;
  if identity != b_class[c].frame.identity then
    b_class[c].frame.intact := false;
  end;
  -- data before END means the END was lost
  if b_class[c].frame.ended then
    b_close(c, b_class[c].frame.intact);
  else
    b_class[c].frame.intact := false;
  end;
end;

procedure b_receive_end(identity : identity_t);
var c : 0..CLASSES;
begin
  c := b_current;
  if c = CLASSES then
    if b_class[PREEMPTABLE].frame.open then
      b_close(PREEMPTABLE, false);
    end;
    return;
  end;
  if identity != b_class[c].frame.identity | b_class[c].frame.ended then
    b_class[c].frame.intact := false;
  end;
  b_class[c].frame.ended := true;
end;

-- rst_n loses the old tag, so the new one may repeat it
procedure b_reset(same_tag : boolean);
begin
  for c : class_t do
    -- the fabric drops a frame left open by the reset
    if c = PREEMPTABLE & b_class[c].frame.open & b_class[c].frame.deliver then
      b_class[c].fabric := b_class[c].fabric - 1;
    end;
    undefine b_class[c].frame;
    b_class[c].frame.open := false;
    b_class[c].expected := 0;
    b_class[c].total := BUFFERS - b_class[c].fabric;
    b_class[c].pending := PEND_NONE;
    undefine b_class[c].kept_next;
  end;
  b_link := LINK_WAIT;
  if !same_tag then
    b_tag := (b_tag + 1) % TAGS;
  end;
  b_answer := false;
  undefine b_far_tag;
  b_current := CLASSES;
end;

procedure b_restart();
begin
  b_close_all();
  for c : class_t do
    b_class[c].total := distance(b_class[c].expected, b_class[c].total);
    b_class[c].expected := 0;
    b_class[c].pending := PEND_NONE;
    undefine b_class[c].kept_next;
  end;
  b_link := LINK_SEEN;
  b_tag := (b_tag + 1) % TAGS;
  b_answer := false;
end;

function b_receive_link(block : forward_block_t) : boolean;
begin
  if block.kind = F_INIT then
    if RESTART_TAGS then
      if b_link = LINK_UP then
        if block.tag != b_far_tag
           | FRESH_INIT_RESTARTS & block.waiting & !block.ack then
          b_restart();
          b_far_tag := block.tag;
        elsif block.waiting & block.ack & block.echo = b_tag then
          b_answer := true;
        end;
      else
        b_far_tag := block.tag;
        if block.ack & block.echo = b_tag
           & b_link = LINK_WAIT & resets_left = 0 & STALE_ECHO_RETAGS then
          -- the echo can be older than a reset that repeated the tag
          b_tag := (b_tag + 1) % TAGS;
          b_link := LINK_SEEN;
        elsif block.ack & block.echo = b_tag then
          -- tell the far end at once, so that no frame is sent into its wait
          b_link := LINK_UP;
          b_answer := true;
        else
          b_link := LINK_SEEN;
        end;
      end;
    else
      switch b_link
      case LINK_WAIT:
        b_link := (block.ack ? LINK_UP : LINK_SEEN);
      case LINK_SEEN:
        if block.ack then
          b_link := LINK_UP;
        end;
      case LINK_UP:
        b_close_all();
        if !block.ack then
          b_restart();
        end;
      end;
    end;
    return false;
  end;

  if b_link = LINK_SEEN & !RESTART_TAGS
     & (block.kind = F_START | block.kind = F_CREDIT) then
    b_link := LINK_UP;
  end;
  return b_link = LINK_UP;
end;

-- A retried class ignores the transmit number, so none is kept for it.
procedure b_receive_credit(c : class_t; s : sequence_t);
var r : receiver_class_t;
    counts : boolean;
begin
  r := b_class[c];
  if retried[c] & SKIP_RETRIED then
    return;
  end;

  counts := true;
  if copies_kept then
    counts := !isundefined(r.kept_next) & r.kept_next = s;
    r.kept_next := s;
  end;

  if counts & ahead(r.expected, s) then
    r.total := plus(r.total, distance(r.expected, s));
    r.expected := s;
  end;
  b_class[c] := r;
end;

procedure b_receive(block : forward_block_t);
begin
  if b_receive_link(block) then
    switch block.kind
    case F_START:
      if START_STALES_COPY then
        undefine b_class[block.class].kept_next;
      end;
      b_receive_start(block.class, block.sequence, block.identity);
      if block.corrupt & b_class[block.class].frame.open then
        b_class[block.class].frame.intact := false;
      end;
    case F_DATA:
      b_receive_data(block.identity);
    case F_END:
      b_receive_end(block.identity);
    case F_RESUME:
      if block.class != PREEMPTABLE then
        error "RESUME of the express class";
      end;
      if b_current = EXPRESS then
        b_close(EXPRESS, false);
      end;
      b_current := (b_class[PREEMPTABLE].frame.open ? PREEMPTABLE : CLASSES);
    case F_IDLE:
      -- no IDLE is sent inside a frame, so the END of an open one was lost
      if IDLE_CLOSES then
        b_close_all();
      end;
    case F_CREDIT:
      if IDLE_CLOSES then
        b_close_all();
      end;
      b_receive_credit(block.class, block.sequence);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- scenario 0 and 1: class 0 alone, retried or not, with a reset;
-- scenario 2: one class 0 frame and two express frames, no reset
ruleset scenario : 0..2 do
startstate "power up"
  retried[PREEMPTABLE] := scenario != 1;
  retried[EXPRESS] := false;
  resets_left := (scenario = 2 ? 0 : RESETS);
  false_credits_left := (scenario = 1 ? 1 : 0);
  copies_kept := CREDIT_COPIES & scenario = 1;
  frames_left[PREEMPTABLE] := (scenario = 2 ? 1 : UNLIMITED);
  frames_left[EXPRESS] := (scenario = 2 ? 2 : 0);
  for c : class_t do
    a_class[c].queued := 0;
    a_class[c].identity := 0;
    a_clear_class(c);
    undefine b_class[c].frame;
    b_class[c].frame.open := false;
    b_class[c].expected := 0;
    b_class[c].total := BUFFERS;
    b_class[c].pending := PEND_NONE;
    b_class[c].fabric := 0;
    undefine b_class[c].kept_next;
    b_class[c].next_identity := 0;
    b_class[c].may_repeat := false;
    b_class[c].may_skip := 0;
  end;
  a_link := LINK_WAIT;
  a_tag := 0;
  a_answer := false;
  undefine a_far_tag;
  a_current := CLASSES;
  a_suspended := false;
  b_link := LINK_WAIT;
  b_tag := 0;
  b_answer := false;
  undefine b_far_tag;
  b_current := CLASSES;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
end;
end;

-- ============================================================================
-- Fabric
-- ============================================================================

ruleset c : class_t do
  rule "fabric writes a frame to A"
    in_use(c) < (c = PREEMPTABLE ? DESCRIPTORS : 1) & frames_left[c] > 0
  ==>
  begin
    a_class[c].queued := a_class[c].queued + 1;
    if frames_left[c] != UNLIMITED then
      frames_left[c] := frames_left[c] - 1;
    end;
  end;

  rule "fabric frees a buffer at B"
    c = PREEMPTABLE & b_class[c].fabric > (b_class[c].frame.open & b_class[c].frame.deliver ? 1 : 0)
  ==>
  begin
    b_class[c].fabric := b_class[c].fabric - 1;
    b_class[c].total := plus(b_class[c].total, 1);
  end;
end;

-- ============================================================================
-- A transmit
-- ============================================================================

ruleset c : class_t do
  rule "A sends START"
    a_link = LINK_UP & !a_answer & forward_count < FORWARD_SIZE
    & a_class[c].stage = TX_NONE
    & (a_current = CLASSES & (c = EXPRESS | !a_suspended)
       | c = EXPRESS & a_current = PREEMPTABLE
         & a_class[PREEMPTABLE].stage = TX_START)
    & (retried[c] & a_class[c].send != a_class[c].next
       | a_class[c].queued > 0
         & (c = EXPRESS | available(c) >= 1 & available(c) <= BUFFERS))
  ==>
  var s : sender_class_t;
  begin
    s := a_class[c];
    if c = EXPRESS & a_current = PREEMPTABLE then
      a_suspended := true;
    end;
    if retried[c] then
      if s.send = s.next then
        s.next := plus(s.next, 1);
        s.queued := s.queued - 1;
      end;
      s.on_wire := later(s.identity, distance(s.oldest, s.send));
      push_forward(F_START, c, s.send, s.on_wire);
      s.send := plus(s.send, 1);
    else
      s.on_wire := s.identity;
      push_forward(F_START, c, s.next, s.on_wire);
      s.identity := later(s.identity, 1);
      if c = PREEMPTABLE then
        s.next := plus(s.next, 1);
      end;
      s.queued := s.queued - 1;
    end;
    s.stage := TX_START;
    a_class[c] := s;
    a_current := c;
    if !retried[c] then
      normalize(c, a_class[c].on_wire);
    end;
  end;

  rule "A sends data"
    a_link = LINK_UP & forward_count < FORWARD_SIZE & a_current = c
    & a_class[c].stage = TX_END
  ==>
  begin
    push_forward(F_DATA, c, 0, a_class[c].on_wire);
    a_class[c].stage := TX_NONE;
    undefine a_class[c].on_wire;
    a_current := CLASSES;
  end;

  rule "A sends END"
    a_link = LINK_UP & forward_count < FORWARD_SIZE & a_current = c
    & a_class[c].stage = TX_START
  ==>
  begin
    push_forward(F_END, c, 0, a_class[c].on_wire);
    a_class[c].stage := TX_END;
  end;
end;

rule "A sends RESUME"
  a_link = LINK_UP & forward_count < FORWARD_SIZE & a_suspended
  & a_current = CLASSES
==>
begin
  push_forward(F_RESUME, PREEMPTABLE, 0, 0);
  a_suspended := false;
  a_current := PREEMPTABLE;
end;

-- B needs the next transmit number only for a class that is not retried,
-- so a retried class 0 is sent IDLE in its place
rule "A idle, sends IDLE or CREDIT"
  a_link = LINK_UP & !a_answer & forward_count = 0
  & a_current = CLASSES & !a_suspended
==>
begin
  if retried[PREEMPTABLE] & SKIP_RETRIED then
    push_forward(F_IDLE, 0, 0, 0);
  else
    push_forward(F_CREDIT, PREEMPTABLE, a_class[PREEMPTABLE].next, 0);
  end;
end;

rule "A sends INIT"
  (a_link != LINK_UP | a_answer) & forward_count < FORWARD_SIZE
  & a_current = CLASSES & !a_suspended
==>
begin
  push_forward(F_INIT, 0, 0, 0);
  a_answer := false;
end;

-- ============================================================================
-- A receive
-- ============================================================================

rule "A receives"
  reverse_count > 0
==>
var block : reverse_block_t;
begin
  block := reverse[0];
  pop_reverse();
  a_receive(block);
end;

ruleset c : class_t do
  rule "A replay timer expires"
    a_link = LINK_UP & retried[c] & a_class[c].oldest != a_class[c].next
  ==>
  begin
    a_class[c].send := a_class[c].oldest;
  end;
end;

-- ============================================================================
-- B receive
-- ============================================================================

rule "B receives"
  forward_count > 0
==>
var block : forward_block_t;
begin
  block := forward[0];
  pop_forward();
  b_receive(block);
end;

-- ============================================================================
-- B transmit
-- ============================================================================

ruleset c : class_t do
  rule "B sends ACK or NAK"
    b_link = LINK_UP & reverse_count < REVERSE_SIZE & b_class[c].pending != PEND_NONE
  ==>
  begin
    push_reverse(R_ACK, c, b_class[c].expected, b_class[c].pending = PEND_NAK);
    b_class[c].pending := PEND_NONE;
  end;

  rule "B idle, repeats ACK"
    b_link = LINK_UP & reverse_count = 0 & retried[c]
  ==>
  begin
    push_reverse(R_ACK, c, b_class[c].expected, false);
  end;

  rule "B idle, repeats CREDIT"
    c = PREEMPTABLE & b_link = LINK_UP & reverse_count = 0
  ==>
  begin
    push_reverse(R_CREDIT, c, b_class[c].total, false);
  end;
end;

rule "B sends INIT"
  (b_link != LINK_UP | b_answer) & reverse_count < REVERSE_SIZE
==>
begin
  push_reverse(R_INIT, 0, 0, false);
  b_answer := false;
end;

-- ============================================================================
-- Channel faults
-- ============================================================================

rule "forward block lost"
  forward_count > 0
==>
begin
  pop_forward();
end;

rule "reverse block lost"
  reverse_count > 0
==>
begin
  pop_reverse();
end;

ruleset v : sequence_t do
  rule "forward field corrupted, CRC-8 passes"
    !CRC8_CHECKED & forward_count > 0
    & (forward[0].kind = F_START | forward[0].kind = F_CREDIT)
    & forward[0].sequence != v
  ==>
  begin
    forward[0].sequence := v;
    -- the frame CRC-32 covers the START fields
    if forward[0].kind = F_START then
      forward[0].corrupt := true;
    end;
  end;

  rule "reverse field corrupted, CRC-8 passes"
    !CRC8_CHECKED & reverse_count > 0 & reverse[0].kind != R_INIT
    & reverse[0].value != v
  ==>
  begin
    reverse[0].value := v;
  end;
end;

-- The corrupted block, or the idle block in an empty channel, is replaced.
-- Only class 0 is tried, because the express class has no credits here
-- and a false block of it acts as a lost one.
ruleset c : PREEMPTABLE..PREEMPTABLE; v : sequence_t do
  rule "false forward CREDIT passes its CRC-8"
    false_credits_left > 0
  ==>
  begin
    false_credits_left := false_credits_left - 1;
    if forward_count = FORWARD_SIZE then
      pop_forward();
    end;
    push_forward(F_CREDIT, c, v, 0);
  end;

  rule "false reverse CREDIT passes its CRC-8"
    false_credits_left > 0
  ==>
  begin
    false_credits_left := false_credits_left - 1;
    if reverse_count = REVERSE_SIZE then
      pop_reverse();
    end;
    push_reverse(R_CREDIT, c, v, false);
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- with class 0 retried only B is reset, and a repeated tag is tried only at A
ruleset same_tag : boolean do
  rule "A reset"
    resets_left > 0 & !retried[PREEMPTABLE]
  ==>
  begin
    resets_left := resets_left - 1;
    a_reset(same_tag);
  end;

end;

rule "B reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  b_reset(false);
end;

rule "both ends reset"
  resets_left > 0 & !retried[PREEMPTABLE]
==>
begin
  resets_left := resets_left - 1;
  a_reset(false);
  b_reset(false);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "descriptors within the class share"
  forall c : class_t do in_use(c) <= DESCRIPTORS end;

invariant "fabric buffers within the class share"
  forall c : class_t do b_class[c].fabric <= BUFFERS end;

-- A stale CREDIT block can leave A short of credit, never over it. The far
-- room is B's total less A's frames charged, or less e where B has counted
-- as lost frames that A has not numbered.
invariant "credit never above the far buffers"
  a_link != LINK_UP | b_link != LINK_UP
  | signed_distance(a_class[PREEMPTABLE].next,
                    a_class[PREEMPTABLE].far_total) <= 0
  | signed_distance(a_class[PREEMPTABLE].next,
                    a_class[PREEMPTABLE].far_total)
    <= signed_distance(ahead(a_class[PREEMPTABLE].next,
                             b_class[PREEMPTABLE].expected)
                       ? b_class[PREEMPTABLE].expected
                       : a_class[PREEMPTABLE].next,
                       b_class[PREEMPTABLE].total);

invariant "receiver credit total matches its free buffers"
  b_link = LINK_WAIT
  | BUFFERS - b_class[PREEMPTABLE].fabric
    + (retried[PREEMPTABLE] & b_class[PREEMPTABLE].frame.open
       & b_class[PREEMPTABLE].frame.deliver ? 1 : 0)
    = distance(b_class[PREEMPTABLE].expected, b_class[PREEMPTABLE].total);

-- every class drained, every descriptor and buffer free, every credit back
liveness "link can drain"
  a_link = LINK_UP & b_link = LINK_UP
  & forward_count = 0 & reverse_count = 0
  & a_current = CLASSES & !a_suspended
  & available(PREEMPTABLE) = BUFFERS
  & forall c : class_t do
      in_use(c) = 0 & b_class[c].fabric = 0 & !b_class[c].frame.open
      & b_class[c].pending = PEND_NONE
    end;
