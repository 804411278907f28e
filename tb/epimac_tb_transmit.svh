// ============================================================================
// epimac_tb_transmit.svh : directed cases of the transmit rules
// ============================================================================

  // ==========================================================================
  // Blocks at the transmit pins
  // ==========================================================================

  // Every block taken on lane i is counted, markers included, so the markers
  // of one group sit at the same count on every lane. Control blocks are
  // descrambled for the checks of the cases.
  longint      pin_taken [4];
  logic [57:0] pin_history [4];
  longint      pin_markers [4][$];
  bit          pin_watch = 0;
  longint      pin_credit_last [8];
  longint      pin_credit_gap [8];
  int          pin_credits [8];
  longint      pin_ack_last [8];
  longint      pin_ack_gap [8];
  int          pin_acks [8];
  int          pin_init_answers = 0;
  logic [63:0] pin_init_payload;

  // Frame blocks in stream order, with the cycle in which each was taken,
  // while pin_frame_watch is set. Markers sit in the same group on every
  // lane, so the m-th other block taken on lane i is stream block 4m + i.
  // The lanes are not always taken in the same cycle, so each block is
  // placed by its position rather than appended.
  typedef struct {
    longint     position;
    logic [7:0] kind;
    int         cls;
    int         seq;
    bit         express;
    longint     taken_cycle;
  } pin_event_t;

  longint      pin_blocks [4];
  bit          pin_frame_watch = 0;
  longint      pin_frame_block_cycle = 0;
  pin_event_t  pin_events [$];
  int          pin_frame_starts [8];

  // First START of each class after the first INIT with waiting set, while
  // pin_session_watch is set
  bit          pin_session_watch = 0;
  bit          pin_session_waiting = 0;
  realtime     pin_session_start [8];

  function automatic void pin_control(logic [63:0] payload, longint position);
    int         c = int'(payload[10:8]);
    bit         start = payload[7:0] == TYPE_START;
    pin_event_t frame_event;
    int         place;
    if (pin_frame_watch && (start || payload[7:0] == TYPE_END || payload[7:0] == TYPE_RESUME)) begin
      frame_event = '{position, payload[7:0], (payload[7:0] == TYPE_END) ? -1 : c,
                      start ? int'(payload[19:12]) : -1, start && payload[11], cycle};
      place = pin_events.size();
      while (place > 0 && pin_events[place - 1].position > position)
        place--;
      pin_events.insert(place, frame_event);
      if (start)
        pin_frame_starts[c]++;
    end
    case (payload[7:0])
      TYPE_CREDIT: begin
        pin_credits[c]++;
        if (pin_watch && cycle - pin_credit_last[c] > pin_credit_gap[c])
          pin_credit_gap[c] = cycle - pin_credit_last[c];
        pin_credit_last[c] = cycle;
      end
      TYPE_ACK: begin
        if (!payload[11]) begin
          pin_acks[c]++;
          if (pin_watch && cycle - pin_ack_last[c] > pin_ack_gap[c])
            pin_ack_gap[c] = cycle - pin_ack_last[c];
          pin_ack_last[c] = cycle;
        end
      end
      TYPE_START: begin
        if (pin_session_watch && pin_session_waiting && pin_session_start[c] < 0)
          pin_session_start[c] = $realtime;
      end
      TYPE_INIT: begin
        if (payload[9] && pin_session_watch)
          pin_session_waiting = 1;
        if (!payload[9]) begin
          pin_init_answers++;
          pin_init_payload = payload;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge core_clk) begin
    logic [57:0] history;
    logic [63:0] payload;
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pin_taken[i]  = 0;
        pin_blocks[i] = 0;
        pin_markers[i].delete();
      end
    end else begin
      if (am_write_armed && axi_bvalid === 1'b1)
        am_write_capture();
      for (int i = 0; i < 4; i++)
        if (tx_valid[i] && tx_ready[i]) begin
          if (tx_block[i][1:0] == HDR_CTRL && tx_block[i][65:2] == marker_payload(i)) begin
            pin_markers[i].push_back(pin_taken[i]);
          end else begin
            history        = pin_history[i];
            payload        = descramble(history, tx_block[i][65:2]);
            pin_history[i] = history;
            if (tx_block[i][1:0] == HDR_CTRL)
              pin_control(payload, 4 * pin_blocks[i] + i);
            if (tx_block[i][1:0] != HDR_CTRL || payload[7:0] == TYPE_START || payload[7:0] == TYPE_END
                || payload[7:0] == TYPE_RESUME)
              pin_frame_block_cycle = cycle;
            pin_blocks[i]++;
          end
          pin_taken[i]++;
        end
    end
  end

  // The longest span without a CREDIT block of each class, and without an
  // ACK of each class, from the start of the watch to its end.
  function automatic void watch_controls_begin();
    pin_watch = 1;
    for (int c = 0; c < 8; c++) begin
      pin_credit_last[c] = cycle;
      pin_credit_gap[c]  = 0;
      pin_ack_last[c]    = cycle;
      pin_ack_gap[c]     = 0;
    end
  endfunction

  function automatic void watch_controls_end();
    for (int c = 0; c < 8; c++) begin
      if (cycle - pin_credit_last[c] > pin_credit_gap[c])
        pin_credit_gap[c] = cycle - pin_credit_last[c];
      if (cycle - pin_ack_last[c] > pin_ack_gap[c])
        pin_ack_gap[c] = cycle - pin_ack_last[c];
    end
    pin_watch = 0;
  endfunction

  // ==========================================================================
  // Case set-up
  // ==========================================================================

  // A case needs a few cycles beyond ACK_INTERVAL for a round of control
  // blocks and the lanes.
  localparam int CONTROL_SLACK_CYCLES = 16;

  int transmit_cases_run = 0;

  // Every case starts from power-on. The frames and settings a case left in
  // the models go first, and the checks of its scoreboards are counted
  // before the new ones take their place.
  task automatic transmit_case_begin(string name);
    if (transmit_cases_run > 0) begin
      to_partner.final_check(0);
      to_design.final_check(0);
      if (to_partner.failures + to_design.failures > 0)
        fail($sformatf("%s: %0d scoreboard check(s) of the case before, first %s", name,
                       to_partner.failures + to_design.failures,
                       (to_partner.failures > 0) ? to_partner.first_failure : to_design.first_failure));
    end
    transmit_cases_run++;
    phase($sformatf("case %s", name));
    fabric.tx_queue.delete();
    for (int c = 0; c < 8; c++) begin
      partner.new_queue[c].delete();
      partner.delay_bound_ns[c] = 0.0;
    end
    partner.extra_control.delete();
    partner.bound_from_cycle = -1;
    partner.lane_rate_pacing = 0;
    partner.check_gate       = 0;
    partner.schedule         = null;
    partner.next_schedule    = null;
    tx_hold    = 4'h0;
    room_watch = 0;

    // The skew run leaves the lanes looped into the receive side, where
    // tx_ready follows the gearboxes and tx_hold has no effect, so every
    // case puts the far end back on the lanes.
    loopback = 0;
    power_on(0);
  endtask

  // Class set of a case: kind, express and retried per class, taken at both
  // ends by a link restart.
  task automatic transmit_classes(int kind [8], bit express [8], bit retried [8]);
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = kind[c];
      class_express[c]  = express[c];
      class_retried[c]  = retried[c];
      class_interval[c] = 0;
    end
    write_settings_now();
    set_classes();
  endtask

  function automatic int longest_gap(longint gap [8], output int worst);
    longint longest = 0;
    worst = 0;
    for (int c = 0; c < num_classes; c++)
      if (gap[c] > longest) begin
        longest = gap[c];
        worst   = c;
      end
    return int'(longest);
  endfunction

  // ==========================================================================
  // init_answer: INIT answered while frames are queued
  // ==========================================================================

  // Interface section 2.7: an INIT with waiting set, ack set, the recorded
  // far tag and the own tag echoed is answered with one INIT with waiting
  // clear. Interface section 2.5: ACK and CREDIT blocks go on while frames
  // are queued. Four frames are offered on an idle line at a range of
  // phases against the CREDIT rounds, and the far end sends one such INIT
  // at a range of lags after the offer. Its answer must leave on the lanes
  // within INIT_ANSWER_CYCLES of the INIT, which covers the receive path,
  // the four frames ahead of it and the lanes, and the frames must follow.
  localparam int INIT_ANSWER_CYCLES = 200;
  localparam int INIT_LAG_LAST      = 60;
  localparam int INIT_LAG_STEP      = 2;
  localparam int INIT_PHASE_STEP    = 4;

  task automatic init_answer_trial(int phase, int lag, output bit answered);
    tb_frame     frames [4];
    int          answers;
    int          restarts;
    int          credits;
    longint      offer_cycle;
    longint      deadline;
    logic [7:0]  own_tag;
    logic [7:0]  far_tag;
    answered = 0;

    // idle line, a fixed phase after a CREDIT round
    credits  = pin_credits[0];
    deadline = cycle + 4 * ack_interval;
    while (pin_credits[0] == credits && cycle < deadline)
      cycles(1);
    cycles(phase);
    for (int k = 0; k < 4; k++)
      frames[k] = send_design(random_class(), $urandom_range(1, 256));
    offer_cycle = cycle;
    while (cycle < offer_cycle + lag)
      cycles(1);

    // the far end's INIT, its own tag being the far tag the design holds
    answers  = pin_init_answers;
    restarts = partner.restarts;
    own_tag  = partner.far_tag;
    far_tag  = partner.own_tag;
    partner.extra_control.push_back(body_init(1, 1, far_tag, own_tag));
    deadline = cycle + INIT_ANSWER_CYCLES;
    while (pin_init_answers == answers && cycle < deadline)
      cycles(1);
    if (pin_init_answers == answers) begin
      fail($sformatf("init_answer: INIT (waiting, ack, echo) sent %0d cycles after four frames were offered, %0d cycles after a CREDIT round, no INIT with waiting clear within %0d cycles, %0d frame(s) undelivered (interface 2.7)",
                     lag, phase, INIT_ANSWER_CYCLES, to_partner.outstanding_all()));
      return;
    end
    check(pin_init_payload[8] && pin_init_payload[23:16] == own_tag && pin_init_payload[31:24] == far_tag,
          $sformatf("init_answer: answer %016h, expected ack set, tag %02h and echo %02h (interface 2.7)",
                    pin_init_payload, own_tag, far_tag));

    deadline = cycle + 2000;
    while (to_partner.outstanding_all() > 0 && cycle < deadline)
      cycles(4);
    if (to_partner.outstanding_all() > 0) begin
      fail($sformatf("init_answer: INIT %0d cycles after four frames were offered, %0d frame(s) not delivered 2000 cycles after the answer (interface 2.7)",
                     lag, to_partner.outstanding_all()));
      return;
    end
    cycles(20);
    check(pin_init_answers == answers + 1,
          $sformatf("init_answer: %0d INIT blocks with waiting clear for one INIT (interface 2.7)",
                    pin_init_answers - answers));
    check(partner.restarts == restarts, "init_answer: the link restarted on an INIT with the recorded tag");
    answered = 1;
  endtask

  task automatic case_init_answer();
    int  kind [8];
    bit  express [8];
    bit  retried [8];
    int  trials = 0;
    int  gap;
    int  worst;
    bit  answered = 1;
    transmit_case_begin("init_answer");
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = 0;
      retried[c] = (c % 2 == 1);
    end
    transmit_classes(kind, express, retried);
    quiet();

    for (int phase = 0; phase < ack_interval && answered; phase += INIT_PHASE_STEP)
      for (int lag = 0; lag <= INIT_LAG_LAST && answered; lag += INIT_LAG_STEP) begin
        init_answer_trial(phase, lag, answered);
        trials++;
      end
    $display("init_answer: %0d INIT blocks sent while frames were queued, the last one %0sanswered", trials,
             answered ? "" : "not ");
    if (!answered)
      return;

    // the CREDIT rounds go on
    watch_controls_begin();
    cycles(4 * ack_interval);
    watch_controls_end();
    gap = longest_gap(pin_credit_gap, worst);
    check(gap <= ack_interval + CONTROL_SLACK_CYCLES,
          $sformatf("init_answer: class %0d without a CREDIT block for %0d cycles after the answers, ACK_INTERVAL %0d (interface 2.5)",
                    worst, gap, ack_interval));
  endtask

  // ==========================================================================
  // credit_rounds: ACK and CREDIT rounds at every ACK_INTERVAL
  // ==========================================================================

  // Interface section 2.5: on an idle link one round of ACK(e) for every
  // retried class and a CREDIT block for every class goes out every
  // ACK_INTERVAL cycles, and rounds that take longer than ACK_INTERVAL
  // follow one another. A round of 2 x NUM_CLASSES blocks takes as many
  // cycles at one control block a cycle. While frames are queued each class
  // still gets its CREDIT block, at most two control blocks ahead of each
  // START, so a round of NUM_CLASSES CREDIT blocks and as many ACKs needs
  // NUM_CLASSES frames. A 16-beat frame with its control blocks and a
  // marker group takes 40 blocks, FRAME_TURN_CYCLES at line rate.
  localparam int ROUND_WATCH_CYCLES = 1000;
  localparam int FRAME_TURN_CYCLES  = 27;
  localparam int BUSY_ACK_INTERVAL  = 16;
  localparam int BUSY_CYCLES        = 3000;

  task automatic case_credit_rounds();
    int kind [8];
    bit express [8];
    bit retried [8];
    int intervals [3] = '{8, 4, 2};
    int span;
    int credit_gap;
    int ack_gap;
    int credit_class;
    int ack_class;
    transmit_case_begin("credit_rounds");
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = 0;
      retried[c] = 1;
    end
    transmit_classes(kind, express, retried);
    quiet();

    foreach (intervals[k]) begin
      write_reg(REG_ACK_INTERVAL, intervals[k]);
      cycles(200);
      watch_controls_begin();
      cycles(ROUND_WATCH_CYCLES);
      watch_controls_end();
      span       = ((intervals[k] > 2 * num_classes) ? intervals[k] : 2 * num_classes) + CONTROL_SLACK_CYCLES;
      credit_gap = longest_gap(pin_credit_gap, credit_class);
      ack_gap    = longest_gap(pin_ack_gap, ack_class);
      $display("credit_rounds: idle, ACK_INTERVAL %0d, longest span without a CREDIT block %0d cycles (class %0d), without an ACK %0d cycles (class %0d), allowed %0d",
               intervals[k], credit_gap, credit_class, ack_gap, ack_class, span);
      check(credit_gap <= span,
            $sformatf("credit_rounds: idle link, ACK_INTERVAL %0d, class %0d without a CREDIT block for %0d of %0d cycles, allowed %0d (interface 2.5)",
                      intervals[k], credit_class, credit_gap, ROUND_WATCH_CYCLES, span));
      check(ack_gap <= span,
            $sformatf("credit_rounds: idle link, ACK_INTERVAL %0d, class %0d without an ACK for %0d of %0d cycles, allowed %0d (interface 2.5)",
                      intervals[k], ack_class, ack_gap, ROUND_WATCH_CYCLES, span));
    end

    // every class backlogged at both ends
    write_reg(REG_ACK_INTERVAL, BUSY_ACK_INTERVAL);
    for (int c = 0; c < num_classes; c++)
      for (int k = 0; k < 10; k++)
        void'(send_partner(c, 64));
    fork
      begin
        longint busy_end = cycle + BUSY_CYCLES;
        while (cycle < busy_end) begin
          while (fabric.queued() < 8)
            void'(send_design(random_class(), 256));
          cycles(4);
        end
      end
      begin
        cycles(300);
        watch_controls_begin();
        cycles(BUSY_CYCLES - 400);
        watch_controls_end();
      end
    join
    span       = BUSY_ACK_INTERVAL + num_classes * FRAME_TURN_CYCLES + CONTROL_SLACK_CYCLES;
    credit_gap = longest_gap(pin_credit_gap, credit_class);
    $display("credit_rounds: busy, ACK_INTERVAL %0d, longest span without a CREDIT block %0d cycles (class %0d), allowed %0d",
             BUSY_ACK_INTERVAL, credit_gap, credit_class, span);
    check(credit_gap <= span,
          $sformatf("credit_rounds: frames queued, ACK_INTERVAL %0d, class %0d without a CREDIT block for %0d of %0d cycles, allowed %0d (interface 2.5)",
                    BUSY_ACK_INTERVAL, credit_class, credit_gap, BUSY_CYCLES - 400, span));
    write_reg(REG_ACK_INTERVAL, ack_interval);
    drain(8000);
  endtask

  // ==========================================================================
  // marker_groups: AM_INTERVAL written while the lanes stand apart
  // ==========================================================================

  // Interface section 2.2: every marker group is on all four lanes, and
  // interface section 4 lets AM_INTERVAL be written at any time. The lanes
  // are held apart by tx_ready, and AM_INTERVAL is written with a value
  // between their positions (blocks since the last marker, a block held in
  // tx_block counted), so that the leading lanes have passed it and the
  // others have not. Markers must then stand at the same count on every
  // lane, at the old or the new spacing.
  function automatic longint lane_position(int i);
    longint last = (pin_markers[i].size() > 0) ? pin_markers[i][pin_markers[i].size() - 1] : 0;
    return pin_taken[i] - last + ((tx_valid[i] === 1'b1) ? 1 : 0);
  endfunction

  function automatic bit markers_split(output string detail);
    int groups = pin_markers[0].size();
    for (int i = 1; i < 4; i++)
      if (pin_markers[i].size() < groups)
        groups = pin_markers[i].size();
    for (int k = 0; k < groups; k++)
      for (int i = 1; i < 4; i++)
        if (pin_markers[i][k] != pin_markers[0][k]) begin
          detail = $sformatf("marker %0d at block %0d, %0d, %0d and %0d of lanes 0 to 3", k, pin_markers[0][k],
                             pin_markers[1][k], pin_markers[2][k], pin_markers[3][k]);
          return 1;
        end
    detail = "";
    return 0;
  endfunction

  function automatic longint last_spacing(int i);
    int count = pin_markers[i].size();
    return (count >= 2) ? pin_markers[i][count - 1] - pin_markers[i][count - 2] : -1;
  endfunction

  task automatic marker_trial(logic [3:0] held, int old_interval, output int new_interval, output bit split);
    longint lead_position;
    longint held_position;
    longint deadline;
    int     markers_before [4];
    string  detail;
    new_interval = old_interval;
    split        = 0;

    // The interval written last may act only from a later marker, so the
    // trial waits until the markers run at it.
    deadline = cycle + 20 * 4096;
    while (last_spacing(0) != old_interval && cycle < deadline)
      cycles(8);
    if (last_spacing(0) != old_interval) begin
      fail($sformatf("marker_groups: markers %0d blocks apart on lane 0 after AM_INTERVAL %0d was written (interface 2.2)",
                     last_spacing(0), old_interval));
      return;
    end

    // lanes some 20 blocks short of the next marker, then held apart; a
    // lane already closer than that waits for the marker first
    deadline = cycle + 8 * old_interval;
    while (lane_position(0) >= old_interval - 40 && cycle < deadline)
      cycles(1);
    while (lane_position(0) < old_interval - 20 && cycle < deadline)
      cycles(1);
    @(negedge core_clk);
    tx_hold = held;
    cycles(40);
    if ((tx_ready & held) != 4'h0) begin
      fail($sformatf("marker_groups: tx_ready %b with lanes %b held", tx_ready, held));
      tx_hold = 4'h0;
      return;
    end
    lead_position = -1;
    held_position = -1;
    for (int i = 0; i < 4; i++)
      if (held[i]) begin
        if (lane_position(i) > held_position)
          held_position = lane_position(i);
      end else if (lead_position < 0 || lane_position(i) < lead_position) begin
        lead_position = lane_position(i);
      end
    new_interval = int'(held_position) + 2;
    if (new_interval > lead_position || new_interval < 64) begin
      fail($sformatf("marker_groups: lanes %b held at position %0d, the others at %0d, no AM_INTERVAL between",
                     held, held_position, lead_position));
      tx_hold = 4'h0;
      return;
    end

    for (int i = 0; i < 4; i++)
      markers_before[i] = pin_markers[i].size();
    write_reg(REG_AM_INTERVAL, new_interval);
    cycles(40);
    @(negedge core_clk);
    tx_hold = 4'h0;

    // two markers on every lane after the write
    deadline = cycle + 8 * (old_interval + new_interval);
    while (cycle < deadline && (pin_markers[0].size() < markers_before[0] + 2 || pin_markers[1].size() < markers_before[1] + 2
                                || pin_markers[2].size() < markers_before[2] + 2
                                || pin_markers[3].size() < markers_before[3] + 2))
      cycles(8);
    $display("marker_groups: lanes %b held at position %0d, the others at %0d, AM_INTERVAL %0d to %0d",
             held, held_position, lead_position, old_interval, new_interval);
    split = markers_split(detail);
    if (split)
      fail($sformatf("marker_groups: AM_INTERVAL %0d to %0d with lanes %b held %0d blocks behind, %s (interface 2.2)",
                     old_interval, new_interval, held, lead_position - held_position, detail));
    for (int i = 0; i < 4; i++) begin
      check(pin_markers[i].size() >= markers_before[i] + 2,
            $sformatf("marker_groups: lane %0d sent %0d markers after AM_INTERVAL %0d was written", i,
                      pin_markers[i].size() - markers_before[i], new_interval));
      for (int k = markers_before[i]; k < pin_markers[i].size(); k++) begin
        longint spacing = pin_markers[i][k] - pin_markers[i][k - 1];
        check(spacing == old_interval || spacing == new_interval,
              $sformatf("marker_groups: lane %0d markers %0d blocks apart, AM_INTERVAL %0d then %0d (interface 2.2)", i,
                        spacing, old_interval, new_interval));
      end
    end
  endtask

  // Interface section 2.2 at its boundary: the lanes run together at line
  // rate, and AM_INTERVAL is written when every lane has sent N - 2 or
  // N - 1 blocks of the group in progress, N being the smaller of the old
  // and the new value. A block held in tx_block counts as sent, and the
  // write counts from the edge that raises axi_bvalid, which is the edge
  // that loads the register. The group in progress must then have the new
  // length exactly when every lane is short of N - 1, and the next group
  // must have the new length in every case.
  localparam int AIM_OLD_INTERVAL = 100;
  localparam int AIM_ATTEMPTS     = 8;

  bit     am_write_armed = 0;
  longint am_write_position [4];
  int     am_write_group [4];

  // Blocks of the group in progress loaded into tx_block, and the index of
  // its marker in pin_markers.
  function automatic longint group_position(int i, output int group);
    bit marker_held = tx_valid[i] === 1'b1 && tx_block[i][1:0] == HDR_CTRL && tx_block[i][65:2] == marker_payload(i);
    group = pin_markers[i].size() - (marker_held ? 0 : 1);
    if (marker_held)
      return 1;
    if (group < 0)
      return -1;
    return pin_taken[i] + ((tx_valid[i] === 1'b1) ? 1 : 0) - pin_markers[i][group];
  endfunction

  function automatic void am_write_capture();
    for (int i = 0; i < 4; i++)
      am_write_position[i] = group_position(i, am_write_group[i]);
    am_write_armed = 0;
  endfunction

  task automatic aimed_trial(int old_interval, int new_interval, int target, inout int delay, output bit hit);
    int     smaller = (old_interval < new_interval) ? old_interval : new_interval;
    int     group;
    int     lengths [4][2];
    int     expected [2];
    bit     current;
    bit     together;
    longint deadline;
    hit = 0;

    // old spacing in force
    write_reg(REG_AM_INTERVAL, old_interval);
    deadline = cycle + 8 * (old_interval + 4096);
    while ((last_spacing(0) != old_interval || last_spacing(3) != old_interval) && cycle < deadline)
      cycles(4);
    if (last_spacing(0) != old_interval || last_spacing(3) != old_interval) begin
      fail($sformatf("marker_groups: markers %0d blocks apart on lane 0 after AM_INTERVAL %0d was written (interface 2.2)",
                     last_spacing(0), old_interval));
      return;
    end

    // write issued delay cycles after lane 0 reaches three blocks short
    @(negedge core_clk);
    while (group_position(0, group) >= target - 8)
      @(negedge core_clk);
    while (group_position(0, group) < target - 3)
      @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
    am_write_armed = 1;
    write_reg(REG_AM_INTERVAL, new_interval);
    if (am_write_armed) begin
      am_write_armed = 0;
      fail("marker_groups: no axi_bvalid seen for the AM_INTERVAL write");
      return;
    end

    // group in progress and the next one on every lane
    deadline = cycle + 8 * (old_interval + 2 * new_interval);
    while (cycle < deadline && (pin_markers[0].size() < am_write_group[0] + 3 || pin_markers[1].size() < am_write_group[1] + 3
                                || pin_markers[2].size() < am_write_group[2] + 3
                                || pin_markers[3].size() < am_write_group[3] + 3))
      cycles(8);
    for (int i = 0; i < 4; i++) begin
      if (pin_markers[i].size() < am_write_group[i] + 3) begin
        fail($sformatf("marker_groups: lane %0d sent %0d markers after AM_INTERVAL %0d was written", i,
                       pin_markers[i].size() - am_write_group[i] - 1, new_interval));
        return;
      end
      lengths[i][0] = int'(pin_markers[i][am_write_group[i] + 1] - pin_markers[i][am_write_group[i]]);
      lengths[i][1] = int'(pin_markers[i][am_write_group[i] + 2] - pin_markers[i][am_write_group[i] + 1]);
    end

    // expected lengths from the positions at the write
    current  = 1;
    together = 1;
    for (int i = 0; i < 4; i++) begin
      if (am_write_position[i] < 1 || am_write_position[i] >= smaller - 1 || am_write_group[i] != am_write_group[0])
        current = 0;
      if (am_write_position[i] != am_write_position[0] || am_write_group[i] != am_write_group[0])
        together = 0;
    end
    expected[0] = current ? new_interval : old_interval;
    expected[1] = new_interval;
    hit         = together && am_write_position[0] == target;
    $display("marker_groups: AM_INTERVAL %0d to %0d at positions %0d %0d %0d %0d (aimed at %0d), groups of %0d then %0d, expected %0d then %0d",
             old_interval, new_interval, am_write_position[0], am_write_position[1], am_write_position[2],
             am_write_position[3], target, lengths[0][0], lengths[0][1], expected[0], expected[1]);
    for (int i = 0; i < 4; i++)
      check(lengths[i][0] == expected[0] && lengths[i][1] == expected[1],
            $sformatf("marker_groups: AM_INTERVAL %0d to %0d with lane %0d at position %0d of %0d, groups of %0d then %0d blocks, expected %0d then %0d (interface 2.2)",
                      old_interval, new_interval, i, am_write_position[i], smaller, lengths[i][0], lengths[i][1],
                      expected[0], expected[1]));

    // A block takes two cycles or more, so a step of one cycle per block
    // missed never passes the target.
    if (!hit && together)
      delay += target - int'(am_write_position[0]);
    if (delay < 0)
      delay = 0;
  endtask

  task automatic aimed_writes();
    int new_intervals [4] = '{81, 90, 121, 130};
    int delay = 0;

    // The far end staggers its lanes by a quarter block, which is set aside
    // here so that the four lanes load their blocks on the same edges.
    for (int i = 0; i < 4; i++)
      partner.rx_token[i] = 0.0;
    partner.lane_rate_pacing = 1;
    foreach (new_intervals[k]) begin
      int smaller = (new_intervals[k] < AIM_OLD_INTERVAL) ? new_intervals[k] : AIM_OLD_INTERVAL;
      for (int target = smaller - 2; target <= smaller - 1; target++) begin
        bit hit = 0;
        for (int attempt = 0; attempt < AIM_ATTEMPTS && !hit; attempt++)
          aimed_trial(AIM_OLD_INTERVAL, new_intervals[k], target, delay, hit);
        check(hit, $sformatf("marker_groups: AM_INTERVAL %0d to %0d never written with every lane at position %0d",
                             AIM_OLD_INTERVAL, new_intervals[k], target));
      end
    end
    partner.lane_rate_pacing = 0;
    write_reg(REG_AM_INTERVAL, am_interval);
  endtask

  task automatic case_marker_groups();
    int         kind [8];
    bit         express [8];
    bit         retried [8];
    int         interval;
    int         next_interval;
    bit         split;
    logic [3:0] held [3] = '{4'b1110, 4'b0011, 4'b0111};
    transmit_case_begin("marker_groups");
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = 0;
      retried[c] = 0;
    end
    transmit_classes(kind, express, retried);
    quiet();

    // The far end judges marker groups and spacing on its own; the spacing
    // changes here, so only the groups are left to it.
    partner.expected_am_period = 0;
    aimed_writes();
    interval = am_interval;
    foreach (held[k]) begin
      marker_trial(held[k], interval, next_interval, split);
      if (split || next_interval == interval)
        break;
      interval = next_interval;
    end
    write_reg(REG_AM_INTERVAL, am_interval);
    cycles(8 * am_interval);
  endtask

  // ==========================================================================
  // delay_bound: delay of the top class behind lower backlogged classes
  // ==========================================================================

  // Specification section 5.2: a frame of class c leaves within
  // r + Pi + T_fixed of its acceptance, the lanes at line rate. Class 3 is
  // periodic and express with 9-beat frames and no interferer. Classes 0
  // to 2 are aperiodic and retried with 16-beat frames, class 0
  // preemptable and classes 1 and 2 express, and they are kept backlogged.
  // The far end sends frames of every class, so that ACK and CREDIT blocks
  // go ahead of the STARTs. The list opens every class for 400 ns and none
  // for 200 ns. B is one 16-beat frame with its two control blocks. The
  // busy window of the top class is B, and the worst phase is a frame that
  // just missed its pick window, which closes G + L + 11.72 ns before the
  // slot ends (F = 28 and e = 1) and opens 13 cycles after the slot starts,
  // so
  //
  //   r = (list cycle - window) + B + D + C
  //
  // The reference model gives r = 309.45 ns for this class set and list.
  // Pi is 0, since the testbench time is exact. The class 3 frame is
  // offered at leads of 70 to 110 ns before the end of an open slot, which
  // spans the latest acceptance that still meets the window.
  //
  // The bound must also hold when the class 3 frame finds a lower express
  // frame waiting to cut a class 0 frame (interface section 3.2). A trial
  // meets that case when its class 3 START lies in a class 0 frame, after
  // the START or a RESUME of it and before its next RESUME or END, and the
  // START of a class 1 or 2 frame that fab_tx accepted ahead of the class
  // 3 frame follows it there. At least one trial must meet it.
  //
  // Kept backlogged, classes 1 and 2 starve class 0 by priority, so these
  // trials seldom find a class 0 frame on the line. Further trials let
  // classes 1 and 2 run dry and keep fab_tx idle early in an open slot. A
  // 16-beat frame of class 1 or 2 is offered a set time after a class 0
  // START reaches the pins, and a class 3 frame a set lag after fab_tx took
  // the lower frame. The offsets span a class 0 frame at line rate. A lower
  // express frame waits only a few cycles for the first four beats of a
  // class 0 frame and the drain that follows, less than fab_tx needs for
  // the nine beats of a full class 3 frame, so these class 3 frames are of
  // one beat. The bound covers them as it covers every shorter frame.
  // +bound_no_lower_backlog leaves classes 1 and 2 idle and offers no lower
  // frame, so that no trial can meet the case, as the negative control of
  // that check.
  localparam real TOP_BOUND_MODEL_NS = 309.45;
  localparam int  TOP_BEATS          = 9;
  localparam int  LOWER_BEATS        = 16;
  localparam int  OPEN_NS            = 400;
  localparam int  CLOSED_NS          = 200;
  localparam int  LEAD_FIRST_NS      = 70;
  localparam int  LEAD_LAST_NS       = 110;
  localparam int  LEAD_ROUNDS        = 2;
  localparam int  HEAD_TOP_BEATS     = 1;
  localparam int  HEAD_SETTLE_NS     = 60;
  localparam int  HEAD_OFFSET_STEP   = 4;
  localparam int  HEAD_OFFSET_LAST   = 20;
  localparam int  HEAD_LAG_LAST      = 12;
  localparam int  DRY_CYCLES         = 20000;

  typedef struct {
    int  trials;
    int  over;
    real worst_ns;
    int  in_frame;
    int  waiting;
    real waiting_worst_ns;
  } bound_tally_t;

  bit bound_refill [8];

  function automatic real frame_line_ns(int beats);
    return real'(2 * beats + 2 + 4) * 0.64;
  endfunction

  function automatic real top_class_response(int top_beats = TOP_BEATS);
    real ahead    = 2.0 * 0.64;
    real line     = frame_line_ns(top_beats);
    real guard    = line + ahead + 0.64;
    real express  = 1.0;
    real late     = (28.0 + 1.4375 + express) * 0.64 - 8.0 * period_ns;
    real closes   = real'(OPEN_NS) - guard - 25.6 - late;
    real opens    = 13.0 * period_ns;
    real blocking = frame_line_ns(LOWER_BEATS) + ahead;
    return real'(OPEN_NS + CLOSED_NS) - (closes - opens) + blocking + line + ahead;
  endfunction

  // Lower express STARTs after the top START in the same preemptable frame
  // span, from the frame's START or a RESUME to its next RESUME or END.
  // Returns 0 when the top START lies outside such a span. An END belongs
  // to the express frame when one is open, as at the receiver.
  function automatic bit span_followers(int top, int top_seq, output pin_event_t followers [$]);
    bit         preemptable_open = 0;
    bit         express_open     = 0;
    bit         in_span          = 0;
    pin_event_t item;
    followers.delete();
    foreach (pin_events[k]) begin
      item = pin_events[k];
      case (item.kind)
        TYPE_START: begin
          if (item.cls == top && item.seq == top_seq && !in_span) begin
            if (!preemptable_open)
              return 0;
            in_span = 1;
          end else if (in_span && item.express && item.cls > 0 && item.cls < top) begin
            followers.push_back(item);
          end
          if (item.express) begin
            express_open = 1;
          end else begin
            if (in_span)
              return 1;
            preemptable_open = 1;
            express_open     = 0;
          end
        end
        TYPE_END: begin
          if (express_open) begin
            express_open = 0;
          end else begin
            if (in_span)
              return 1;
            preemptable_open = 0;
          end
        end
        TYPE_RESUME: begin
          if (in_span)
            return 1;
          preemptable_open = 1;
          express_open     = 0;
        end
        default: ;
      endcase
    end
    return in_span;
  endfunction

  // Frame delivered at the far end with this class and sequence number,
  // among the last 64 of its class, or null
  function automatic tb_frame delivered_frame(int c, int seq);
    foreach (to_partner.history[c][k])
      if (to_partner.history[c][k].seq == seq)
        return to_partner.history[c][k];
    return null;
  endfunction

  // First lower express frame accepted on fab_tx ahead of the top frame
  // whose START follows the top START in the same preemptable frame span,
  // or null. The followers are looked up once delivered, since their
  // sequence numbers name them only then.
  task automatic waiting_lower_express(int top, tb_frame frame, output bit in_span, output tb_frame waiting);
    pin_event_t followers [$];
    longint     deadline = cycle + 3000;
    tb_frame    lower;
    waiting = null;
    in_span = span_followers(top, frame.seq, followers);
    for (int k = 0; k < followers.size() && waiting == null; k++) begin
      lower = delivered_frame(followers[k].cls, followers[k].seq);
      while (lower == null && cycle < deadline) begin
        cycles(4);
        lower = delivered_frame(followers[k].cls, followers[k].seq);
      end
      if (lower != null && lower.accept_cycle > 0 && lower.accept_cycle < frame.accept_cycle)
        waiting = lower;
    end
  endtask

  // Waits up to 3000 cycles for the delay check of the top frame, fails a
  // delay over the bound and names what the frame met on the line.
  task automatic top_outcome(int top, tb_frame frame, int checked, string offer, real response_ns, real fixed_ns,
                             inout bound_tally_t tally, output bit delivered, output real delay_ns,
                             output string situation);
    longint  deadline = cycle + 3000;
    bit      in_span;
    tb_frame waiting;
    while (partner.delays_checked[top] == checked && cycle < deadline)
      cycles(1);
    tally.trials++;
    delivered = partner.delays_checked[top] != checked;
    delay_ns  = 0.0;
    situation = "";
    if (!delivered) begin
      fail($sformatf("delay_bound: class %0d frame %s not delivered in 3000 cycles", top, offer));
      return;
    end
    delay_ns = partner.delay_max_ns[top];
    if (delay_ns > tally.worst_ns)
      tally.worst_ns = delay_ns;
    if (delay_ns > response_ns + fixed_ns) begin
      tally.over++;
      fail($sformatf("delay_bound: class %0d frame id %0d, %0.2f ns from acceptance to its last block, bound r + Pi + T_fixed = %0.2f + 0 + %0.2f ns (specification 5.2)",
                     top, frame.id, delay_ns, response_ns, fixed_ns));
    end
    cycles(100);

    // lower express frame waiting in the same class 0 span
    waiting_lower_express(top, frame, in_span, waiting);
    tally.in_frame += in_span ? 1 : 0;
    if (waiting != null) begin
      tally.waiting++;
      if (delay_ns > tally.waiting_worst_ns)
        tally.waiting_worst_ns = delay_ns;
      situation = $sformatf("START in a class 0 frame ahead of class %0d frame id %0d accepted %0d cycles earlier",
                            waiting.cls, waiting.id, frame.accept_cycle - waiting.accept_cycle);
    end else if (in_span) begin
      situation = "START in a class 0 frame, no lower express frame accepted earlier follows it there";
    end else begin
      situation = "START outside a class 0 frame";
    end
  endtask

  // No frame of the lower express classes at the fabric, in the block or
  // on the line
  function automatic bit lower_classes_dry(int top);
    for (int c = 1; c < top; c++)
      if (fabric_queued(c) > 0 || to_partner.expected[c].size() > 0
          || (fabric.tx_frame != null && fabric.tx_frame.cls == c))
        return 0;
    return 1;
  endfunction

  // Offers of one trial behind a class 0 head, early in the next open slot.
  // Class 0 frames stop at the fabric until the top frame is offered, so
  // that fab_tx takes the two frames at the set offset and lag. No lower
  // frame is offered when lower is 0.
  task automatic head_offer(gate_schedule schedule, int top, int lower, int offset, int lag,
                            output tb_frame higher, output tb_frame handed, output int checked,
                            output bit offered);
    longint slot;
    longint open_ns;
    longint deadline;
    int     starts;
    handed  = null;
    higher  = null;
    checked = 0;
    offered = 0;

    // next open slot
    slot = schedule.slot_index(time_value);
    while (schedule.slot_index(time_value) == slot || schedule.slot_mask(schedule.slot_index(time_value)) == 0)
      cycles(1);
    open_ns = now_ns();

    // fab_tx idle, class 0 frames still queued in the block
    bound_refill[0] = 0;
    deadline = cycle + 1000;
    while ((now_ns() < open_ns + HEAD_SETTLE_NS || fabric.queued() > 0) && cycle < deadline)
      cycles(1);
    starts = pin_frame_starts[0];
    while (pin_frame_starts[0] == starts && cycle < deadline)
      cycles(1);
    if (cycle >= deadline) begin
      bound_refill[0] = 1;
      fail($sformatf("delay_bound: fab_tx not idle or no class 0 START at the pins in 1000 cycles from the open slot at %0d ns",
                     open_ns));
      return;
    end

    cycles(offset);
    if (lower > 0) begin
      handed = send_design(lower, 16 * LOWER_BEATS);
      while (handed.accept_cycle == 0 && cycle < deadline)
        cycles(1);
    end
    cycles(lag);
    higher = send_design(top, 16 * HEAD_TOP_BEATS);
    partner.delay_max_ns[top] = 0.0;
    checked         = partner.delays_checked[top];
    bound_refill[0] = 1;
    offered         = 1;
  endtask

  task automatic case_delay_bound();
    int           kind [8];
    bit           express [8];
    bit           retried [8];
    int           top;
    logic [7:0]   all;
    logic [31:0]  list [256];
    longint       change;
    gate_schedule schedule = new();
    real          fixed_ns;
    real          start_ns;
    real          response_ns;
    bound_tally_t lead_tally = '{default: 0};
    bound_tally_t head_tally = '{default: 0};
    bound_tally_t total;
    bit           backlog = 1;
    bit           lower_backlog;
    transmit_case_begin("delay_bound");
    lower_backlog = !$test$plusargs("bound_no_lower_backlog");
    top = num_classes - 1;
    all = 8'hFF >> (8 - num_classes);
    for (int c = 0; c < 8; c++) begin
      kind[c]         = 0;
      express[c]      = (c > 0);
      retried[c]      = (c < top);
      bound_refill[c] = (c == 0) || (c < top && lower_backlog);
    end
    kind[top] = 1;
    transmit_classes(kind, express, retried);
    partner.lane_rate_pacing = 1;
    cycles(200);
    lone_frame_latency(fixed_ns, start_ns);
    response_ns = top_class_response();
    $display("delay_bound: r %0.2f ns from the formula, %0.2f ns from the reference model, T_fixed %0.2f ns",
             response_ns, TOP_BOUND_MODEL_NS, fixed_ns);
    check(response_ns > TOP_BOUND_MODEL_NS - 0.01 && response_ns < TOP_BOUND_MODEL_NS + 0.01,
          "delay_bound: r from the formula differs from the reference model");

    list[0] = {24'(OPEN_NS), all};
    list[1] = {24'(CLOSED_NS), 8'h00};
    write_list(list, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "delay_bound list");
    schedule.load(change, 2, list);
    partner.fixed_latency_ns    = fixed_ns;
    partner.period_ns           = period_ns;
    partner.delay_bound_ns[top] = response_ns;
    partner.bound_from_cycle    = cycle;
    pin_events.delete();
    pin_frame_watch = 1;

    fork
      // lower classes backlogged, far end busy
      while (backlog) begin
        for (int c = 0; c < top; c++)
          while (bound_refill[c] && fabric_queued(c) < 2)
            void'(send_design(c, 16 * LOWER_BEATS));
        while (partner.queued_frames() < 4)
          void'(send_partner(random_class(), $urandom_range(16, 256)));
        cycles(4);
      end
      begin
        for (int trial = 0; trial < LEAD_ROUNDS * (LEAD_LAST_NS - LEAD_FIRST_NS + 1); trial++) begin
          int      lead = LEAD_FIRST_NS + trial % (LEAD_LAST_NS - LEAD_FIRST_NS + 1);
          longint  slot;
          longint  end_ns;
          int      checked;
          real     delay_ns;
          tb_frame frame;
          bit      delivered;
          string   situation;

          // next open slot, lead plus the beats before its end
          slot = schedule.slot_index(time_value);
          while (schedule.slot_index(time_value) == slot || schedule.slot_mask(schedule.slot_index(time_value)) == 0)
            cycles(1);
          slot   = schedule.slot_index(time_value);
          end_ns = longint'(schedule.slot_end(slot) >> 16);
          while (now_ns() < end_ns - lead - TOP_BEATS)
            cycles(1);

          // offered ahead of the lower frames queued at the fabric
          frame = make_frame(top, 16 * TOP_BEATS);
          fabric.tx_queue.push_front(frame);
          partner.delay_max_ns[top] = 0.0;
          checked = partner.delays_checked[top];
          top_outcome(top, frame, checked, $sformatf("offered %0d ns before the slot end", lead), response_ns, fixed_ns,
                      lead_tally, delivered, delay_ns, situation);
          if (!delivered)
            continue;
          $display("delay_bound: class %0d frame accepted %0d ns before the slot end, last block %0.2f ns after, bound %0.2f ns, %s",
                   top, end_ns - time_ns_at(frame.accept_cycle), delay_ns, response_ns + fixed_ns, situation);
        end

        // classes 1 and 2 dry, then trials behind a class 0 head
        for (int c = 1; c < top; c++)
          bound_refill[c] = 0;
        begin
          longint deadline = cycle + DRY_CYCLES;
          while (!lower_classes_dry(top) && cycle < deadline)
            cycles(4);
        end
        check(lower_classes_dry(top),
              $sformatf("delay_bound: frames of classes 1 to %0d left %0d cycles after their backlog stopped", top - 1,
                        DRY_CYCLES));
        for (int offset = 0; offset <= HEAD_OFFSET_LAST; offset += HEAD_OFFSET_STEP)
          for (int lower = 1; lower < top; lower++)
            for (int lag = 0; lag <= HEAD_LAG_LAST; lag++) begin
              int      checked;
              real     delay_ns;
              tb_frame frame;
              tb_frame handed;
              bit      offered;
              bit      delivered;
              string   situation;
              string   offer;
              head_offer(schedule, top, lower_backlog ? lower : 0, offset, lag, frame, handed, checked, offered);
              if (!offered)
                continue;
              if (handed != null)
                offer = $sformatf("accepted %0d cycles after class %0d frame id %0d, which was offered %0d cycles after a class 0 START",
                                  frame.accept_cycle - handed.accept_cycle, lower, handed.id, offset);
              else
                offer = $sformatf("offered %0d cycles after a class 0 START, no class %0d frame offered", offset + lag,
                                  lower);
              top_outcome(top, frame, checked, offer, response_ns, fixed_ns, head_tally, delivered, delay_ns,
                          situation);
              if (!delivered)
                continue;
              $display("delay_bound: class %0d frame %s, last block %0.2f ns after, bound %0.2f ns, %s", top, offer,
                       delay_ns, response_ns + fixed_ns, situation);
            end
        backlog = 0;
      end
    join
    pin_frame_watch = 0;
    pin_events.delete();

    total.trials           = lead_tally.trials + head_tally.trials;
    total.over             = lead_tally.over + head_tally.over;
    total.worst_ns         = (lead_tally.worst_ns > head_tally.worst_ns) ? lead_tally.worst_ns : head_tally.worst_ns;
    total.in_frame         = lead_tally.in_frame + head_tally.in_frame;
    total.waiting          = lead_tally.waiting + head_tally.waiting;
    total.waiting_worst_ns = (lead_tally.waiting_worst_ns > head_tally.waiting_worst_ns) ? lead_tally.waiting_worst_ns
                                                                                          : head_tally.waiting_worst_ns;
    $display("delay_bound: %0d class %0d frames, %0d over the bound, largest %0.2f ns against %0.2f ns", total.trials,
             top, total.over, total.worst_ns, response_ns + fixed_ns);
    $display("delay_bound: %0d of %0d one-beat class %0d frames offered after a lower express frame started in a class 0 frame ahead of it, %0d over the bound, largest delay among those %0.2f ns against %0.2f ns",
             head_tally.waiting, head_tally.trials, top, head_tally.over, head_tally.waiting_worst_ns,
             response_ns + fixed_ns);
    $display("delay_bound: %0d of %0d class %0d frames started in a class 0 frame, %0d of them ahead of a waiting lower express frame, largest delay among those %0.2f ns against %0.2f ns",
             total.in_frame, total.trials, top, total.waiting, total.waiting_worst_ns, response_ns + fixed_ns);
    check(total.waiting > 0,
          $sformatf("delay_bound: no class %0d frame started in a class 0 frame ahead of a lower express frame that fab_tx accepted before it, so no trial met a lower express frame waiting to cut a preemptable frame (interface 3.2, specification 5.2)",
                    top));
    partner.bound_from_cycle    = -1;
    partner.delay_bound_ns[top] = 0.0;
    write_reg(REG_GATE_CTRL, 32'h0);
    drain(20000);
  endtask

  // ==========================================================================
  // pick_priority: pick order among the classes that fit
  // ==========================================================================

  // Interface section 3.2: in every cycle an eligible express class wins
  // over every preemptable class, the highest class first among each, and
  // a frame is eligible when it fits the room. A one-beat class 2 frame
  // and a one-beat class 0 frame wait in a closed slot for a short open slot
  // of PRIORITY_OPEN_NS. At its first pick cycle Q class 2 goes first. A
  // 16-beat class 3 frame (check size 41) is offered so that it becomes a
  // candidate in cycle Q + 1, found by moving its offer one cycle at a time
  // against the class 0 frame alone. In Q + 1 the room less the class 2
  // blocks still holds the class 3 frame with the lane term at its largest,
  // so class 0 must not start ahead of class 3.
  //
  // In that class set every express class lies above every preemptable
  // one, so the trials cannot tell the pick order of section 3.2 from a
  // plain highest-class-first order. The case then takes odd classes as
  // express and even ones as preemptable, and one-beat frames wait in a
  // closed slot for an open slot of MIXED_OPEN_NS: the two classes below
  // the top, and then every class. Their STARTs must follow the pick
  // order, every express class ahead of every preemptable one and the
  // higher class first within each group (3, 1, 2, 0 at four classes).
  localparam int PRIORITY_CLOSED_NS = 300;
  localparam int PRIORITY_OPEN_NS   = 78;
  localparam int PRIORITY_EARLY     = -60;
  localparam int PRIORITY_LATE      = 20;
  localparam int TOP_CHECK          = 41;
  localparam int MIDDLE_BLOCKS      = 3;
  localparam int MIXED_OPEN_NS      = 400;
  localparam int MIXED_TRIALS       = 3;

  // First cycle in which the time value presented reaches t.
  function automatic longint cycle_at_time(logic [63:0] t);
    longint n = longint'(real'(t - time_origin) / (period_ns * 65536.0)) - 2;
    while (time_origin + 64'(longint'(real'(n) * period_ns * 65536.0)) < t)
      n++;
    return n;
  endfunction

  function automatic longint time_ns_at(longint n);
    return longint'((time_origin + 64'(longint'(real'(n) * period_ns * 65536.0))) >> 16);
  endfunction

  // Returns the order of the STARTs: class 3 ahead of class 0, and class 2
  // first of all.
  task automatic priority_trial(gate_schedule schedule, int offset, bit with_middle, output bit top_first,
                                output bit middle_first, output int room_at_least);
    int           top = num_classes - 1;
    longint       slot;
    longint       open_cycle;
    longint       end_ns;
    longint       remain_ns;
    tb_frame      lower;
    tb_frame      middle;
    tb_frame      higher;
    tb_frame      started [$];

    // next closed slot
    slot = schedule.slot_index(time_value);
    while (schedule.slot_index(time_value) == slot || schedule.slot_mask(schedule.slot_index(time_value)) != 0)
      cycles(1);
    slot       = schedule.slot_index(time_value);
    open_cycle = cycle_at_time(schedule.slot_end(slot));
    end_ns     = longint'(schedule.slot_end(slot + 1) >> 16);
    cycles(20);

    // The room of Q + 1 holds the time value of cycle Q - 8, one cycle later
    // taken to be safe.
    remain_ns     = end_ns - time_ns_at(open_cycle + 12 + 1 - 8);
    room_at_least = scaled_room(remain_ns) - 40 - 28 - MIDDLE_BLOCKS;

    start_position.delete();
    start_class.delete();
    room_watch = 1;
    lower = send_design(0, 8);
    started.push_back(lower);
    if (with_middle) begin
      middle = send_design(top - 1, 8);
      started.push_back(middle);
    end
    higher = send_design(top, 256, open_cycle + offset);
    started.push_back(higher);
    edge_wait_starts(started, "pick_priority");
    top_first    = edge_position(top) >= 0 && edge_position(top) < edge_position(0);
    middle_first = with_middle && edge_position(top - 1) >= 0 && edge_position(top - 1) < edge_position(0)
                   && edge_position(top - 1) < edge_position(top);
    drain(4000);
  endtask

  // Pick order of interface section 3.2: every eligible express class ahead
  // of every other class, and the higher class first within each group
  function automatic bit picked_ahead(int a, int b);
    if (class_express[a] != class_express[b])
      return class_express[a];
    return a > b;
  endfunction

  // One-beat frames of the given classes wait together in a closed slot, so
  // that every one is eligible at the first pick cycle of the next open
  // slot. Returns the classes in the order of their STARTs and in pick
  // order.
  task automatic mixed_trial(gate_schedule schedule, int classes [$], output string seen, output string wanted);
    longint  slot;
    int      order [$];
    int      expected [$];
    int      place;
    tb_frame started [$];

    // next closed slot
    slot = schedule.slot_index(time_value);
    while (schedule.slot_index(time_value) == slot || schedule.slot_mask(schedule.slot_index(time_value)) != 0)
      cycles(1);
    cycles(20);

    start_position.delete();
    start_class.delete();
    room_watch = 1;
    foreach (classes[k])
      started.push_back(send_design(classes[k], 8));
    edge_wait_starts(started, "pick_priority");

    // order at the pins and pick order
    foreach (classes[k]) begin
      place = order.size();
      while (place > 0 && edge_position(order[place - 1]) > edge_position(classes[k]))
        place--;
      order.insert(place, classes[k]);
      place = expected.size();
      while (place > 0 && picked_ahead(classes[k], expected[place - 1]))
        place--;
      expected.insert(place, classes[k]);
    end
    seen   = "";
    wanted = "";
    foreach (order[k]) begin
      seen   = $sformatf("%s %0d", seen, order[k]);
      wanted = $sformatf("%s %0d", wanted, expected[k]);
    end
    drain(4000);
  endtask

  task automatic case_pick_priority();
    int           kind [8];
    bit           express [8];
    bit           retried [8];
    int           top;
    logic [31:0]  list [256];
    longint       change;
    gate_schedule schedule = new();
    int           early;
    int           late;
    int           room;
    bit           top_first;
    bit           middle_first;
    string        order;
    string        classes;
    gate_schedule mixed = new();
    int           pair [$];
    int           every [$];
    transmit_case_begin("pick_priority");
    top = num_classes - 1;
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = (c >= top - 1);
      retried[c] = 0;
    end
    transmit_classes(kind, express, retried);

    // Repeated control blocks would move the STARTs, so they are kept out.
    write_reg(REG_ACK_INTERVAL, 16'hFFFF);
    list[0] = {24'(PRIORITY_CLOSED_NS), 8'h00};
    list[1] = {24'(PRIORITY_OPEN_NS), 8'hFF >> (8 - num_classes)};
    write_list(list, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "pick_priority list");
    schedule.load(change, 2, list);

    // last offer at which class 3 is a candidate in cycle Q
    early = PRIORITY_EARLY;
    late  = PRIORITY_LATE;
    priority_trial(schedule, early, 0, top_first, middle_first, room);
    check(top_first, $sformatf("pick_priority: class 3 offered %0d cycles before the slot opens did not start first",
                               -early));
    priority_trial(schedule, late, 0, top_first, middle_first, room);
    check(!top_first, $sformatf("pick_priority: class 3 offered %0d cycles after the slot opens started first", late));
    while (late - early > 1) begin
      int middle_offer = (early + late) / 2;
      priority_trial(schedule, middle_offer, 0, top_first, middle_first, room);
      if (top_first)
        early = middle_offer;
      else
        late = middle_offer;
    end
    $display("pick_priority: class 3 offered up to %0d cycles from the slot opening is picked at its first cycle", early);

    // class 3 a candidate from Q + 1, after the class 2 pick
    priority_trial(schedule, late, 1, top_first, middle_first, room);
    order = top_first ? "ahead of" : "behind";
    $display("pick_priority: class 3 offered %0d cycles from the slot opening behind a class 2 pick, room less the class 2 blocks at least %0d, class 3 START %s class 0",
             late, room, order);
    check(room >= TOP_CHECK, $sformatf("pick_priority: room %0d below the class 3 check size %0d, case not aimed", room,
                                       TOP_CHECK));
    check(middle_first, "pick_priority: class 2 did not start first at the slot opening");
    check(top_first, $sformatf("pick_priority: class 3 fitting a room of %0d or more from the cycle after the class 2 pick started behind class 0 (interface 3.2)",
                               room));

    // odd classes express, even ones preemptable
    write_reg(REG_GATE_CTRL, 32'h0);
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = (c % 2 == 1);
      retried[c] = 0;
    end
    transmit_classes(kind, express, retried);
    classes = class_set_name(express);
    begin
      longint deadline = cycle + 4000;
      for (int c = 0; c < num_classes; c++)
        while (partner.session_credits[c] < 2 && cycle < deadline)
          cycles(4);
      check(cycle < deadline, "pick_priority: no second CREDIT block of every class within 4000 cycles");
      cycles(100);
    end
    write_reg(REG_ACK_INTERVAL, 16'hFFFF);
    list[0] = {24'(PRIORITY_CLOSED_NS), 8'h00};
    list[1] = {24'(MIXED_OPEN_NS), 8'hFF >> (8 - num_classes)};
    write_list(list, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "pick_priority mixed list");
    mixed.load(change, 2, list);
    pair  = '{top - 1, top - 2};
    every = {};
    for (int c = 0; c < num_classes; c++)
      every.push_back(c);
    for (int trial = 0; trial < MIXED_TRIALS; trial++)
      for (int set = 0; set < 2; set++) begin
        string seen;
        string wanted;
        if (set == 0)
          mixed_trial(mixed, pair, seen, wanted);
        else
          mixed_trial(mixed, every, seen, wanted);
        $display("pick_priority: class set %s, STARTs at the slot opening in the order%s, pick order%s", classes, seen,
                 wanted);
        check(seen == wanted,
              $sformatf("pick_priority: class set %s, frames waiting at the slot opening started in the order%s, expected%s, an express class ahead of every preemptable one (interface 3.2)",
                        classes, seen, wanted));
      end
    write_reg(REG_GATE_CTRL, 32'h0);
    write_reg(REG_ACK_INTERVAL, ack_interval);
    drain(8000);
  endtask

  // ==========================================================================
  // express_preempt: every express class cuts a preemptable frame
  // ==========================================================================

  // Interface sections 2.4 and 3.2: with no gate list, an express frame
  // suspends a preemptable frame in flight at a beat boundary once four of
  // its beats have gone. Class 0 is preemptable and every other class
  // express, none retried, the lanes at lane rate. A 16-beat class 0 frame
  // is offered on an idle line, and a one-beat express frame PREEMPT_LAG
  // cycles later, so that fab_tx takes it right after the last class 0
  // beat. The express START must come ahead of the class 0 END, and the
  // rest of the class 0 frame after a RESUME.
  localparam int PREEMPT_TRIALS = 8;
  localparam int PREEMPT_LAG    = 8;

  // Stream position of the first frame block of a kind (and class, unless
  // c is negative) after position after, or -1
  function automatic longint pin_event_after(logic [7:0] kind, int c, longint after);
    longint found = -1;
    foreach (pin_events[k])
      if (pin_events[k].kind == kind && (c < 0 || pin_events[k].cls == c) && pin_events[k].position > after
          && (found < 0 || pin_events[k].position < found))
        found = pin_events[k].position;
    return found;
  endfunction

  // Beats of the class 0 frame ahead of the express START, or -1 when the
  // express START follows the class 0 END, and the cycles from the last
  // class 0 beat to the express beat on fab_tx
  task automatic preempt_trial(int c, output int cut_beats, output int accept_gap);
    tb_frame lower;
    tb_frame higher;
    longint  deadline;
    longint  lower_start;
    longint  higher_start;
    longint  first_end;
    longint  resume;
    cut_beats = -1;
    pin_events.delete();
    pin_frame_watch = 1;
    lower  = send_design(0, 256);
    higher = send_design(c, 16, cycle + PREEMPT_LAG);
    deadline = cycle + 3000;
    while ((lower.delivery_mark == 0 || higher.delivery_mark == 0) && cycle < deadline)
      cycles(4);
    cycles(8);
    pin_frame_watch = 0;
    check(lower.delivery_mark > 0 && higher.delivery_mark > 0,
          $sformatf("express_preempt: class 0 and class %0d frames not delivered in 3000 cycles", c));
    accept_gap = int'(higher.accept_cycle - lower.accept_cycle);
    check(accept_gap > 0, $sformatf("express_preempt: class %0d frame accepted on fab_tx ahead of the class 0 frame", c));

    lower_start  = pin_event_after(TYPE_START, 0, -1);
    higher_start = pin_event_after(TYPE_START, c, lower_start);
    first_end    = pin_event_after(TYPE_END, -1, lower_start);
    if (lower_start < 0 || higher_start < 0 || first_end < 0) begin
      fail($sformatf("express_preempt: class 0 START at %0d, class %0d START after it at %0d, END at %0d in the stream",
                     lower_start, c, higher_start, first_end));
      return;
    end
    if (higher_start > first_end)
      return;
    cut_beats = int'(higher_start - lower_start - 1) / 2;
    resume    = pin_event_after(TYPE_RESUME, 0, higher_start);
    check(cut_beats >= 4,
          $sformatf("express_preempt: class %0d START after %0d beats of the class 0 frame (interface 2.4)", c,
                    cut_beats));
    check(resume >= 0, $sformatf("express_preempt: no RESUME of class 0 after the class %0d frame", c));
  endtask

  task automatic case_express_preempt();
    int kind [8];
    bit express [8];
    bit retried [8];
    transmit_case_begin("express_preempt");
    for (int c = 0; c < 8; c++) begin
      kind[c]    = 0;
      express[c] = (c > 0);
      retried[c] = 0;
    end
    transmit_classes(kind, express, retried);
    partner.lane_rate_pacing = 1;
    quiet();

    // Every class needs the far end's credit before its first frame can be
    // picked, and after a restart the first CREDIT block is only kept.
    begin
      longint deadline = cycle + 4000;
      for (int c = 0; c < num_classes; c++)
        while (partner.session_credits[c] < 2 && cycle < deadline)
          cycles(4);
      check(cycle < deadline, "express_preempt: no second CREDIT block of every class within 4000 cycles");
      cycles(100);
    end

    for (int c = 1; c < num_classes; c++) begin
      int    cuts = 0;
      int    cut_beats;
      int    accept_gap;
      string beats = "";
      string gaps  = "";
      for (int trial = 0; trial < PREEMPT_TRIALS; trial++) begin
        preempt_trial(c, cut_beats, accept_gap);
        gaps = $sformatf("%s %0d", gaps, accept_gap);
        cuts += (cut_beats >= 0) ? 1 : 0;
        if (cut_beats >= 0)
          beats = $sformatf("%s %0d", beats, cut_beats);
        else
          beats = {beats, " -"};
        cycles(40);
      end
      $display("express_preempt: class %0d cut the 16-beat class 0 frame in %0d of %0d trials, beats before the cut:%s, cycles between the acceptances:%s",
               c, cuts, PREEMPT_TRIALS, beats, gaps);
      check(cuts == PREEMPT_TRIALS,
            $sformatf("express_preempt: class %0d frame cut the 16-beat class 0 frame in %0d of %0d trials, its START followed the class 0 END in the others (interface 2.4, 3.2)",
                      c, cuts, PREEMPT_TRIALS));
    end
    partner.lane_rate_pacing = 0;
    drain(4000);
  endtask

  // ==========================================================================
  // preempt_stop: frame blocks keep leaving under preemption
  // ==========================================================================

  // Interface section 3.2: a preemptable frame is not picked while a
  // preemptable frame of five or more beats picked before it waits in the
  // framer, is read up to its last beat, or is suspended, and the link must
  // go on sending. The top class is preemptable and the class below it
  // express. The classes below those take the four mixes of express and
  // preemptable in turn, none retried. With no gate list and the lanes at
  // line rate, frames of 1 to 16 beats are offered back to back on every
  // class for STOP_TRAFFIC_CYCLES. While any frame waits at fab_tx or in
  // the block, a frame block (START, data, END or RESUME) must leave on the
  // lanes within STOP_GAP_CYCLES of the one before, and every frame offered
  // must be delivered.
  localparam int STOP_MIXES          = 4;
  localparam int STOP_TRAFFIC_CYCLES = 100000;
  localparam int STOP_GAP_CYCLES     = 2000;
  localparam int STOP_DRAIN_CYCLES   = 20000;

  function automatic bit frames_waiting();
    return fabric.queued() > 0 || to_partner.outstanding_all() > 0;
  endfunction

  // Strings are joined by if rather than by ?:, which pads the shorter
  // literal with spaces in this simulator.
  function automatic string class_set_name(bit express [8]);
    string name = "";
    for (int c = num_classes - 1; c >= 0; c--) begin
      if (name != "")
        name = {name, ", "};
      if (express[c])
        name = $sformatf("%s%0d express", name, c);
      else
        name = $sformatf("%s%0d preemptable", name, c);
    end
    return name;
  endfunction

  function automatic string delivered_per_class();
    string counts = "";
    for (int c = num_classes - 1; c >= 0; c--) begin
      if (counts != "")
        counts = {counts, " / "};
      counts = $sformatf("%s%0d", counts, to_partner.delivered[c]);
    end
    return counts;
  endfunction

  task automatic case_preempt_stop();
    int     kind [8];
    bit     express [8];
    bit     retried [8];
    int     top;
    int     stalls = 0;
    longint longest_all = 0;
    watchdog_cycles = cycle + STOP_MIXES * (STOP_TRAFFIC_CYCLES + STOP_DRAIN_CYCLES + 30000);
    for (int mix = 0; mix < STOP_MIXES; mix++) begin
      bit     offering;
      bit     stalled;
      longint longest;
      string  classes;
      int     waiting;
      offering = 1;
      stalled  = 0;
      longest  = 0;
      transmit_case_begin($sformatf("preempt_stop, mix %0d", mix));
      top = num_classes - 1;
      for (int c = 0; c < 8; c++) begin
        kind[c]    = 0;
        express[c] = ((mix >> (c % 2)) & 1) == 1;
        retried[c] = 0;
      end
      express[top]     = 0;
      express[top - 1] = 1;
      classes = class_set_name(express);
      transmit_classes(kind, express, retried);
      partner.lane_rate_pacing = 1;
      cycles(200);

      fork
        // every class backlogged, far end busy
        begin
          longint deadline = cycle + STOP_TRAFFIC_CYCLES;
          while (cycle < deadline && !stalled) begin
            for (int c = 0; c < num_classes; c++)
              while (fabric_queued(c) < 2)
                void'(send_design(c, $urandom_range(1, 256)));
            while (partner.queued_frames() < 4)
              void'(send_partner(random_class(), $urandom_range(16, 256)));
            cycles(4);
          end
          offering = 0;
        end

        // span without a frame block while frames wait
        begin
          longint quiet_from = cycle;
          longint seen       = pin_frame_block_cycle;
          longint deadline   = cycle + STOP_TRAFFIC_CYCLES + STOP_DRAIN_CYCLES;
          while ((offering || frames_waiting()) && !stalled && cycle < deadline) begin
            cycles(1);
            if (!frames_waiting() || pin_frame_block_cycle != seen)
              quiet_from = cycle;
            seen = pin_frame_block_cycle;
            if (cycle - quiet_from > longest)
              longest = cycle - quiet_from;
            if (cycle - quiet_from >= STOP_GAP_CYCLES) begin
              stalled = 1;
              fail($sformatf("preempt_stop: no frame block left the lanes for %0d cycles from cycle %0d while %0d frame(s) waited at fab_tx and %0d in the block, class set %s, delivered per class %s (interface 3.2)",
                             STOP_GAP_CYCLES, quiet_from, fabric.queued(), to_partner.outstanding_all(), classes,
                             delivered_per_class()));
            end
          end
        end
      join

      waiting = to_partner.outstanding_all() + fabric.queued();
      if (waiting > 0)
        fail($sformatf("preempt_stop: %0d offered frame(s) not delivered, %0d of them still at fab_tx, class set %s",
                       waiting, fabric.queued(), classes));
      stalls += stalled ? 1 : 0;
      if (longest > longest_all)
        longest_all = longest;
      $display("preempt_stop: mix %0d, class set %s: frames delivered per class (from class %0d down) %s, %0d not delivered, longest span without a frame block while frames waited %0d cycles",
               mix, classes, top, delivered_per_class(), waiting, longest);
      partner.lane_rate_pacing = 0;
      if (!stalled)
        drain(4000);
    end
    $display("preempt_stop: %0d of %0d mixes stopped sending frame blocks, longest span without a frame block while frames waited %0d cycles (limit %0d)",
             stalls, STOP_MIXES, longest_all, STOP_GAP_CYCLES);
  endtask

  // ==========================================================================
  // delay_bound_lower: top class START behind lower express classes
  // ==========================================================================

  // Specification section 5.2: a frame of the top class finds at most one
  // item beyond the lanes, so its START comes within r - D_c of its
  // acceptance plus the START delay of a lone frame, the lanes at line
  // rate. The list is that of delay_bound, 400 ns open to every class and
  // 200 ns closed. The top class is periodic and express, its frames
  // offered at least LOWER_SPACING_NS apart. The class below it is
  // preemptable and the one below that express, so that a lower express
  // class suspends a preemptable class above it (interface section 3.2).
  // The classes under those are preemptable or express by variant, and the
  // top frames are of 7 or 9 beats. None is retried. The reference model
  // gives r for each variant (tests/cases/bound_lower_top7.json and
  // bound_lower_top9.json, with either kind of class 0).
  //
  // In each variant a top frame is first offered at every lead from
  // LOWER_LEAD_FIRST_NS to LOWER_LEAD_LAST_NS before the end of an open
  // slot, LOWER_LEAD_ROUNDS times, every lower class backlogged with mostly
  // 16-beat frames. Then the lower classes run dry, all but a preemptable
  // class 0, and a 16-beat preemptable frame, a 16-beat lower express frame
  // and the top frame are handed to fab_tx in that order, the top frame 0
  // to LOWER_LAG_LAST cycles after the express frame (beyond its own beats)
  // and at leads of LOWER_AIM_FIRST_NS to LOWER_AIM_LAST_NS, so that the
  // top frame becomes a candidate around the pick of the express frame.
  // From the first of these trials the preemptable lower classes stay
  // backlogged and the express ones get no frame but the aimed one.
  //
  // An express class wins every pick over the preemptable classes, so a
  // backlogged lower express class keeps every preemptable frame off the
  // line and none is in flight to be cut. The aimed trials therefore
  // backlog only preemptable classes. Their leads lie where the room still
  // holds the express frame with the reserve of the classes above it, so
  // that the express frame is picked while the preemptable frame is in
  // flight and not only after its last beat has been read.
  //
  // A trial meets the case when a lower express frame that fab_tx accepted
  // ahead of the top frame starts at the far end within LOWER_MEET_CYCLES
  // after the top frame's acceptance and before its START, with a
  // preemptable frame suspended, that is, a RESUME follows the express
  // START before any preemptable START. Every variant must meet it at
  // least LOWER_MEET_MIN times. +bound_no_lower_backlog offers no lower
  // frame, so that no trial can meet it, as the negative control of that
  // check.
  localparam int LOWER_VARIANTS      = 4;
  localparam int LOWER_SPACING_NS    = 700;
  localparam int LOWER_LEAD_FIRST_NS = 60;
  localparam int LOWER_LEAD_LAST_NS  = 110;
  localparam int LOWER_LEAD_ROUNDS   = 2;
  localparam int LOWER_AIM_FIRST_NS  = 80;
  localparam int LOWER_AIM_LAST_NS   = 134;
  localparam int LOWER_AIM_STEP_NS   = 6;
  localparam int LOWER_LAG_LAST      = 16;
  localparam int LOWER_MEET_CYCLES   = 24;
  localparam int LOWER_MEET_MIN      = 10;
  localparam int LOWER_CLEAR_CYCLES  = 24;

  // Variants: top frame beats, kind of the classes under the lower express
  // class, and r from the reference model
  function automatic void lower_variant(int variant, output int top_beats, output bit bottom_express,
                                        output real model_ns);
    case (variant)
      0:       begin top_beats = 7; bottom_express = 0; model_ns = 304.33; end
      1:       begin top_beats = 9; bottom_express = 0; model_ns = 309.45; end
      2:       begin top_beats = 9; bottom_express = 1; model_ns = 309.45; end
      default: begin top_beats = 7; bottom_express = 1; model_ns = 304.33; end
    endcase
  endfunction

  typedef struct {
    int  trials;
    int  over;
    real worst_ns;
    int  met;
    real met_worst_ns;
  } lower_tally_t;

  bit lower_refill [8];

  function automatic int lower_length();
    return ($urandom_range(99) < 80) ? 16 * LOWER_BEATS : $urandom_range(1, 16 * LOWER_BEATS);
  endfunction

  // A RESUME follows the START of class c and sequence seq before any
  // preemptable START, so a preemptable frame was suspended there.
  function automatic bit resume_follows(int c, int seq);
    int from = -1;
    foreach (pin_events[k])
      if (from < 0 && pin_events[k].kind == TYPE_START && pin_events[k].cls == c && pin_events[k].seq == (seq & 255))
        from = k;
    if (from < 0)
      return 0;
    for (int k = from + 1; k < pin_events.size(); k++) begin
      if (pin_events[k].kind == TYPE_RESUME)
        return 1;
      if (pin_events[k].kind == TYPE_START && !pin_events[k].express)
        return 0;
    end
    return 0;
  endfunction

  // Lower express frame accepted ahead of the top frame that started just
  // after the top frame's acceptance and cut a preemptable frame, or null
  function automatic tb_frame lower_express_ahead(int top, tb_frame frame);
    for (int c = 0; c < top; c++) begin
      if (!class_express[c])
        continue;
      foreach (to_partner.history[c][k]) begin
        tb_frame lower = to_partner.history[c][k];
        if (lower.accept_cycle > 0 && lower.accept_cycle < frame.accept_cycle
            && lower.start_cycle >= frame.accept_cycle && lower.start_cycle <= frame.accept_cycle + LOWER_MEET_CYCLES
            && lower.start_cycle < frame.start_cycle && resume_follows(c, lower.seq))
          return lower;
      end
    end
    return null;
  endfunction

  // Next open slot whose end lies at least earliest_ns ahead
  task automatic lower_slot(gate_schedule schedule, longint earliest_ns, output longint end_ns);
    longint slot;
    do begin
      slot = schedule.slot_index(time_value);
      while (schedule.slot_index(time_value) == slot || schedule.slot_mask(schedule.slot_index(time_value)) == 0)
        cycles(1);
      slot   = schedule.slot_index(time_value);
      end_ns = longint'(schedule.slot_end(slot) >> 16);
    end while (end_ns < earliest_ns);
  endtask

  // Waits for the top frame, fails a START over the limit and counts the
  // trials that met a lower express frame picked just ahead of it.
  task automatic lower_outcome(int top, tb_frame frame, real limit_ns, string offer, inout lower_tally_t tally,
                               output bit delivered);
    longint  deadline = cycle + 3000;
    real     start_delay_ns;
    tb_frame lower;
    string   situation;
    while (frame.delivery_mark == 0 && cycle < deadline)
      cycles(1);
    tally.trials++;
    delivered = frame.delivery_mark > 0 && frame.start_cycle >= 0;
    if (!delivered) begin
      fail($sformatf("delay_bound_lower: class %0d frame id %0d %s not delivered in 3000 cycles", top, frame.id,
                     offer));
      return;
    end
    start_delay_ns = real'(frame.start_cycle - frame.accept_cycle) * period_ns;
    if (start_delay_ns > tally.worst_ns)
      tally.worst_ns = start_delay_ns;
    lower = lower_express_ahead(top, frame);
    if (lower != null) begin
      tally.met++;
      if (start_delay_ns > tally.met_worst_ns)
        tally.met_worst_ns = start_delay_ns;
      situation = $sformatf("class %0d frame id %0d accepted %0d cycles ahead started %0d cycles after its acceptance and cut a preemptable frame",
                            lower.cls, lower.id, frame.accept_cycle - lower.accept_cycle,
                            lower.start_cycle - frame.accept_cycle);
    end else begin
      situation = "no lower express frame started just ahead of it while a preemptable frame was suspended";
    end
    if (start_delay_ns > limit_ns) begin
      tally.over++;
      fail($sformatf("delay_bound_lower: class %0d frame id %0d %s, START %0.2f ns after its acceptance, limit r - D_c + lone START %0.2f ns (specification 5.2), %s",
                     top, frame.id, offer, start_delay_ns, limit_ns, situation));
    end
    $display("delay_bound_lower: class %0d frame id %0d %s, START %0.2f ns after, limit %0.2f ns, %s", top, frame.id,
             offer, start_delay_ns, limit_ns, situation);
  endtask

  // Preemptable, lower express and top frames handed to fab_tx in that
  // order, the top frame accepted lead ns before the slot end. The lower
  // frames at fab_tx go first, so that nothing enters between them.
  task automatic aimed_lower_offer(gate_schedule schedule, int top, int top_beats, int lead, int lag,
                                   longint earliest_ns, bit with_lower, output tb_frame higher,
                                   output tb_frame handed, output longint end_ns);
    longint target;
    longint top_ready;
    longint express_ready;
    longint preempt_ready;
    longint deadline;
    handed = null;
    lower_slot(schedule, earliest_ns + lead + top_beats, end_ns);
    target        = cycle_at_time(64'(end_ns - lead) << 16);
    top_ready     = target - top_beats;
    express_ready = top_ready - LOWER_BEATS - lag;
    preempt_ready = express_ready - LOWER_BEATS;
    while (cycle < preempt_ready - LOWER_CLEAR_CYCLES)
      cycles(1);
    for (int c = 0; c < top; c++)
      lower_refill[c] = 0;
    for (int k = fabric.tx_queue.size() - 1; k >= 0; k--)
      if (fabric.tx_queue[k].cls < top)
        fabric.tx_queue.delete(k);
    if (with_lower) begin
      void'(send_design(top - 1, 16 * LOWER_BEATS, preempt_ready));
      handed = send_design(top - 2, 16 * LOWER_BEATS, express_ready);
    end
    higher = send_design(top, 16 * top_beats, top_ready);
    deadline = cycle + 1000;
    while (higher.accept_cycle == 0 && cycle < deadline)
      cycles(1);

    // preemptable backlog only
    for (int c = 0; c < top; c++)
      lower_refill[c] = with_lower && !class_express[c];
  endtask

  task automatic case_delay_bound_lower();
    int           kind [8];
    bit           express [8];
    bit           retried [8];
    int           top;
    logic [7:0]   all;
    logic [31:0]  list [256];
    longint       change;
    bit           lower_backlog;
    int           met_all = 0;
    int           over_all = 0;
    lower_tally_t tally;
    gate_schedule schedule;
    int           top_beats;
    bit           bottom_express;
    real          model_ns;
    lower_backlog = !$test$plusargs("bound_no_lower_backlog");
    watchdog_cycles = cycle + LOWER_VARIANTS * 450000;
    for (int variant = 0; variant < LOWER_VARIANTS; variant++) begin
      real          fixed_ns;
      real          start_ns;
      real          response_ns;
      real          limit_ns;
      bit           backlog = 1;
      bit           stopped = 0;
      longint       last_accept_ns = 0;
      string        classes;
      string        note;
      tally    = '{default: 0};
      schedule = new();
      lower_variant(variant, top_beats, bottom_express, model_ns);
      transmit_case_begin($sformatf("delay_bound_lower, variant %0d", variant));
      top = num_classes - 1;
      all = 8'hFF >> (8 - num_classes);
      for (int c = 0; c < 8; c++) begin
        kind[c]         = 0;
        express[c]      = (c == top) || (c == top - 2) || (c < top - 2 && bottom_express);
        retried[c]      = 0;
        lower_refill[c] = (c < top) && lower_backlog;
      end
      kind[top] = 1;
      classes = class_set_name(express);
      transmit_classes(kind, express, retried);
      partner.lane_rate_pacing = 1;
      cycles(200);
      lone_frame_latency(fixed_ns, start_ns);
      response_ns = top_class_response(top_beats);
      limit_ns    = response_ns - frame_line_ns(top_beats) + start_ns;
      $display("delay_bound_lower: variant %0d, class set %s, %0d-beat class %0d frames: r %0.2f ns from the formula, %0.2f ns from the reference model, D_c %0.2f ns, lone START %0.2f ns, START limit %0.2f ns, T_fixed %0.2f ns",
               variant, classes, top_beats, top, response_ns, model_ns, frame_line_ns(top_beats),
               start_ns, limit_ns, fixed_ns);
      check(response_ns > model_ns - 0.01 && response_ns < model_ns + 0.01,
            $sformatf("delay_bound_lower: variant %0d, r from the formula differs from the reference model", variant));

      list[0] = {24'(OPEN_NS), all};
      list[1] = {24'(CLOSED_NS), 8'h00};
      write_list(list, 2);
      change = now_ns() + 1200;
      write_reg(REG_CHANGE_LO, 32'(change));
      write_reg(REG_CHANGE_HI, 32'(change >> 32));
      write_reg(REG_GATE_CTRL, 32'h3);
      wait_swap(3000, change, "delay_bound_lower list");
      schedule.load(change, 2, list);
      partner.fixed_latency_ns    = fixed_ns;
      partner.period_ns           = period_ns;
      partner.delay_bound_ns[top] = response_ns;
      partner.bound_from_cycle    = cycle;
      pin_events.delete();
      pin_frame_watch = 1;

      fork
        // lower classes backlogged, far end busy
        while (backlog) begin
          for (int c = 0; c < top; c++)
            while (lower_refill[c] && fabric_queued(c) < 2)
              void'(send_design(c, lower_length()));
          while (partner.queued_frames() < 4)
            void'(send_partner(random_class(), $urandom_range(16, 256)));
          cycles(4);
        end

        begin
          // leads behind the backlog
          for (int trial = 0; trial < LOWER_LEAD_ROUNDS * (LOWER_LEAD_LAST_NS - LOWER_LEAD_FIRST_NS + 1) && !stopped;
               trial++) begin
            int      lead = LOWER_LEAD_FIRST_NS + trial % (LOWER_LEAD_LAST_NS - LOWER_LEAD_FIRST_NS + 1);
            longint  end_ns;
            tb_frame frame;
            bit      delivered;
            lower_slot(schedule, last_accept_ns + LOWER_SPACING_NS + lead + top_beats, end_ns);
            while (now_ns() < end_ns - lead - top_beats)
              cycles(1);
            pin_events.delete();
            frame = make_frame(top, 16 * top_beats);
            fabric.tx_queue.push_front(frame);
            begin
              longint deadline = cycle + 1000;
              while (frame.accept_cycle == 0 && cycle < deadline)
                cycles(1);
            end
            if (frame.accept_cycle == 0) begin
              fail($sformatf("delay_bound_lower: class %0d frame id %0d not accepted on fab_tx in 1000 cycles", top,
                             frame.id));
              stopped = 1;
              break;
            end
            last_accept_ns = time_ns_at(frame.accept_cycle);
            lower_outcome(top, frame, limit_ns,
                          $sformatf("accepted %0d ns before the slot end behind the backlog", end_ns - last_accept_ns),
                          tally, delivered);
            stopped = !delivered;
          end

          // lower classes dry, then aimed trials
          // A backlogged express class 0 would win every pick over the
          // preemptable class above it, which then never drains.
          for (int c = 0; c < top; c++)
            if (c > 0 || class_express[c])
              lower_refill[c] = 0;
          begin
            longint deadline = cycle + DRY_CYCLES;
            while (!lower_classes_dry(top) && cycle < deadline && !stopped)
              cycles(4);
            if (!stopped)
              check(lower_classes_dry(top),
                    $sformatf("delay_bound_lower: frames of classes 1 to %0d left %0d cycles after their backlog stopped",
                              top - 1, DRY_CYCLES));
          end
          for (int lead = LOWER_AIM_FIRST_NS; lead <= LOWER_AIM_LAST_NS; lead += LOWER_AIM_STEP_NS)
            for (int lag = 0; lag <= LOWER_LAG_LAST && !stopped; lag++) begin
              longint  end_ns;
              tb_frame frame;
              tb_frame handed;
              bit      delivered;
              string   offer;
              pin_events.delete();
              aimed_lower_offer(schedule, top, top_beats, lead, lag,
                                last_accept_ns + LOWER_SPACING_NS, lower_backlog, frame, handed, end_ns);
              if (frame.accept_cycle == 0) begin
                fail($sformatf("delay_bound_lower: class %0d frame id %0d not accepted on fab_tx in 1000 cycles", top,
                               frame.id));
                stopped = 1;
                break;
              end
              last_accept_ns = time_ns_at(frame.accept_cycle);
              // A null handle is dereferenced here even behind a false
              // && term, so the checks are nested.
              offer = $sformatf("accepted %0d ns before the slot end, no lower frame offered", end_ns - last_accept_ns);
              if (handed != null)
                if (handed.accept_cycle > 0)
                  offer = $sformatf("accepted %0d ns before the slot end, %0d cycles after class %0d frame id %0d",
                                    end_ns - last_accept_ns, frame.accept_cycle - handed.accept_cycle, top - 2,
                                    handed.id);
              lower_outcome(top, frame, limit_ns, offer, tally, delivered);
              stopped = !delivered;
            end
          backlog = 0;
        end
      join
      pin_frame_watch = 0;
      pin_events.delete();

      met_all  += tally.met;
      over_all += tally.over;
      note = "";
      if (stopped)
        note = $sformatf(", stopped: a class %0d frame was not delivered", top);
      $display("delay_bound_lower: variant %0d, class set %s: %0d class %0d frames, %0d STARTs over the limit, latest START %0.2f ns against %0.2f ns, %0d met a lower express frame picked just ahead with a preemptable frame suspended, latest START among those %0.2f ns%s",
               variant, classes, tally.trials, top, tally.over, tally.worst_ns, limit_ns, tally.met, tally.met_worst_ns,
               note);
      check(tally.met >= LOWER_MEET_MIN,
            $sformatf("delay_bound_lower: variant %0d met a lower express frame picked just ahead of the top frame with a preemptable frame suspended %0d times, fewer than %0d (interface 3.2, specification 5.2)",
                      variant, tally.met, LOWER_MEET_MIN));
      partner.bound_from_cycle    = -1;
      partner.delay_bound_ns[top] = 0.0;
      partner.lane_rate_pacing    = 0;
      if (!stopped) begin
        write_reg(REG_GATE_CTRL, 32'h0);
        drain(20000);
      end
    end
    $display("delay_bound_lower: %0d variants, %0d STARTs over the limit, %0d trials met a lower express frame picked just ahead with a preemptable frame suspended",
             LOWER_VARIANTS, over_all, met_all);
    check(met_all > 0,
          "delay_bound_lower: no trial met a lower express frame picked just ahead of the top frame with a preemptable frame suspended (interface 3.2, specification 5.2)");
  endtask

  // ==========================================================================
  // delay_bound_express: express class below the top behind a higher
  // preemptable class
  // ==========================================================================

  // Specification section 5.2: an express class is blocked by one
  // preemptable frame and delayed only by the higher express classes, so
  // its START comes within r - D_c of its acceptance plus the START delay
  // of a lone frame, the lanes at line rate. The list is that of
  // delay_bound, 400 ns open to every class and 200 ns closed. Class 1 is
  // periodic and express with one-beat frames. Classes 0 and 2 are
  // aperiodic and preemptable, kept backlogged with mostly 16-beat frames.
  // The classes from 3 up are periodic, express and silent. None is
  // retried.
  //
  // B_c is a 16-beat frame with its two control blocks, and I_c one
  // one-beat frame of each silent class, more than they send. The worst
  // phase is a frame that just missed its pick window, which closes
  // G + L + 11.72 ns before the slot ends and opens 13 cycles after the
  // slot starts, so
  //
  //   r = (list cycle - window) + B + I + D + C
  //
  // The reference model gives r = 295.37 ns at four classes and 320.97 ns
  // at eight (tests/cases/bound_express_lower.json and
  // bound_express_lower8.json). Class 1 frames are accepted at least
  // EXPRESS_SPACING_NS apart, the period in those files, which lies above
  // r, so no earlier frame of class 1 counts.
  //
  // A class 1 frame is offered at every lead from EXPRESS_LEAD_LAST_NS
  // down to EXPRESS_LEAD_FIRST_NS before the end of an open slot,
  // EXPRESS_LEAD_ROUNDS times. For part of that span its room less the
  // reserve of the express classes above it is short, so it cannot cut the
  // class 2 frame in flight (interface section 3.2). A trial meets that
  // case when the class 1 START follows the END of a class 2 frame of five
  // or more beats that was not suspended, and that END reached the far end
  // later than a lone START would have. At least EXPRESS_MET_LEAST trials
  // must meet it. +bound_no_lower_backlog leaves classes 0 and 2 idle, so
  // that no trial can meet it, as the negative control of that check.
  localparam real EXPRESS_MODEL4_NS     = 295.37;
  localparam real EXPRESS_MODEL8_NS     = 320.97;
  localparam int  EXPRESS_CLASS         = 1;
  localparam int  EXPRESS_OVER_CLASS    = 2;
  localparam int  EXPRESS_BYTES         = 16;
  localparam int  EXPRESS_SPACING_NS    = 400;
  localparam int  EXPRESS_LEAD_FIRST_NS = 60;
  localparam int  EXPRESS_LEAD_LAST_NS  = 200;
  localparam int  EXPRESS_LEAD_ROUNDS   = 3;
  localparam int  EXPRESS_MET_LEAST     = 20;
  localparam int  EXPRESS_KEEP_CYCLES   = 4000;

  typedef struct {
    int  trials;
    int  over;
    real worst_ns;
    int  worst_lead;
    int  met;
    real met_worst_ns;
    int  passed;
  } express_tally_t;

  function automatic real express_class_response();
    real silent = real'(num_classes - 1 - EXPRESS_OVER_CLASS) * (frame_line_ns(1) + 2.0 * 0.64);
    return top_class_response(1) + silent;
  endfunction

  // Pin events older than EXPRESS_KEEP_CYCLES go, so that the searches
  // below stay short over the sweep.
  function automatic void express_events_trim();
    while (pin_events.size() > 0 && pin_events[0].taken_cycle < cycle - EXPRESS_KEEP_CYCLES)
      void'(pin_events.pop_front());
  endfunction

  // Cycle in which the express START of class c and sequence seq was taken
  // at the pins, or -1
  function automatic longint pin_start_taken(int c, int seq);
    foreach (pin_events[k])
      if (pin_events[k].kind == TYPE_START && pin_events[k].express && pin_events[k].cls == c
          && pin_events[k].seq == (seq & 255))
        return pin_events[k].taken_cycle;
    return -1;
  endfunction

  // Frames of class over, five beats or more and never suspended, whose
  // END was taken at the pins from cycle from on and ahead of the express
  // START of class c and sequence seq. Also counts the STARTs of class
  // over taken from cycle from on ahead of it. An END belongs to the
  // express frame when one is open, as at the receiver.
  function automatic int uncut_ahead(int c, int seq, int over, longint from, output int passed);
    bit     preemptable_open = 0;
    bit     express_open     = 0;
    bit     resumed          = 0;
    int     open_class       = -1;
    longint open_position    = 0;
    int     count            = 0;
    passed = 0;
    foreach (pin_events[k]) begin
      pin_event_t item = pin_events[k];
      case (item.kind)
        TYPE_START: begin
          if (item.express && item.cls == c && item.seq == (seq & 255))
            return count;
          if (item.express) begin
            express_open = 1;
          end else begin
            preemptable_open = 1;
            express_open     = 0;
            resumed          = 0;
            open_class       = item.cls;
            open_position    = item.position;
            if (item.cls == over && item.taken_cycle >= from)
              passed++;
          end
        end
        TYPE_RESUME: begin
          preemptable_open = 1;
          express_open     = 0;
          resumed          = 1;
        end
        TYPE_END: begin
          if (express_open) begin
            express_open = 0;
          end else if (preemptable_open) begin
            if (open_class == over && !resumed && item.position - open_position >= 10 && item.taken_cycle >= from)
              count++;
            preemptable_open = 0;
          end
        end
        default: ;
      endcase
    end
    return count;
  endfunction

  // Waits for the class 1 frame, fails a START over the limit and counts
  // the trials in which it waited behind a class 2 frame that it did not
  // cut.
  task automatic express_outcome(tb_frame frame, real limit_ns, real lone_ns, int lead, inout express_tally_t tally,
                                 output bit delivered);
    longint deadline = cycle + 3000;
    longint taken;
    longint from;
    int     uncut;
    int     passed;
    real    start_delay_ns;
    string  situation;
    while (frame.delivery_mark == 0 && cycle < deadline)
      cycles(1);
    tally.trials++;
    delivered = frame.delivery_mark > 0 && frame.start_cycle >= 0;
    if (!delivered) begin
      fail($sformatf("delay_bound_express: class %0d frame id %0d accepted %0d ns before the slot end not delivered in 3000 cycles",
                     EXPRESS_CLASS, frame.id, lead));
      return;
    end
    start_delay_ns = real'(frame.start_cycle - frame.accept_cycle) * period_ns;
    if (start_delay_ns > tally.worst_ns) begin
      tally.worst_ns   = start_delay_ns;
      tally.worst_lead = lead;
    end

    // class 2 frames ahead that it did not cut
    taken = pin_start_taken(EXPRESS_CLASS, frame.seq);
    if (taken < 0) begin
      fail($sformatf("delay_bound_express: class %0d frame id %0d seq %0d delivered, its START not seen at the pins",
                     EXPRESS_CLASS, frame.id, frame.seq));
      return;
    end
    from  = frame.accept_cycle + longint'(lone_ns / period_ns + 0.5) - (frame.start_cycle - taken);
    uncut = uncut_ahead(EXPRESS_CLASS, frame.seq, EXPRESS_OVER_CLASS, from, passed);
    if (uncut > 0) begin
      tally.met++;
      tally.passed += passed;
      if (start_delay_ns > tally.met_worst_ns)
        tally.met_worst_ns = start_delay_ns;
      situation = $sformatf("waited behind %0d class %0d frame(s) that it did not cut, %0d class %0d START(s) ahead of it after a lone START would have come",
                            uncut, EXPRESS_OVER_CLASS, passed, EXPRESS_OVER_CLASS);
    end else begin
      situation = $sformatf("no uncut class %0d frame ahead", EXPRESS_OVER_CLASS);
    end
    if (start_delay_ns > limit_ns) begin
      tally.over++;
      fail($sformatf("delay_bound_express: class %0d frame id %0d accepted %0d ns before the slot end, START %0.2f ns after its acceptance, limit r - D_c + lone START %0.2f ns (specification 5.2), %s",
                     EXPRESS_CLASS, frame.id, lead, start_delay_ns, limit_ns, situation));
    end
    $display("delay_bound_express: class %0d frame id %0d accepted %0d ns before the slot end, START %0.2f ns after, limit %0.2f ns, %s",
             EXPRESS_CLASS, frame.id, lead, start_delay_ns, limit_ns, situation);
  endtask

  task automatic case_delay_bound_express();
    int             kind [8];
    bit             express [8];
    bit             retried [8];
    logic [7:0]     all;
    logic [31:0]    list [256];
    longint         change;
    gate_schedule   schedule = new();
    real            fixed_ns;
    real            start_ns;
    real            response_ns;
    real            model_ns;
    real            limit_ns;
    bit             lower_backlog;
    bit             backlog = 1;
    bit             stopped = 0;
    int             leads = EXPRESS_LEAD_LAST_NS - EXPRESS_LEAD_FIRST_NS + 1;
    longint         last_accept_ns = 0;
    express_tally_t tally = '{default: 0};
    transmit_case_begin("delay_bound_express");
    watchdog_cycles = cycle + EXPRESS_LEAD_ROUNDS * leads * 2000 + 100000;
    lower_backlog = !$test$plusargs("bound_no_lower_backlog");
    all = 8'hFF >> (8 - num_classes);
    for (int c = 0; c < 8; c++) begin
      express[c]      = (c == EXPRESS_CLASS) || (c > EXPRESS_OVER_CLASS);
      kind[c]         = express[c] ? 1 : 0;
      retried[c]      = 0;
      lower_refill[c] = (c == 0 || c == EXPRESS_OVER_CLASS) && lower_backlog;
    end
    transmit_classes(kind, express, retried);
    partner.lane_rate_pacing = 1;
    cycles(200);
    lone_frame_latency(fixed_ns, start_ns);
    response_ns = express_class_response();
    limit_ns    = response_ns - frame_line_ns(1) + start_ns;
    model_ns    = (num_classes == 8) ? EXPRESS_MODEL8_NS : EXPRESS_MODEL4_NS;
    $display("delay_bound_express: class set %s, one-beat class %0d frames: r %0.2f ns from the formula, %0.2f ns from the reference model, D_c %0.2f ns, lone START %0.2f ns, START limit %0.2f ns, T_fixed %0.2f ns",
             class_set_name(express), EXPRESS_CLASS, response_ns, model_ns, frame_line_ns(1), start_ns, limit_ns,
             fixed_ns);
    check(num_classes == 4 || num_classes == 8,
          $sformatf("delay_bound_express: no reference model figure for %0d classes", num_classes));
    check(response_ns > model_ns - 0.01 && response_ns < model_ns + 0.01,
          "delay_bound_express: r from the formula differs from the reference model");

    list[0] = {24'(OPEN_NS), all};
    list[1] = {24'(CLOSED_NS), 8'h00};
    write_list(list, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "delay_bound_express list");
    schedule.load(change, 2, list);
    partner.fixed_latency_ns              = fixed_ns;
    partner.period_ns                     = period_ns;
    partner.delay_bound_ns[EXPRESS_CLASS] = response_ns;
    partner.bound_from_cycle              = cycle;
    pin_events.delete();
    pin_frame_watch = 1;

    fork
      // preemptable classes backlogged, far end busy
      while (backlog) begin
        for (int c = 0; c < num_classes; c++)
          while (lower_refill[c] && fabric_queued(c) < 2)
            void'(send_design(c, lower_length()));
        while (partner.queued_frames() < 4)
          void'(send_partner(random_class(), $urandom_range(16, 256)));
        cycles(4);
      end

      // leads swept down, so that the next slot keeps the spacing
      begin
        for (int trial = 0; trial < EXPRESS_LEAD_ROUNDS * leads && !stopped; trial++) begin
          int      lead = EXPRESS_LEAD_LAST_NS - trial % leads;
          longint  end_ns;
          longint  deadline;
          tb_frame frame;
          bit      delivered;
          lower_slot(schedule, last_accept_ns + EXPRESS_SPACING_NS + lead + 1, end_ns);
          while (now_ns() < end_ns - lead - 1)
            cycles(1);
          express_events_trim();
          frame = make_frame(EXPRESS_CLASS, EXPRESS_BYTES);
          fabric.tx_queue.push_front(frame);
          deadline = cycle + 1000;
          while (frame.accept_cycle == 0 && cycle < deadline)
            cycles(1);
          if (frame.accept_cycle == 0) begin
            fail($sformatf("delay_bound_express: class %0d frame id %0d not accepted on fab_tx in 1000 cycles",
                           EXPRESS_CLASS, frame.id));
            stopped = 1;
            break;
          end
          last_accept_ns = time_ns_at(frame.accept_cycle);
          express_outcome(frame, limit_ns, start_ns, int'(end_ns - last_accept_ns), tally, delivered);
          stopped = !delivered;
        end
        backlog = 0;
      end
    join
    pin_frame_watch = 0;
    pin_events.delete();

    $display("delay_bound_express: %0d class %0d frames, %0d STARTs over the limit, latest START %0.2f ns (accepted %0d ns before the slot end) against %0.2f ns",
             tally.trials, EXPRESS_CLASS, tally.over, tally.worst_ns, tally.worst_lead, limit_ns);
    $display("delay_bound_express: %0d trials waited behind a class %0d frame that class %0d did not cut, latest START among those %0.2f ns, %0d class %0d STARTs ahead of them after a lone START would have come",
             tally.met, EXPRESS_OVER_CLASS, EXPRESS_CLASS, tally.met_worst_ns, tally.passed, EXPRESS_OVER_CLASS);
    check(tally.met >= EXPRESS_MET_LEAST,
          $sformatf("delay_bound_express: %0d trials, fewer than %0d, met a class %0d frame waiting behind a class %0d frame that it did not cut (interface 3.2, specification 5.2)",
                    tally.met, EXPRESS_MET_LEAST, EXPRESS_CLASS, EXPRESS_OVER_CLASS));
    partner.bound_from_cycle              = -1;
    partner.delay_bound_ns[EXPRESS_CLASS] = 0.0;
    partner.lane_rate_pacing              = 0;
    if (!stopped) begin
      write_reg(REG_GATE_CTRL, 32'h0);
      drain(20000);
    end
  endtask

  // ==========================================================================
  // transmit_cases: the cases above, or the one named by +case=NAME
  // ==========================================================================

  // Runs the named cases, or every case when none is named. +case=NAME
  // keeps only that one.
  task automatic run_transmit_cases(string names [$] = {});
    string only = "";
    int    count = 0;
    bit    every = names.size() == 0;
    if (every)
      names = '{"init_answer", "credit_rounds", "marker_groups", "delay_bound", "pick_priority",
                "express_preempt", "preempt_stop", "delay_bound_lower", "delay_bound_express"};
    watchdog_cycles = cycle + 600000;
    void'($value$plusargs("case=%s", only));
    foreach (names[k]) begin
      if (only != "" && only != names[k])
        continue;
      case (names[k])
        "init_answer":         case_init_answer();
        "credit_rounds":       case_credit_rounds();
        "marker_groups":       case_marker_groups();
        "delay_bound":         case_delay_bound();
        "pick_priority":       case_pick_priority();
        "express_preempt":     case_express_preempt();
        "preempt_stop":        case_preempt_stop();
        "delay_bound_lower":   case_delay_bound_lower();
        "delay_bound_express": case_delay_bound_express();
        default:               fail($sformatf("transmit_cases: unknown case %s", names[k]));
      endcase
      count++;
    end
    check(count > 0 || !every, $sformatf("transmit_cases: unknown case %s", only));
    drain(8000);
  endtask
