// ============================================================================
// epimac_tb_runs.svh : the runs of the epimac testbench
// ============================================================================

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  // class roles in the default class set
  function automatic int preemptable_retried();
    return 1;
  endfunction

  function automatic int preemptable_plain();
    return 0;
  endfunction

  function automatic int unshaped_class();
    int c;
    do
      c = random_class();
    while (class_kind[c] == 2);
    return c;
  endfunction

  // Keeps both directions supplied with random frames of every class.
  task automatic traffic(int duration, int design_depth, int partner_depth);
    longint deadline = cycle + duration;
    while (cycle < deadline) begin
      while (fabric.queued() < design_depth)
        void'(send_design(random_class(), random_length()));
      while (partner.queued_frames() < partner_depth)
        void'(send_partner(random_class(), random_length()));
      cycles(8);
    end
  endtask

  // Waits until a model's counter reaches a target, or fails after limit
  // cycles. A macro, because a task cannot wait on a reference.
  `define TB_WAIT_FOR(counter, target, limit, what) \
    begin \
      longint wait_end = cycle + (limit); \
      int     wait_target = (target); \
      while ((counter) < wait_target && cycle < wait_end) \
        cycles(4); \
      check((counter) >= wait_target, $sformatf("%s: %0d of %0d after %0d cycles", what, counter, \
                                                wait_target, limit)); \
    end

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    longint      deadline = cycle + limit;
    read_reg(REG_STATUS, status);
    while ((status & mask) != value && cycle < deadline) begin
      cycles(16);
      read_reg(REG_STATUS, status);
    end
    check((status & mask) == value, $sformatf("%s: STATUS reads %08h", what, status));
  endtask

  task automatic read_counter(logic [15:0] address, output int value);
    logic [31:0] data;
    read_reg(address, data);
    value = int'(data);
  endtask

  task automatic expect_counter(logic [15:0] address, int value, string what);
    logic [31:0] data;
    read_reg(address, data);
    check(int'(data) == value, $sformatf("%s: counter %04h reads %0d, expected %0d", what, address, data, value));
  endtask

  // Lets the far end go quiet so that it sends idle blocks.
  task automatic quiet(int limit = 8000);
    drain(limit);
    cycles(64);
  endtask

  // ==========================================================================
  // workload: sustained traffic, throughput, idle check, delay bounds
  // ==========================================================================

  // Class set and gate list for which the reference model gives the worst-
  // case delay bounds (ns) of the periodic and sporadic classes, following
  // Architecture Design for Distributed Mixed-Criticality Systems based on
  // Multi-Core Chips, section 7.3. A source keeps the spacing (ns) between
  // acceptances, to which the fixed transmit latency is added.
  logic [31:0] bound_list [256];
  real         bound_ns [8];
  real         source_spacing_ns [8];
  int          largest_bytes [8];

  function automatic bit bound_configuration();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]        = 0;
      class_express[c]     = 0;
      class_retried[c]     = 0;
      class_interval[c]    = 0;
      bound_ns[c]          = 0.0;
      source_spacing_ns[c] = 0.0;
      largest_bytes[c]     = 256;
    end
    if (num_classes == 4) begin
      class_kind[3] = 1;  class_express[3] = 1;  class_retried[3] = 1;
      class_kind[2] = 2;  class_express[2] = 1;  class_interval[2] = 200;
      class_kind[1] = 2;  class_retried[1] = 1;  class_interval[1] = 1000;
      bound_ns[3] = 106.89;   source_spacing_ns[3] = 250.0;    largest_bytes[3] = 128;
      bound_ns[2] = 122.25;   source_spacing_ns[2] = 332.25;   largest_bytes[2] = 128;
      bound_ns[1] = 2592.65;  source_spacing_ns[1] = 3602.65;
      bound_list[0] = 32'h0007D00E;
      bound_list[1] = 32'h0007D00D;
      bound_list[2] = 32'h0007D00F;
      bound_list[3] = 32'h0007D00D;
      return 1;
    end
    if (num_classes == 8) begin
      class_kind[7] = 1;  class_express[7] = 1;  class_retried[7] = 1;
      class_kind[6] = 2;  class_express[6] = 1;  class_interval[6] = 1000;
      class_kind[5] = 2;  class_retried[5] = 1;  class_interval[5] = 4000;
      class_kind[4] = 2;  class_retried[4] = 1;  class_interval[4] = 4000;
      class_kind[3] = 2;  class_retried[3] = 1;  class_interval[3] = 8000;
      bound_ns[7] = 96.65;    source_spacing_ns[7] = 2000.0;    largest_bytes[7] = 64;
      bound_ns[6] = 106.89;   source_spacing_ns[6] = 1116.89;   largest_bytes[6] = 64;
      bound_ns[5] = 2187.53;  source_spacing_ns[5] = 6197.53;
      bound_ns[4] = 4300.81;  source_spacing_ns[4] = 8310.81;
      bound_ns[3] = 2238.73;  source_spacing_ns[3] = 10248.73;
      bound_list[0] = 32'h0007D0F0;
      bound_list[1] = 32'h0007D0CC;
      bound_list[2] = 32'h0007D0E3;
      bound_list[3] = 32'h0007D0DA;
      return 1;
    end
    return 0;
  endfunction

  // Frames of a class in the fabric queue, not yet started on fab_tx.
  function automatic int fabric_queued(int c);
    int total = 0;
    foreach (fabric.tx_queue[k])
      total += (fabric.tx_queue[k].cls == c) ? 1 : 0;
    return total;
  endfunction

  task automatic run_workload();
    longint start;
    int     beats_start;
    int     beats_end;
    int     kbeat;
    int     retried;
    longint next_injection;
    longint next_source [8];
    tb_frame waiting [8];
    real    fixed_ns;
    gate_schedule schedule;
    longint change;
    bit     old_retried [8];
    int     old_restarts;
    int     replays_before;
    watchdog_cycles = 150000;
    am_interval     = 4096;
    ack_interval    = 64;
    replay_timeout  = 2048;
    power_on(0);
    write_class_set_both_ends();
    partner.expected_am_period = am_interval;
    take_class_set(16000);
    retried = preemptable_retried();
    fabric.ready_low_percent = 5;
    fabric.ready_max_low     = 6;

    // The unshaped classes stay backlogged. A sporadic class keeps one frame
    // waiting at the fabric, so that its shaper holds back only itself and
    // the design, not the fabric's queue, sets the rate.
    phase("capacity: a block taken on every lane each cycle, unshaped classes backlogged, NAK replays injected");
    next_injection = cycle + 1500;
    start          = cycle + 600;
    beats_start    = -1;
    while (cycle < start + 16000) begin
      if (beats_start < 0 && cycle >= start) begin
        start       = cycle;
        beats_start = fabric.tx_beats_accepted;
      end
      for (int c = 0; c < num_classes; c++)
        if (class_kind[c] == 2 && fabric_queued(c) == 0)
          void'(send_design(c, random_length()));
      while (fabric.queued() < 12)
        void'(send_design(unshaped_class(), $urandom_range(3) == 0 ? random_length() : 256));
      while (partner.queued_frames() < 6)
        void'(send_partner(random_class(), random_length()));
      if (cycle >= next_injection) begin
        tb_frame frame;
        partner.drop_rx_starts[retried] = 1;
        frame = send_partner(retried, 200);
        frame.flip_block = 7;
        next_injection = cycle + 1500;
      end
      cycles(4);
    end
    beats_end = fabric.tx_beats_accepted;
    if (beats_end > beats_start) begin
      kbeat = (int'(cycle - start) * 1000 + (beats_end - beats_start) - 1) / (beats_end - beats_start);
      $display("FIGURE cycles_per_kbeat %0d", kbeat);
      $display("capacity: %0d beats in %0d cycles", beats_end - beats_start, cycle - start);
    end else begin
      fail("no beat accepted on fab_tx in the capacity phase");
    end

    // Interface section 3.3: the new set is written at both ends while the
    // link is up, traffic goes on under the old set, and only CTRL.restart
    // puts the new one in force.
    phase("new class set written at both ends while the link is up");
    quiet(12000);
    for (int c = 0; c < 8; c++)
      old_retried[c] = class_retried[c];
    if (!bound_configuration()) begin
      fail($sformatf("no reference bound for NUM_CLASSES %0d", num_classes));
      return;
    end
    write_class_set_both_ends();
    for (int c = 0; c < num_classes; c++)
      expect_reg(REG_CLASS_CFG + 16'(4 * c),
                 {24'(class_interval[c]), 4'h0, class_retried[c], class_express[c], 2'(class_kind[c])},
                 "CLASS_CFG read back before the restart");

    phase("old setting in force until the restart: replays of the old retried classes");
    old_restarts   = partner.restarts;
    replays_before = partner.replays_started;
    for (int c = 0; c < num_classes; c++) begin
      if (old_retried[c]) begin
        partner.drop_rx_starts[c] = 1;
        for (int k = 0; k < 3; k++)
          void'(send_design(c, random_length()));
        begin
          tb_frame frame = send_partner(c, 120);
          frame.flip_block = 4;
        end
      end else begin
        for (int k = 0; k < 3; k++)
          void'(send_design(c, random_length()));
        void'(send_partner(c, random_length()));
      end
    end
    cycles(replay_timeout + 600);
    quiet(12000);
    for (int c = 0; c < num_classes; c++)
      check(partner.drop_rx_starts[c] == 0, $sformatf("class %0d: no START of the design's to drop", c));
    check(partner.restarts == old_restarts, "the link restarted before CTRL.restart");
    check(partner.replays_started > replays_before, "the far end did not replay under the old class set");

    phase("CTRL.restart: the new class set in force at both ends");
    write_reg(REG_CTRL, 32'h3);
    wait_link(6000);
    check(partner.restarts == old_restarts + 1, "CTRL.restart did not restart the far end once");
    check(!partner.class_set_pending, "the far end did not take the new class set");
    apply_classes_to_models();
    for (int c = 0; c < num_classes; c++) begin
      if (class_retried[c]) begin
        partner.drop_rx_starts[c] = 1;
        begin
          tb_frame frame = send_partner(c, 150);
          frame.flip_block = 5;
        end
      end
      for (int k = 0; k < 4; k++) begin
        void'(send_design(c, random_length()));
        void'(send_partner(c, random_length()));
      end
    end
    cycles(replay_timeout + 600);
    quiet(12000);
    for (int c = 0; c < num_classes; c++)
      check(partner.drop_rx_starts[c] == 0, $sformatf("class %0d: no START of the design's to drop", c));
    partner.expected_am_period   = am_interval;
    partner.last_marker_position = -1;

    phase("lane rate, gates open: fixed transmit latency of lone one-beat frames");
    partner.lane_rate_pacing = 1;
    cycles(200);
    fixed_ns = 0.0;
    for (int k = 0; k < 12; k++) begin
      tb_frame frame = send_design(0, $urandom_range(1, 16));
      `TB_WAIT_FOR(to_partner.delivered[frame.cls], to_partner.delivered[frame.cls] + 1, 2000, "lone frame")
      if (real'(partner.last_delay_cycles) * period_ns - 2.56 > fixed_ns)
        fixed_ns = real'(partner.last_delay_cycles) * period_ns - 2.56;
      cycles($urandom_range(60, 140));
    end
    $display("fixed transmit latency %0.2f ns", fixed_ns);

    phase("lane rate, gates open: no idle block while a frame is eligible");
    partner.idle_allowance = 100;
    for (int c = 0; c < 8; c++)
      partner.idle_exempt[c] = (class_kind[c] == 2);
    fabric.tx_gap_percent     = 20;
    partner.check_idle        = 1;
    partner.check_control_run = 1;
    // Sporadic classes stay out: their shapers would leave a backlog that
    // breaks the source spacing of the bounded phase.
    start = cycle;
    while (cycle < start + 8000) begin
      while (fabric.queued() < 2)
        void'(send_design(unshaped_class(), random_length()));
      while (partner.queued_frames() < 3)
        void'(send_partner(random_class(), random_length()));
      cycles(4);
    end
    quiet(12000);
    partner.check_idle        = 0;
    partner.check_control_run = 0;

    phase("lane rate, reference gate list: delay bounds");
    write_list(bound_list, 4);
    change = now_ns() + 1500;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(4000, change, "reference gate list");
    partner.fixed_latency_ns = fixed_ns;
    partner.period_ns        = period_ns;
    partner.bound_from_cycle = cycle;
    schedule = new();
    schedule.load(change, 4, bound_list);
    partner.schedule   = schedule;
    partner.check_gate = 1;
    for (int c = 0; c < 8; c++) begin
      partner.delay_bound_ns[c] = bound_ns[c];
      next_source[c] = cycle;
      waiting[c]     = null;
    end
    fabric.tx_gap_percent = 0;
    start = cycle;
    while (cycle < start + 22000) begin
      while (fabric.queued() < 3)
        void'(send_design(0, random_length()));
      // the next frame of a bounded class waits for the spacing after the
      // acceptance of the one before
      for (int c = 1; c < num_classes; c++) begin
        if (bound_ns[c] <= 0.0)
          continue;
        if (waiting[c] != null) begin
          if (waiting[c].accept_cycle > 0) begin
            next_source[c] = waiting[c].accept_cycle + $urandom_range(0, 200)
                             + longint'($ceil((source_spacing_ns[c] + fixed_ns) / period_ns));
            waiting[c] = null;
          end
        end else if (cycle >= next_source[c]) begin
          waiting[c] = send_design(c, $urandom_range(1, largest_bytes[c]));
        end
      end
      while (partner.queued_frames() < 2)
        void'(send_partner(random_class(), random_length()));
      cycles(4);
    end
    partner.bound_from_cycle = -1;
    partner.check_gate       = 0;
    for (int c = 0; c < num_classes; c++)
      if (bound_ns[c] > 0.0) begin
        $display("class %0d: %0d frames held to %0.2f + %0.2f ns, largest %0.2f ns", c, partner.delays_checked[c],
                 bound_ns[c], fixed_ns, partner.delay_max_ns[c]);
        check(partner.delays_checked[c] > 0, $sformatf("no class %0d frame checked against its bound", c));
      end
    write_reg(REG_GATE_CTRL, 32'h0);
    drain(20000);
    check_credits_home();
  endtask

  // ==========================================================================
  // latency: one frame at a time over drifting lane phases
  // ==========================================================================

  function automatic realtime lane_done(int tag);
    realtime value = -1.0;
    case (tag % 4)
      0: if (gear0.done_time.exists(tag)) value = gear0.done_time[tag];
      1: if (gear1.done_time.exists(tag)) value = gear1.done_time[tag];
      2: if (gear2.done_time.exists(tag)) value = gear2.done_time[tag];
      3: if (gear3.done_time.exists(tag)) value = gear3.done_time[tag];
    endcase
    return value;
  endfunction

  task automatic run_latency();
    real     worst = 0.0;
    int      lengths [8] = '{1, 16, 17, 32, 100, 200, 249, 256};
    int      frames_before;
    tb_frame frame;
    watchdog_cycles = 30000;
    power_on();
    wait_link();
    partner.record_blocks = 1;
    fabric.record_beats   = 1;
    gear0.record = 1;
    gear1.record = 1;
    gear2.record = 1;
    gear3.record = 1;
    cycles(100);
    for (int k = 0; k < 48; k++) begin
      int length = (k < 8) ? lengths[k] : random_length();
      frames_before = fabric.rx_frames;
      frame = send_partner(random_class(), length);
      `TB_WAIT_FOR(fabric.rx_frames, frames_before + 1, 2000, "latency frame")
      if (fabric.last_beat_time.size() != partner.frame_beat_group.size()) begin
        fail($sformatf("latency frame id %0d: %0d beats seen, %0d sent", frame.id,
                       fabric.last_beat_time.size(), partner.frame_beat_group.size()));
      end else begin
        foreach (fabric.last_beat_time[b]) begin
          realtime complete = -1.0;
          longint  group = partner.frame_beat_group[b];
          real     latency;
          for (int i = 0; i < 4; i++) begin
            realtime done = lane_done(int'(4 * group + i));
            if (done > complete)
              complete = done;
            if (done < 0.0)
              fail($sformatf("latency frame id %0d: no completion time for block %0d", frame.id, 4 * group + i));
          end
          latency = (fabric.last_beat_time[b] - complete) / period_ns;
          if (latency > worst)
            worst = latency;
        end
      end
      cycles($urandom_range(10, 70));
    end
    $display("FIGURE rx_latency_cycles %0d", int'($ceil(worst)));
    $display("largest latency %0.2f cycles over %0d frames", worst, partner.latency_frames);
    drain();
    check_credits_home();
  endtask

  // ==========================================================================
  // reset_core: rst_n in mid-traffic, one-cycle pulse, first-cycle access
  // ==========================================================================

  task automatic run_reset_core();
    logic [31:0] value;
    int          delivered;
    int          write_id;
    int          accepted;
    tb_frame     first;
    watchdog_cycles = 60000;
    power_on();
    wait_link();
    to_design.lossless = 0;
    fabric.ready_low_percent = 10;
    fabric.ready_max_low     = 10;
    traffic(2500, 6, 4);

    phase("reset of several cycles in mid-traffic");
    reset_design(7);
    delivered = partner.frames_delivered;
    expect_reg(REG_REPLAY_TIMEOUT, 2048, "after reset");
    expect_reg(REG_CLASS_CFG + 16'(4 * (num_classes - 1)), 0, "after reset");
    expect_reg(REG_CTRL, 1, "after reset");
    write_settings_now();
    wait_link();
    check(partner.restarts >= 1, "no link restart seen at the far end after rst_n");
    drain();

    // The frames left at fab_tx go out first after the reset, each for the
    // first time, and CNT_TX_FRAMES starts again from 0.
    check(partner.frames_delivered > delivered, "no frame sent between rst_n and the class set");
    expect_counter(REG_CNT_TX_FRAMES, partner.frames_delivered - delivered, "frames sent since rst_n");
    expect_clean_line("rst_n in mid-traffic");
    set_classes();
    traffic(2500, 6, 4);

    phase("reset while stale INIT answers of the far end are on the line");
    quiet();
    stale_answer_reset(0);
    traffic(1500, 6, 4);

    phase("the same, with the design's new restart tag equal to its old one");
    quiet();
    stale_answer_reset(1);
    traffic(1500, 6, 4);

    phase("far end reset with its old restart tag while the link is up");
    quiet();
    begin
      int retags = partner.retags;
      partner.reset_far_end(1);
      wait_link();
      check(partner.retags > retags, "the far end did not retag on the design's answer after its reset");
    end
    traffic(1500, 6, 4);

    phase("one-cycle pulse, with an AXI write and a fab_tx frame waiting on it");
    @(negedge core_clk);
    rst_n = 0;
    design_reset_begins();
    fabric.present_in_reset = 1;
    first = send_design(preemptable_retried(), 200);
    write_id = axi.issue_write(REG_ACK_INTERVAL, ack_interval, 4'hF);
    @(negedge core_clk);
    rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    fabric.present_in_reset = 0;
    accepted = fabric.tx_frames_accepted;
    `TB_WAIT_FOR(fabric.tx_frames_accepted, accepted + 1, 400, "frame presented in the first cycle after reset")
    while (!axi.done.exists(write_id) && cycle < release_cycle + 400)
      cycles(1);
    check(axi.done.exists(write_id) && axi.result_response[write_id] == OKAY,
          "AXI write presented in the first cycle after reset did not complete with OKAY");
    expect_reg(REG_ACK_INTERVAL, ack_interval, "write in the first cycle after reset");
    write_settings_now();
    wait_link();
    drain();
    set_classes();
    traffic(2500, 6, 4);

    phase("link restart by CTRL.restart, the design's INIT answer lost");
    to_partner.lossless = 0;
    to_partner.allow_recent();
    partner.drop_rx_answers = 1;

    // The design's ACKs are lost for a while first, so that frames already
    // delivered on fab_rx are still unacknowledged at the far end and come
    // again after the restart.
    for (int c = 0; c < num_classes; c++)
      partner.drop_rx_acks[c] = 1000;
    traffic(300, 6, 4);
    write_reg(REG_CTRL, 32'h3);
    to_partner.allow_recent();
    cycles(20);
    read_reg(REG_CTRL, value);
    check(value[1] == 0, $sformatf("CTRL.restart did not clear: CTRL reads %08h", value));
    wait_link();
    for (int c = 0; c < num_classes; c++)
      partner.drop_rx_acks[c] = 0;
    check(partner.drop_rx_answers == 0, "the design sent no INIT answer to drop");
    traffic(2000, 6, 4);
    drain();
    check_credits_home();
  endtask

  // The far end sends no bad block, so the error counters cleared by rst_n
  // stay at 0 through the lane handshakes and the alignment that follow.
  task automatic expect_clean_line(string what);
    expect_counter(REG_CNT_HDR, 0, {what, ", clean line"});
    expect_counter(REG_CNT_CTRL, 0, {what, ", clean line"});
    expect_counter(REG_CNT_LANE_LOSS, 0, {what, ", clean line"});
  endtask

  // Interface section 2.7. While the design is in reset and until it has
  // heard an INIT, the far end's INITs toward it are lost and the far end
  // sends INIT answers (waiting clear, the design's old tag echoed) in place
  // of idle blocks. The design must not take such an answer as the end of
  // its wait. With same_tag the time is moved so that the design's new tag
  // from bits 13:6 of the time equals its old one, and the answer then
  // echoes its own tag.
  task automatic stale_answer_reset(bit same_tag);
    int          restarts = partner.restarts;
    logic [7:0]  old_tag  = partner.far_tag;
    logic [31:0] status;
    longint      deadline;
    bit          early = 0;
    partner.stale_answers = 1;
    partner.hold_inits    = 1;
    partner.held_init_ack = 0;
    cycles(40);
    @(negedge core_clk);
    rst_n = 0;
    design_reset_begins();
    if (same_tag) begin
      longint now   = now_ns() - 2;
      longint round = (now >> 14) + 1;
      longint aim   = (round << 14) | (longint'(old_tag) << 6);
      time_origin += 64'(aim - now) << 16;
    end
    repeat (4) @(negedge core_clk);
    rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    if (same_tag)
      check(((now_ns() >> 6) & 255) == old_tag, "time not moved onto the old restart tag");
    write_settings_now();
    deadline = cycle + 5000;
    while (!partner.held_init_ack && cycle < deadline) begin
      read_reg(REG_STATUS, status);
      if (status[5])
        early = 1;
    end
    check(partner.held_init_ack, "the design's INITs never showed that it heard one after its reset");
    partner.stale_answers = 0;
    partner.hold_inits    = 0;
    deadline = cycle + 3000;
    while (partner.restarts == restarts && cycle < deadline) begin
      read_reg(REG_STATUS, status);
      if (status[5])
        early = 1;
    end
    check(partner.restarts > restarts, "the far end did not restart after the design's reset");
    check(!early, $sformatf("design reached link_up on a stale INIT answer before the far end restarted (interface 2.7)%s",
                            same_tag ? ", its new tag equal to its old one" : ""));
    wait_link();
    expect_clean_line("rst_n with stale INIT answers on the line");
    set_classes();
  endtask

  // ==========================================================================
  // reset_lane: each rx_rst_n alone, a preempted frame, a stopped rx_clk3,
  // lanes on scan_clk, a stopped rx_clk0
  // ==========================================================================

  task automatic pulse_lane_reset(int lane);
    longint deadline = cycle + 3000;
    while (fabric.open_frames() == 0 && cycle < deadline)
      cycles(1);
    check(fabric.open_frames() > 0, $sformatf("no frame open on fab_rx before the reset of lane %0d", lane));
    #($urandom_range(0, 900) * 0.001);
    fabric.expect_error_close(24);
    rx_rst_n[lane] = 0;
    #($urandom_range(3, 40) * 1.0);
    rx_rst_n[lane] = 1;
    lock_after_reset(lane);
  endtask

  // Interface section 2.1: lock needs 64 valid headers in a row, which
  // take 64 x 2.64 core cycles to arrive after the lane reset ends. STATUS
  // read before 150 cycles must show the lane unlocked.
  task automatic lock_after_reset(int lane);
    longint      released = cycle;
    logic [31:0] status;
    int          reads = 0;
    cycles(4);
    while (cycle < released + 140) begin
      read_reg(REG_STATUS, status);
      reads++;
      if (cycle < released + 150 && status[lane]) begin
        fail($sformatf("lane %0d in block lock %0d cycles after its reset ended, before 64 blocks could arrive",
                       lane, cycle - released));
        break;
      end
    end
    check(reads > 4, $sformatf("lane %0d: too few STATUS reads after its reset", lane));
  endtask

  task automatic run_reset_lane();
    int          restarts;
    int          accepted;
    tb_frame     long_frame;
    tb_frame     express_frame;
    watchdog_cycles = 60000;
    power_on();
    wait_link();
    to_design.lossless = 0;
    restarts = partner.restarts;

    for (int lane = 0; lane < 4; lane++) begin
      fork
        traffic(2500, 4, 4);
        pulse_lane_reset(lane);
      join
      wait_status(32'h3F, 32'h3F, 3000, $sformatf("realignment after the reset of lane %0d", lane));
      check(fabric.pending_error_closes() == 0,
            $sformatf("frames open at the reset of lane %0d were not closed", lane));
    end

    phase("reset in the middle of a preempted frame");
    quiet();
    for (int k = 0; k < 3; k++) begin
      long_frame = send_partner(preemptable_plain(), 256);
      long_frame.suspend_after = 4;
      express_frame = send_partner(num_classes - 1, 250, cycle + 4);
      begin
        longint deadline = cycle + 400;
        while (fabric.open_frames() < 2 && cycle < deadline)
          cycles(1);
      end
      if (fabric.open_frames() == 2) begin
        fabric.expect_error_close(24);
        rx_rst_n[1] = 0;
        #($urandom_range(3, 20) * 1.0);
        rx_rst_n[1] = 1;

        // STATUS still reads aligned for a few cycles after the reset, and
        // the frames are closed only when alignment is lost, so the loss is
        // awaited before the realignment.
        wait_status(32'h10, 32'h00, 400, "alignment lost after a reset during preemption");
        wait_status(32'h3F, 32'h3F, 3000, "realignment after a reset during preemption");
        check(fabric.pending_error_closes() == 0, "preempted frames open at the lane reset were not closed");
        break;
      end
      quiet();
      if (k == 2)
        fail("no preempted frame seen open on fab_rx");
    end
    check(partner.restarts == restarts, "a lane reset restarted the link");
    traffic(1500, 4, 4);

    phase("rst_n pulse while rx_clk3 is stopped, lanes taken at lane rate");
    quiet();
    partner.lane_rate_pacing = 1;
    rx_clk_run[3] = 0;
    cycles(40);
    reset_design(2);
    cycles(64);
    begin
      int low = 0;
      repeat (200) begin
        @(posedge core_clk);
        low += (tx_valid !== 4'b1111) ? 1 : 0;
      end
      check(low == 0, $sformatf("tx_valid low in %0d of 200 cycles with rx_clk3 stopped", low));
    end
    expect_reg(REG_ID, 32'h45504D41, "AXI with rx_clk3 stopped");
    write_reg(REG_REPLAY_TIMEOUT, 777);
    expect_reg(REG_REPLAY_TIMEOUT, 777, "AXI with rx_clk3 stopped");
    write_settings_now();
    accepted = fabric.tx_frames_accepted;
    void'(send_design(preemptable_retried(), 64));
    `TB_WAIT_FOR(fabric.tx_frames_accepted, accepted + 1, 600, "fab_tx with rx_clk3 stopped")
    wait_status(32'h20, 32'h00, 10, "link with rx_clk3 stopped");
    rx_clk_run[3] = 1;
    set_classes();
    partner.lane_rate_pacing = 0;
    traffic(1500, 4, 4);

    phase("test_mode with scan_clk running, rx_clk2 stopped high");
    scan_clock_lanes();
    traffic(1000, 4, 4);

    phase("rst_n pulse while rx_clk0 is stopped");
    reset_with_stopped_clock(0);
    if ($test$plusargs("class_set_wait_frame"))
      class_set_wait_frame();
    drain();
    check_credits_home();
  endtask

  // Interface section 3.3, run only on request. After rst_n every class is
  // plain, and a set that retries class 1 is written while both ends wait,
  // with a class 1 frame already taken on fab_tx. The far end holds back
  // its ACKs of class 1, and CTRL.restart is written once the frame has
  // been delivered, so the block sends it again after the restart. Both
  // ends retry class 1 from the end of the wait, so the resend is the
  // at-least-once delivery of interface 2.7. A far end that keeps the old
  // set until the restart (+class_set_at_next_restart) sends no ACK of the
  // frame and takes the resend as a second delivery.
  task automatic class_set_wait_frame();
    int          retried = preemptable_retried();
    int          restarts;
    int          accepted;
    tb_frame     frame;
    logic [31:0] status;
    longint      deadline;
    longint      up_cycle;
    longint      restart_cycle;
    phase("class set written during the restart wait, a frame of a newly retried class taken");
    quiet();
    rx_clk_run[3] = 0;
    cycles(40);
    restarts = partner.restarts;
    reset_design(2);
    cycles(64);
    write_settings_now();
    accepted = fabric.tx_frames_accepted;
    frame    = send_design(retried, 64);
    `TB_WAIT_FOR(fabric.tx_frames_accepted, accepted + 1, 600, "fab_tx during the restart wait")

    // write inside the wait of both ends
    check(partner.restarts > restarts, "the far end had not restarted before the class set was written");
    write_class_set_both_ends();
    read_reg(REG_STATUS, status);
    check(!status[5] && !partner.link_up,
          $sformatf("class set written outside the restart wait (STATUS %08h, far end link_up %0d)", status,
                    partner.link_up));

    // frame delivered and not acknowledged at CTRL.restart
    partner.drop_tx_acks[retried] = 100000;
    rx_clk_run[3] = 1;
    deadline = cycle + 6000;
    while (!partner.link_up && cycle < deadline)
      cycles(1);
    up_cycle = cycle;
    wait_link();
    deadline = cycle + 3000;
    while (frame.delivery_mark == 0 && cycle < deadline)
      cycles(1);
    check(frame.delivery_mark > 0, $sformatf("class %0d frame id %0d not delivered before CTRL.restart", retried,
                                             frame.id));
    $display("class set wait: far end up at cycle %0d, frame id %0d START at cycle %0d, delivered at cycle %0d",
             up_cycle, frame.id, frame.start_cycle, cycle);
    restarts = partner.restarts;
    write_reg(REG_CTRL, 32'h3);
    deadline = cycle + 8000;
    while (partner.restarts == restarts && cycle < deadline)
      cycles(1);
    check(partner.restarts > restarts, "CTRL.restart did not restart the far end");
    restart_cycle = cycle;
    partner.drop_tx_acks[retried] = 0;
    wait_link();
    check(!partner.class_set_pending, "the far end did not take the new class set");
    apply_classes_to_models();

    // resend awaited before new frames of the class
    deadline = cycle + 3000;
    while (partner.last_start_cycle[retried] < restart_cycle && cycle < deadline)
      cycles(1);
    check(partner.last_start_cycle[retried] >= restart_cycle,
          $sformatf("class %0d frame id %0d not sent again after CTRL.restart, its ACKs held back", retried, frame.id));
    cycles(100);
    traffic(1500, 4, 4);
  endtask

  // Interface section 5.1: a lane whose rx clock has stopped cannot finish
  // its handshake after rst_n, so its read side stays in reset. STATUS
  // shows the lane without block lock and the lanes not aligned.
  task automatic reset_with_stopped_clock(int lane);
    logic [31:0] status;
    quiet();
    rx_clk_run[lane] = 0;
    cycles(40);
    reset_design(2);
    cycles(200);
    write_settings_now();
    read_reg(REG_STATUS, status);
    check(status[lane] == 1'b0 && status[5:4] == 2'b00,
          $sformatf("STATUS reads %08h with rx_clk%0d stopped since before rst_n", status, lane));
    rx_clk_run[lane] = 1;
    set_classes();
    traffic(1500, 4, 4);
  endtask

  // ==========================================================================
  // replay: NAKs in and out of the window, lost ACKs, wrap, bad control
  // ==========================================================================

  task automatic run_replay();
    int  retried = preemptable_retried();
    int  plain   = preemptable_plain();
    int  count;
    int  baseline;
    logic [31:0] value;
    tb_frame frame;
    watchdog_cycles = 60000;
    power_on();
    wait_link();

    phase("NAK inside the window");
    read_counter(REG_CNT_REPLAYS, baseline);
    for (int k = 0; k < 20; k++)
      void'(send_design(retried, random_length()));
    `TB_WAIT_FOR(to_partner.delivered[retried], 5, 3000, "frames before the NAK")
    partner.drop_rx_starts[retried] = 1;
    quiet();
    read_counter(REG_CNT_REPLAYS, count);
    check(count > baseline, "no replay counted after a NAK");

    phase("NAK and ACK outside the window");
    read_counter(REG_CNT_NAK_DROPS, baseline);
    write_reg(REG_IRQ_STATUS, 32'hFF);
    partner.extra_control.push_back(body_ack(retried, 1, partner.expected_seq[retried] + 100));
    partner.extra_control.push_back(body_ack(retried, 0, partner.expected_seq[retried] + 90));
    cycles(200);
    expect_counter(REG_CNT_NAK_DROPS, baseline + 1, "NAK outside the window");
    read_reg(REG_IRQ_STATUS, value);
    check(value[2], $sformatf("IRQ_STATUS %08h without the NAK-dropped bit", value));

    phase("lost ACKs, then a lost final ACK");
    partner.drop_tx_acks[retried] = 3;
    for (int k = 0; k < 10; k++)
      void'(send_design(retried, random_length()));
    quiet();
    partner.drop_tx_acks[retried] = 1;
    void'(send_design(retried, 100));
    quiet(replay_timeout + 4000);
    check_credits_home(replay_timeout + 2000);

    phase("the design's timer replay, the far end's ACK arriving during the resend");
    begin
      int      duplicates = partner.duplicates_seen;
      int      compared   = partner.resends_compared;
      int      delivered  = to_partner.delivered[retried];
      longint  deadline;
      partner.drop_tx_acks[retried] = 1000000;
      for (int k = 0; k < 6; k++)
        void'(send_design(retried, 256));
      `TB_WAIT_FOR(to_partner.delivered[retried], delivered + 6, 3000, "frames before the timer replay")
      deadline = cycle + replay_timeout + 3000;
      while (partner.duplicates_seen == duplicates && cycle < deadline)
        cycles(1);
      partner.drop_tx_acks[retried] = 0;
      quiet(replay_timeout + 4000);
      check(partner.duplicates_seen > duplicates, "the design did not replay after its ACKs were lost");
      check(partner.resends_compared > compared, "no resent frame compared with its first copy");
    end

    phase("ACKs from the design lost, so the far end sends duplicates");
    count = partner.replays_started;
    partner.drop_rx_acks[retried] = 1000000;
    for (int k = 0; k < 8; k++)
      void'(send_partner(retried, random_length()));
    cycles(replay_timeout * 2 + 400);
    partner.drop_rx_acks[retried] = 0;
    quiet(replay_timeout + 4000);
    check(partner.replays_started > count, "the far end did not replay after its ACKs were lost");

    phase("corrupted final START");
    partner.drop_rx_starts[retried] = 1;
    void'(send_design(retried, 180));
    quiet(replay_timeout + 4000);
    check_credits_home(replay_timeout + 2000);

    phase("lost START of a retried frame toward the design, then idle CREDIT blocks before the replay");
    quiet();
    count = partner.replays_started;
    frame = send_partner(retried, 80);
    frame.corrupt_start = 1;
    quiet(replay_timeout + 4000);
    check(partner.replays_started > count, "the far end did not replay the frame whose START was lost");

    phase("sequence wrap in both directions");
    for (int k = 0; k < 300; k++) begin
      void'(send_design(retried, $urandom_range(1, 16)));
      void'(send_partner(retried, $urandom_range(1, 16)));
      if (k % 16 == 15)
        cycles(20);
    end
    quiet(12000);

    phase("corrupted ACK, CREDIT and START blocks from the far end");
    read_counter(REG_CNT_CTRL, baseline);
    partner.corrupt_acks    = 2;
    partner.corrupt_credits = 2;
    for (int k = 0; k < 8; k++)
      void'(send_design(retried, random_length()));
    frame = send_partner(retried, 120);
    frame.corrupt_start = 1;
    frame = send_partner(plain, 90);
    frame.corrupt_start = 1;
    for (int k = 0; k < 6; k++) begin
      void'(send_partner(retried, random_length()));
      void'(send_partner(plain, random_length()));
    end
    to_design.lossless = 0;
    quiet(replay_timeout + 6000);
    check(partner.corrupt_acks == 0 && partner.corrupt_credits == 0, "corrupted control blocks were not all sent");
    expect_counter(REG_CNT_CTRL, baseline + 6, "corrupted control blocks");
    check(to_design.lost[plain] == 1, $sformatf("%0d frames of the plain class lost, 1 expected", to_design.lost[plain]));
    check_credits_home(replay_timeout + 3000);
  endtask

  // ==========================================================================
  // gate: guard band, preemption and a list swap inside a slot
  // ==========================================================================

  task automatic write_list(logic [31:0] list [256], int length);
    for (int k = 0; k < length; k++)
      write_reg(REG_ADMIN_LIST + 16'(4 * k), list[k]);
    write_reg(REG_ADMIN_LENGTH, length);
  endtask

  // The swap may complete only once the change time has passed.
  task automatic wait_swap(int limit, longint change_ns, string what);
    logic [31:0] value;
    longint      deadline = cycle + limit;
    read_reg(REG_GATE_CTRL, value);
    while (value[1] && cycle < deadline) begin
      cycles(8);
      read_reg(REG_GATE_CTRL, value);
    end
    check(!value[1], $sformatf("%s: GATE_CTRL.swap still set", what));
    check(now_ns() >= change_ns, $sformatf("%s: GATE_CTRL.swap clear at %0d ns, before the change time %0d ns",
                                           what, now_ns(), change_ns));
  endtask

  function automatic longint now_ns();
    return longint'(time_value >> 16);
  endfunction

  task automatic gate_traffic(int duration);
    longint deadline = cycle + duration;
    longint next_top = cycle;
    longint next_second = cycle + 50;
    while (cycle < deadline) begin
      while (fabric.queued() < 6)
        void'(send_design($urandom_range(2) == 0 ? preemptable_plain() : preemptable_retried(),
                          $urandom_range(3) == 0 ? random_length() : 256));
      if (cycle >= next_top) begin
        void'(send_design(num_classes - 1, $urandom_range(16, 160)));
        next_top = cycle + 97;
      end
      if (cycle >= next_second) begin
        void'(send_design(num_classes - 2, $urandom_range(16, 96)));
        next_second = cycle + 151;
      end
      while (partner.queued_frames() < 2)
        void'(send_partner(random_class(), random_length()));
      cycles(4);
    end
  endtask

  task automatic run_gate();
    logic [31:0]  list_a [256];
    logic [31:0]  list_b [256];
    logic [31:0]  list_c [256];
    logic [7:0]   all;
    int           top = 7;
    int           second = 6;
    longint       change;
    gate_schedule first_schedule;
    gate_schedule second_schedule;
    int           ids [$];
    logic [31:0]  data_of [$];
    int           entry_of [$];
    int           first_error;
    int           last_error;
    int           errors;
    longint       swap_cycle;
    watchdog_cycles = 150000;
    power_on();
    wait_link();
    top    = num_classes - 1;
    second = num_classes - 2;
    all    = 8'hFF >> (8 - num_classes);
    partner.lane_rate_pacing = 1;
    partner.control_in_suspension = 0;
    first_schedule  = new();
    second_schedule = new();

    phase("list A");
    list_a[0] = {24'd400, 8'(1 << preemptable_retried()) | 8'(1 << top) | 8'(1 << second)};
    list_a[1] = {24'd90,  8'(1 << top)};
    list_a[2] = {24'd300, all};
    list_a[3] = {24'd160, 8'(1 << preemptable_plain()) | 8'(1 << preemptable_retried())};
    write_list(list_a, 4);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    first_schedule.load(change, 4, list_a);
    partner.schedule   = first_schedule;
    partner.check_gate = 1;
    write_reg(REG_GATE_CTRL, 32'h3);
    fork
      gate_traffic(4200);
      wait_swap(3000, change, "first swap");
    join
    expect_reg(REG_OPER_LENGTH, 4, "first swap");
    for (int k = 0; k < 4; k++)
      expect_reg(REG_OPER_LIST + 16'(4 * k), list_a[k], "operational list after the first swap");

    phase("list B, with the change time inside slot 0 of list A");
    list_b[0] = {24'd250, all};
    list_b[1] = {24'd120, 8'(1 << top) | 8'(1 << preemptable_plain())};
    list_b[2] = {24'd200, 8'(1 << second) | 8'(1 << preemptable_retried()) | 8'(1 << top)};
    write_list(list_b, 3);
    begin
      longint period = 950;
      longint rounds = (now_ns() + 1500 - change) / period + 1;
      change = change + rounds * period + 170;
    end
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    second_schedule.load(change, 3, list_b);
    partner.next_schedule = second_schedule;
    write_reg(REG_GATE_CTRL, 32'h3);

    phase("admin writes back to back around the change time");
    swap_cycle = -1;
    fork
      gate_traffic(3500);
      begin
        int k = 0;
        while (now_ns() < change - 900)
          cycles(4);
        while (swap_cycle < 0 || cycle < swap_cycle + 60) begin
          logic [31:0] data = {8'hA5, 8'(k), 16'(cycle)};
          int          entry = 200 + (k % 4);
          ids.push_back(axi.issue_write(REG_ADMIN_LIST + 16'(4 * entry), data, 4'hF));
          data_of.push_back(data);
          entry_of.push_back(entry);
          while (!axi.done.exists(ids[ids.size() - 1]))
            cycles(1);
          k++;
        end
      end
      begin
        wait_swap(4000, change, "second swap");
        swap_cycle = cycle;
      end
    join

    phase("the SLVERR answers form one run that ends when the swap completes");
    first_error = -1;
    last_error  = -1;
    errors      = 0;
    foreach (ids[j]) begin
      logic [1:0] response = axi.result_response[ids[j]];
      check(response == OKAY || response == SLVERR, $sformatf("admin write answered %b", response));
      if (response == SLVERR) begin
        if (first_error < 0)
          first_error = j;
        last_error = j;
        errors++;
        check(axi.done_cycle[ids[j]] <= swap_cycle + 8, "admin write refused after the swap completed");
      end
    end
    if (errors > 0)
      check(errors == last_error - first_error + 1, "admin writes refused in more than one run");
    $display("admin writes around the change: %0d issued, %0d refused", ids.size(), errors);
    if (errors > 0) begin
      for (int e = 200; e < 204; e++) begin
        int before_run = -1;
        int after_run  = -1;
        foreach (ids[j]) begin
          if (entry_of[j] != e)
            continue;
          if (j < first_error)
            before_run = j;
          if (j > last_error)
            after_run = j;
        end
        if (before_run >= 0)
          expect_reg(REG_OPER_LIST + 16'(4 * e), data_of[before_run], "entry written before the swap");
        if (after_run >= 0)
          expect_reg(REG_ADMIN_LIST + 16'(4 * e), data_of[after_run], "entry written after the swap");
      end
    end
    expect_reg(REG_OPER_LENGTH, 3, "second swap");
    for (int k = 0; k < 3; k++)
      expect_reg(REG_OPER_LIST + 16'(4 * k), list_b[k], "operational list after the second swap");
    gate_traffic(2500);

    phase("list reads over AXI while the scheduler reads the operational list");
    fork
      gate_traffic(2000);
      begin
        longint reads_end = cycle + 2000;
        int     k = 0;
        while (cycle < reads_end) begin
          if (k % 2 == 0)
            expect_reg(REG_OPER_LIST + 16'(4 * ((k / 2) % 3)), list_b[(k / 2) % 3], "operational list while it runs");
          else
            expect_reg(REG_ADMIN_LIST + 16'(4 * ((k / 2) % 4)), list_a[(k / 2) % 4], "admin list while the other runs");
          k++;
        end
      end
    join
    $display("gate: %0d frames checked against their slots", partner.gate_frames_checked);
    check(partner.gate_frames_checked > 50, "too few frames checked against their slots");

    // With GATE_CTRL.enable clear the list runs without gating, and slots
    // of a few ns keep the scheduler reading the operational list, so list
    // reads over AXI meet its reads at every offset.
    phase("list reads while slots of 3 to 9 ns advance, gates open");
    drain(20000);
    partner.check_gate = 0;
    for (int k = 0; k < 6; k++)
      list_c[k] = {24'(3 + k + (k % 2) * 2), all};
    write_list(list_c, 6);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h2);
    wait_swap(3000, change, "list of short slots");
    for (int k = 0; k < 60; k++) begin
      expect_reg(REG_OPER_LIST + 16'(4 * (k % 6)), list_c[k % 6], "operational list of short slots while it runs");
      if (k % 3 == 0)
        expect_reg(REG_ADMIN_LIST + 16'(4 * ((k / 3) % 3)), list_b[(k / 3) % 3], "admin list while short slots run");
      cycles(k % 5);
    end
    void'(send_design(preemptable_plain(), 100));
    void'(send_partner(preemptable_plain(), 100));
    drain(20000);

    phase("picks at the room limit, lanes and time held");
    room_limit_cases(all);

    phase("delay bound at the window edge, lanes at line rate");
    window_edge_cases(all);
    check_credits_home();
  endtask

  // ==========================================================================
  // Room limit: picks one block either side of the room
  // ==========================================================================

  // Every non-marker block taken on lane i since reset is counted, so the
  // m-th of them is stream block 4m + i. The stream position of each START
  // is kept while room_watch is set.
  bit          room_watch = 0;
  longint      lane_taken [4];
  logic [57:0] lane_history [4];
  longint      start_position [$];
  int          start_class [$];

  always @(posedge core_clk) begin
    logic [63:0] payload;
    logic [57:0] history;
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        lane_taken[i] = 0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (tx_valid[i] && tx_ready[i]
            && !(tx_block[i][1:0] == HDR_CTRL && tx_block[i][65:2] == marker_payload(i))) begin
          history         = lane_history[i];
          payload         = descramble(history, tx_block[i][65:2]);
          lane_history[i] = history;
          if (room_watch && tx_block[i][1:0] == HDR_CTRL && payload[7:0] == TYPE_START) begin
            start_position.push_back(4 * lane_taken[i] + i);
            start_class.push_back(int'(payload[10:8]));
          end
          lane_taken[i]++;
        end
      end
    end
  end

  function automatic int scaled_room(longint remain_ns);
    longint d = (remain_ns < 0) ? 0 : (remain_ns > 16383) ? 16383 : remain_ns;
    return int'(d + d / 2 + d / 16);
  endfunction

  // Bytes of a frame whose check size is k (10 to 41). Its blocks are k - 7.
  function automatic int length_for_check(int k);
    return (k % 2 == 0) ? 16 * ((k - 8) / 2 - 1) + 4 : 16 * ((k - 9) / 2 - 1) + 12;
  endfunction

  // One or two 256-byte frames of ahead_class are picked in a fresh open
  // slot while the lanes are held, and the lanes then take the stream one
  // block at a time, in order, until ahead_left of their 34 blocks each
  // are still ahead. With the lanes held, F + B is then the count of
  // blocks still ahead, taken from the case's own stream, so no case
  // depends on the one before. Returns with held clear, the lanes let go
  // and room_watch clear when the stream could not be held there.
  localparam int FRAME_BLOCKS = 34;

  task automatic hold_frames_ahead(gate_schedule schedule, int ahead_class, int ahead_count, int ahead_left,
                                   string what, output longint slot, output longint slot_end_ns,
                                   output longint keep_from, output longint taken_at_hold [4], output bit held);
    longint  deadline;
    longint  next_block;
    int      next_lane;
    tb_frame ahead [2];

    // next open slot
    slot = schedule.slot_index(time_value);
    while (schedule.slot_index(time_value) == slot || schedule.slot_index(time_value) % 2 != 0)
      cycles(1);
    slot        = schedule.slot_index(time_value);
    slot_end_ns = longint'(schedule.slot_end(slot) >> 16);
    cycles(20);

    @(negedge core_clk);
    tx_hold = 4'hF;
    cycles(30);
    for (int i = 0; i < 4; i++)
      taken_at_hold[i] = lane_taken[i];
    start_position.delete();
    start_class.delete();
    room_watch = 1;

    // frames ahead, picked with room to spare
    for (int k = 0; k < ahead_count; k++)
      ahead[k] = send_design(ahead_class, 256);
    deadline = cycle + 1000;
    while (ahead[ahead_count - 1].accept_cycle == 0 && cycle < deadline)
      cycles(4);
    check(ahead[ahead_count - 1].accept_cycle > 0, $sformatf("%s: frames ahead not accepted on fab_tx", what));
    cycles(40);

    // stream taken in order up to the blocks kept ahead
    keep_from  = -1;
    next_block = -1;
    deadline   = cycle + 400;
    while (cycle < deadline) begin
      @(negedge core_clk);
      next_lane = 0;
      for (int i = 1; i < 4; i++)
        if (4 * lane_taken[i] + i < 4 * lane_taken[next_lane] + next_lane)
          next_lane = i;
      next_block = 4 * lane_taken[next_lane] + next_lane;
      if (keep_from < 0 && start_position.size() > 0)
        keep_from = start_position[0] + ahead_count * FRAME_BLOCKS - ahead_left;
      if (keep_from >= 0 && next_block >= keep_from)
        break;
      tx_hold = 4'hF & ~(4'b1 << next_lane);
    end
    tx_hold = 4'hF;
    held    = 1;
    if (keep_from < 0 || next_block != keep_from) begin
      fail($sformatf("%s: stream not held %0d blocks before the end of the class %0d frames",
                     what, ahead_left, ahead_class));
      room_watch = 0;
      tx_hold    = 4'h0;
      held       = 0;
    end
  endtask

  // The time is held where the room comes to aim_room or up to two blocks
  // more, with ahead_left blocks still ahead.
  task automatic hold_time_at_room(gate_schedule schedule, longint slot, longint slot_end_ns, int ahead_left,
                                   int aim_room, string what, output longint remain_ns, output int room);
    logic [63:0] presented;
    remain_ns = 0;
    while (scaled_room(remain_ns) - 40 - ahead_left < aim_room)
      remain_ns++;
    check(longint'(time_value >> 16) < slot_end_ns - remain_ns,
          $sformatf("%s: less than %0d ns left in the slot to aim the time", what, remain_ns));
    do
      @(negedge core_clk);
    while (longint'(time_value >> 16) < slot_end_ns - remain_ns);
    presented = time_value;
    @(negedge core_clk);
    time_valid = 0;
    remain_ns  = slot_end_ns - longint'(presented >> 16);
    room       = scaled_room(remain_ns) - 40 - ahead_left;
    check(schedule.slot_index(presented) == slot, $sformatf("%s: time held outside the open slot", what));
  endtask

  // One room-limit case. With the lanes and the time held, F, B, the
  // blocks ahead A and S(E - t) stay fixed, so the room check and the
  // commit limit of interface section 3.2 give the same answer in every
  // cycle.
  //
  // More than 28 blocks left keep B above 0, since F is at most 28, and
  // hold every pick by the commit limit. The top class is the exception
  // behind a preemptable frame, since its A leaves out the blocks of that
  // frame not yet passed, which leaves it the 28 in the lanes. With 30 left
  // only the last beat of the frame ahead waits, so it cannot be cut. With
  // 28 or fewer left the lanes take them whole, so B is 0.
  //
  // An express class is judged against R - 1 only while the framer still
  // has beats of the preemptable frame ahead to read. Its END is sent
  // after the last beat has been read, so from 31 blocks left down the
  // frame is no longer in flight and R applies.
  //
  // One frame per class is offered: picked_class exactly at its room,
  // missed_class one block over it, other higher classes at 41 and lower
  // ones below the room. With picked_class -1 no pick is allowed, and
  // every class other than missed_class is offered at its room, so that
  // only the commit limit holds it. The next START must be that of
  // picked_class, or none before the next slot, and a room or a count of
  // blocks ahead one block off either way would change it. Of the classes
  // that fit, the first in the pick order of interface section 3.2 is
  // expected, which in the default class set is the highest.
  task automatic room_limit_case(gate_schedule schedule, int ahead_class, int ahead_count, int ahead_left,
                                 int picked_class, int missed_class, int aim_room);
    longint      slot;
    longint      slot_end_ns;
    longint      remain_ns;
    longint      deadline;
    longint      taken_at_hold [4];
    longint      keep_from;
    longint      ahead_position;
    longint      decided_position;
    bit          held;
    bit          preemptable_ahead;
    bit          lanes_plain;
    int          express_less [8];
    int          committed [8];
    int          ahead_blocks;
    int          blocks_ahead;
    int          room;
    int          expected;
    int          last_class;
    int          rung_check [8];
    string       rungs;
    string       backlog_note;
    string       lanes_note;
    tb_frame     ladder [8];

    ahead_blocks = ahead_count * FRAME_BLOCKS;
    hold_frames_ahead(schedule, ahead_class, ahead_count, ahead_left, "room limit", slot, slot_end_ns, keep_from,
                      taken_at_hold, held);
    if (!held)
      return;
    cycles(30);
    lanes_plain = 1;
    for (int i = 0; i < 4; i++)
      if (!tx_valid[i] || (tx_block[i][1:0] == HDR_CTRL && tx_block[i][65:2] == marker_payload(i)))
        lanes_plain = 0;

    hold_time_at_room(schedule, slot, slot_end_ns, ahead_left, aim_room, "room limit", remain_ns, room);
    check(room >= 11 && room <= 39, $sformatf("room limit: room %0d outside the rungs", room));

    // room less and blocks ahead per class
    preemptable_ahead = !class_express[ahead_class];
    check(missed_class < 0 || missed_class > picked_class, "room limit: missed class not above the picked class");
    for (int c = 0; c < num_classes; c++) begin
      express_less[c] = (preemptable_ahead && class_express[c] && ahead_left > 31) ? 1 : 0;
      committed[c]    = ahead_left;
      if (preemptable_ahead && c == num_classes - 1 && class_express[c] && ahead_left > 28)
        committed[c] = 28;
    end

    // A sporadic class waits out its interval after the frame ahead, and
    // the held time never ends the wait, so it gets no rung.
    for (int c = 0; c < num_classes; c++) begin
      rung_check[c] = -1;
      if (c == ahead_class && class_kind[c] == 2)
        continue;
      if (c == picked_class)
        rung_check[c] = room - express_less[c];
      else if (c == missed_class)
        rung_check[c] = room - express_less[c] + 1;
      else if (picked_class < 0)
        rung_check[c] = room - express_less[c];
      else if (c > picked_class)
        rung_check[c] = 41;
      else if (c == picked_class - 1)
        rung_check[c] = room - express_less[c] - 1;
      else
        rung_check[c] = 10;
    end

    // ladder, highest class first
    last_class = -1;
    for (int c = num_classes - 1; c >= 0; c--) begin
      if (rung_check[c] < 0)
        continue;
      ladder[c]  = send_design(c, length_for_check(rung_check[c]));
      last_class = c;
    end
    deadline = cycle + 1000;
    while (ladder[last_class].accept_cycle == 0 && cycle < deadline)
      cycles(4);
    check(ladder[last_class].accept_cycle > 0, "room limit: frames not accepted on fab_tx");
    cycles(150);

    // The slot has ended once the time runs again, so nothing more is picked.
    @(negedge core_clk);
    time_valid = 1;
    cycles(20);
    @(negedge core_clk);
    tx_hold = 4'h0;
    expected = -1;
    for (int c = num_classes - 1; c >= 0; c--)
      if (rung_check[c] > 0 && rung_check[c] <= room - express_less[c] && committed[c] <= 28
          && (expected < 0 || picked_ahead(c, expected)))
        expected = c;
    if (expected >= 0) begin
      `TB_WAIT_FOR(start_position.size(), ahead_count + 1, 400, "room limit: START blocks after the lanes were let go")
    end else begin
      cycles(400);
    end
    room_watch = 0;
    if (expected < 0) begin
      $display("room limit: %0d x class %0d ahead, %0d blocks left, E - t %0d ns, S %0d, room %0d, %0d START(s) behind them before the next slot, expected none",
               ahead_count, ahead_class, ahead_left, remain_ns, scaled_room(remain_ns), room,
               start_position.size() - ahead_count);
      check(picked_class < 0, $sformatf("room limit: class %0d aimed at its room with %0d blocks ahead, which hold every pick",
                                        picked_class, ahead_left));
      check(rung_check[missed_class] == room - express_less[missed_class] + 1,
            $sformatf("room limit: room %0d not one block under the rung of class %0d", room, missed_class));
      check(start_position.size() == ahead_count,
            $sformatf("room limit: %0d blocks ahead, START of class %0d picked in the held slot, expected none",
                      ahead_left, (start_position.size() > ahead_count) ? start_class[ahead_count] : -1));
      return;
    end
    if (start_position.size() < ahead_count + 1) begin
      foreach (start_position[k])
        $display("room limit: START of class %0d at stream block %0d, %0d blocks kept ahead from stream block %0d",
                 start_class[k], start_position[k], ahead_left, keep_from);
      return;
    end

    ahead_position   = start_position[0];
    decided_position = start_position[ahead_count];
    blocks_ahead     = int'(decided_position - keep_from);
    rungs = "";
    for (int c = 0; c < num_classes; c++)
      rungs = {rungs, (rung_check[c] > 0) ? $sformatf(" %0d", rung_check[c]) : " -"};
    if (ahead_left > 28)
      backlog_note = $sformatf("B %0d or more", ahead_left - 28);
    else if (ahead_left <= 20)
      backlog_note = "B 0";
    else
      backlog_note = $sformatf("B %0d or less", ahead_left - 20);
    lanes_note = lanes_plain ? "" : ", a lane output empty or a marker";
    $display("room limit: %0d x class %0d ahead, %0d blocks left, %s, E - t %0d ns, S %0d, F + B %0d, room %0d, rungs%s, class %0d picked, expected %0d%s",
             ahead_count, ahead_class, ahead_left, backlog_note, remain_ns, scaled_room(remain_ns), blocks_ahead,
             room, rungs, start_class[ahead_count], expected, lanes_note);
    for (int k = 0; k < ahead_count; k++) begin
      check(start_class[k] == ahead_class, "room limit: the 256-byte frames did not start first");
      check(start_position[k] == ahead_position + k * FRAME_BLOCKS,
            $sformatf("room limit: START %0d ahead at stream block %0d, %0d after the first", k,
                      start_position[k], start_position[k] - ahead_position));
    end
    for (int i = 0; i < 4; i++) begin
      longint held = (ahead_position - i + 3) / 4 - taken_at_hold[i];
      check(held >= 0 && held <= 7, $sformatf("room limit: lane %0d held %0d blocks", i, held));
    end
    if (decided_position != ahead_position + ahead_blocks) begin
      fail($sformatf("room limit: START after the frames ahead at stream block %0d, %0d after the first",
                     decided_position, decided_position - ahead_position));
    end else begin
      check(start_class[ahead_count] == expected,
            $sformatf("room limit: room %0d (E - t %0d ns, F + B %0d), class %0d picked, expected class %0d",
                      room, remain_ns, blocks_ahead, start_class[ahead_count], expected));
      check(expected == picked_class && rung_check[picked_class] == room - express_less[picked_class]
            && (missed_class < 0 || rung_check[missed_class] == room - express_less[missed_class] + 1),
            $sformatf("room limit: room %0d not between the rungs of classes %0d and %0d", room, picked_class,
                      missed_class));
    end
  endtask

  task automatic room_limit_cases(logic [7:0] all);
    logic [31:0]  list_d [256];
    longint       change;
    gate_schedule schedule = new();
    int           top = num_classes - 1;
    int           second = num_classes - 2;
    // A repeated control block or a replay behind the frames ahead would
    // move the START after them, so both are kept out of the cases.
    partner.lane_rate_pacing = 0;
    write_reg(REG_ACK_INTERVAL, 16'hFFFF);
    write_reg(REG_REPLAY_TIMEOUT, 16'hFFFF);
    list_d[0] = {24'd400, all};
    list_d[1] = {24'd2000, 8'h00};
    write_list(list_d, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "room limit list");
    schedule.load(change, 2, list_d);

    // class and count ahead, blocks left, picked and missed classes, room aimed at
    room_limit_case(schedule, top, 2, 29, -1, top, 18);
    drain(8000);
    room_limit_case(schedule, top, 2, 28, second, top, 18);
    drain(8000);
    room_limit_case(schedule, top, 1, 18, preemptable_retried(), second, 25);
    drain(8000);
    room_limit_case(schedule, second, 1, 29, -1, top, 17);
    drain(8000);
    room_limit_case(schedule, second, 1, 28, preemptable_retried(), top, 17);
    drain(8000);
    room_limit_case(schedule, second, 1, 18, preemptable_retried(), top, 33);
    drain(8000);
    room_limit_case(schedule, preemptable_retried(), 1, 30, top, -1, 20);
    drain(8000);
    room_limit_case(schedule, preemptable_retried(), 1, 18, preemptable_plain(), preemptable_retried(), 12);
    drain(8000);
    room_limit_case(schedule, preemptable_plain(), 1, 30, -1, top, 28);
    drain(8000);
    room_limit_case(schedule, preemptable_plain(), 1, 18, preemptable_plain(), preemptable_retried(), 37);
    drain(8000);
    room_after_restart(schedule);
    drain(8000);

    // The block holds a preemptable pick until the START of the preemptable
    // frame ahead has been taken from its lane, which interface section 3.2
    // does not list. With two such frames ahead and the lanes held, nothing
    // is picked in the slot, so these cases run only on request.
    if ($test$plusargs("room_preemptable_pair")) begin
      room_limit_case(schedule, preemptable_retried(), 2, 60, preemptable_plain(), preemptable_retried(), 20);
      drain(8000);
      room_limit_case(schedule, preemptable_plain(), 2, 60, preemptable_plain(), preemptable_retried(), 24);
      drain(8000);
    end

    write_reg(REG_GATE_CTRL, 32'h0);
    write_reg(REG_ACK_INTERVAL, ack_interval);
    write_reg(REG_REPLAY_TIMEOUT, replay_timeout);
  endtask

  // Interface sections 2.7 and 3.2: a link restart cuts the frames in
  // flight, and the line is idle once it comes up again, so B is 0. Two
  // frames are picked behind held lanes, which keeps most of their blocks
  // in B when CTRL.restart cuts them. A case at the room limit follows, in
  // which a block of theirs still counted would move the pick.
  task automatic room_after_restart(gate_schedule schedule);
    longint  slot;
    longint  deadline;
    int      restarts;
    int      starts_cut;
    tb_frame cut [2];

    // next open slot
    slot = schedule.slot_index(time_value);
    while (schedule.slot_index(time_value) == slot || schedule.slot_index(time_value) % 2 != 0)
      cycles(1);
    cycles(20);

    // frames picked behind held lanes
    @(negedge core_clk);
    tx_hold = 4'hF;
    cycles(30);
    start_position.delete();
    start_class.delete();
    room_watch = 1;
    cut[0] = send_design(preemptable_retried(), 256);
    cut[1] = send_design(num_classes - 2, 256);
    deadline = cycle + 1000;
    while (cut[1].accept_cycle == 0 && cycle < deadline)
      cycles(4);
    check(cut[1].accept_cycle > 0, "restart cut: frames not accepted on fab_tx");
    cycles(40);

    // CTRL.restart, then the lanes let go
    restarts = partner.restarts;
    write_reg(REG_CTRL, 32'h3);
    @(negedge core_clk);
    tx_hold  = 4'h0;
    deadline = cycle + 3000;
    while (partner.restarts == restarts && cycle < deadline)
      cycles(1);
    starts_cut = start_position.size();
    room_watch = 0;
    check(partner.restarts > restarts, "restart cut: CTRL.restart did not restart the far end");
    check(starts_cut > 0, "restart cut: no START of the cut frames reached the line ahead of the INIT blocks");
    wait_link();
    drain(8000);
    $display("restart cut: %0d START block(s) on the line ahead of the INIT blocks", starts_cut);

    room_limit_case(schedule, num_classes - 1, 1, 18, preemptable_retried(), num_classes - 2, 25);
  endtask

  // ==========================================================================
  // Window edge: delay bound after a lower pick and behind a preemptable frame
  // ==========================================================================

  // The class set of the workload run's bounded phase, with class 3 frames
  // of one beat, under a list of 400 ns open to every class and 200 ns
  // closed. The reference model gives the bounds below (ns), to the last
  // block. A START is due by the bound less the line time D of the class's
  // largest frame, plus the latency of a lone frame's START.
  localparam real EDGE_BOUND_TOP  = 295.37;
  localparam real EDGE_BOUND_HELD = 377.93;
  localparam real EDGE_LINE_TOP   = 5.12;
  localparam real EDGE_LINE_HELD  = 24.32;

  // Times (ns) before the slot end at which the frames are offered, from
  // both frames missing the slot to both fitting in it
  localparam int EDGE_TOP_FIRST  = 36;
  localparam int EDGE_TOP_LAST   = 60;
  localparam int EDGE_TOP_STEP   = 2;
  localparam int EDGE_HELD_FIRST = 70;
  localparam int EDGE_HELD_LAST  = 130;
  localparam int EDGE_HELD_STEP  = 4;

  logic [31:0] edge_list [256];
  real         edge_start_ns;
  real         edge_less_ns;
  int          edge_room_offset;

  // Largest delay of lone frames on an idle line with the gates open: to
  // the last block less its 2.56 ns, and to the START.
  task automatic lone_frame_latency(output real fixed_ns, output real start_ns);
    tb_frame first;
    fixed_ns = 0.0;
    start_ns = 0.0;

    // After a link restart the first frame of a class waits for the far
    // end's first CREDIT block, so one frame is delivered before any is
    // timed. Timed with the others, it lifted every bound of the window
    // edge by up to 180 ns.
    first = send_design(preemptable_plain(), 16);
    `TB_WAIT_FOR(to_partner.delivered[first.cls], to_partner.delivered[first.cls] + 1, 2000, "first lone frame")
    cycles(100);

    for (int k = 0; k < 12; k++) begin
      tb_frame frame = send_design(preemptable_plain(), $urandom_range(1, 16));
      `TB_WAIT_FOR(to_partner.delivered[frame.cls], to_partner.delivered[frame.cls] + 1, 2000, "lone frame")
      if (real'(partner.last_delay_cycles) * period_ns - 2.56 > fixed_ns)
        fixed_ns = real'(partner.last_delay_cycles) * period_ns - 2.56;
      if (frame.start_cycle >= 0 && real'(frame.start_cycle - frame.accept_cycle) * period_ns > start_ns)
        start_ns = real'(frame.start_cycle - frame.accept_cycle) * period_ns;
      cycles($urandom_range(60, 140));
    end
  endtask

  // Next open slot, then lead_ns before its end
  task automatic edge_aim(gate_schedule schedule, int lead_ns, output longint end_cycle);
    longint slot = schedule.slot_index(time_value);
    longint end_ns;
    while (schedule.slot_index(time_value) == slot || schedule.slot_index(time_value) % 2 != 0)
      cycles(1);
    slot   = schedule.slot_index(time_value);
    end_ns = longint'(schedule.slot_end(slot) >> 16);
    while (now_ns() < end_ns - lead_ns)
      cycles(1);
    @(negedge core_clk);
    end_cycle = cycle + longint'(real'(end_ns - now_ns()) / period_ns);
    start_position.delete();
    start_class.delete();
    room_watch = 1;
  endtask

  task automatic edge_wait_starts(tb_frame frames [$], string what);
    longint deadline = cycle + 3000;
    bit     started = 0;
    while (!started && cycle < deadline) begin
      cycles(4);
      started = 1;
      foreach (frames[k])
        if (frames[k].start_cycle < 0)
          started = 0;
    end
    room_watch = 0;
    check(started, $sformatf("%s: START not seen within 3000 cycles", what));
  endtask

  function automatic longint edge_position(int c);
    foreach (start_class[k])
      if (start_class[k] == c)
        return start_position[k];
    return -1;
  endfunction

  // A one-beat class 0 frame and then a one-beat class 3 frame, so that
  // class 0 is picked in the cycle before class 3 has a candidate, and
  // class 3 is held for the cycle after that pick.
  task automatic inversion_trial(gate_schedule schedule, int lead_ns, real bound_ns, inout real worst_ns,
                                 inout int worst_lead, inout int lower_first, inout int pushed, inout int inverted);
    longint  end_cycle;
    tb_frame lower;
    tb_frame higher;
    tb_frame started [$];
    real     wait_ns;
    bit      first;
    bit      late;
    string   order;
    string   window;

    edge_aim(schedule, lead_ns, end_cycle);
    lower  = send_design(preemptable_plain(), 16);
    higher = send_design(num_classes - 1, 16);
    started = {lower, higher};
    edge_wait_starts(started, "pick inversion");
    if (higher.start_cycle < 0 || lower.start_cycle < 0)
      return;

    wait_ns = real'(higher.start_cycle - higher.accept_cycle) * period_ns;
    first   = edge_position(preemptable_plain()) < edge_position(num_classes - 1);
    late    = higher.start_cycle > end_cycle;
    lower_first += first ? 1 : 0;
    pushed      += late ? 1 : 0;
    inverted    += (first && late) ? 1 : 0;
    if (wait_ns > worst_ns) begin
      worst_ns   = wait_ns;
      worst_lead = lead_ns;
    end
    order  = "behind";
    window = "";
    if (first)
      order = "ahead of";
    if (late)
      window = ", in the next window";
    $display("pick inversion: %0d ns before the slot end, class 0 START %s class 3, class 3 waits %0.2f ns%s",
             lead_ns, order, wait_ns, window);
    check(wait_ns <= bound_ns, $sformatf("pick inversion: class 3 START %0.2f ns after its acceptance, bound %0.2f ns",
                                         wait_ns, bound_ns));
    drain(4000);
  endtask

  function automatic bit far_buffers_credited();
    for (int c = 0; c < num_classes; c++)
      if (signed_8(partner.credit_total[c] - partner.expected_seq[c]) != partner.rx_buffers[c]
          || partner.pending_credit[c] || fabric.tx_credits[c] != slots_per_class)
        return 0;
    return 1;
  endfunction

  // A class 0 frame and then a one-beat class 3 frame, offered behind lanes
  // held with a 256-byte frame ahead_left blocks from its end and a time
  // held at an aimed room R, so that the outcome does not rest on the
  // seed's timing. Class 0 is picked first if it fits R. Class 3 gets its
  // candidate in the next cycle, when every class is held after the pick,
  // and is then judged against R less the class 0 blocks, less one more when the
  // class 0 frame has five beats or more. Its blocks ahead are ahead_left
  // and the class 0 blocks, which the top class leaves out when the class 0
  // frame has five beats or more, and it waits for the next window when
  // they are over 28. A one-beat class 2 frame of
  // 8 bytes may be offered as a further lower pick, behind the class 3
  // frame (second_at 1) or ahead of it (second_at 2). The lanes are let go and
  // the time runs again once the slot has ended, and a class 3 frame that
  // missed the window starts after the next slot of the list opens.
  //
  // With 24 or 25 blocks left every lane FIFO holds more than four, so the
  // framer passes no block of the class 0 frame to the held lanes and the
  // room and the blocks ahead stay fixed. The frame ahead is express, so
  // that no preemptable frame is in flight ahead of class 0.
  task automatic aimed_edge_trial(gate_schedule schedule, string what, int ahead_class, int ahead_left,
                                  int lower_bytes, int second_at, int aim_room, real bound_ns, inout real worst_ns,
                                  inout int inverted);
    longint  slot;
    longint  slot_end_ns;
    longint  remain_ns;
    longint  deadline;
    longint  taken_at_hold [4];
    longint  keep_from;
    longint  open_cycle;
    longint  lower_position;
    longint  higher_position;
    longint  second_position;
    bit      held;
    bit      first;
    bit      late;
    bit      expect_late;
    int      room;
    int      room_meant;
    int      lower_beats;
    int      lower_blocks;
    int      lower_check;
    int      top_ahead;
    real     wait_ns;
    string   order;
    string   window;
    string   wanted;
    string   second_note;
    tb_frame lower;
    tb_frame higher;
    tb_frame second_lower;
    tb_frame started [$];

    // A class whose far-end buffers are still taken is not eligible in the
    // held slot, so every buffer is freed and credited first.
    deadline = cycle + 6000;
    while (!far_buffers_credited() && cycle < deadline)
      cycles(32);
    check(far_buffers_credited(), $sformatf("%s: far-end receive buffers not all credited", what));
    cycles(200);

    partner.lane_rate_pacing = 0;
    hold_frames_ahead(schedule, ahead_class, 1, ahead_left, what, slot, slot_end_ns, keep_from,
                      taken_at_hold, held);
    if (!held) begin
      partner.lane_rate_pacing = 1;
      return;
    end
    cycles(30);
    hold_time_at_room(schedule, slot, slot_end_ns, ahead_left, aim_room + edge_room_offset, what, remain_ns, room);

    lower = send_design(preemptable_plain(), lower_bytes);
    if (second_at == 2)
      second_lower = send_design(num_classes - 2, 8);
    higher = send_design(num_classes - 1, 16);
    if (second_at == 1)
      second_lower = send_design(num_classes - 2, 8);
    started = {lower, higher};
    if (second_at > 0)
      started.push_back(second_lower);
    deadline = cycle + 1000;
    while ((started[started.size() - 1].accept_cycle == 0 || higher.accept_cycle == 0) && cycle < deadline)
      cycles(4);
    check(started[started.size() - 1].accept_cycle > 0 && higher.accept_cycle > 0,
          $sformatf("%s: frames not accepted on fab_tx", what));
    cycles(40);

    // time and lanes let go after the slot end
    while (now_ns() < slot_end_ns + 4)
      cycles(1);
    @(negedge core_clk);
    time_valid = 1;
    cycles(20);
    @(negedge core_clk);
    tx_hold = 4'h0;
    partner.lane_rate_pacing = 1;
    while (now_ns() < slot_end_ns + longint'(edge_list[1][31:8]))
      cycles(1);
    open_cycle = cycle;
    edge_wait_starts(started, what);
    if (higher.start_cycle < 0 || lower.start_cycle < 0)
      return;

    // STARTs behind the frame ahead, which is the first one seen
    lower_position  = -1;
    higher_position = -1;
    second_position = -1;
    for (int k = 1; k < start_position.size(); k++) begin
      if (start_class[k] == preemptable_plain() && lower_position < 0)
        lower_position = start_position[k];
      if (start_class[k] == num_classes - 1 && higher_position < 0)
        higher_position = start_position[k];
      if (start_class[k] == num_classes - 2 && second_position < 0)
        second_position = start_position[k];
    end
    lower_beats  = (lower_bytes + 15) / 16;
    lower_blocks = 2 * lower_beats + ((lower_bytes % 16 == 0 || lower_bytes % 16 > 8) ? 2 : 1);
    lower_check  = lower_blocks + 7;
    room_meant   = room - edge_room_offset;
    top_ahead    = ahead_left + ((lower_beats >= 5) ? 0 : lower_blocks);
    expect_late  = room_meant - lower_blocks - (lower_beats >= 5 ? 1 : 0) < 11 || top_ahead > 28;
    first        = lower_position >= 0 && lower_position < higher_position;
    late         = higher.start_cycle >= open_cycle;
    inverted    += (first && late) ? 1 : 0;
    wait_ns      = real'(higher.start_cycle - higher.accept_cycle) * period_ns;
    if (wait_ns > worst_ns)
      worst_ns = wait_ns;
    order  = "behind";
    window = ", in the slot";
    wanted = "the slot";
    if (first)
      order = "ahead of";
    if (late)
      window = ", in the next window";
    if (expect_late)
      wanted = "the next window";
    second_note = "";
    if (second_at > 0 && second_position >= 0 && second_position < higher_position)
      second_note = ", class 2 START ahead of class 3";
    else if (second_at > 0 && second_lower.start_cycle < open_cycle)
      second_note = ", class 2 START behind class 3 in the slot";
    else if (second_at > 0)
      second_note = ", class 2 START in the next window";
    $display("%s: %0d blocks ahead, E - t %0d ns, room %0d, class 0 of %0d bytes START %s class 3, class 3 waits %0.2f ns%s%s",
             what, ahead_left, remain_ns, room, lower_bytes, order, wait_ns, window, second_note);
    check(room >= lower_check, $sformatf("%s: room %0d below the class 0 check size %0d", what, room, lower_check));
    check(first, $sformatf("%s: room %0d, class 3 START ahead of the class 0 frame picked before it", what, room));
    check(late == expect_late,
          $sformatf("%s: room %0d less %0d class 0 blocks, %0d blocks ahead of class 3, class 3%s, expected in %s",
                    what, room_meant, lower_blocks, top_ahead, window, wanted));
    check(wait_ns <= bound_ns, $sformatf("%s: class 3 START %0.2f ns after its acceptance, bound %0.2f ns",
                                         what, wait_ns, bound_ns));
    drain(4000);
  endtask

  // A 16-beat class 0 frame, a 16-beat class 1 frame that becomes eligible
  // while the class 0 frame is in flight, then one-beat class 3 and 8-beat
  // class 2 frames. The block holds the class 1 pick while a preemptable
  // frame is in flight, and an express frame that preempts the class 0
  // frame lengthens the hold.
  task automatic hold_trial(gate_schedule schedule, int lead_ns, real bound_ns, inout real worst_ns,
                            inout int worst_lead, inout int exposed, inout int preempted, inout int pushed);
    longint  end_cycle;
    tb_frame blocking;
    tb_frame held;
    tb_frame top_frame;
    tb_frame second_frame;
    tb_frame started [$];
    real     wait_ns;
    int      preemptions;
    int      lead_cycles;
    bit      early;
    bit      late;
    string   order;
    string   window;

    edge_aim(schedule, lead_ns, end_cycle);
    preemptions  = partner.rx_preemptions;
    blocking     = send_design(preemptable_plain(), 256);
    held         = send_design(preemptable_retried(), 256);
    top_frame    = send_design(num_classes - 1, 16);
    second_frame = send_design(num_classes - 2, 128);
    started = {blocking, held, top_frame, second_frame};
    edge_wait_starts(started, "preemptable hold");
    if (held.start_cycle < 0 || blocking.start_cycle < 0)
      return;

    wait_ns     = real'(held.start_cycle - held.accept_cycle) * period_ns;
    early       = held.accept_cycle < blocking.start_cycle && blocking.start_cycle < held.start_cycle;
    late        = held.start_cycle > end_cycle;
    preemptions = partner.rx_preemptions - preemptions;
    exposed    += early ? 1 : 0;
    preempted  += (preemptions > 0) ? 1 : 0;
    pushed     += late ? 1 : 0;
    if (wait_ns > worst_ns) begin
      worst_ns   = wait_ns;
      worst_lead = lead_ns;
    end
    lead_cycles = int'(blocking.start_cycle - held.accept_cycle);
    order       = "behind";
    window      = "";
    if (blocking.start_cycle < held.start_cycle)
      order = "ahead of";
    if (late)
      window = ", in the next window";
    $display("preemptable hold: %0d ns before the slot end, class 1 accepted %0d cycles before the class 0 START, class 0 START %s class 1, %0d preemption(s), class 1 waits %0.2f ns%s",
             lead_ns, lead_cycles, order, preemptions, wait_ns, window);
    check(wait_ns <= bound_ns, $sformatf("preemptable hold: class 1 START %0.2f ns after its acceptance, bound %0.2f ns",
                                         wait_ns, bound_ns));
    drain(4000);
  endtask

  task automatic window_edge_cases(logic [7:0] all);
    gate_schedule schedule = new();
    longint       change;
    longint       next_held;
    real          fixed_ns;
    real          top_bound;
    real          held_bound;
    real          worst_ns;
    int           worst_lead;
    int           lower_first;
    int           exposed;
    int           inverted;
    int           preempted;
    int           pushed;
    int           trials;
    int           top = num_classes - 1;
    int           held = preemptable_retried();
    real          aimed_worst_ns;
    real          aimed_run_ns;
    int           aimed_inverted;
    int           aimed_run_missed;

    if (!bound_configuration() || num_classes != 4) begin
      fail($sformatf("window edge: no reference bound for NUM_CLASSES %0d", num_classes));
      return;
    end
    // +edge_bound_less_ns=N lowers every bound of these cases by N ns, to
    // see their checks fail.
    edge_less_ns = 0.0;
    void'($value$plusargs("edge_bound_less_ns=%f", edge_less_ns));
    // +edge_room_offset=N aims every held room N blocks higher and still
    // expects the outcome of the room meant, to see the checks of the aimed
    // trials fail.
    edge_room_offset = 0;
    void'($value$plusargs("edge_room_offset=%d", edge_room_offset));
    write_class_set_both_ends();
    take_class_set();
    partner.lane_rate_pacing = 1;
    cycles(200);
    lone_frame_latency(fixed_ns, edge_start_ns);
    top_bound  = EDGE_BOUND_TOP - edge_less_ns - EDGE_LINE_TOP + edge_start_ns;
    held_bound = EDGE_BOUND_HELD - edge_less_ns - EDGE_LINE_HELD + edge_start_ns;
    $display("window edge: lone frames %0.2f ns to the START, fixed transmit latency %0.2f ns", edge_start_ns, fixed_ns);

    edge_list[0] = {24'd400, all};
    edge_list[1] = {24'd200, 8'h00};
    write_list(edge_list, 2);
    change = now_ns() + 1200;
    write_reg(REG_CHANGE_LO, 32'(change));
    write_reg(REG_CHANGE_HI, 32'(change >> 32));
    write_reg(REG_GATE_CTRL, 32'h3);
    wait_swap(3000, change, "window edge list");
    schedule.load(change, 2, edge_list);
    partner.schedule          = schedule;
    partner.next_schedule     = null;
    partner.check_gate        = 1;
    partner.fixed_latency_ns  = fixed_ns;
    partner.period_ns         = period_ns;
    partner.delay_bound_ns[top]  = EDGE_BOUND_TOP - edge_less_ns;
    partner.delay_bound_ns[held] = EDGE_BOUND_HELD - edge_less_ns;
    partner.bound_from_cycle  = cycle;

    phase("class 3 one cycle after a class 0 pick, across the window edge");
    worst_ns    = 0.0;
    worst_lead  = 0;
    lower_first = 0;
    pushed      = 0;
    inverted    = 0;
    trials      = 0;
    for (int lead = EDGE_TOP_FIRST; lead <= EDGE_TOP_LAST; lead += EDGE_TOP_STEP) begin
      inversion_trial(schedule, lead, top_bound, worst_ns, worst_lead, lower_first, pushed, inverted);
      trials++;
    end
    $display("pick inversion: %0d trials, class 0 first in %0d, class 3 in the next window in %0d, both in %0d, largest wait %0.2f ns at %0d ns before the slot end, bound %0.2f ns",
             trials, lower_first, pushed, inverted, worst_ns, worst_lead, top_bound);

    // Repeated control blocks and replays would add blocks ahead of the
    // held stream, so both are kept out of the aimed trials.
    phase("class 3 one cycle after a class 0 pick, lanes and time held at an aimed room");
    partner.check_gate = 0;
    write_reg(REG_ACK_INTERVAL, 16'hFFFF);
    write_reg(REG_REPLAY_TIMEOUT, 16'hFFFF);
    aimed_worst_ns    = 0.0;
    aimed_inverted    = 0;
    aimed_edge_trial(schedule, "aimed inversion", num_classes - 2, 24, 16, 0, 11, top_bound,
                     aimed_worst_ns, aimed_inverted);
    aimed_edge_trial(schedule, "aimed inversion", num_classes - 2, 24, 16, 0, 17, top_bound,
                     aimed_worst_ns, aimed_inverted);
    aimed_edge_trial(schedule, "aimed inversion", num_classes - 2, 25, 16, 0, 17, top_bound,
                     aimed_worst_ns, aimed_inverted);
    inverted += aimed_inverted;
    $display("aimed trials: class 3 in the next window behind one-beat class 0 in %0d, largest wait %0.2f ns, bound %0.2f ns",
             aimed_inverted, aimed_worst_ns, top_bound);
    check(inverted > 0, "pick inversion: no trial in which class 0 went first and class 3 missed the window");

    // The 16-beat class 0 frame picked in the cycle before the class 3
    // candidate takes its 34 blocks and one for the express R - 1 off the
    // room, so class 3 misses the window at any room below 46 blocks. Its
    // blocks are left out of the blocks ahead of class 3, and those of both
    // count ahead of the 8-byte class 2 frame behind them, which waits for
    // the next window.
    phase("class 3 behind a run of lower picks, lanes and time held at an aimed room");
    aimed_run_ns      = 0.0;
    aimed_run_missed  = 0;
    aimed_edge_trial(schedule, "lower run", num_classes - 2, 24, 256, 1, 41, top_bound,
                     aimed_run_ns, aimed_run_missed);
    aimed_edge_trial(schedule, "lower run", num_classes - 2, 24, 256, 1, 44, top_bound,
                     aimed_run_ns, aimed_run_missed);
    aimed_edge_trial(schedule, "lower run", num_classes - 2, 24, 256, 1, 46, top_bound,
                     aimed_run_ns, aimed_run_missed);
    aimed_edge_trial(schedule, "lower run", num_classes - 2, 24, 256, 1, 49, top_bound,
                     aimed_run_ns, aimed_run_missed);
    $display("lower run: 4 trials, class 3 in the next window in %0d, largest wait %0.2f ns, bound %0.2f ns",
             aimed_run_missed, aimed_run_ns, top_bound);
    check(aimed_run_missed > 0, "lower run: no trial in which class 3 missed the window behind the lower picks");

    // With a class 0 frame ahead and the class 2 frame ahead of class 3,
    // class 0 and class 2 are picked in consecutive cycles from a room of
    // 52, and class 3 then fits the 14 blocks that are left. The block
    // picks nothing while two picked frames wait to start in the framer,
    // which interface section 3.2 does not list, and behind held lanes the
    // class 0 frame never starts, so class 3 waits for the next window.
    // The case runs only on request.
    if ($test$plusargs("lower_run_pair")) begin
      aimed_edge_trial(schedule, "lower run pair", preemptable_plain(), 33, 256, 2, 52, top_bound,
                     aimed_run_ns, aimed_run_missed);
      $display("lower run pair: largest wait %0.2f ns, bound %0.2f ns", aimed_run_ns, top_bound);
    end

    write_reg(REG_ACK_INTERVAL, ack_interval);
    write_reg(REG_REPLAY_TIMEOUT, replay_timeout);
    partner.check_gate = 1;

    phase("class 1 behind a preemptable frame and express preemptions, across the window edge");
    worst_ns   = 0.0;
    worst_lead = 0;
    exposed    = 0;
    preempted  = 0;
    pushed     = 0;
    trials     = 0;
    next_held  = cycle;
    for (int lead = EDGE_HELD_FIRST; lead <= EDGE_HELD_LAST; lead += EDGE_HELD_STEP) begin
      while (cycle < next_held)
        cycles(8);
      hold_trial(schedule, lead, held_bound, worst_ns, worst_lead, exposed, preempted, pushed);
      next_held = cycle + longint'((1010.0 + EDGE_BOUND_HELD + fixed_ns) / period_ns);
      trials++;
    end
    $display("preemptable hold: %0d trials, class 1 behind a class 0 frame in flight in %0d, class 0 preempted in %0d, class 1 in the next window in %0d, largest wait %0.2f ns at %0d ns before the slot end, bound %0.2f ns",
             trials, exposed, preempted, pushed, worst_ns, worst_lead, held_bound);
    check(exposed > 0, "preemptable hold: class 1 never became eligible while the class 0 frame was in flight");

    partner.bound_from_cycle = -1;
    partner.check_gate       = 0;
    for (int c = 0; c < 8; c++)
      partner.delay_bound_ns[c] = 0.0;
    for (int c = 0; c < num_classes; c++)
      if (c == top || c == held) begin
        $display("window edge: class %0d, %0d frames held to %0.2f + %0.2f ns at the last block, largest %0.2f ns", c,
                 partner.delays_checked[c], (c == top ? EDGE_BOUND_TOP : EDGE_BOUND_HELD) - edge_less_ns, fixed_ns,
                 partner.delay_max_ns[c]);
        check(partner.delays_checked[c] > 0, $sformatf("window edge: no class %0d frame checked against its bound", c));
      end
    write_reg(REG_GATE_CTRL, 32'h0);
    drain(8000);
  endtask

  // ==========================================================================
  // preempt: fragments in both directions
  // ==========================================================================

  task automatic run_preempt();
    tb_frame frame;
    int      top;
    int      second;
    watchdog_cycles = 60000;
    power_on();
    wait_link();
    top    = num_classes - 1;
    second = num_classes - 2;

    phase("design side: express frames arrive at every offset of a long frame");
    partner.lane_rate_pacing = 1;
    for (int offset = 0; offset < 48; offset++) begin
      longint now = cycle;
      void'(send_design(offset % 2 == 0 ? preemptable_plain() : preemptable_retried(), 256));
      void'(send_design(offset % 3 == 0 ? second : top, $urandom_range(16, 200), now + 16 + offset));
      if (offset % 2 == 0)
        void'(send_design(top, $urandom_range(1, 64), now + 18 + offset));
      cycles(60);
    end
    quiet();

    // The second express frame follows the first on fab_tx, so it has its
    // candidate one cycle after the first is picked and must win against
    // the RESUME by class number. Both are of the top class, because a
    // lower express class is held while the preemptable remainder and the
    // lanes exceed 28 blocks and would find the top frame and the RESUME
    // ahead of it. The lanes take a block every cycle, so that the blocks of
    // the first frame leave the second within the commit limit.
    // +express_pair_gap=N offers it N cycles later, to see the check fail.
    phase("design side: two express frames back to back while a long frame is in flight");
    begin
      int pair_gap = 0;
      int pairs_seen = 0;
      void'($value$plusargs("express_pair_gap=%d", pair_gap));
      partner.lane_rate_pacing = 0;
      for (int k = 0; k < 4; k++) begin
        int     preemptions = partner.rx_preemptions;
        int     seconds = partner.rx_second_express;
        longint now = cycle;
        void'(send_design(k % 2 == 0 ? preemptable_plain() : preemptable_retried(), 256));
        void'(send_design(top, 16 * (k + 1)));
        void'(send_design(top, 16, now + pair_gap));
        quiet();
        $display("express pair %0d: class %0d frames of %0d and 16 bytes, %0d preemption(s), %0d second express frame(s) while suspended",
                 k, top, 16 * (k + 1), partner.rx_preemptions - preemptions, partner.rx_second_express - seconds);
        if (partner.rx_second_express > seconds)
          pairs_seen++;
      end
      partner.lane_rate_pacing = 1;
      check(pairs_seen > 0, "express pairs: no second express frame seen while a frame was suspended");
    end

    $display("preemptions seen from the design: %0d, %0d with a second express frame",
             partner.rx_preemptions, partner.rx_second_express);
    check(partner.rx_preemptions > 0, "the design never preempted a frame");
    check(partner.rx_second_express > 0, "no second express frame seen while a frame was suspended");

    // Interface section 2.4 and specification section 5.2: only one
    // preemptable frame is in flight, so an express frame waits for one
    // preemptable frame at most. Two long frames are queued while
    // CTRL.tx_enable is clear, and an express frame that arrives early in
    // the first of them must cut that one.
    phase("design side: two preemptable frames released together, an express frame behind them");
    for (int k = 0; k < 4; k++) begin
      int     preemptions;
      longint deadline;
      write_reg(REG_CTRL, 32'h0);
      void'(send_design(preemptable_retried(), 256));
      void'(send_design(preemptable_plain(), 256));
      deadline = cycle + 400;
      while (fabric.queued() > 0 && cycle < deadline)
        cycles(1);
      cycles(40);
      preemptions = partner.rx_preemptions;
      write_reg(REG_CTRL, 32'h1);
      void'(send_design(top, $urandom_range(1, 16), cycle + k));
      deadline = cycle + 400;
      while (partner.rx_preemptions == preemptions && cycle < deadline)
        cycles(1);
      if (partner.rx_preemptions == preemptions) begin
        fail("express frame behind two released preemptable frames preempted neither");
      end else begin
        $display("express frame %0d cycles after the release cut class %0d after %0d beats", k,
                 partner.open_frame[0].cls, partner.open_data_blocks[0] / 2);
        check(partner.open_frame[0].cls == preemptable_retried(),
              $sformatf("express frame cut the second preemptable frame (class %0d), not the first one in flight",
                        partner.open_frame[0].cls));
      end
      quiet();
    end

    phase("far-end side: smallest and largest first fragment, two express frames");
    partner.lane_rate_pacing = 0;
    partner.control_in_suspension = 1;
    for (int k = 0; k < 16; k++) begin
      int length = (k % 4 == 3) ? $urandom_range(65, 80) : 256;
      frame = send_partner(k % 2 == 0 ? preemptable_plain() : preemptable_retried(), length);
      frame.suspend_after = (k % 4 == 1) ? frame.beats() - 1 : 4;
      void'(send_partner(top, $urandom_range(1, 200), cycle + 3));
      if (k % 4 == 2)
        void'(send_partner(second, $urandom_range(1, 100), cycle + 3));
      cycles(120);
    end
    quiet();
    drain();
    check_credits_home();
  endtask

  // ==========================================================================
  // skew: transmit lanes looped into the receive lanes
  // ==========================================================================

  task automatic run_skew();
    int          base = $urandom_range(0, 40);
    int          errors;
    int          crc_before;
    int          crc_after;
    longint      deadline;
    watchdog_cycles = 40000;
    loopback = 1;
    gear0.filler_bits = base;
    gear1.filler_bits = base + 8 * 66;
    gear2.filler_bits = base + 3 * 66 + 17;
    gear3.filler_bits = base + 5 * 66 + 40;
    default_classes();
    to_partner = new("design to far end");
    to_design  = new("loop");
    configure_models(8, 32);
    fabric.to_far_end = to_design;
    zero_classes_to_models();
    rst_n      = 0;
    rx_rst_n   = '0;
    time_valid = 1;
    cycles(6);
    rx_rst_n = 4'b1111;
    cycles(4);
    @(negedge core_clk);
    rst_n = 1;
    @(posedge core_clk);
    release_cycle  = cycle;
    check_tx_valid = 1;
    begin
      logic [31:0] value;
      read_reg(REG_NUM_CLASSES, value);
      num_classes     = (value >= 4 && value <= 8) ? int'(value) : 8;
      slots_per_class = 64 / num_classes;
    end
    default_classes();
    zero_classes_to_models();
    write_settings_now();
    set_classes();
    wait_status(32'h3F, 32'h3F, 8000, "loopback link");

    deadline = cycle + 6000;
    while (cycle < deadline) begin
      while (fabric.queued() < 8)
        void'(send_design(random_class(), random_length()));
      cycles(8);
    end
    drain(6000);
    check(fabric.rx_error_frames == 0, $sformatf("%0d frames with error in the skewed loop", fabric.rx_error_frames));
    expect_counter(REG_CNT_CRC, 0, "skewed loop");

    phase("a bit slip on lane 2 moves its skew, and the lanes realign");
    to_design.lossless = 0;
    gear2.slip_bits = 33;
    cycles(300);
    wait_status(32'h3F, 32'h3F, 6000, "realignment after a bit slip");
    if (gear2.false_controls > 0)
      $display("note: %0d block(s) at the old phase of lane 2 passed as control blocks, sent with a broken CRC-8",
               gear2.false_controls);
    drain(8000);
    errors = fabric.rx_error_frames;
    read_counter(REG_CNT_CRC, crc_before);
    deadline = cycle + 5000;
    while (cycle < deadline) begin
      while (fabric.queued() < 8)
        void'(send_design(random_class(), random_length()));
      cycles(8);
    end
    drain(6000);
    read_counter(REG_CNT_CRC, crc_after);
    check(fabric.rx_error_frames == errors, "frames with error after realignment");
    check(crc_after == crc_before, "CRC errors after realignment");
    check_credits_home();
  endtask

  // ==========================================================================
  // backpressure: credit withheld, fab_rx_ready low
  // ==========================================================================

  task automatic run_backpressure();
    int     held;
    int     top;
    int     drops_before;
    int     drops_after;
    int     lane_loss;
    int     restarts;
    int     errors;
    longint deadline;
    int     naks;
    watchdog_cycles = 60000;
    one_buffer_class = 2;
    power_on();
    wait_link();
    held = (num_classes > 5) ? 3 : 1;
    top  = num_classes - 1;
    fabric.delivery_bound[top] = 100;
    read_counter(REG_CNT_RX_DROPS, drops_before);
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    restarts = partner.restarts;

    phase("class credit withheld for 2,000 cycles");
    fabric.rx_hold_cycles[held] = 2000;
    deadline = cycle + 2600;
    while (cycle < deadline) begin
      if (partner.new_queue[held].size() < 4)
        void'(send_partner(held, random_length()));
      if (partner.new_queue[top].size() == 0)
        void'(send_partner(top, $urandom_range(16, 256)));
      while (partner.queued_frames() < 8)
        void'(send_partner($urandom_range(top - 1), random_length()));
      while (fabric.queued() < 4)
        void'(send_design(random_class(), random_length()));
      cycles(8);
    end
    fabric.rx_hold_cycles[held] = 0;
    drain(8000);
    check(fabric.rx_error_frames == 0, "frames with error while a credit was withheld");
    expect_counter(REG_CNT_RX_DROPS, drops_before, "credit withheld");
    $display("credit withheld: class %0d delivery took at most %0d cycles", top, fabric.delivery_max[top]);

    phase("fab_rx_ready low for RX_READY_MAX: nothing may be lost");
    errors = fabric.rx_error_frames;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 6; j++)
        void'(send_partner(random_class(), random_length()));
      cycles(60);
      fabric.hold_ready_low(40);
      cycles(400);
    end
    drain(8000);
    check(fabric.rx_error_frames == errors, "frames with error after fab_rx_ready low for 40 cycles");
    expect_counter(REG_CNT_RX_DROPS, drops_before, "fab_rx_ready low for 40 cycles");

    phase("fab_rx_ready low for 200 cycles: whole frames dropped, lanes intact");
    to_design.lossless = 0;
    fabric.delivery_bound[top] = 0;
    for (int j = 0; j < 12; j++)
      void'(send_partner(random_class(), random_length()));
    cycles(60);
    fabric.hold_ready_low(200);
    cycles(240);
    for (int j = 0; j < 8; j++)
      void'(send_partner(random_class(), random_length()));
    drain(12000);
    read_counter(REG_CNT_RX_DROPS, drops_after);
    check(drops_after > drops_before, "no frame dropped after fab_rx_ready low for 200 cycles");
    expect_counter(REG_CNT_LANE_LOSS, lane_loss, "fab_rx_ready low for 200 cycles");
    check(partner.restarts == restarts, "the link restarted under back-pressure");
    wait_status(32'h3F, 32'h3F, 100, "after back-pressure");
    $display("back-pressure: %0d frames dropped, %0d closed with error", drops_after - drops_before,
             fabric.rx_error_frames - errors);
    check_credits_home();

    phase("replay into a full fabric: one receive buffer of a retried class, its errored frame held");
    quiet();
    check(class_retried[one_buffer_class], "the one-buffer class is not retried");
    naks = partner.naks_received;
    errors = fabric.rx_error_frames;
    fabric.rx_hold_cycles[one_buffer_class] = 600;
    begin
      tb_frame frame = send_partner(one_buffer_class, 120);
      frame.flip_block = 3;
    end
    cycles(800);
    fabric.rx_hold_cycles[one_buffer_class] = 0;
    quiet(replay_timeout + 4000);
    check(fabric.rx_error_frames == errors + 1, "the frame with a flipped bit was not delivered once with error");
    check(partner.naks_received >= naks + 2, $sformatf("%0d NAKs for a replay that found no free buffer, 2 or more expected",
                                                       partner.naks_received - naks));
    check_credits_home();

    phase("the fabric ignores its transmit credits: fab_tx_ready holds it back");
    fabric.ignore_credit = 1;
    for (int k = 0; k < 3 * slots_per_class; k++)
      void'(send_design(preemptable_plain(), random_length()));
    quiet(12000);
    fabric.ignore_credit = 0;
    check_credits_home();
  endtask

  // ==========================================================================
  // short_frames: one-beat frames at lane rate, 249 to 256 bytes with NAK
  // ==========================================================================

  task automatic run_short_frames();
    int      retried = preemptable_retried();
    int      plain   = preemptable_plain();
    tb_frame frame;
    int      sent = 0;
    watchdog_cycles = 60000;
    power_on();
    wait_link();
    partner.lane_rate_pacing = 1;
    partner.idle_allowance   = 100;
    cycles(300);
    partner.check_idle = 1;
    while (sent < 1200) begin
      while (fabric.queued() < 16 && sent < 1200) begin
        void'(send_design(sent % 2 == 0 ? retried : plain, $urandom_range(1, 16)));
        sent++;
      end
      cycles(4);
      if (sent % 300 < 16)
        cycles($urandom_range(100, 200));
    end
    quiet(8000);
    partner.check_idle = 0;

    phase("one-beat frames back to back on one class, the line idle before");
    for (int k = 0; k < 64; k++)
      void'(send_design(retried, $urandom_range(1, 16)));
    quiet(8000);

    // Interface sections 2.5 and 2.6. A frame of one data block whose START
    // shares a half group with the last block of the frame before reaches
    // the sequence check in the cycle after it, while the expected number
    // set by that frame is still in flight. Eight such frames in a row put
    // the boundary on every lane. Each class keeps its own expected number,
    // so every class is sent, and each twice, because the lane timing decides
    // whether the next half group is read in the very next cycle. Each frame
    // is taken in order, so none counts as lost on a class that is not
    // retried and no NAK is sent on a retried class.
    phase("one-block frames back to back from the far end, one class at a time");
    for (int chain = 0; chain < 2 * num_classes; chain++) begin
      int c         = chain % num_classes;
      int delivered = to_design.delivered[c];
      int naks      = partner.naks_received;
      for (int k = 0; k < 8; k++)
        void'(send_partner(c, $urandom_range(1, 8)));
      quiet(8000);
      check(to_design.delivered[c] == delivered + 8,
            $sformatf("one-block frames: %0d of 8 class %0d frames delivered", to_design.delivered[c] - delivered, c));
      check(partner.naks_received == naks,
            $sformatf("one-block frames: %0d NAK(s) for class %0d frames sent in order", partner.naks_received - naks, c));
      check_credits_home();
    end

    // The far fabric holds every buffer it fills, so the design spends its
    // far credit and then keeps the rest of the frames in its store.
    phase("every slot of the frame store filled while the far end withholds credit");
    begin
      int     far_free [8];
      int     delivered [8];
      int     full_count;
      longint deadline;
      partner.hold_buffers = 1;
      for (int c = 0; c < num_classes; c++) begin
        far_free[c]  = signed_8(partner.credit_total[c] - partner.expected_seq[c]);
        delivered[c] = to_partner.delivered[c];
      end
      for (int k = 0; k < 128 + slots_per_class; k++)
        for (int c = 0; c < num_classes; c++)
          if (k < far_free[c] + slots_per_class)
            void'(send_design(c, $urandom_range(1, 16)));
      deadline = cycle + 12000;
      do begin
        cycles(32);
        full_count = 0;
        for (int c = 0; c < num_classes; c++)
          full_count += (to_partner.delivered[c] - delivered[c] >= far_free[c]) ? 1 : 0;
      end while ((fabric.queued() > 0 || full_count < num_classes) && cycle < deadline);
      cycles(200);
      check(fabric.queued() == 0, $sformatf("%0d frame(s) still wait at fab_tx, so fewer than 64 slots were filled",
                                            fabric.queued()));
      for (int c = 0; c < num_classes; c++) begin
        check(to_partner.delivered[c] - delivered[c] == far_free[c],
              $sformatf("class %0d: %0d frames delivered for %0d far credits", c,
                        to_partner.delivered[c] - delivered[c], far_free[c]));
        check(fabric.tx_credits[c] == 0,
              $sformatf("class %0d: %0d transmit slots offered with the frame store full", c, fabric.tx_credits[c]));
      end
    end

    // One far buffer is freed at a time, so the design sends one frame and
    // the fabric refills its slot. With a free list, each slot in turn is
    // then the only free one.
    phase("frame store kept at 63 to 64 frames, one frame let out at a time");
    begin
      int     c;
      int     delivered;
      longint limit;
      for (int k = 0; k < 100; k++) begin
        c         = k % num_classes;
        delivered = to_partner.delivered[c];
        void'(send_design(c, $urandom_range(1, 16)));
        cycles(16);
        if (!partner.release_buffer(c)) begin
          check(0, $sformatf("round %0d: the far end holds no buffer of class %0d", k, c));
          break;
        end
        limit = cycle + 800;
        while ((to_partner.delivered[c] == delivered || fabric.queued() > 0) && cycle < limit)
          cycles(4);
        cycles(32);
        if (to_partner.delivered[c] != delivered + 1 || fabric.queued() != 0 || fabric.tx_credits[c] != 0) begin
          check(0, $sformatf("round %0d, class %0d: %0d frame(s) sent, %0d waiting at fab_tx and %0d slot(s) offered after one far buffer was freed",
                             k, c, to_partner.delivered[c] - delivered, fabric.queued(), fabric.tx_credits[c]));
          break;
        end
      end
      partner.hold_buffers = 0;
      quiet(8000);
      check_credits_home();
    end

    phase("249 to 256 bytes in adjacent slots, with a NAK replay each way");
    partner.lane_rate_pacing = 0;
    sent = to_partner.delivered[retried];
    for (int length = 249; length <= 256; length++)
      void'(send_design(retried, length));
    `TB_WAIT_FOR(to_partner.delivered[retried], sent + 2, 3000, "first long frames")
    partner.drop_rx_starts[retried] = 1;
    for (int length = 249; length <= 256; length++) begin
      frame = send_partner(retried, length);
      if (length == 251)
        frame.flip_block = 20;
      void'(send_partner(plain, length));
      void'(send_design(plain, length));
    end
    quiet(10000);
    check(partner.replays_started > 0, "no replay by the far end");
    check_credits_home();
  endtask

  // ==========================================================================
  // registers: every register class over AXI
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0]  response;
    int          write_id;
    int          read_id;
    int          retried = preemptable_retried();
    int          plain   = preemptable_plain();
    logic [15:0] counters [10] = '{REG_CNT_TX_FRAMES, REG_CNT_RX_FRAMES, REG_CNT_CRC, REG_CNT_CTRL,
                                   REG_CNT_HDR, REG_CNT_NAK_DROPS, REG_CNT_REPLAYS, REG_CNT_RX_DROPS,
                                   REG_CNT_TX_DROPS, REG_CNT_LANE_LOSS};
    logic [15:0] unmapped [5] = '{16'h0028, 16'h0094, 16'h0200, 16'h1800, 16'hFFFC};
    tb_frame     frame;
    watchdog_cycles = 60000;
    power_on(0);

    phase("reset values");
    foreach (counters[k])
      expect_reg(counters[k], 0, "reset value");
    expect_reg(REG_ID, 32'h45504D41, "reset value");
    expect_reg(REG_CTRL, 32'h1, "reset value");
    expect_reg(REG_IRQ_STATUS, 0, "reset value");
    expect_reg(REG_IRQ_ENABLE, 0, "reset value");
    expect_reg(REG_AM_INTERVAL, 4096, "reset value");
    expect_reg(REG_REPLAY_TIMEOUT, 2048, "reset value");
    expect_reg(REG_ACK_INTERVAL, 64, "reset value");
    expect_reg(REG_RX_READY_MAX, 40, "reset value");
    expect_reg(REG_NUM_CLASSES, num_classes, "reset value");
    for (int c = 0; c < num_classes; c++)
      expect_reg(REG_CLASS_CFG + 16'(4 * c), 0, "reset value");
    expect_reg(REG_GATE_CTRL, 0, "reset value");
    expect_reg(REG_CHANGE_LO, 0, "reset value");
    expect_reg(REG_CHANGE_HI, 0, "reset value");
    expect_reg(REG_ADMIN_LENGTH, 1, "reset value");
    expect_reg(REG_OPER_LENGTH, 1, "reset value");
    check(irq === 1'b0, "irq high after reset");

    phase("read-write registers");
    write_reg(REG_IRQ_ENABLE, 32'h2A);
    expect_reg(REG_IRQ_ENABLE, 32'h2A, "IRQ_ENABLE");
    write_reg(REG_IRQ_ENABLE, 0);
    write_reg(REG_CHANGE_LO, 32'hDEADBEEF);
    expect_reg(REG_CHANGE_LO, 32'hDEADBEEF, "CHANGE_TIME_LO");
    write_reg(REG_CHANGE_HI, 32'h0000C0DE);
    expect_reg(REG_CHANGE_HI, 32'h0000C0DE, "CHANGE_TIME_HI");
    write_reg(REG_CHANGE_LO, 0);
    write_reg(REG_CHANGE_HI, 0);
    write_reg(REG_ADMIN_LENGTH, 37);
    expect_reg(REG_ADMIN_LENGTH, 37, "ADMIN_LENGTH");
    write_reg(REG_ADMIN_LENGTH, 1);
    for (int k = 0; k < 256; k += 51) begin
      write_reg(REG_ADMIN_LIST + 16'(4 * k), 32'h00012300 | k);
      expect_reg(REG_ADMIN_LIST + 16'(4 * k), 32'h00012300 | k, "ADMIN_LIST");
    end

    phase("read-only registers ignore writes");
    write_reg(REG_ID, 32'h12345678);
    expect_reg(REG_ID, 32'h45504D41, "write to ID");
    write_reg(REG_RX_READY_MAX, 7);
    expect_reg(REG_RX_READY_MAX, 40, "write to RX_READY_MAX");
    write_reg(REG_NUM_CLASSES, 3);
    expect_reg(REG_NUM_CLASSES, num_classes, "write to NUM_CLASSES");
    write_reg(REG_OPER_LENGTH, 9);
    expect_reg(REG_OPER_LENGTH, 1, "write to OPER_LENGTH");
    read_reg(REG_OPER_LIST + 16'h0010, value);
    write_reg(REG_OPER_LIST + 16'h0010, ~value);
    expect_reg(REG_OPER_LIST + 16'h0010, value, "write to OPER_LIST");

    phase("byte strobes and unmapped addresses");
    axi_write(REG_AM_INTERVAL, 32'h00000100, 4'b0011, response);
    check(response == SLVERR, $sformatf("write with strobe 0011 answered %b", response));
    expect_reg(REG_AM_INTERVAL, 4096, "write with a partial strobe");
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], value, response);
      check(response == SLVERR && value == 0,
            $sformatf("read of unmapped %04h answered %b with %08h", unmapped[k], response, value));
      axi_write(unmapped[k], 32'hFFFFFFFF, 4'hF, response);
      check(response == SLVERR, $sformatf("write to unmapped %04h answered %b", unmapped[k], response));
    end

    phase("a read and a write at once");
    write_id = axi.issue_write(REG_ACK_INTERVAL, 48, 4'hF);
    read_id  = axi.issue_read(REG_ID);
    while (!axi.done.exists(write_id) || !axi.done.exists(read_id))
      cycles(1);
    check(axi.result_response[write_id] == OKAY && axi.result_data[read_id] == 32'h45504D41,
          "simultaneous read and write");
    expect_reg(REG_ACK_INTERVAL, 48, "simultaneous write");

    write_settings_now();
    set_classes();

    // Interface section 2.5: an idle link repeats ACK(e) once a round, one
    // round every ACK_INTERVAL cycles, so one more cycle of ACK_INTERVAL
    // must space the repeats further apart.
    phase("repeated ACK blocks of an idle link follow ACK_INTERVAL");
    quiet();
    begin
      real    mean_spacing [2];
      longint deadline;
      for (int step = 0; step < 2; step++) begin
        write_reg(REG_ACK_INTERVAL, 16 + step);
        cycles(300);
        partner.watch_acks(retried);
        deadline = cycle + 6000;
        while (partner.ack_watch_count < 12 && cycle < deadline)
          cycles(16);
        check(partner.ack_watch_count >= 12, $sformatf("%0d repeated ACK blocks of class %0d with ACK_INTERVAL %0d",
                                                        partner.ack_watch_count, retried, 16 + step));
        mean_spacing[step] = (partner.ack_watch_count > 0)
                             ? real'(partner.ack_watch_sum) / real'(partner.ack_watch_count) : 0.0;
      end
      partner.watch_acks(-1);
      $display("class %0d ACK repeated every %0.1f cycles with ACK_INTERVAL 16, every %0.1f with 17", retried,
               mean_spacing[0], mean_spacing[1]);
      check(mean_spacing[1] > mean_spacing[0],
            $sformatf("class %0d ACK repeated every %0.1f cycles with ACK_INTERVAL 17, not less often than %0.1f with 16",
                      retried, mean_spacing[1], mean_spacing[0]));
      write_reg(REG_ACK_INTERVAL, ack_interval);
    end

    phase("control-block errors, back to back, both cfg_clk phases");
    quiet();
    write_reg(REG_CNT_CTRL, 0);
    write_reg(REG_IRQ_STATUS, 32'hFF);
    write_reg(REG_IRQ_ENABLE, 32'h20);
    check(irq === 1'b0, "irq high with IRQ_STATUS clear");
    partner.inject_idle_bad_crc = 7;
    cycles(100);
    expect_counter(REG_CNT_CTRL, 7, "control blocks with a bad CRC-8, back to back");
    partner.inject_idle_bad_type = 3;
    cycles(100);
    expect_counter(REG_CNT_CTRL, 10, "control blocks of unknown type");
    read_reg(REG_IRQ_STATUS, value);
    check(value[5], $sformatf("IRQ_STATUS %08h without the control-error bit", value));
    cycles(4);
    check(irq === 1'b1, "irq low with a pending enabled interrupt");
    write_reg(REG_IRQ_STATUS, 32'h0);
    read_reg(REG_IRQ_STATUS, value);
    check(value[5], "writing 0 cleared an IRQ_STATUS bit");
    write_reg(REG_IRQ_STATUS, 32'h20);
    read_reg(REG_IRQ_STATUS, value);
    check(!value[5], "writing 1 did not clear an IRQ_STATUS bit");
    cycles(4);
    check(irq === 1'b0, "irq high after IRQ_STATUS was cleared");
    write_reg(REG_CNT_CTRL, 32'h55);
    expect_counter(REG_CNT_CTRL, 0, "counter after a write");

    phase("header errors, back to back");
    write_reg(REG_CNT_HDR, 0);
    partner.inject_idle_bad_header = 5;
    cycles(100);
    expect_counter(REG_CNT_HDR, 5, "invalid sync headers, back to back");

    phase("frame counters");
    write_reg(REG_CNT_TX_FRAMES, 0);
    write_reg(REG_CNT_RX_FRAMES, 0);
    for (int k = 0; k < 12; k++)
      void'(send_design(random_class(), random_length()));
    for (int k = 0; k < 9; k++)
      void'(send_partner(random_class(), random_length()));
    quiet();
    expect_counter(REG_CNT_TX_FRAMES, 12, "frames sent");
    expect_counter(REG_CNT_RX_FRAMES, 9, "frames delivered");

    phase("oversize frame, CRC error, replay and dropped NAK");
    write_reg(REG_CNT_TX_DROPS, 0);
    frame = make_frame(plain, 272);
    fabric.push_frame(frame);
    void'(send_design(plain, 40));
    quiet();
    expect_counter(REG_CNT_TX_DROPS, 1, "frame of 17 beats");
    write_reg(REG_CNT_CRC, 0);
    to_design.lossless = 0;
    frame = send_partner(plain, 100);
    frame.flip_block = 3;
    void'(send_partner(plain, 30));
    quiet();
    expect_counter(REG_CNT_CRC, 1, "frame with a flipped bit");
    check(fabric.rx_error_class[plain] == 1, "frame with a flipped bit not delivered with error");
    write_reg(REG_CNT_REPLAYS, 0);
    for (int k = 0; k < 4; k++)
      void'(send_design(retried, 64));
    `TB_WAIT_FOR(to_partner.delivered[retried], to_partner.delivered[retried] + 1, 2000, "frame before the NAK")
    partner.drop_rx_starts[retried] = 1;
    quiet();
    read_reg(REG_CNT_REPLAYS, value);
    check(value >= 1, "no replay counted");
    write_reg(REG_CNT_NAK_DROPS, 0);
    partner.extra_control.push_back(body_ack(retried, 1, partner.expected_seq[retried] + 77));
    cycles(100);
    expect_counter(REG_CNT_NAK_DROPS, 1, "NAK outside the window");
    expect_counter(REG_CNT_RX_DROPS, 0, "no receive drop");
    expect_counter(REG_CNT_LANE_LOSS, 0, "no lane loss");
    check_credits_home();
  endtask

  // ==========================================================================
  // line_errors: headers, block lock, false markers, bad control blocks
  // ==========================================================================

  // Interface sections 2.5, 2.6 and 1.3. The first data block of the last
  // beat of an express frame of a class that is not retried is lost, so the
  // design holds the frame's START until a later data block completes the
  // beat. Two CREDIT blocks naming the next number follow the frame, because
  // the first of them only agrees with the one kept before it. The next
  // frame's START is lost, so its data completes the held beat and the
  // first frame is delivered with _error. The fabric's discard credits that
  // frame, and the CREDIT blocks must not count it as lost as well.
  task automatic credit_after_lost_beat();
    int      express = num_classes - 1;
    int      errors  = fabric.rx_error_class[express];
    int      headers;
    int      controls;
    int      delivered;
    longint  deadline;
    tb_frame held;
    tb_frame following;
    read_counter(REG_CNT_HDR, headers);
    read_counter(REG_CNT_CTRL, controls);

    // An IDLE block would close the held frame, so stale INIT answers fill
    // the gap up to the next frame. The gap keeps the START held for longer
    // than the CREDIT block takes to reach the sequence check, which a
    // frame right behind the CREDIT block would win or lose by a cycle.
    partner.stale_answers = 1;
    held = send_partner(express, 16);
    held.header_error_block = 0;
    held.credits_after      = 2;
    deadline = cycle + 400;
    while (held.start_cycle < 0 && cycle < deadline)
      cycles(1);
    check(held.start_cycle >= 0, "lost beat: frame not sent");
    following = send_partner(express, 16, cycle + 24);
    following.corrupt_start = 1;
    deadline = cycle + 400;
    while (following.start_cycle < 0 && cycle < deadline)
      cycles(1);
    check(following.start_cycle >= 0, "lost beat: following frame not sent");
    partner.stale_answers = 0;
    quiet();

    // The START of a good frame credits the lost one, so that every number
    // is settled before the credits are checked.
    delivered = to_design.delivered[express];
    void'(send_partner(express, 16));
    quiet();

    // counts, delivery and credits
    expect_counter(REG_CNT_HDR, headers + 1, "lost beat: invalid sync header");
    expect_counter(REG_CNT_CTRL, controls + 1, "lost beat: START with a bad CRC-8");
    check(fabric.rx_error_class[express] == errors + 1,
          $sformatf("lost beat: %0d class %0d frames delivered with error, 1 expected",
                    fabric.rx_error_class[express] - errors, express));
    check(to_design.delivered[express] == delivered + 1, "lost beat: the good frame behind the case not delivered");
    check_credits_home();
  endtask

  // Interface section 2.6. The far end holds every receive buffer of the
  // class, with more frames of the class waiting at fab_tx, and then sends
  // one CREDIT block with a good CRC-8 that is false. Its total is 127
  // above the frames that the design has started, and its next transmit
  // number is 127 ahead of the design's expected number, which counts the
  // most frames as lost when a block acts alone. The design must start no
  // frame until buffers are freed, and the far end must get no credit
  // beyond the fabric's receive buffers, which the credit monitor checks
  // in every cycle.
  task automatic false_credit_block(int c);
    int     controls;
    int     started;
    longint deadline;
    quiet();
    read_counter(REG_CNT_CTRL, controls);
    partner.hold_buffers = 1;
    repeat (partner.rx_buffers[c] + 8)
      void'(send_design(c, $urandom_range(1, 16)));
    deadline = cycle + 4000;
    while (signed_8(partner.credit_total[c] - partner.expected_seq[c]) > 0 && cycle < deadline)
      cycles(4);
    check(signed_8(partner.credit_total[c] - partner.expected_seq[c]) == 0,
          $sformatf("false CREDIT: class %0d holds %0d free receive buffers at the far end, 0 expected", c,
                    signed_8(partner.credit_total[c] - partner.expected_seq[c])));
    started = partner.expected_seq[c];

    partner.extra_control.push_back(body_credit(c, partner.expected_seq[c] + 127, partner.next_seq[c] + 127));
    cycles(4 * ack_interval + 200);
    check(partner.extra_control.size() == 0, "false CREDIT: block not sent");
    check(partner.expected_seq[c] == started,
          $sformatf("false CREDIT: class %0d started %0d frame(s) with every receive buffer held", c,
                    seq_distance(started, partner.expected_seq[c])));
    expect_counter(REG_CNT_CTRL, controls, "false CREDIT: a block with a good CRC-8");

    partner.hold_buffers = 0;
    drain();
    check_credits_home();
  endtask

  // Interface section 2.6. Frames of a retried class delivered with _error
  // still hold their receive buffers, so the far end's true total lies below
  // the design's next number. One false CREDIT block with a good CRC-8 then
  // names a total 127 below the kept one. Its headroom wraps to about +125,
  // and the smaller total by the difference of the two totals would be the
  // false one. The design must start no frame of the class beyond the far
  // end's free receive buffers, here none.
  task automatic false_credit_below_zero(int c);
    int     controls;
    int     started;
    int     headroom;
    int     allowed;
    int     frames;
    longint deadline;
    longint lowered;
    quiet();
    read_counter(REG_CNT_CTRL, controls);
    partner.hold_buffers = 1;
    repeat (partner.rx_buffers[c] + 8)
      void'(send_design(c, $urandom_range(1, 16)));
    deadline = cycle + 4000;
    while (signed_8(partner.credit_total[c] - partner.expected_seq[c]) > 0 && cycle < deadline)
      cycles(4);
    check(signed_8(partner.credit_total[c] - partner.expected_seq[c]) == 0,
          $sformatf("headroom below zero: class %0d holds %0d free receive buffers at the far end, 0 expected", c,
                    signed_8(partner.credit_total[c] - partner.expected_seq[c])));

    // genuine total four below the design's next number
    lowered = cycle;
    partner.take_error_buffers(c, 4);
    cycles(ack_interval + 100);
    check(partner.last_credit_sent[c] > lowered, "headroom below zero: no CREDIT block with the lowered total");
    started  = partner.expected_seq[c];
    headroom = signed_8(partner.credit_total[c] - started);
    allowed  = (headroom > 0) ? headroom : 0;

    partner.extra_control.push_back(body_credit(c, partner.credit_total[c] - 127, partner.next_seq[c]));
    cycles(4 * ack_interval + 200);
    check(partner.extra_control.size() == 0, "headroom below zero: false CREDIT block not sent");
    frames = seq_distance(started, partner.expected_seq[c]);
    check(frames <= allowed,
          $sformatf("headroom below zero: class %0d started %0d frame(s) after a false CREDIT block, with %0d free receive buffers (headroom %0d)",
                    c, frames, allowed, headroom));
    expect_counter(REG_CNT_CTRL, controls, "headroom below zero: a block with a good CRC-8");

    partner.hold_buffers = 0;
    drain();
    check_credits_home();
  endtask

  task automatic run_line_errors();
    int          baseline;
    int          lane_loss;
    logic [31:0] value;
    int          restarts;
    watchdog_cycles = 60000;
    power_on();
    wait_link();
    to_design.lossless = 0;
    restarts = partner.restarts;

    phase("invalid sync headers, counted exactly");
    quiet();
    read_counter(REG_CNT_HDR, baseline);
    partner.inject_idle_bad_header = 6;
    cycles(100);
    expect_counter(REG_CNT_HDR, baseline + 6, "invalid sync headers");
    wait_status(32'h3F, 32'h3F, 10, "after single header errors");

    // Five blocks apart, so that each lane sees about three in 64 and
    // keeps block lock, while the count passes 255 into the upper bits.
    phase("300 invalid sync headers spread over the lanes, counted exactly");
    read_counter(REG_CNT_HDR, baseline);
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    partner.bad_header_gap         = 4;
    partner.inject_idle_bad_header = 300;
    begin
      longint deadline = cycle + 4000;
      while (partner.inject_idle_bad_header > 0 && cycle < deadline)
        cycles(16);
    end
    partner.bad_header_gap = 0;
    check(partner.inject_idle_bad_header == 0, "300 invalid sync headers not all sent");
    cycles(100);
    expect_counter(REG_CNT_HDR, baseline + 300, "300 invalid sync headers");
    expect_counter(REG_CNT_LANE_LOSS, lane_loss, "invalid sync headers well below 16 in 64");

    // Interface section 2.1: block lock is lost after 16 invalid headers in
    // 64. Fifteen in a row keep it, and 31 in a row hold 16 in any window.
    phase("15 invalid sync headers in a row on lane 2 keep block lock");
    quiet();
    partner.bad_headers_on_lane[2] = 15;
    cycles(100);
    check(partner.bad_headers_on_lane[2] == 0, "invalid headers on lane 2 not sent");
    wait_status(32'h3F, 32'h3F, 10, "after 15 invalid headers on lane 2");
    expect_counter(REG_CNT_LANE_LOSS, lane_loss, "15 invalid headers in a row on one lane");

    // Repeated at random points of the 64-block window, which runs on from
    // the last lock.
    phase("31 invalid sync headers in a row on lane 0, twelve times, each losing block lock");
    for (int k = 0; k < 12; k++) begin
      cycles($urandom_range(20, 200));
      partner.bad_headers_on_lane[0] = 31;
      cycles(150);
      check(partner.bad_headers_on_lane[0] == 0, "invalid headers on lane 0 not sent");
      wait_status(32'h3F, 32'h3F, 4000, "relock after 31 invalid headers on lane 0");
      read_counter(REG_CNT_LANE_LOSS, baseline);
      check(baseline == lane_loss + 1, $sformatf("%0d lane losses counted after 31 invalid headers in a row on lane 0, 1 expected",
                                                 baseline - lane_loss));
      lane_loss = baseline;
    end
    quiet();

    phase("invalid sync header inside a frame");
    begin
      tb_frame frame = send_partner(preemptable_retried(), 200);
      frame.header_error_block = 5;
    end
    quiet(replay_timeout + 4000);

    phase("IDLE inside a frame, and a lost RESUME");
    begin
      int      closed = fabric.rx_error_frames;
      tb_frame frame  = send_partner(preemptable_retried(), 180);
      frame.idle_block = 6;
      quiet(replay_timeout + 4000);
      frame = send_partner(preemptable_retried(), 256);
      frame.suspend_after = 4;
      partner.skip_resumes = 1;
      begin
        longint deadline = cycle + 400;
        while (frame.start_cycle < 0 && cycle < deadline)
          cycles(1);
      end
      void'(send_partner(num_classes - 1, 100));
      quiet(replay_timeout + 4000);
      check(partner.skip_resumes == 0, "no RESUME skipped");
      check(fabric.rx_error_frames >= closed + 2,
            $sformatf("%0d frames closed with error after an IDLE inside a frame and a lost RESUME",
                      fabric.rx_error_frames - closed));
    end

    phase("END of an express frame lost, then idle blocks");
    begin
      int      closed = fabric.rx_error_frames;
      tb_frame frame  = send_partner(num_classes - 1, 100);
      frame.drop_end = 1;
      quiet(3000);
      check(fabric.rx_error_frames == closed + 1, "express frame without its END not closed with error by idle blocks");
      check(fabric.open_frames() == 0, "a frame without its END stays open on fab_rx");
    end

    phase("control blocks with a bad CRC-8 or an unknown type");
    read_counter(REG_CNT_CTRL, baseline);
    partner.inject_idle_bad_crc  = 4;
    partner.inject_idle_bad_type = 3;
    cycles(100);
    expect_counter(REG_CNT_CTRL, baseline + 7, "bad control blocks");

    phase("a bit slip on lane 1 loses block lock in mid-traffic");
    read_counter(REG_CNT_LANE_LOSS, lane_loss);
    write_reg(REG_IRQ_STATUS, 32'hFF);
    fork
      traffic(3000, 4, 4);
      begin
        cycles(400);
        gear1.slip_bits = 29;
      end
    join
    wait_status(32'h3F, 32'h3F, 4000, "relock after a bit slip");
    if (gear1.false_controls > 0)
      $display("note: %0d block(s) at the old phase of lane 1 passed as control blocks, sent with a broken CRC-8",
               gear1.false_controls);
    read_counter(REG_CNT_LANE_LOSS, baseline);
    check(baseline > lane_loss, "no lane loss counted after a bit slip");
    read_reg(REG_IRQ_STATUS, value);
    check(value[0], $sformatf("IRQ_STATUS %08h without the lane-lost bit", value));
    traffic(1500, 4, 4);

    phase("a marker on one lane alone forces realignment");
    quiet();
    partner.inject_false_marker      = 1;
    partner.inject_false_marker_lane = 2;
    cycles(200);
    check(partner.inject_false_marker == 0, "false marker not sent");
    wait_status(32'h3F, 32'h3F, 4000, "realignment after a false marker");
    traffic(2000, 4, 4);
    drain();
    check(partner.restarts == restarts, "line errors restarted the link");
    check_credits_home();


    phase("lost data block of a last beat, then CREDIT blocks of the class");
    credit_after_lost_beat();

    phase("false CREDIT blocks with a good CRC-8, for a class not retried and a retried class");
    false_credit_block(preemptable_plain());
    false_credit_block(preemptable_retried());

    phase("false CREDIT block with a good CRC-8 while the headroom of a retried class is below zero");
    false_credit_below_zero(preemptable_retried());
  endtask

  // ==========================================================================
  // init_flood: a far end that stays waiting
  // ==========================================================================

  task automatic run_init_flood();
    logic [31:0] status;
    longint      flood_end;
    int          reads = 0;
    watchdog_cycles = 40000;
    power_on();
    wait_link();
    traffic(1000, 4, 4);
    quiet();

    // The far end restarts and loses every INIT of the design, so it never
    // sees the acknowledge and sends INIT in place of every idle block.
    phase("far end waiting for 2,000 cycles, INIT in place of every idle block");
    partner.hold_inits = 1;
    partner.link_restart();
    flood_end = cycle + 2000;
    while (cycle < flood_end) begin
      read_reg(REG_STATUS, status);
      reads++;
      if (status[4:0] != 5'h1F) begin
        check(0, $sformatf("STATUS %08h %0d cycles into the wait: lanes must stay locked and aligned", status,
                           2000 - (flood_end - cycle)));
        break;
      end
    end
    $display("init_flood: STATUS read %0d times, %0d INIT blocks of the design lost", reads, partner.held_inits);
    check(partner.held_inits > 0, "no INIT from the design while the far end waited");
    expect_counter(REG_CNT_LANE_LOSS, 0, "alignment loss while the far end waited");

    phase("far end hears the design again, traffic on every class");
    partner.hold_inits = 0;
    wait_link();
    traffic(1000, 4, 4);
    drain();
    check_credits_home();
  endtask

  // ==========================================================================
  // idle_repeats: ACK(e) and CREDIT blocks once per ACK_INTERVAL
  // ==========================================================================

  // Interface section 2.5: while the link is idle, one round of ACK(e) for
  // every retried class and a CREDIT block for every class goes out every
  // ACK_INTERVAL core cycles. A few cycles are allowed for the blocks of a
  // round and the lanes. A CREDIT block that carries a changed total goes
  // out at once, so the spacing of a class's CREDIT blocks is judged only
  // between blocks of an unchanged total.
  localparam int ROUND_CYCLES = 16;

  task automatic run_idle_repeats();
    int     watched = 0;
    longint watch_start;
    longint watch_cycles;
    int     least;
    watchdog_cycles = 40000;
    power_on();
    wait_link();
    quiet();

    phase("idle link: ACK(e) of every retried class and CREDIT of every class once every ACK_INTERVAL");
    partner.watch_credits(1);
    watch_start = cycle;
    for (int c = 0; c < num_classes; c++) begin
      real mean_spacing;
      if (!class_retried[c])
        continue;
      partner.watch_acks(c);
      cycles(24 * ack_interval + 200);
      mean_spacing = (partner.ack_watch_count > 0)
                     ? real'(partner.ack_watch_sum) / real'(partner.ack_watch_count) : 0.0;
      $display("class %0d: %0d repeated ACK blocks, %0.1f cycles apart on average, ACK_INTERVAL %0d", c,
               partner.ack_watch_count + 1, mean_spacing, ack_interval);
      check(partner.ack_watch_count >= 8 && mean_spacing <= real'(ack_interval + 8),
            $sformatf("class %0d: ACK repeated every %0.1f cycles (%0d seen) on an idle link, ACK_INTERVAL %0d (interface 2.5)",
                      c, mean_spacing, partner.ack_watch_count + 1, ack_interval));
      watched++;
    end
    partner.watch_acks(-1);
    partner.credit_watch = 0;
    check(watched > 0, "no retried class to watch");

    watch_cycles = cycle - watch_start;
    least        = int'(watch_cycles / ack_interval) - 4;
    for (int c = 0; c < num_classes; c++) begin
      $display("class %0d: CREDIT blocks %0d times %0d to %0d cycles apart, %0d with a changed total, ACK_INTERVAL %0d",
               c, partner.credit_watch_count[c], partner.credit_watch_min[c], partner.credit_watch_max[c],
               partner.credit_watch_changes[c], ack_interval);
      check(partner.credit_watch_count[c] >= least
            && partner.credit_watch_min[c] >= ack_interval - ROUND_CYCLES
            && partner.credit_watch_max[c] <= ack_interval + ROUND_CYCLES,
            $sformatf("class %0d: CREDIT blocks %0d times %0d to %0d cycles apart in %0d idle cycles, ACK_INTERVAL %0d (interface 2.5)",
                      c, partner.credit_watch_count[c], partner.credit_watch_min[c], partner.credit_watch_max[c],
                      watch_cycles, ack_interval));
    end
    traffic(1000, 4, 4);
    drain();
    check_credits_home();
  endtask

  // ==========================================================================
  // Test mode: scan_clk at every clock root
  // ==========================================================================

  // Every clock is brought low before test_mode changes: scan_clk after its
  // last falling edge, the functional core clock held, and the rx clocks
  // stopped at their next edge.
  task automatic stop_clocks_low();
    scan_clock_run = 0;
    wait (!scan_clock_on);
    @(negedge functional_clk);
    functional_clock_hold = 1;
    rx_clk_stop_level     = '0;
    rx_clk_run            = '0;
    #(RX_PERIOD_NS);
  endtask

  // core_clk and the rx clocks run on in test mode, where the design must
  // ignore them.
  task automatic enter_test_mode(bit run_scan_clock);
    bit [3:0] running = rx_clk_run;
    stop_clocks_low();
    test_mode             = 1;
    scan_clock_run        = run_scan_clock;
    rx_clk_run            = running;
    functional_clock_hold = 0;
  endtask

  task automatic leave_test_mode();
    stop_clocks_low();
    test_mode             = 0;
    rx_clk_run            = 4'b1111;
    functional_clock_hold = 0;
  endtask

  // Interface section 1.1: test_mode puts scan_clk on every clock root.
  // rx_clk2 is held high while core_clk and the other rx clocks run on, so a
  // root left on its functional clock stalls or runs at the wrong rate. A
  // PMA word lasts one scan_clk cycle here, so 64 blocks take 132 cycles and
  // lane 2 must read unlocked for 100 cycles after its reset ends.
  // Every clock stops low for the switch and no block is lost, so the lanes
  // keep their alignment. A realignment would wait for the next marker
  // group, 528 scan_clk cycles apart at AM_INTERVAL 256, so the counters
  // are checked as well as STATUS.
  task automatic scan_clock_lanes();
    longint      released;
    logic [31:0] status;
    int          reads;
    int          header_errors;
    int          lane_losses;
    quiet();
    read_counter(REG_CNT_HDR, header_errors);
    read_counter(REG_CNT_LANE_LOSS, lane_losses);
    enter_test_mode(1);
    rx_clk_stop_level[2] = 1;
    rx_clk_run[2]        = 0;
    cycles(400);
    wait_status(32'h3F, 32'h3F, 10, "lanes on scan_clk with rx_clk2 stopped high");
    expect_counter(REG_CNT_HDR, header_errors, "lanes switched to scan_clk");
    expect_counter(REG_CNT_LANE_LOSS, lane_losses, "lanes switched to scan_clk");

    void'(send_partner(preemptable_plain(), 200));
    void'(send_partner(preemptable_retried(), 96));
    void'(send_design(preemptable_retried(), 64));
    drain(4000);

    @(negedge core_clk);
    rx_rst_n[2] = 0;
    #20.0;
    rx_rst_n[2] = 1;
    released = cycle;
    reads    = 0;
    while (cycle < released + 100) begin
      read_reg(REG_STATUS, status);
      if (cycle >= released + 100)
        break;
      reads++;
      if (status[2]) begin
        fail($sformatf("lane 2 in block lock %0d cycles after its reset ended in test mode (interface 2.1)",
                       cycle - released));
        break;
      end
    end
    check(reads > 4, "lane 2: too few STATUS reads after its reset in test mode");
    wait_status(32'h3F, 32'h3F, 3000, "realignment of lane 2 on scan_clk");
    void'(send_partner(preemptable_plain(), 120));
    void'(send_design(preemptable_plain(), 120));
    drain(4000);

    leave_test_mode();
    wait_status(32'h3F, 32'h3F, 3000, "lanes back on their rx clocks");
  endtask

  // ==========================================================================
  // scan_stopped: test_mode with scan_clk stopped
  // ==========================================================================

  // Interface section 1.1: with test_mode high every clock root takes
  // scan_clk, so while scan_clk stands still no register of the block moves,
  // whatever core_clk and the rx clocks do. The models stop with it, and the
  // block must then go on without a header error or a lane loss. A pause
  // starts only with three blocks or more in every gearbox, because a
  // gearbox that runs dry sends an invalid header of its own.
  task automatic stopped_scan_clock(int pause_ns);
    int          header_errors;
    int          lane_losses;
    int          empty_before [4];
    int          empty_after [4];
    logic [31:0] status;
    longint      deadline;
    quiet();
    read_counter(REG_CNT_HDR, header_errors);
    read_counter(REG_CNT_LANE_LOSS, lane_losses);
    deadline = cycle + 200;
    do
      @(negedge core_clk);
    while (!gearboxes_stocked() && cycle < deadline);
    check(gearboxes_stocked(), "gearboxes short of blocks before a scan_clk pause");
    gearbox_empty_blocks(empty_before);
    enter_test_mode(0);
    #(real'(pause_ns));
    leave_test_mode();
    repeat (20) begin
      read_reg(REG_STATUS, status);
      check(status[5:0] == 6'h3F, $sformatf("STATUS reads %08h after %0d ns in test mode with scan_clk stopped",
                                            status, pause_ns));
      if (status[5:0] != 6'h3F)
        break;
      cycles(16);
    end
    gearbox_empty_blocks(empty_after);
    for (int i = 0; i < 4; i++)
      check(empty_after[i] == empty_before[i],
            $sformatf("bench fault: gearbox %0d sent %0d empty blocks around a %0d ns scan_clk pause", i,
                      empty_after[i] - empty_before[i], pause_ns));
    expect_counter(REG_CNT_HDR, header_errors, $sformatf("%0d ns in test mode with scan_clk stopped", pause_ns));
    expect_counter(REG_CNT_LANE_LOSS, lane_losses, $sformatf("%0d ns in test mode with scan_clk stopped", pause_ns));
  endtask

  // The pauses follow the lane resets, the stopped rx_clk3 and the scan_clk
  // phase of the reset_lane run.
  task automatic run_scan_stopped();
    run_reset_lane();
    watchdog_cycles = 80000;

    phase("test_mode with scan_clk stopped while core_clk and the rx clocks run");
    for (int k = 0; k < 8; k++)
      stopped_scan_clock(400 + 53 * k);
    traffic(1000, 4, 4);
    drain();
    check_credits_home();
  endtask
