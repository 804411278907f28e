// ============================================================================
// epimac_tb_receive.svh : directed receive cases of the epimac testbench
// ============================================================================

  // ==========================================================================
  // Case helpers
  // ==========================================================================

  function automatic int bench_failures();
    int total = failures + partner.failures + fabric.failures + axi.failures;
    if (to_partner != null)
      total += to_partner.failures + to_design.failures;
    return total;
  endfunction

  // power_on makes new scoreboards, so each case closes its own and moves
  // their failures into the bench count.
  function automatic void close_scoreboards();
    frame_scoreboard boards [2] = '{to_partner, to_design};
    foreach (boards[k]) begin
      boards[k].final_check(0);
      boards[k].acknowledged.delete();
      if (boards[k].failures > 0 && failures == 0)
        first_failure = boards[k].first_failure;
      failures += boards[k].failures;
      boards[k].failures = 0;
    end
  endfunction

  task automatic case_power_on();
    partner.raw_blocks.delete();
    partner.extra_control.delete();
    partner.log_acks = 0;
    partner.ack_log.delete();
    for (int c = 0; c < 8; c++)
      partner.new_queue[c].delete();
    fabric.tx_queue.delete();
    fabric.hold_ready_low(0);
    power_on(0);
  endtask

  task automatic case_link_up();
    write_settings_now();
    set_classes();
    quiet();
  endtask

  // Line blocks of a frame numbered seq, in the order of interface
  // specification section 2.4, all of them or the first count
  function automatic void push_raw_frame(tb_frame frame, int seq, int count = -1);
    logic [65:0]  blocks [$];
    logic [127:0] beat;
    int           beats = frame.beats();
    blocks.push_back({control_payload(body_start(frame.cls, frame.express, seq)), HDR_CTRL});
    for (int k = 0; k < 2 * beats - 2; k++) begin
      beat = frame.beat(k / 2);
      blocks.push_back({beat[64 * (k % 2) +: 64], HDR_DATA});
    end
    blocks.push_back({control_payload(body_end(frame.line_crc(seq), frame.empty())), HDR_CTRL});
    beat = frame.beat(beats - 1);
    blocks.push_back({beat[63:0], HDR_DATA});
    if (frame.empty() < 8)
      blocks.push_back({beat[127:64], HDR_DATA});
    foreach (blocks[k])
      if (count < 0 || k < count)
        partner.raw_blocks.push_back(blocks[k]);
  endfunction

  function automatic void push_raw_idle(int count);
    repeat (count)
      partner.raw_blocks.push_back({control_payload(body_idle()), HDR_CTRL});
  endfunction

  task automatic wait_raw_sent(int limit = 2000);
    longint deadline = cycle + limit;
    while (partner.raw_blocks.size() > 0 && cycle < deadline)
      cycles(1);
    check(partner.raw_blocks.size() == 0, $sformatf("%0d queued line blocks not sent", partner.raw_blocks.size()));
  endtask

  // ==========================================================================
  // egress_drop: interface specification, section 1.3, RX_READY_MAX
  // ==========================================================================

  // No class is retried, so every START from the far end either opens a
  // frame on fab_rx or is counted in CNT_RX_DROPS. The fabric model and
  // the scoreboard check every beat for its class, its frame and its order.
  // Long preemptable frames are suspended for express ones, so that a drop
  // can find both frames open and owe two closing beats.
  localparam int EGRESS_HOLDS   = 24;
  localparam int EGRESS_SPACING = 800;

  task automatic case_egress_drop();
    tb_frame sent [$];
    int      drops_before;
    int      drops_after;
    int      opened_before;
    int      errors_before;
    int      opened;
    int      started = 0;
    longint  deadline;
    ack_interval = 64;
    case_power_on();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_retried[c]  = 0;
      class_interval[c] = 0;
      class_express[c]  = (c >= num_classes - 2);
    end
    case_link_up();
    to_design.lossless = 0;
    read_counter(REG_CNT_RX_DROPS, drops_before);
    opened_before = fabric.rx_frames;
    errors_before = fabric.rx_error_frames;

    // far end at line rate, fab_rx_ready low for 41 to 300 cycles
    for (int k = 0; k < EGRESS_HOLDS; k++) begin
      deadline = cycle + EGRESS_SPACING;
      fabric.hold_ready_low($urandom_range(41, 300));
      while (cycle < deadline) begin
        while (partner.queued_frames() < 12) begin
          tb_frame frame = send_partner(random_class(), random_length());
          if (!frame.express && frame.beats() > 4)
            frame.suspend_after = $urandom_range(4, frame.beats() - 1);
          sent.push_back(frame);
        end
        cycles(4);
      end
    end
    drain(12000);
    cycles(300);

    // drop count
    check(fabric.open_frames() == 0, $sformatf("%0d frame(s) left open on fab_rx", fabric.open_frames()));
    read_counter(REG_CNT_RX_DROPS, drops_after);
    foreach (sent[k])
      started += (sent[k].start_cycle >= 0) ? 1 : 0;
    opened = fabric.rx_frames - opened_before;
    $display("egress_drop: %0d frames started, %0d opened on fab_rx (%0d with error), %0d counted in CNT_RX_DROPS",
             started, opened, fabric.rx_error_frames - errors_before, drops_after - drops_before);
    check(started == opened + drops_after - drops_before,
          $sformatf("%0d frames started at the far end, %0d opened on fab_rx and %0d counted in CNT_RX_DROPS (interface 1.3)",
                    started, opened, drops_after - drops_before));
    check(drops_after > drops_before, "no frame dropped with fab_rx_ready low beyond RX_READY_MAX");
  endtask

  // ==========================================================================
  // idle_close: interface specification, sections 2.4 and 2.5
  // ==========================================================================

  // An IDLE block closes both open frames, and the START that follows is
  // taken. Class 0 is preemptable and class 1 express, neither retried, so
  // the clean frame after the IDLE must be delivered whatever came before.
  task automatic case_idle_close();
    int plain   = 0;
    int express = 1;
    int whole   = 0;
    ack_interval = 64;
    case_power_on();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_retried[c]  = 0;
      class_interval[c] = 0;
      class_express[c]  = (c == express);
    end
    case_link_up();

    for (int express_beats = 1; express_beats <= 6; express_beats++)
      for (int plain_beats = 4; plain_beats <= 12; plain_beats += 4) begin
        tb_frame cut_plain   = make_frame(plain, 256);
        tb_frame cut_express = make_frame(express, 16 * (express_beats + 1));
        tb_frame clean       = make_frame(plain, 16 * $urandom_range(1, 16) - $urandom_range(0, 15));
        int      plain_seq   = partner.next_seq[plain];
        int      delivered   = to_design.delivered[plain];
        int      plain_cut   = fabric.rx_error_class[plain];
        int      express_cut = fabric.rx_error_class[express];
        string   what = $sformatf("%0d preemptable and %0d express beats, then IDLE", plain_beats, express_beats);

        // START and beats of each, IDLE, one whole frame
        push_raw_frame(cut_plain, plain_seq, 1 + 2 * plain_beats);
        push_raw_frame(cut_express, partner.next_seq[express], 1 + 2 * express_beats);
        push_raw_idle(1);
        push_raw_frame(clean, plain_seq + 1);
        to_design.push(clean);
        partner.next_seq[plain]   = (plain_seq + 2) & 255;
        partner.next_seq[express] = (partner.next_seq[express] + 1) & 255;
        wait_raw_sent();
        cycles(120);

        check(fabric.rx_error_class[plain] == plain_cut + 1,
              $sformatf("%s: class %0d frame closed with error %0d times, once expected (interface 2.4)", what, plain,
                        fabric.rx_error_class[plain] - plain_cut));
        check(fabric.rx_error_class[express] == express_cut + 1,
              $sformatf("%s: class %0d frame closed with error %0d times, once expected (interface 2.4)", what, express,
                        fabric.rx_error_class[express] - express_cut));
        whole += (to_design.delivered[plain] == delivered + 1) ? 1 : 0;
        check(to_design.delivered[plain] == delivered + 1,
              $sformatf("%s: the clean class %0d frame %0d after the IDLE was not delivered (interface 2.4, 2.5)", what,
                        plain, (plain_seq + 1) & 255));
      end
    $display("idle_close: the clean frame after the IDLE delivered in %0d of 18 cases", whole);
    drain(3000);
  endtask

  // ==========================================================================
  // control_rounds: interface specification, sections 2.2 and 2.5
  // ==========================================================================

  // Every class is retried, and the far end sends its round of ACK(e) and
  // CREDIT for every class at line rate every period cycles, with idle
  // blocks between rounds, or rounds back to back when they take longer.
  // A few frames from the far end ride along. Alignment must hold, so no
  // frame is closed with error and none needs a replay.
  localparam int ROUND_STEP_CYCLES = 1500;

  function automatic void push_control_round();
    for (int c = 0; c < num_classes; c++) begin
      partner.extra_control.push_back(body_ack(c, 0, partner.expected_seq[c]));
      partner.extra_control.push_back(body_credit(c, partner.credit_total[c], partner.next_seq[c]));
    end
  endfunction

  task automatic case_control_rounds();
    int periods [9] = '{16, 12, 8, 7, 6, 5, 4, 3, 2};
    int lane_loss;
    int count;
    int replays;
    int errors;
    ack_interval = 64;
    case_power_on();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_retried[c]  = 1;
      class_interval[c] = 0;
      class_express[c]  = (c >= num_classes - 2);
    end
    case_link_up();
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    replays = partner.replays_started;
    errors  = fabric.rx_error_frames;

    foreach (periods[k]) begin
      longint step_end   = cycle + ROUND_STEP_CYCLES;
      longint next_round = cycle;
      longint next_frame = cycle + 100;
      while (cycle < step_end) begin
        if (cycle >= next_round) begin
          if (partner.extra_control.size() < 2 * num_classes)
            push_control_round();
          next_round += periods[k];
        end
        if (cycle >= next_frame) begin
          void'(send_partner(random_class(), random_length()));
          next_frame += 300;
        end
        cycles(1);
      end
      read_counter(REG_CNT_LANE_LOSS, count);
      check(count == lane_loss,
            $sformatf("rounds of %0d control blocks every %0d cycles: CNT_LANE_LOSS rose by %0d in %0d cycles (interface 2.2, 2.5)",
                      2 * num_classes, periods[k], count - lane_loss, ROUND_STEP_CYCLES));
      $display("control_rounds: every %0d cycles, CNT_LANE_LOSS %0d, %0d far-end replays, %0d error closes", periods[k],
               count, partner.replays_started - replays, fabric.rx_error_frames - errors);
      lane_loss = count;
    end
    partner.extra_control.delete();
    quiet();
    check(partner.replays_started == replays,
          $sformatf("%0d replay(s) by the far end during the control rounds", partner.replays_started - replays));
    check(fabric.rx_error_frames == errors,
          $sformatf("%0d frame(s) closed with error during the control rounds", fabric.rx_error_frames - errors));
  endtask

  // ==========================================================================
  // lane_reset_pulse: integration notes, section 3, interface
  // specification, section 5
  // ==========================================================================

  // rx_rst_n<i> is asynchronous and may be asserted for any length. Each
  // pulse must take lane i out of block lock and the lanes out of
  // alignment, count in CNT_LANE_LOSS and close the open frames with
  // _error. Lock needs 64 blocks, about 170 cycles, so a reset lane shows
  // unlocked in STATUS for longer than the 150 cycles polled.
  task automatic poll_lock_lost(int lane, int limit, output bit lost);
    logic [31:0] status;
    longint      deadline = cycle + limit;
    lost = 0;
    while (cycle < deadline && !lost) begin
      read_reg(REG_STATUS, status);
      lost = !status[lane];
    end
  endtask

  task automatic lane_reset_outcome(int lane, string what, int lane_loss);
    bit lost;
    int count;
    poll_lock_lost(lane, 150, lost);
    check(lost, $sformatf("%s: lane %0d kept block lock (interface 5)", what, lane));
    wait_status(32'h3F, 32'h3F, 4000, $sformatf("%s: realignment", what));
    read_counter(REG_CNT_LANE_LOSS, count);
    $display("lane_reset_pulse: %s, lock lost %0d, CNT_LANE_LOSS %0d to %0d, %0d close(s) owed", what, lost, lane_loss,
             count, fabric.pending_error_closes());
    check(count > lane_loss, $sformatf("%s: CNT_LANE_LOSS did not count (interface 5)", what));
    check(fabric.pending_error_closes() == 0,
          $sformatf("%s: frames open at the pulse were not closed with error (interface 5)", what));
  endtask

  task automatic short_lane_reset(int lane, int width_ps);
    string  what = $sformatf("%0d ps pulse of rx_rst_n%0d", width_ps, lane);
    longint deadline = cycle + 3000;
    int     lane_loss;
    logic   previous;
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    while (fabric.open_frames() == 0 && cycle < deadline)
      cycles(1);
    check(fabric.open_frames() > 0, $sformatf("%s: no frame open on fab_rx", what));

    // random phase after a rising edge of rx_clk<i>
    do begin
      previous = rx_clk[lane];
      @(rx_clk);
    end while (!(previous === 1'b0 && rx_clk[lane] === 1'b1));
    #($urandom_range(0, 1240) * 0.001);
    fabric.expect_error_close(24);
    rx_rst_n[lane] = 0;
    #(width_ps * 0.001);
    rx_rst_n[lane] = 1;
    lane_reset_outcome(lane, what, lane_loss);
  endtask

  task automatic case_lane_reset_pulse();
    int widths [4] = '{50, 100, 200, 400};
    int lane_loss;
    int lane;
    ack_interval = 64;
    case_power_on();
    case_link_up();
    to_design.lossless = 0;

    for (int k = 0; k < 8; k++) begin
      fork
        traffic(600, 4, 4);
        short_lane_reset(k % 4, widths[(k + k / 4) % 4]);
      join
    end

    // pulse with the lane clock stopped low
    lane = $urandom_range(0, 3);
    quiet();
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    rx_clk_stop_level[lane] = 0;
    rx_clk_run[lane] = 0;
    cycles(40);
    rx_rst_n[lane] = 0;
    #(2.0);
    rx_rst_n[lane] = 1;
    cycles(40);
    rx_clk_run[lane] = 1;
    lane_reset_outcome(lane, $sformatf("pulse of rx_rst_n%0d with rx_clk%0d stopped", lane, lane), lane_loss);
    traffic(600, 4, 4);
    drain();
  endtask

  // ==========================================================================
  // nak_hold: interface specification, section 2.5, NAK for a START ahead
  // ==========================================================================

  // The far end sends the frame at e, leaves out e + 1 and then sends
  // frames ahead, each followed by 16 to 56 idle blocks, for three quarters
  // of ACK_INTERVAL after the NAK reached it. The block expects e + 1 all
  // that time, so exactly one NAK(e + 1) is due. The frame at e + 1 then
  // ends the trial. The trials start at random times against the block's
  // own ACK_INTERVAL.
  localparam int NAK_HOLD_INTERVAL = 1000;
  localparam int NAK_HOLD_TRIALS   = 8;

  task automatic case_nak_hold();
    int retried = preemptable_retried();
    ack_interval = NAK_HOLD_INTERVAL;
    case_power_on();
    case_link_up();
    partner.log_acks = 1;

    for (int trial = 0; trial < NAK_HOLD_TRIALS; trial++) begin
      int      e      = partner.next_seq[retried];
      int      ahead  = (e + 2) & 255;
      int      logged = partner.ack_log.size();
      int      naks   = 0;
      longint  first_nak = -1;
      longint  deadline;
      tb_frame frame;
      cycles($urandom_range(0, ack_interval));

      // frame at e, then frames ahead
      frame = make_frame(retried, 16 * $urandom_range(1, 3));
      push_raw_frame(frame, e);
      push_raw_idle($urandom_range(16, 56));
      to_design.push(frame);
      partner.next_seq[retried] = (e + 1) & 255;
      deadline = cycle + 4 * ack_interval;
      while (cycle < deadline) begin
        for (int k = logged; k < partner.ack_log.size() && first_nak < 0; k++)
          if (partner.ack_log[k].cls == retried && partner.ack_log[k].nak)
            first_nak = partner.ack_log[k].cycle;
        if (partner.raw_blocks.size() == 0) begin
          if (first_nak >= 0 && cycle > first_nak + 3 * ack_interval / 4)
            break;
          push_raw_frame(make_frame(retried, 16 * $urandom_range(1, 3)), ahead);
          push_raw_idle($urandom_range(16, 56));
          ahead = (ahead + 1) & 255;
        end
        cycles(1);
      end
      wait_raw_sent();
      cycles(ack_interval + 200);

      // frame at e + 1
      frame = make_frame(retried, 16 * $urandom_range(1, 3));
      push_raw_frame(frame, e + 1);
      to_design.push(frame);
      partner.next_seq[retried] = (e + 2) & 255;
      wait_raw_sent();
      cycles(200);

      for (int k = logged; k < partner.ack_log.size(); k++) begin
        if (partner.ack_log[k].cls != retried || !partner.ack_log[k].nak)
          continue;
        naks++;
        if (partner.ack_log[k].seq != ((e + 1) & 255))
          fail($sformatf("trial %0d: class %0d NAK(%0d) at cycle %0d, e was %0d (interface 2.5)", trial, retried,
                         partner.ack_log[k].seq, partner.ack_log[k].cycle, (e + 1) & 255));
        else if (naks > 1)
          fail($sformatf("trial %0d: class %0d NAK(%0d) again %0d cycles after the first, e unchanged, ACK_INTERVAL %0d (interface 2.5)",
                         trial, retried, partner.ack_log[k].seq, partner.ack_log[k].cycle - first_nak, ack_interval));
      end
      check(naks > 0, $sformatf("trial %0d: no NAK for frames ahead of %0d", trial, (e + 1) & 255));
      $display("nak_hold trial %0d: %0d frames ahead of %0d, %0d NAK(s)", trial, seq_distance(e + 2, ahead), (e + 1) & 255,
               naks);
    end
    drain(3000);
  endtask

  // ==========================================================================
  // nak_number: interface specification, section 2.5, the number in a NAK
  // ==========================================================================

  // The block keeps sending 16-beat frames, so its control blocks wait
  // behind STARTs. The far end sends a frame at e with a bad CRC-32 and six
  // frames after it, 10 to 30 idle blocks apart, and replays from e when the
  // NAK(e) reaches it. The only number at which a frame failed or came
  // ahead is e, so every NAK carries e, and none follows an ACK or NAK
  // past e.
  localparam int NAK_NUMBER_TRIALS = 96;

  function automatic int nak_number_check(int trial, int c, int failed_seq, int from);
    int latest = -1;
    int wrong  = 0;
    for (int k = from; k < partner.ack_log.size(); k++) begin
      int seq = partner.ack_log[k].seq;
      if (partner.ack_log[k].cls != c)
        continue;
      wrong += (partner.ack_log[k].nak && (seq != failed_seq || (latest >= 0 && seq_distance(seq, latest) > 0
                                                                 && seq_distance(seq, latest) < 128))) ? 1 : 0;
      if (partner.ack_log[k].nak && seq != failed_seq)
        fail($sformatf("trial %0d: class %0d NAK(%0d) at cycle %0d, no frame failed or came ahead at %0d, only at %0d (interface 2.5)",
                       trial, c, seq, partner.ack_log[k].cycle, seq, failed_seq));
      else if (partner.ack_log[k].nak && latest >= 0 && seq_distance(seq, latest) > 0 && seq_distance(seq, latest) < 128)
        fail($sformatf("trial %0d: class %0d NAK(%0d) at cycle %0d after e had moved to %0d (interface 2.5)", trial, c,
                       seq, partner.ack_log[k].cycle, latest));
      if (latest < 0 || (seq_distance(latest, seq) > 0 && seq_distance(latest, seq) < 128))
        latest = seq;
    end
    return wrong;
  endfunction

  task automatic case_nak_number();
    int retried = preemptable_retried();
    int busy    = preemptable_plain();
    int marked  = 0;
    ack_interval = 48;
    case_power_on();
    case_link_up();
    partner.log_acks = 1;

    for (int trial = 0; trial < NAK_NUMBER_TRIALS; trial++) begin
      int      interval   = $urandom_range(32, 63);
      int      failed_seq = partner.next_seq[retried];
      int      logged;
      int      naks;
      longint  ready;
      longint  deadline;
      tb_frame frame;
      write_reg(REG_ACK_INTERVAL, interval);
      partner.ack_interval = interval;
      repeat (6)
        void'(send_design(busy, 256));
      cycles(60);
      logged = partner.ack_log.size();
      naks   = partner.naks_received;

      // bad frame at e, six after it
      ready = cycle;
      for (int k = 0; k < 7; k++) begin
        frame = send_partner(retried, 16 * $urandom_range(1, 2), ready);
        if (k == 0)
          frame.flip_block = 0;
        ready += (frame.data_blocks() + 2 + $urandom_range(10, 30)) * 66 / 100;
      end
      deadline = cycle + 6000;
      while (partner.busy() && cycle < deadline) begin
        while (fabric.queued() < 4)
          void'(send_design(busy, 256));
        cycles(8);
      end
      quiet();
      check(partner.naks_received > naks, $sformatf("trial %0d: no NAK for the frame with a bad CRC-32", trial));
      marked += (nak_number_check(trial, retried, failed_seq, logged) > 0) ? 1 : 0;
    end
    $display("nak_number: a NAK at a number where no frame failed or came ahead in %0d of %0d trials", marked,
             NAK_NUMBER_TRIALS);
  endtask

  // ==========================================================================
  // credit_restart: interface specification, section 2.6, CREDIT blocks
  // across a link restart
  // ==========================================================================

  // Frames of every class are queued both ways when CTRL.restart is
  // written. The far end, still in its old session, answers the new tag
  // with a CREDIT block of each class, sends idle blocks for a spacing of
  // 0 to RESTART_SPACING_LAST cycles and only then restarts, so those
  // CREDIT blocks reach the block during its wait and must be discarded.
  // Their totals would give credit in the new session. The first CREDIT
  // block of a class in the new session is only kept, so no START of the
  // class may leave before the far end has sent its second one,
  // RESTART_ROUND_GAP cycles after the first. The far end's own rounds are
  // held off meanwhile by a long ACK_INTERVAL of its own. The spacings are
  // swept in four orders of the old CREDIT blocks, so that each class comes
  // last in one of them.
  localparam int RESTART_SPACING_LAST = 12;
  localparam int RESTART_ORDERS       = 4;
  localparam int RESTART_ROUND_GAP    = 300;
  localparam int RESTART_START_WAIT   = 300;
  localparam int RESTART_FAR_INTERVAL = 4000;

  function automatic string restart_order(int order);
    string text = "";
    partner.restart_credit_order.delete();
    for (int k = 0; k < num_classes; k++) begin
      int step = (order / 2 == 0) ? k : (k + num_classes / 2) % num_classes;
      int c    = (order % 2 == 0) ? step : num_classes - 1 - step;
      partner.restart_credit_order.push_back(c);
      text = (k == 0) ? $sformatf("%0d", c) : $sformatf("%s %0d", text, c);
    end
    return text;
  endfunction

  task automatic credit_restart_trial(int spacing, int order, inout int checked, inout int early);
    string  order_text;
    string  offsets = "";
    int     restarts = partner.restarts;
    longint deadline;
    bit     second_sent;

    // both ways busy, frames of every class queued at fab_tx
    traffic(200, 4, 4);
    for (int c = 0; c < num_classes; c++) begin
      while (fabric_queued(c) < 2)
        void'(send_design(c, random_length()));
      void'(send_partner(c, random_length()));
    end
    cycles($urandom_range(0, 20));

    // restart with the far end scripted
    order_text              = restart_order(order);
    partner.restart_spacing = spacing;
    partner.restart_script  = 1;
    partner.ack_interval    = RESTART_FAR_INTERVAL;
    pin_session_waiting     = 0;
    for (int c = 0; c < 8; c++)
      pin_session_start[c] = -1.0;
    pin_session_watch = 1;
    write_reg(REG_CTRL, 32'h3);
    deadline = cycle + 4000;
    while ((partner.restarts == restarts || !partner.link_up) && cycle < deadline)
      cycles(1);
    check(partner.restarts > restarts && partner.link_up,
          $sformatf("credit_restart: spacing %0d, the far end did not restart and come up", spacing));

    // second round of the new session
    cycles(RESTART_ROUND_GAP);
    for (int c = 0; c < num_classes; c++)
      partner.extra_control.push_back(body_credit(c, partner.credit_total[c], partner.next_seq[c]));
    deadline    = cycle + 1000;
    second_sent = 0;
    while (!second_sent && cycle < deadline) begin
      cycles(1);
      second_sent = 1;
      for (int c = 0; c < num_classes; c++)
        if (partner.session_credits[c] < 2)
          second_sent = 0;
    end
    check(second_sent, $sformatf("credit_restart: spacing %0d, the second CREDIT round was not sent", spacing));
    cycles(RESTART_START_WAIT);
    pin_session_watch      = 0;
    partner.restart_script = 0;
    partner.ack_interval   = ack_interval;

    // first START of each class against the far end's second CREDIT block
    for (int c = 0; c < num_classes; c++) begin
      real after_first;
      real before_second;
      if (pin_session_start[c] < 0.0) begin
        offsets = {offsets, " -"};
        continue;
      end
      checked++;
      after_first = (pin_session_start[c] - partner.session_credit_time[c][0]) / period_ns;
      if (partner.session_credits[c] >= 2 && pin_session_start[c] > partner.session_credit_time[c][1]) begin
        offsets = $sformatf("%s %0.0f", offsets, (pin_session_start[c] - partner.session_credit_time[c][1]) / period_ns);
        continue;
      end
      early++;
      if (partner.session_credits[c] < 2) begin
        offsets = {offsets, " early"};
        fail($sformatf("credit_restart: spacing %0d, old CREDIT order %s: class %0d START left %0.0f cycles after the far end's first CREDIT block of the new session, with no second one sent (interface 2.6, specification 3.1)",
                       spacing, order_text, c, after_first));
        continue;
      end
      before_second = (partner.session_credit_time[c][1] - pin_session_start[c]) / period_ns;
      offsets = $sformatf("%s %0.0f", offsets, -before_second);
      fail($sformatf("credit_restart: spacing %0d, old CREDIT order %s: class %0d START left %0.0f cycles after the far end's first CREDIT block of the new session and %0.0f cycles before its second (interface 2.6, specification 3.1)",
                     spacing, order_text, c, after_first, before_second));
    end
    $display("credit_restart: spacing %0d, old CREDIT order %s, first START of each class, cycles after the second CREDIT block:%s",
             spacing, order_text, offsets);
  endtask

  task automatic case_credit_restart();
    int checked = 0;
    int early   = 0;
    ack_interval = 64;
    case_power_on();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_retried[c]  = (c % 2 == 1);
      class_interval[c] = 0;
      class_express[c]  = (c == num_classes - 1);
    end
    case_link_up();
    to_partner.lossless = 0;
    to_design.lossless  = 0;

    for (int order = 0; order < RESTART_ORDERS; order++)
      for (int spacing = 0; spacing <= RESTART_SPACING_LAST; spacing++)
        credit_restart_trial(spacing, order, checked, early);
    $display("credit_restart: %0d restarts, %0d first STARTs checked, %0d before the second CREDIT block of their class",
             RESTART_ORDERS * (RESTART_SPACING_LAST + 1), checked, early);
    check(checked > 0, "credit_restart: no START after any of the restarts");
    traffic(1000, 4, 4);
    drain();
  endtask

  // ==========================================================================
  // restart_eight: interface specification, sections 2.5 to 2.7,
  // specification section 3.1, the far end's rounds and INIT answers
  // after rst_n
  // ==========================================================================

  // Every class is retried and every gate open, the block's ACK_INTERVAL
  // is 64 and the far end takes blocks at lane rate. For each far
  // ACK_INTERVAL the block is reset RESTART_EIGHT_LINKS times while the far
  // end stays up and idle. Both ends then wait, the far end ends its wait
  // first, answers each INIT that the block still sends, and starts its
  // whole rounds 0 to 3 cycles after its own INIT with waiting clear. The
  // reset falls 0 to 300 cycles after a marker group of the far end, so the
  // alignment, and with it the link-up, moves against the far end's blocks.
  // The whole transmit credit is offered on fab_tx during the wait. The far
  // end holds RESTART_EIGHT_BUFFERS receive buffers per class, so each
  // class also needs CREDIT blocks after its second one.
  localparam int RESTART_EIGHT_FIRST   = 16;
  localparam int RESTART_EIGHT_LAST    = 63;
  localparam int RESTART_EIGHT_LINKS   = 8;
  localparam int RESTART_EIGHT_BUFFERS = 4;
  localparam int RESTART_EIGHT_WAIT    = 6000;

  // Cycles from the far end's second CREDIT block of every class, or from
  // the last acceptance on fab_tx if later, to the last block of the last
  // frame at the far end (interface 2.5, 2.6 and 3.2). The terms are:
  //   path     far gearbox (five block times, 14), receive latency (18),
  //            CREDIT entries leaving one class a cycle (8)
  //   pins     pick to pins, the 40-block allowance and the 28 blocks that
  //            the lanes hold
  //   line     each frame's blocks with two control blocks ahead of its
  //            START, and one marker group, at 0.64 ns a block
  //   renewal  for each class and each further RESTART_EIGHT_BUFFERS
  //            frames, the far end's next round (its ACK_INTERVAL and
  //            2 NUM_CLASSES + 2 blocks), then path and pins again
  function automatic int restart_eight_bound(tb_frame frames [$], int far_interval);
    real block_cycles = 0.64 / period_ns;
    real path         = 14.0 + 18.0 + 8.0;
    real pins         = 68.0 * block_cycles;
    real line         = 4.0 * block_cycles;
    real round        = real'(far_interval) + real'(2 * num_classes + 2) * block_cycles;
    int  renewals     = (slots_per_class + RESTART_EIGHT_BUFFERS - 1) / RESTART_EIGHT_BUFFERS - 1;
    foreach (frames[k])
      line += real'(frames[k].data_blocks() + 4) * block_cycles;
    return int'($ceil(path + pins + line + real'(num_classes * renewals) * (round + path + pins)));
  endfunction

  function automatic bit restart_eight_second_credit();
    for (int c = 0; c < num_classes; c++)
      if (partner.session_credits[c] < 2)
        return 0;
    return 1;
  endfunction

  task automatic restart_eight_link(string variant, int far_interval, int link, inout int hung,
                                    inout int latest, inout int bound_max);
    tb_frame     frames [$];
    string       what = $sformatf("%s: far ACK_INTERVAL %0d, link-up %0d", variant, far_interval, link);
    int          answers  = pin_init_answers;
    int          restarts = partner.restarts;
    int          bound    = -1;
    int          started [8];
    int          delivered [8];
    longint      up_cycle     = -1;
    longint      second_cycle = -1;
    longint      done_cycle   = -1;
    longint      from_cycle;
    longint      deadline;
    logic [31:0] status;
    bit          accepted;
    bit          done;

    // reset 0 to 300 cycles after a far marker group
    partner.ack_interval = far_interval;
    partner.round_phase  = link % 4;
    while ((partner.tx_lane_position - partner.am_first) % partner.am_period != 1)
      cycles(1);
    cycles($urandom_range(0, 300));
    @(negedge core_clk);
    rst_n = 0;
    design_reset_begins();
    for (int c = 0; c < 8; c++) begin
      partner.pending_express[c] = class_express[c];
      partner.pending_retried[c] = class_retried[c];
    end
    repeat ($urandom_range(2, 12)) @(negedge core_clk);
    rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    apply_classes_to_models();

    // class set during the wait, then the whole transmit credit
    write_classes();
    read_reg(REG_STATUS, status);
    check(!status[5], $sformatf("%s: the link came up before the class set was written", what));
    for (int c = 0; c < num_classes; c++)
      repeat (slots_per_class)
        frames.push_back(send_design(c, 16 * $urandom_range(1, 4) - $urandom_range(0, 15)));

    // link-up, the far end's second round, then every frame at the far end
    deadline = release_cycle + RESTART_EIGHT_WAIT;
    done     = 0;
    while (!done && cycle < deadline) begin
      cycles(1);
      if (up_cycle < 0 && pin_init_answers != answers)
        up_cycle = cycle;
      if (second_cycle < 0 && partner.restarts > restarts && partner.link_up && restart_eight_second_credit())
        second_cycle = cycle;
      accepted = 1;
      done     = 1;
      foreach (frames[k]) begin
        accepted &= frames[k].accept_cycle > 0;
        done     &= frames[k].delivery_mark > 0;
      end
      if (done)
        done_cycle = cycle;
      if (bound < 0 && second_cycle >= 0 && accepted) begin
        from_cycle = second_cycle;
        foreach (frames[k])
          if (frames[k].accept_cycle > from_cycle)
            from_cycle = frames[k].accept_cycle;
        bound    = restart_eight_bound(frames, far_interval);
        deadline = from_cycle + bound;
      end
    end

    // outcome
    if (bound > bound_max)
      bound_max = bound;
    if (up_cycle < 0) begin
      fail($sformatf("%s: no INIT with waiting clear from the block within %0d cycles of rst_n (interface 2.7)", what,
                     RESTART_EIGHT_WAIT));
      return;
    end
    if (second_cycle < 0) begin
      fail($sformatf("%s: the far end did not come up and send two CREDIT blocks of every class within %0d cycles of rst_n",
                     what, RESTART_EIGHT_WAIT));
      return;
    end
    if (bound < 0) begin
      fail($sformatf("%s: the whole transmit credit was not accepted on fab_tx within %0d cycles of rst_n (interface 1.3)",
                     what, RESTART_EIGHT_WAIT));
      return;
    end
    if (done_cycle >= 0) begin
      if (done_cycle - from_cycle > latest)
        latest = int'(done_cycle - from_cycle);
      return;
    end

    hung++;
    for (int c = 0; c < 8; c++) begin
      started[c]   = 0;
      delivered[c] = 0;
    end
    foreach (frames[k]) begin
      started[frames[k].cls]   += (frames[k].start_cycle >= 0) ? 1 : 0;
      delivered[frames[k].cls] += (frames[k].delivery_mark > 0) ? 1 : 0;
    end
    $display("%s: block up at cycle %0d of the run, %0d after rst_n, far second round at %0d; frames started per class %s",
             what, up_cycle, up_cycle - release_cycle, second_cycle - release_cycle,
             restart_eight_counts(started));
    for (int c = 0; c < num_classes; c++) begin
      if (started[c] == 0)
        fail($sformatf("%s: class %0d never got far credit, no START in %0d cycles although the far end sent %0d CREDIT blocks of the class after its link-up (interface 2.6, specification 3.1)",
                       what, c, bound, partner.session_credits[c]));
      else if (started[c] < slots_per_class)
        fail($sformatf("%s: class %0d started %0d of %0d frames in %0d cycles, %0d far receive buffers, so a CREDIT block after its first was not taken (%0d sent after link-up) (interface 2.6, specification 3.1)",
                       what, c, started[c], slots_per_class, bound, RESTART_EIGHT_BUFFERS, partner.session_credits[c]));
      else if (delivered[c] < slots_per_class)
        fail($sformatf("%s: class %0d delivered %0d of %0d frames at the far end in %0d cycles (interface 2.5, 3.2)",
                       what, c, delivered[c], slots_per_class, bound));
    end
  endtask

  function automatic string restart_eight_counts(int counts [8]);
    string text = "";
    for (int c = 0; c < num_classes; c++)
      text = (c == 0) ? $sformatf("%0d", counts[c]) : $sformatf("%s %0d", text, counts[c]);
    return text;
  endfunction

  task automatic case_restart_eight(bit top_express);
    string variant = top_express ? "restart_eight_express" : "restart_eight";
    int    links   = RESTART_EIGHT_LINKS;
    int    first   = RESTART_EIGHT_FIRST;
    int    last    = RESTART_EIGHT_LAST;
    int    hung_all  = 0;
    int    link_ups  = 0;
    void'($value$plusargs("links=%d", links));
    void'($value$plusargs("far_first=%d", first));
    void'($value$plusargs("far_last=%d", last));
    watchdog_cycles = cycle + longint'(last - first + 1) * links * 8000 + 20000;
    ack_interval = 64;
    far_buffers  = RESTART_EIGHT_BUFFERS;
    case_power_on();
    far_buffers  = 32;
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_retried[c]  = 1;
      class_interval[c] = 0;
      class_express[c]  = top_express && c >= num_classes - 2;
    end
    wait_link();
    partner.lane_rate_pacing = 1;
    partner.whole_rounds     = 1;
    partner.round_due        = cycle;

    for (int far_interval = first; far_interval <= last; far_interval++) begin
      int hung      = 0;
      int latest    = 0;
      int bound_max = 0;
      for (int link = 0; link < links; link++)
        restart_eight_link(variant, far_interval, link, hung, latest, bound_max);
      $display("%s: far ACK_INTERVAL %0d, %0d link-ups, %0d hung, last frame %0d cycles after the far second round, bound up to %0d",
               variant, far_interval, links, hung, latest, bound_max);
      hung_all += hung;
      link_ups += links;
    end
    $display("%s: %0d classes, %0d link-ups at far ACK_INTERVAL %0d to %0d, %0d with frames not delivered within the bound",
             variant, num_classes, link_ups, first, last, hung_all);
    check(link_ups > 0, $sformatf("%s: no link-up", variant));
    partner.whole_rounds     = 0;
    partner.lane_rate_pacing = 0;
    partner.ack_interval     = ack_interval;
  endtask

  // ==========================================================================
  // receive_cases: one case per receive rule, or the one named by +case
  // ==========================================================================

  // Runs the named cases, or every case when none is named. +case=NAME
  // keeps only that one.
  task automatic run_receive_cases(string names [$] = {});
    string chosen = "";
    int    ran = 0;
    bit    every = names.size() == 0;
    if (every)
      names = '{"egress_drop", "idle_close", "control_rounds", "lane_reset_pulse", "nak_hold", "nak_number",
                "credit_restart"};
    watchdog_cycles = cycle + 1000000;
    void'($value$plusargs("case=%s", chosen));
    foreach (names[k]) begin
      int failed_before;
      if (chosen != "" && chosen != names[k])
        continue;
      failed_before = bench_failures();
      phase($sformatf("case %s", names[k]));
      case (names[k])
        "egress_drop":      case_egress_drop();
        "idle_close":       case_idle_close();
        "control_rounds":   case_control_rounds();
        "lane_reset_pulse": case_lane_reset_pulse();
        "nak_hold":         case_nak_hold();
        "nak_number":       case_nak_number();
        "credit_restart":   case_credit_restart();
        "restart_eight":    case_restart_eight(0);
        "restart_eight_express":
                            case_restart_eight(1);
      endcase
      close_scoreboards();
      ran++;
      $display("case %s: %0d check(s) failed", names[k], bench_failures() - failed_before);
    end
    if (ran == 0 && every)
      fail($sformatf("receive_cases: unknown case %s", chosen));
  endtask
