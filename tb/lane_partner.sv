// ============================================================================
// lane_partner.sv : behavioural far end of the four-lane link
// ============================================================================

module lane_partner
  import epimac_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset,
  input  logic [63:0] time_value,
  input  logic        peer_reset,

  // transmit lanes, one group of four blocks per push
  output logic [65:0] line_block [4],
  output int          line_tag [4],
  output logic        line_valid,
  input  logic [3:0]  line_ready,

  // receive lanes from the far transmitter
  input  logic [65:0] peer_block [4],
  input  logic [3:0]  peer_valid,
  output logic [3:0]  peer_ready
);

  // ==========================================================================
  // Configuration, set by the test before reset is released
  // ==========================================================================

  int      num_classes       = 8;
  bit      class_express [8];
  bit      class_retried [8];

  // Class set written at run time, as at the design (interface 3.3): one
  // written while the link is up is taken at the next link restart, one
  // written during the wait of a restart when that wait ends.
  bit      class_set_pending = 0;
  bit      pending_express [8];
  bit      pending_retried [8];

  // Bench case, off in every run: +class_set_at_next_restart holds a set
  // written during the wait until the next restart instead.
  bit      class_set_at_next_restart = 0;

  int      am_period         = 256;
  int      am_first          = 96;
  int      ack_interval      = 64;
  int      replay_timeout    = 2048;
  int      rx_buffers [8];
  bit      lane_rate_pacing  = 0;
  real     lane_block_cycles = 2.64;
  bit      control_in_suspension = 0;
  int      expected_am_period = 0;
  bit      check_idle        = 0;
  bit      check_control_run = 0;
  int      idle_allowance    = 64;
  bit      check_gate        = 0;
  bit      record_blocks     = 0;
  bit      hold_buffers      = 0;

  frame_scoreboard scoreboard;
  frame_scoreboard sent_scoreboard;
  gate_schedule    schedule;
  gate_schedule    next_schedule;
  bit              idle_exempt [8];

  // error injection
  int      inject_idle_bad_crc    = 0;
  int      inject_idle_bad_type   = 0;
  int      inject_idle_bad_header = 0;
  int      bad_header_gap         = 0;
  int      bad_headers_on_lane [4];
  int      inject_false_marker    = 0;
  int      inject_false_marker_lane = 0;
  int      drop_tx_acks [8];
  int      drop_rx_acks [8];
  int      drop_rx_starts [8];
  int      corrupt_acks      = 0;
  int      skip_resumes      = 0;
  int      corrupt_credits   = 0;
  logic [55:0] extra_control [$];

  // Scripted link restart, off unless a case sets restart_script. An INIT
  // with a new far tag is first answered from the old session by one CREDIT
  // block of each class in restart_credit_order, carrying the totals that
  // the far end will send after the restart. Idle blocks follow for
  // restart_spacing cycles, and only then does the far end restart and
  // send INIT.
  bit      restart_script  = 0;
  int      restart_spacing = 0;
  int      restart_credit_order [$];

  // Whole rounds, off unless a case sets whole_rounds. Every ack_interval
  // cycles from round_phase cycles after the link came up, ACK(e) of every
  // retried class from the top down while no frame is queued, then a CREDIT
  // block of every class from class 0 up. A round starts only when the one
  // before it has ended, and the link coming up sends no CREDIT block of
  // its own.
  bit      whole_rounds = 0;
  int      round_phase  = 0;
  longint  round_due;
  int      round_turns [$];

  // Blocks sent as given ({payload, header}, payload unscrambled), ahead of
  // everything else between frames. A test queues a sequence whole,
  // because the far end fills any gap with its own blocks.
  logic [65:0] raw_blocks [$];

  // Bench faults for the scoreboard's restart rules, off in every run.
  // With +stale_duplicate a frame resent after a restart, one not yet
  // delivered if there is one, is sent once more as a new frame after its
  // resend was delivered. With
  // +resend_swapped the first two
  // resent frames of a class, both delivered before the restart, go out
  // in swapped order.
  bit      stale_duplicate = 0;
  bit      resend_swapped  = 0;
  tb_frame stale_frame;
  bit      stale_sent;
  bit      swap_done;

  // Delay of the far end's frames from acceptance on fab_tx to their last
  // block at the pins, held to a bound plus the fixed transmit latency for
  // frames accepted from bound_from_cycle on. A replay of the class or a
  // higher one within the bound suspends the check.
  real     delay_bound_ns [8];
  real     fixed_latency_ns  = 0.0;
  real     period_ns         = 0.969697;
  longint  bound_from_cycle  = -1;
  real     delay_max_ns [8];
  int      delays_checked [8];
  longint  last_delay_cycles;
  longint  replay_seen_cycle [8];

  // ==========================================================================
  // State
  // ==========================================================================

  longint  cycle;
  int      failures;
  string   first_failure;

  // link restart: own and far restart tags, INIT answers owed
  bit      link_up;
  bit      init_received;
  int      restarts;
  logic [7:0] own_tag;
  logic [7:0] far_tag;
  bit      far_tag_known;
  bit      init_owed;
  bit      fresh_after_reset;
  int      retags;
  int      far_resets;
  int      drop_rx_answers = 0;

  // scripted restart under way, and the far tag that started it
  bit          restart_pending;
  logic [7:0]  restart_tag;
  logic [55:0] restart_lead [$];
  longint      restart_due;

  // CREDIT blocks sent since the link came up, and the times of the first two
  int      session_credits [8];
  realtime session_credit_time [8][2];

  // INITs from the design lost on the way (counted, ack noted), and stale
  // answers sent in place of idle blocks while the link is up
  bit      hold_inits = 0;
  int      held_inits;
  bit      held_init_ack;
  bit      stale_answers = 0;
  int      stale_answers_sent;

  // transmit side, per class
  tb_frame new_queue [8][$];
  tb_frame window [8][$];
  int      next_seq [8];
  int      replay_index [8];
  longint  ack_progress_cycle [8];
  int      far_credit [8];
  bit      credit_kept [8];
  int      kept_total [8];
  int      kept_next [8];
  int      replays_started;
  int      naks_received;
  int      acks_received;

  // receive side, per class
  int      expected_seq [8];
  int      credit_total [8];
  bit      nak_sent [8];
  longint  nak_cycle [8];
  longint  free_at [$];
  int      free_class [$];
  int      frames_delivered;
  int      frames_discarded;
  int      duplicates_seen;
  int      aheads_seen;

  // control requests
  bit      pending_ack [8];
  bit      pending_nak [8];
  bit      pending_credit [8];
  longint  last_repeat_cycle;
  int      repeat_turn;
  longint  last_credit_sent [8];
  int      control_run;
  int      control_run_seen;
  longint  control_run_start;

  // jobs in transmission
  tb_frame job_frame [2];
  int      job_seq [2];
  int      job_position [2];
  bit      job_active [2];
  bit      pre_suspended;

  // line
  logic [57:0] tx_history [4];
  longint  tx_lane_position;
  longint  tx_block_number;
  bit      pushed_last;

  // receive lanes
  typedef struct {
    logic [1:0]  header;
    logic [63:0] payload;
    bit          marker;
    longint      cycle;
    logic [63:0] time_value;
  } rx_entry_t;

  rx_entry_t   rx_lane [4][$];
  logic [57:0] rx_history [4];
  real         rx_token [4];
  int          rx_grace;
  longint      rx_lane_position;
  longint      last_marker_position;
  int          marker_spacing_seen;
  bit          rx_started [4];
  int          underruns;
  longint      first_underrun_cycle;
  int          rx_idle_blocks;
  int          gate_frames_checked;
  int          rx_preemptions;
  int          rx_second_express;
  longint      last_start_cycle [8];
  int          blocks_since_bad_header;

  // spacing of the design's ACK blocks of one class, NAKs left out
  int          ack_watch_class = -1;
  longint      ack_watch_last;
  longint      ack_watch_sum;
  int          ack_watch_count;

  // ACK and NAK blocks of the design in arrival order, while log_acks is set
  typedef struct {
    longint cycle;
    int     cls;
    bit     nak;
    int     seq;
  } ack_record_t;

  bit          log_acks = 0;
  ack_record_t ack_log [$];

  // spacing of the design's CREDIT blocks of every class. A block whose
  // total differs from the class's last one goes out when the count
  // changes, off the interval, so the spacing is taken only between two
  // blocks that follow it with the same total.
  bit          credit_watch = 0;
  longint      credit_watch_last [8];
  int          credit_watch_total [8];
  int          credit_watch_count [8];
  int          credit_watch_changes [8];
  longint      credit_watch_min [8];
  longint      credit_watch_max [8];
  int          resends_compared;
  int          last_start_seq [8];

  // frames being received: 0 preemptable, 1 express
  tb_frame     open_frame [2];
  bit          open_active [2];
  bit          open_accept [2];
  bit          open_duplicate [2];
  bit          open_ended [2];
  int          open_data_blocks [2];
  int          open_last_needed [2];
  logic [31:0] open_crc [2];
  int          open_empty [2];
  logic [63:0] open_words [2][$];
  bit          open_suspended;

  // latency support: the stream group holding each beat's last block
  longint      frame_beat_group [$];
  longint      current_beat_group [2][$];
  int          latency_frames;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int      printed [string];

  function automatic void fail(string text);
    string kind = failure_kind(text);
    if (failures == 0)
      first_failure = $sformatf("partner cycle %0d: %s", cycle, text);
    failures++;
    if (!printed.exists(kind))
      printed[kind] = 0;
    printed[kind]++;
    if (printed[kind] <= 3)
      $display("partner cycle %0d: %s", cycle, text);
  endfunction

  function automatic void push_frame(tb_frame frame);
    new_queue[frame.cls].push_back(frame);
  endfunction

  function automatic int queued_frames();
    int total = 0;
    for (int c = 0; c < 8; c++)
      total += new_queue[c].size() + window[c].size();
    return total + (job_active[0] ? 1 : 0) + (job_active[1] ? 1 : 0);
  endfunction

  function automatic bit busy();
    return queued_frames() > 0;
  endfunction

  function automatic int window_size(int cls);
    return window[cls].size();
  endfunction

  function automatic int base_seq(int cls);
    return (next_seq[cls] - window[cls].size()) & 255;
  endfunction

  function automatic void watch_acks(int c);
    ack_watch_class = c;
    ack_watch_last  = -1;
    ack_watch_sum   = 0;
    ack_watch_count = 0;
  endfunction

  function automatic void watch_credits(bit on);
    credit_watch = on;
    for (int c = 0; c < 8; c++) begin
      credit_watch_last[c]    = -1;
      credit_watch_total[c]   = -1;
      credit_watch_count[c]   = 0;
      credit_watch_changes[c] = 0;
      credit_watch_min[c]     = -1;
      credit_watch_max[c]     = -1;
    end
  endfunction

  function automatic void note_credit_spacing(int c, int total, longint at_cycle);
    longint gap;
    if (total != credit_watch_total[c]) begin
      if (credit_watch_total[c] >= 0)
        credit_watch_changes[c]++;
      credit_watch_total[c] = total;
      credit_watch_last[c]  = -1;
      return;
    end
    if (credit_watch_last[c] < 0) begin
      credit_watch_last[c] = at_cycle;
      return;
    end
    gap = at_cycle - credit_watch_last[c];
    credit_watch_count[c]++;
    if (credit_watch_min[c] < 0 || gap < credit_watch_min[c])
      credit_watch_min[c] = gap;
    if (gap > credit_watch_max[c])
      credit_watch_max[c] = gap;
    credit_watch_last[c] = at_cycle;
  endfunction

  // ==========================================================================
  // Reset and link restart
  // ==========================================================================

  // Sequence numbers start again at a restart, so delivered frames no
  // longer name a number for the resend check.
  function automatic void forget_sequence_numbers();
    if (scoreboard == null)
      return;
    for (int c = 0; c < 8; c++)
      foreach (scoreboard.history[c][k])
        scoreboard.history[c][k].seq = -1;
  endfunction

  function automatic void clear_receive_frames();
    for (int k = 0; k < 2; k++) begin
      open_active[k] = 0;
      open_words[k].delete();
      current_beat_group[k].delete();
    end
    open_suspended = 0;
  endfunction

  // A new restart tag, from bits 13:6 of the time in ns.
  function automatic logic [7:0] new_tag(logic [7:0] previous);
    logic [7:0] tag = time_value[29:22];
    return (tag == previous) ? tag + 8'd1 : tag;
  endfunction

  function automatic void reset_partner();
    link_up             = 0;
    init_received       = 0;
    fresh_after_reset   = 1;
    own_tag             = new_tag(own_tag);
    far_tag_known       = 0;
    init_owed           = 0;
    last_repeat_cycle   = 0;
    repeat_turn         = 0;
    tx_lane_position    = 0;
    tx_block_number     = 0;
    pushed_last         = 0;
    rx_grace            = 1;
    rx_lane_position    = 0;
    last_marker_position = -1;
    for (int c = 0; c < 8; c++) begin
      window[c].delete();
      next_seq[c]           = 0;
      replay_index[c]       = -1;
      ack_progress_cycle[c] = 0;
      far_credit[c]         = 0;
      expected_seq[c]       = 0;
      credit_total[c]       = rx_buffers[c];
      nak_sent[c]           = 0;
      nak_cycle[c]          = 0;
      pending_ack[c]        = 0;
      pending_nak[c]        = 0;
      pending_credit[c]     = 0;
      last_credit_sent[c]   = 0;
    end
    control_run      = 0;
    control_run_seen = 0;
    free_at.delete();
    free_class.delete();
    for (int k = 0; k < 2; k++)
      job_active[k] = 0;
    pre_suspended   = 0;
    restart_pending = 0;
    restart_due     = -1;
    restart_lead.delete();
    round_turns.delete();
    for (int i = 0; i < 4; i++) begin
      tx_history[i] = 58'h2A5A5A5A5A5A5A5 ^ 58'(i);
      rx_history[i] = '0;
      rx_lane[i].delete();
      rx_token[i]   = 0.25 * i;
      rx_started[i] = 0;
    end
    clear_receive_frames();
  endfunction

  // An end in normal operation that receives INIT with waiting set and ack
  // clear, or with a new far tag. A pending class set is taken, and a cut
  // frame of a class that is not retried is dropped.
  function automatic void link_restart();
    tb_frame again [$];
    restarts++;
    for (int k = 0; k < 2; k++)
      job_active[k] = 0;
    pre_suspended = 0;
    for (int c = 0; c < 8; c++) begin
      for (int k = window[c].size() - 1; k >= 0; k--) begin
        again.push_front(window[c][k]);
        new_queue[c].push_front(window[c][k]);
      end
      window[c].delete();
      next_seq[c]       = 0;
      replay_index[c]   = -1;
      far_credit[c]     = 0;
      credit_total[c]   = credit_total[c] - expected_seq[c];
      expected_seq[c]   = 0;
      nak_sent[c]       = 0;
      pending_ack[c]    = 0;
      pending_nak[c]    = 0;
      pending_credit[c] = 0;
    end
    if (resend_swapped)
      swap_resend();
    if (stale_duplicate && !stale_sent) begin
      stale_frame = null;
      foreach (again[k])
        if (stale_frame == null && again[k].delivery_mark == 0)
          stale_frame = again[k];
      if (stale_frame == null && again.size() > 0)
        stale_frame = again[again.size() - 1];
    end

    // The design resends under the class set it sent with, the far end
    // under the set in force after the restart.
    if (scoreboard != null)
      scoreboard.allow_recent();
    if (class_set_pending)
      take_pending_class_set();
    if (sent_scoreboard != null)
      sent_scoreboard.restart_with(again);
    forget_sequence_numbers();
    clear_receive_frames();
    round_turns.delete();
    link_up       = 0;
    init_received = 1;
    own_tag       = new_tag(own_tag);
    init_owed     = 0;
  endfunction

  function automatic void take_pending_class_set();
    class_set_pending = 0;
    for (int c = 0; c < 8; c++) begin
      class_express[c] = pending_express[c];
      class_retried[c] = pending_retried[c];
      if (scoreboard != null)
        scoreboard.retried[c] = pending_retried[c];
      if (sent_scoreboard != null)
        sent_scoreboard.retried[c] = pending_retried[c];
    end
  endfunction

  function automatic void swap_resend();
    for (int c = 0; c < 8 && !swap_done; c++)
      if (new_queue[c].size() >= 2 && new_queue[c][0].delivery_mark > 0 && new_queue[c][1].delivery_mark > 0
          && new_queue[c][0].start_cycle >= 0 && new_queue[c][1].start_cycle >= 0) begin
        tb_frame first = new_queue[c].pop_front();
        new_queue[c].insert(1, first);
        swap_done = 1;
        $display("far end: class %0d frame ids %0d and %0d resent in swapped order", c, new_queue[c][0].id,
                 first.id);
      end
  endfunction

  // Reset of the far end alone (its rst_n) while the line keeps running.
  // Its queued frames are lost, and frames it delivered may come again.
  // With keep_tag the new restart tag repeats the old one, as a time-based
  // tag can after a reset.
  function automatic void reset_far_end(bit keep_tag);
    logic [7:0] old_tag = own_tag;
    far_resets++;
    for (int k = 0; k < 2; k++)
      job_active[k] = 0;
    pre_suspended = 0;
    for (int c = 0; c < 8; c++) begin
      new_queue[c].delete();
      window[c].delete();
      next_seq[c]           = 0;
      replay_index[c]       = -1;
      ack_progress_cycle[c] = cycle;
      far_credit[c]         = 0;
      expected_seq[c]       = 0;
      credit_total[c]       = rx_buffers[c];
      nak_sent[c]           = 0;
      pending_ack[c]        = 0;
      pending_nak[c]        = 0;
      pending_credit[c]     = 0;
    end
    free_at.delete();
    free_class.delete();
    restart_pending = 0;
    restart_lead.delete();
    if (sent_scoreboard != null)
      sent_scoreboard.make_optional();
    if (scoreboard != null)
      scoreboard.allow_recent();
    forget_sequence_numbers();
    clear_receive_frames();
    link_up           = 0;
    init_received     = 0;
    fresh_after_reset = 1;
    far_tag_known     = 0;
    init_owed         = 0;
    own_tag           = keep_tag ? old_tag : new_tag(old_tag);
  endfunction

  function automatic void begin_scripted_restart(logic [7:0] tag);
    restart_pending = 1;
    restart_tag     = tag;
    restart_due     = cycle + restart_spacing;
    restart_lead.delete();
    foreach (restart_credit_order[k]) begin
      int c = restart_credit_order[k];
      restart_lead.push_back(body_credit(c, (credit_total[c] - expected_seq[c]) & 255, next_seq[c]));
    end
  endfunction

  function automatic void note_session_credit(int c);
    if (c >= 8)
      return;
    if (session_credits[c] < 2)
      session_credit_time[c][session_credits[c]] = $realtime;
    session_credits[c]++;
  endfunction

  // A set written during the wait is in force from here.
  function automatic void go_up();
    if (class_set_pending && !class_set_at_next_restart)
      take_pending_class_set();
    link_up   = 1;
    init_owed = 1;
    for (int c = 0; c < 8; c++) begin
      credit_kept[c]     = 0;
      session_credits[c] = 0;
    end
    for (int c = 0; c < num_classes; c++) begin
      pending_credit[c]     = !whole_rounds;
      ack_progress_cycle[c] = cycle;
    end
    last_repeat_cycle = cycle;
    round_due         = cycle + round_phase;
    round_turns.delete();
  endfunction

  // ==========================================================================
  // Transmit: frame pick and block generation
  // ==========================================================================

  function automatic bit class_has_frame(int c, bit need_express);
    if (class_express[c] != need_express)
      return 0;
    if (replay_index[c] >= 0 && replay_index[c] < window[c].size())
      return 1;
    if (new_queue[c].size() == 0)
      return 0;
    if (new_queue[c][0].ready_cycle > cycle)
      return 0;
    return signed_8(far_credit[c] - next_seq[c]) > 0;
  endfunction

  function automatic int pick_class(bit express_only);
    if (restart_pending)
      return -1;
    for (int c = num_classes - 1; c >= 0; c--) begin
      if (job_active[0])
        if (job_frame[0].cls == c)
          continue;
      if (class_has_frame(c, 1))
        return c;
      if (!express_only && class_has_frame(c, 0))
        return c;
    end
    return -1;
  endfunction

  // Starts a job for class c and returns its START body.
  function automatic logic [55:0] start_job(int c);
    tb_frame frame;
    int      seq;
    int      slot = class_express[c] ? 1 : 0;
    if (stale_frame != null && !stale_sent && stale_frame.delivery_mark > stale_frame.send_mark) begin
      tb_frame copy = new stale_frame;
      copy.ready_cycle = 0;
      new_queue[copy.cls].push_front(copy);
      stale_sent = 1;
      $display("far end: class %0d frame id %0d sent again as a new frame", copy.cls, copy.id);
    end
    if (replay_index[c] >= 0 && replay_index[c] < window[c].size()) begin
      frame = window[c][replay_index[c]];
      seq   = frame.seq;
      replay_index[c]++;
      if (replay_index[c] >= window[c].size())
        replay_index[c] = -1;
    end else begin
      frame = new_queue[c].pop_front();
      frame.start_cycle = cycle;
      if (sent_scoreboard != null)
        frame.send_mark = sent_scoreboard.deliveries;
      seq   = next_seq[c];
      frame.seq = seq;
      next_seq[c] = (next_seq[c] + 1) & 255;
      if (class_retried[c]) begin
        if (window[c].size() == 0)
          ack_progress_cycle[c] = cycle;
        window[c].push_back(frame);
      end
    end
    job_frame[slot]    = frame;
    job_seq[slot]      = seq;
    job_position[slot] = 1;
    job_active[slot]   = 1;
    if (record_blocks)
      current_beat_group[slot].delete();
    return body_start(c, class_express[c], seq);
  endfunction

  // Next block of an active job: data, END, data of the last beat.
  function automatic void job_block(int slot, output logic [1:0] header, output logic [63:0] payload,
                                    output bit last, output int data_index);
    tb_frame frame    = job_frame[slot];
    int      beats    = frame.beats();
    int      position = job_position[slot];
    int      block;
    logic [127:0] beat;
    last       = 0;
    data_index = -1;
    if (position == 2 * beats - 1 && frame.drop_end) begin
      frame.drop_end = 0;
      position++;
      job_position[slot]++;
    end
    if (position == 2 * beats - 1) begin
      header  = HDR_CTRL;
      payload = control_payload(body_end(frame.line_crc(job_seq[slot]), frame.empty()));
    end else begin
      block      = (position < 2 * beats - 1) ? position - 1 : position - 2;
      data_index = block;
      header     = HDR_DATA;
      beat       = frame.beat(block / 2);
      payload    = beat[64 * (block % 2) +: 64];
      last       = (block == frame.data_blocks() - 1);
      if (record_blocks && (block % 2 == 1 || last))
        current_beat_group[slot].push_back(tx_block_number / 4);
    end
    job_position[slot]++;
  endfunction

  function automatic bit at_suspend_point();
    tb_frame frame;
    int      beats_sent;
    if (!job_active[0] || pre_suspended)
      return 0;
    frame = job_frame[0];
    if (frame.suspend_after <= 0)
      return 0;
    if ((job_position[0] % 2) != 1 || job_position[0] > 2 * frame.beats() - 1)
      return 0;
    beats_sent = (job_position[0] - 1) / 2;
    return beats_sent >= 4 && beats_sent >= frame.suspend_after;
  endfunction

  // At most two control blocks go ahead of a START or RESUME. While frames
  // are queued, each class still gets a CREDIT block every ACK_INTERVAL.
  function automatic bit control_block(output logic [55:0] body);
    if (busy())
      for (int c = 0; c < num_classes; c++)
        if (cycle - last_credit_sent[c] >= ack_interval)
          pending_credit[c] = 1;
    if (extra_control.size() > 0) begin
      body = extra_control.pop_front();
      return 1;
    end
    for (int c = num_classes - 1; c >= 0; c--)
      if (pending_nak[c]) begin
        pending_nak[c] = 0;
        pending_ack[c] = 0;
        body = body_ack(c, 1, expected_seq[c]);
        return 1;
      end
    for (int c = num_classes - 1; c >= 0; c--)
      if (pending_ack[c]) begin
        pending_ack[c] = 0;
        if (drop_tx_acks[c] > 0) begin
          drop_tx_acks[c]--;
          continue;
        end
        body = body_ack(c, 0, expected_seq[c]);
        return 1;
      end
    for (int c = num_classes - 1; c >= 0; c--)
      if (pending_credit[c]) begin
        pending_credit[c]   = 0;
        last_credit_sent[c] = cycle;
        body = body_credit(c, credit_total[c], next_seq[c]);
        return 1;
      end
    return 0;
  endfunction

  // Next block of a whole round. A turn holds the class, plus 8 for a
  // CREDIT block, and the block is made when it is sent.
  function automatic bit round_block(output logic [55:0] body);
    int c;
    if (round_turns.size() == 0 && cycle >= round_due) begin
      round_due += ack_interval;
      if (!busy())
        for (int k = num_classes - 1; k >= 0; k--)
          if (class_retried[k])
            round_turns.push_back(k);
      for (int k = 0; k < num_classes; k++)
        round_turns.push_back(k + 8);
    end
    if (round_turns.size() == 0)
      return 0;
    c = round_turns.pop_front();
    if (c < 8) begin
      body = body_ack(c, 0, expected_seq[c]);
    end else begin
      c -= 8;
      last_credit_sent[c] = cycle;
      body = body_credit(c, credit_total[c], next_seq[c]);
    end
    return 1;
  endfunction

  // One block of the turn of repeated ACK and CREDIT blocks.
  function automatic bit repeat_block(output logic [55:0] body);
    int turns = 2 * num_classes;
    if (whole_rounds)
      return round_block(body);
    if (cycle - last_repeat_cycle < ack_interval)
      return 0;
    last_repeat_cycle = cycle;
    for (int k = 0; k < turns; k++) begin
      int turn = repeat_turn;
      int c    = turn / 2;
      repeat_turn = (repeat_turn + 1) % turns;
      if (turn % 2 == 0) begin
        if (!class_retried[c])
          continue;
        if (drop_tx_acks[c] > 0) begin
          drop_tx_acks[c]--;
          return 0;
        end
        body = body_ack(c, 0, expected_seq[c]);
      end else begin
        last_credit_sent[c] = cycle;
        body = body_credit(c, credit_total[c], next_seq[c]);
      end
      return 1;
    end
    return 0;
  endfunction

  // Every path but a control block clears control_run on the way out.
  function automatic void next_block(output logic [1:0] header, output logic [63:0] payload,
                                     output bit is_idle);
    int run = control_run;
    next_block_body(header, payload, is_idle);
    if (control_run == run)
      control_run = 0;
  endfunction

  function automatic void next_block_body(output logic [1:0] header, output logic [63:0] payload,
                                          output bit is_idle);
    logic [55:0] body;
    bit          last;
    int          data_index;
    int          c;
    is_idle = 0;

    // restart
    if (!link_up) begin
      header  = HDR_CTRL;
      payload = control_payload(body_init(init_received, 1, own_tag, init_received ? far_tag : 8'h00));
      return;
    end
    if (init_owed && !job_active[0] && !job_active[1]) begin
      init_owed = 0;
      header    = HDR_CTRL;
      payload   = control_payload(body_init(1, 0, own_tag, far_tag));
      return;
    end

    // scripted restart: CREDIT blocks, idle blocks, then the restart
    if (restart_pending && !job_active[0] && !job_active[1]) begin
      header = HDR_CTRL;
      if (restart_lead.size() > 0) begin
        payload     = control_payload(restart_lead.pop_front());
        restart_due = cycle + restart_spacing;
        return;
      end
      if (cycle >= restart_due) begin
        restart_pending = 0;
        link_restart();
        far_tag       = restart_tag;
        far_tag_known = 1;
        payload = control_payload(body_init(1, 1, own_tag, far_tag));
        return;
      end
      payload = control_payload(body_idle());
      is_idle = 1;
      return;
    end

    // blocks queued by a test
    if (raw_blocks.size() > 0 && !job_active[0] && !job_active[1]) begin
      {payload, header} = raw_blocks.pop_front();
      return;
    end

    // express frame in flight
    if (job_active[1]) begin
      job_block(1, header, payload, last, data_index);
      apply_frame_errors(job_frame[1], data_index, header, payload);
      if (last)
        finish_job(1);
      return;
    end

    // preemptable frame in flight
    if (job_active[0] && !pre_suspended) begin
      if (at_suspend_point()) begin
        c = pick_class(1);
        if (c >= 0) begin
          pre_suspended = 1;
          header  = HDR_CTRL;
          body    = start_job(c);
          payload = start_payload(job_frame[1], body);
          return;
        end
      end
      job_block(0, header, payload, last, data_index);
      apply_frame_errors(job_frame[0], data_index, header, payload);
      if (last)
        finish_job(0);
      return;
    end

    // suspended: more express frames, then control blocks, then resume
    if (pre_suspended) begin
      c = pick_class(1);
      if (c >= 0) begin
        body    = start_job(c);
        header  = HDR_CTRL;
        payload = start_payload(job_frame[1], body);
        return;
      end
      if (control_in_suspension && control_run < 2 && control_block(body)) begin
        header  = HDR_CTRL;
        payload = control_payload(body);
        control_run++;
        return;
      end
      pre_suspended = 0;
      if (skip_resumes > 0) begin
        skip_resumes--;
        job_block(0, header, payload, last, data_index);
        if (last)
          finish_job(0);
        return;
      end
      header  = HDR_CTRL;
      payload = control_payload(body_resume(job_frame[0].cls));
      return;
    end

    // between frames
    c = pick_class(0);
    if ((c < 0 || control_run < 2) && control_block(body)) begin
      header  = HDR_CTRL;
      payload = control_payload(body);
      control_run++;
      if (body[7:0] == TYPE_ACK && corrupt_acks > 0) begin
        corrupt_acks--;
        payload[12] = ~payload[12];
      end else if (body[7:0] == TYPE_CREDIT && corrupt_credits > 0) begin
        corrupt_credits--;
        payload[14] = ~payload[14];
      end
      return;
    end
    if (c >= 0) begin
      body    = start_job(c);
      header  = HDR_CTRL;
      payload = start_payload(job_frame[class_express[c] ? 1 : 0], body);
      return;
    end
    if (repeat_block(body)) begin
      header  = HDR_CTRL;
      payload = control_payload(body);
      control_run++;
      return;
    end
    if (stale_answers) begin
      stale_answers_sent++;
      header  = HDR_CTRL;
      payload = control_payload(body_init(1, 0, own_tag, far_tag));
      return;
    end
    header  = HDR_CTRL;
    payload = control_payload(body_idle());
    is_idle = 1;
  endfunction

  function automatic logic [63:0] start_payload(tb_frame frame, logic [55:0] body);
    logic [63:0] payload = control_payload(body);
    if (frame.corrupt_start) begin
      frame.corrupt_start = 0;
      payload[20] = ~payload[20];
    end
    return payload;
  endfunction

  function automatic void apply_frame_errors(tb_frame frame, int data_index,
                                             inout logic [1:0] header, inout logic [63:0] payload);
    if (data_index < 0)
      return;
    if (frame.flip_block == data_index) begin
      frame.flip_block = -1;
      payload[13] = ~payload[13];
    end
    if (frame.header_error_block == data_index) begin
      frame.header_error_block = -1;
      header = 2'b00;
    end
    if (frame.idle_block == data_index) begin
      frame.idle_block = -1;
      header  = HDR_CTRL;
      payload = control_payload(body_idle());
    end
  endfunction

  // On request CREDIT blocks of the frame's class follow the frame.
  function automatic void finish_job(int slot);
    tb_frame frame = job_frame[slot];
    job_active[slot] = 0;
    repeat (frame.credits_after)
      extra_control.push_back(body_credit(frame.cls, credit_total[frame.cls], next_seq[frame.cls]));
    if (record_blocks) begin
      frame_beat_group.delete();
      foreach (current_beat_group[slot][k])
        frame_beat_group.push_back(current_beat_group[slot][k]);
      latency_frames++;
    end
  endfunction

  // ==========================================================================
  // Transmit: lanes, scrambler and markers
  // ==========================================================================

  function automatic void make_group(output logic [65:0] blocks [4], output int tags [4]);
    logic [1:0]  header;
    logic [63:0] payload;
    bit          is_idle;
    // The first marker waits until the far receiver can hold block lock.
    if (am_period > 0 && tx_lane_position >= am_first && (tx_lane_position - am_first) % am_period == 0) begin
      for (int i = 0; i < 4; i++) begin
        blocks[i] = {marker_payload(i), HDR_CTRL};
        tags[i]   = -1;
      end
      tx_lane_position++;
      return;
    end
    for (int i = 0; i < 4; i++) begin
      next_block(header, payload, is_idle);
      if (is_idle) begin
        if (inject_idle_bad_crc > 0) begin
          inject_idle_bad_crc--;
          payload[63] = ~payload[63];
        end else if (inject_idle_bad_type > 0) begin
          inject_idle_bad_type--;
          payload = control_payload({48'h0, 8'h99});
        end else if (inject_idle_bad_header > 0 && blocks_since_bad_header >= bad_header_gap) begin
          inject_idle_bad_header--;
          blocks_since_bad_header = -1;
          header = 2'b11;
        end
      end
      if (is_idle && inject_false_marker > 0 && i == inject_false_marker_lane) begin
        inject_false_marker--;
        blocks[i] = {marker_payload(i), HDR_CTRL};
      end else begin
        if (bad_headers_on_lane[i] > 0) begin
          bad_headers_on_lane[i]--;
          header = 2'b00;
        end
        blocks[i] = {scramble(tx_history[i], payload), header};
      end
      if (link_up && header == HDR_CTRL && payload[7:0] == TYPE_CREDIT)
        note_session_credit(int'(payload[10:8]));
      blocks_since_bad_header++;
      tags[i] = int'(tx_block_number);
      tx_block_number++;
    end
    tx_lane_position++;
  endfunction

  // ==========================================================================
  // Receive: ACK, NAK and CREDIT from the far end
  // ==========================================================================

  function automatic void receive_ack(int c, bit nak, int m);
    int b = base_seq(c);
    int freed;
    if (c >= num_classes) begin
      fail($sformatf("ACK for class %0d beyond NUM_CLASSES", c));
      return;
    end
    if (!class_retried[c])
      return;
    if (seq_distance(b, m) > seq_distance(b, next_seq[c]))
      return;
    freed = seq_distance(b, m);
    for (int k = 0; k < freed; k++) begin
      tb_frame done = window[c].pop_front();
      if (sent_scoreboard != null)
        sent_scoreboard.acknowledge(done);
    end
    if (freed > 0)
      ack_progress_cycle[c] = cycle;
    if (replay_index[c] >= 0) begin
      replay_index[c] -= freed;
      if (replay_index[c] < 0)
        replay_index[c] = 0;
      if (replay_index[c] >= window[c].size())
        replay_index[c] = -1;
    end
    if (nak) begin
      naks_received++;
      if (m != next_seq[c] && window[c].size() > 0) begin
        replay_index[c] = 0;
        replays_started++;
      end
    end else begin
      acks_received++;
    end
  endfunction

  function automatic void replay_timers();
    for (int c = 0; c < num_classes; c++)
      if (class_retried[c] && window[c].size() > 0 && replay_index[c] < 0
          && cycle - ack_progress_cycle[c] >= replay_timeout) begin
        replay_index[c]       = 0;
        ack_progress_cycle[c] = cycle;
        replays_started++;
      end
  endfunction

  // ==========================================================================
  // Receive: frames
  // ==========================================================================

  function automatic void credit_frames(int c, int count);
    credit_total[c] = (credit_total[c] + count) & 255;
    pending_credit[c] = 1;
  endfunction

  function automatic void receive_start(logic [63:0] payload, longint at_cycle, logic [63:0] at_time);
    int c       = int'(payload[10:8]);
    bit express = payload[11];
    int s       = int'(payload[19:12]);
    int slot    = express ? 1 : 0;
    int d;
    bit accept;
    bit duplicate = 0;

    if (c >= num_classes) begin
      fail($sformatf("START of class %0d beyond NUM_CLASSES", c));
      return;
    end
    if (express != class_express[c])
      fail($sformatf("START of class %0d has express %0d against its configuration", c, express));

    // structure
    if (express) begin
      if (open_active[1])
        fail("express START while an express frame is open");
      if (open_active[0] && !open_suspended) begin
        if (open_ended[0])
          fail("preemption between END and the last beat");
        else if (open_data_blocks[0] % 2 != 0)
          fail("preemption inside a beat");
        else if (open_data_blocks[0] < 8)
          fail($sformatf("preemption after %0d beats", open_data_blocks[0] / 2));
        open_suspended = 1;
        rx_preemptions++;
      end else if (open_active[0] && open_suspended) begin
        rx_second_express++;
      end
    end else if (open_active[0]) begin
      fail("preemptable START while a preemptable frame is open");
    end

    // sequence
    accept = 0;
    if (!link_up) begin
      accept = 0;
    end else if (drop_rx_starts[c] > 0) begin
      drop_rx_starts[c]--;
      accept = 0;
      open_frame[slot] = new(0, c, express);
      open_active[slot]      = 1;
      open_accept[slot]      = 0;
      open_duplicate[slot]   = 0;
      open_ended[slot]       = 0;
      open_data_blocks[slot] = 0;
      open_words[slot].delete();
      return;
    end else if (class_retried[c]) begin
      d = seq_distance(expected_seq[c], s);
      if (d == 0) begin
        accept = 1;
      end else if (d < 128) begin
        aheads_seen++;
        replay_seen_cycle[c] = cycle;
        if (!nak_sent[c] || cycle - nak_cycle[c] >= ack_interval) begin
          pending_nak[c] = 1;
          nak_sent[c]    = 1;
          nak_cycle[c]   = cycle;
        end
      end else begin
        duplicates_seen++;
        replay_seen_cycle[c] = cycle;
        pending_ack[c] = 1;
        duplicate = 1;
      end
    end else begin
      d = seq_distance(expected_seq[c], s);
      if (d > 0 && d < 128)
        credit_frames(c, d);
      if (d >= 128)
        fail($sformatf("class %0d START %0d behind the expected %0d: a frame counted as lost arrived",
                       c, s, expected_seq[c]));
      expected_seq[c] = (s + 1) & 255;
      accept = 1;
    end

    // a new frame needs credit
    if (accept && signed_8(credit_total[c] - s) <= 0)
      fail($sformatf("class %0d frame %0d sent without credit (total %0d)", c, s, credit_total[c]));

    open_frame[slot] = new(0, c, express);
    open_frame[slot].seq         = s;
    open_frame[slot].start_cycle = at_cycle;
    open_frame[slot].start_time  = at_time;
    open_active[slot]      = 1;
    open_accept[slot]      = accept;
    open_duplicate[slot]   = duplicate;
    open_ended[slot]       = 0;
    open_data_blocks[slot] = 0;
    open_crc[slot]         = frame_crc_seed(c, express, s);
    open_words[slot].delete();
    if (accept) begin
      note_new_start(c, at_cycle);
    end
    last_start_cycle[c] = at_cycle;
    last_start_seq[c]   = s;
  endfunction

  function automatic void note_new_start(int c, longint at_cycle);
    if (scoreboard == null)
      return;
    foreach (scoreboard.expected[c][k])
      if (scoreboard.expected[c][k].start_cycle < 0) begin
        scoreboard.expected[c][k].start_cycle = at_cycle;
        return;
      end
  endfunction

  function automatic int current_slot();
    if (open_active[1])
      return 1;
    if (open_active[0] && !open_suspended)
      return 0;
    return -1;
  endfunction

  function automatic void receive_data(logic [63:0] payload, longint at_cycle, logic [63:0] at_time);
    int slot = current_slot();
    if (slot < 0) begin
      fail("data block outside a frame");
      return;
    end
    open_words[slot].push_back(payload);
    open_data_blocks[slot]++;
    if (open_ended[slot] && open_data_blocks[slot] == open_last_needed[slot])
      complete_frame(slot, at_cycle, at_time);
  endfunction

  function automatic void receive_end(logic [63:0] payload);
    int slot = current_slot();
    int beats;
    if (slot < 0) begin
      fail("END outside a frame");
      return;
    end
    if (open_ended[slot] || open_data_blocks[slot] % 2 != 0) begin
      fail("END inside a beat");
      return;
    end
    open_ended[slot] = 1;
    open_crc[slot]   = payload[39:8];
    open_empty[slot] = int'(payload[43:40]);
    beats = open_data_blocks[slot] / 2 + 1;
    open_last_needed[slot] = open_data_blocks[slot] + ((open_empty[slot] >= 8) ? 1 : 2);
    if (beats > 16)
      fail($sformatf("frame of %0d beats", beats));
  endfunction

  function automatic void complete_frame(int slot, longint at_cycle, logic [63:0] at_time);
    tb_frame     frame = open_frame[slot];
    int          c = frame.cls;
    int          beats = (open_data_blocks[slot] + 1) / 2;
    int          length = beats * 16 - open_empty[slot];
    logic [31:0] crc = frame_crc_seed(c, frame.express, frame.seq);
    logic [127:0] beat;
    bit          crc_good;
    bit          padding_zero = 1;
    tb_frame     match;

    for (int k = 0; k < beats; k++) begin
      beat = '0;
      beat[63:0] = open_words[slot][2 * k];
      if (2 * k + 1 < open_words[slot].size())
        beat[127:64] = open_words[slot][2 * k + 1];
      crc = crc32_update(crc, beat);
      for (int j = 0; j < 16; j++)
        if (k * 16 + j < length)
          frame.data.push_back(beat[8*j +: 8]);
        else if (beat[8*j +: 8] != 8'h00)
          padding_zero = 0;
    end
    crc_good = (~crc == open_crc[slot]);
    frame.end_time  = at_time;
    open_active[slot] = 0;
    open_words[slot].delete();
    if (slot == 1 && open_active[0] && !open_suspended)
      fail("express frame ended while the preemptable frame was not suspended");

    if (!open_accept[slot]) begin
      frames_discarded++;
      if (open_duplicate[slot])
        resend_check(frame, crc_good);
      return;
    end
    if (!crc_good)
      fail($sformatf("class %0d frame %0d: CRC-32 %08h, computed %08h", c, frame.seq, open_crc[slot], ~crc));
    if (!padding_zero)
      fail($sformatf("class %0d frame %0d: bytes above the frame end are not zero", c, frame.seq));
    frame.error = !crc_good;

    if (class_retried[c]) begin
      if (crc_good) begin
        expected_seq[c] = (expected_seq[c] + 1) & 255;
        nak_sent[c]     = 0;
        pending_ack[c]  = 1;
      end else begin
        pending_nak[c] = 1;
        nak_sent[c]    = 1;
        nak_cycle[c]   = cycle;
        credit_total[c] = (credit_total[c] - 1) & 255;
      end
    end
    frames_delivered++;
    free_at.push_back(cycle);
    free_class.push_back(c);

    if (scoreboard == null)
      return;
    match = scoreboard.deliver(frame);
    if (match == null)
      return;
    match.seq = frame.seq;
    if (check_gate && schedule != null)
      gate_check(match, frame);
    if (match.accept_cycle > 0)
      delay_check(match, frame, at_cycle);
  endfunction

  // A replayed copy of a frame already delivered carries its bytes again.
  function automatic void resend_check(tb_frame frame, bit crc_good);
    if (!crc_good)
      fail($sformatf("class %0d frame %0d resent with a bad CRC-32", frame.cls, frame.seq));
    if (scoreboard == null)
      return;
    for (int k = scoreboard.history[frame.cls].size() - 1; k >= 0; k--)
      if (scoreboard.history[frame.cls][k].seq == frame.seq) begin
        if (!scoreboard.history[frame.cls][k].same_bytes(frame))
          fail($sformatf("class %0d frame id %0d seq %0d resent with other bytes than its first copy",
                         frame.cls, scoreboard.history[frame.cls][k].id, frame.seq));
        resends_compared++;
        return;
      end
  endfunction

  function automatic void delay_check(tb_frame sent, tb_frame seen, longint end_cycle);
    real delay_ns;
    int  c = sent.cls;
    last_delay_cycles = end_cycle - sent.accept_cycle;
    if (bound_from_cycle < 0 || sent.accept_cycle < bound_from_cycle || delay_bound_ns[c] <= 0.0)
      return;
    delay_ns = real'(last_delay_cycles) * period_ns;
    for (int k = c; k < 8; k++)
      if (replay_seen_cycle[k] >= 0
          && real'(end_cycle - replay_seen_cycle[k]) * period_ns < delay_bound_ns[c] + delay_ns)
        return;
    delays_checked[c]++;
    if (delay_ns > delay_max_ns[c])
      delay_max_ns[c] = delay_ns;
    if (delay_ns > delay_bound_ns[c] + fixed_latency_ns) begin
      longint accept_ns = longint'(seen.end_time >> 16) - longint'(delay_ns);
      fail($sformatf("class %0d frame id %0d seq %0d: %0.2f ns from acceptance to its last block, bound %0.2f + %0.2f ns",
                     c, sent.id, seen.seq, delay_ns, delay_bound_ns[c], fixed_latency_ns));
      if (schedule != null && schedule.active)
        $display("partner: frame id %0d accepted at cycle %0d (%0d ns, slot %0d), START at cycle %0d (%0d ns, slot %0d), last block at %0d ns",
                 sent.id, sent.accept_cycle, accept_ns, schedule.slot_index(64'(accept_ns) << 16),
                 seen.start_cycle, seen.start_time >> 16, schedule.slot_index(seen.start_time), seen.end_time >> 16);
    end
  endfunction

  // The last block must leave within the slot in which the frame started,
  // and before a change time that follows its start.
  function automatic void gate_check(tb_frame sent, tb_frame seen);
    gate_schedule list = schedule;
    longint       start_slot;
    longint       end_slot;
    logic [7:0]   mask;
    if (next_schedule != null) begin
      if (next_schedule.active && seen.start_time >= next_schedule.change_time)
        list = next_schedule;
      else if (next_schedule.active && seen.end_time >= next_schedule.change_time)
        fail($sformatf("class %0d frame id %0d ends at %0d ns, after the change time %0d ns",
                       seen.cls, sent.id, seen.end_time >> 16, next_schedule.change_time >> 16));
    end
    if (!list.active)
      return;
    if (seen.start_time < list.change_time) begin
      if (seen.end_time >= list.change_time)
        fail($sformatf("class %0d frame id %0d ends at %0d ns, after the change time %0d ns",
                       seen.cls, sent.id, seen.end_time >> 16, list.change_time >> 16));
      return;
    end
    start_slot = list.slot_index(seen.start_time);
    end_slot   = list.slot_index(seen.end_time);
    mask       = list.slot_mask(start_slot);
    if (!mask[seen.cls])
      fail($sformatf("class %0d frame id %0d starts at %0d ns in slot %0d with its gate closed",
                     seen.cls, sent.id, seen.start_time >> 16, start_slot));
    if (end_slot != start_slot)
      fail($sformatf("class %0d frame id %0d: last block at %0d ns, after its slot closed at %0d ns",
                     seen.cls, sent.id, seen.end_time >> 16, list.slot_end(start_slot) >> 16));
    gate_frames_checked++;
  endfunction

  function automatic void receive_resume(logic [63:0] payload);
    int c = int'(payload[10:8]);
    if (!open_active[0] || !open_suspended || open_active[1])
      fail($sformatf("RESUME of class %0d without a suspended frame", c));
    else if (open_frame[0].cls != c)
      fail($sformatf("RESUME of class %0d for a suspended frame of class %0d", c, open_frame[0].cls));
    else
      open_suspended = 0;
  endfunction

  // One held receive buffer of class c freed, oldest first.
  function automatic bit release_buffer(int c);
    foreach (free_class[k])
      if (free_class[k] == c) begin
        free_class.delete(k);
        free_at.delete(k);
        credit_frames(c, 1);
        return 1;
      end
    return 0;
  endfunction

  // Receive buffers of class c taken by frames delivered with _error, held
  // and given back as complete_frame does for a retried class.
  function automatic void take_error_buffers(int c, int count);
    repeat (count) begin
      credit_total[c] = (credit_total[c] - 1) & 255;
      free_at.push_back(cycle);
      free_class.push_back(c);
    end
    pending_credit[c] = 1;
  endfunction

  // Interface section 2.6: a CREDIT block acts only together with the
  // block kept before it of its class. The first block of a class after the
  // link came up is only kept. Of the two totals, the one with the smaller
  // headroom against the own next number is taken, so that a false block
  // adds no credit while the headroom is below zero. A block of a class
  // that is not implemented is discarded, and it fails as well, because the
  // design must never send one.
  function automatic void receive_credit(logic [63:0] payload);
    int c     = int'(payload[10:8]);
    int total = int'(payload[19:12]);
    int s     = int'(payload[27:20]);
    int d;
    bit agreed;
    if (c >= num_classes) begin
      fail($sformatf("CREDIT for class %0d beyond NUM_CLASSES", c));
      return;
    end
    if (!credit_kept[c]) begin
      credit_kept[c] = 1;
      kept_total[c]  = total;
      kept_next[c]   = s;
      return;
    end
    if (signed_8(total - next_seq[c]) < signed_8(kept_total[c] - next_seq[c]))
      far_credit[c] = total;
    else
      far_credit[c] = kept_total[c];
    agreed        = (s == kept_next[c]);
    kept_total[c] = total;
    kept_next[c]  = s;
    if (!class_retried[c] && agreed) begin
      d = seq_distance(expected_seq[c], s);
      if (d > 0 && d < 128) begin
        credit_frames(c, d);
        expected_seq[c] = s;
      end
    end
  endfunction

  // Link restart, interface section 2.7. A waiting end records every far
  // tag and ends its wait on ack with its own tag echoed, except that the
  // first INIT after its reset cannot answer the wait: if it echoes the
  // own tag, the end takes the tag plus 1 and waits on.
  function automatic void receive_init(logic [63:0] payload);
    bit         ack     = payload[8];
    bit         waiting = payload[9];
    logic [7:0] tag     = payload[23:16];
    logic [7:0] echoed  = payload[31:24];
    bit         first;
    if (hold_inits) begin
      held_inits++;
      if (ack)
        held_init_ack = 1;
      return;
    end
    if (!link_up && ack && !waiting && drop_rx_answers > 0) begin
      drop_rx_answers--;
      return;
    end
    if (!link_up) begin
      if (open_active[0] || open_active[1])
        clear_receive_frames();
      first             = fresh_after_reset;
      fresh_after_reset = 0;
      far_tag           = tag;
      far_tag_known     = 1;
      init_received     = 1;
      if (ack && echoed == own_tag) begin
        if (first) begin
          own_tag = own_tag + 8'd1;
          retags++;
        end else begin
          go_up();
        end
      end
    end else if ((waiting && !ack) || !far_tag_known || tag != far_tag) begin
      if (!restart_script) begin
        link_restart();
        far_tag       = tag;
        far_tag_known = 1;
      end else if (!restart_pending) begin
        begin_scripted_restart(tag);
      end
    end else if (waiting && ack && echoed == own_tag) begin
      init_owed = 1;
    end
  endfunction

  function automatic void decode_block(logic [1:0] header, logic [63:0] payload, longint at_cycle,
                                       logic [63:0] at_time, bit grace);
    logic [7:0] block_type;

    // The first group after the far end's reset comes from a scrambler
    // whose history does not match, so it is dropped unread.
    if (grace)
      return;
    if (header == HDR_DATA) begin
      receive_data(payload, at_cycle, at_time);
      return;
    end
    if (header != HDR_CTRL) begin
      fail($sformatf("invalid sync header %b", header));
      return;
    end
    if (crc8(payload[55:0]) != payload[63:56]) begin
      fail($sformatf("control block %016h with a wrong CRC-8", payload));
      return;
    end
    block_type = payload[7:0];
    if ((payload[55:0] & unused_bits(block_type)) != '0)
      fail($sformatf("control block %016h with unused bits set", payload));
    if (block_type == TYPE_IDLE && open_active[0] && open_suspended && !open_active[1])
      fail("IDLE block while a frame is suspended");
    if (block_type != TYPE_START && block_type != TYPE_RESUME && current_slot() >= 0
        && block_type != TYPE_END && block_type != TYPE_INIT)
      fail($sformatf("control block type %02h inside a frame", block_type));
    if (block_type == TYPE_ACK || block_type == TYPE_CREDIT) begin
      if (control_run_seen == 0)
        control_run_start = at_cycle;
      control_run_seen++;
    end else begin
      if (block_type == TYPE_START && control_run_seen > 2 && check_control_run)
        control_run_check(payload);
      control_run_seen = 0;
    end
    case (block_type)
      TYPE_IDLE: begin
        rx_idle_blocks++;
        if (check_idle && link_up)
          idle_check(at_cycle);
      end
      TYPE_INIT: receive_init(payload);
      TYPE_START:  receive_start(payload, at_cycle, at_time);
      TYPE_END:    receive_end(payload);
      TYPE_RESUME: receive_resume(payload);
      TYPE_ACK: begin
        if (log_acks)
          ack_log.push_back('{at_cycle, int'(payload[10:8]), payload[11], int'(payload[19:12])});
        if (int'(payload[10:8]) == ack_watch_class && !payload[11]) begin
          if (ack_watch_last >= 0) begin
            ack_watch_sum += at_cycle - ack_watch_last;
            ack_watch_count++;
          end
          ack_watch_last = at_cycle;
        end
        if (link_up) begin
          if (drop_rx_acks[int'(payload[10:8])] > 0 && !payload[11])
            drop_rx_acks[int'(payload[10:8])]--;
          else
            receive_ack(int'(payload[10:8]), payload[11], int'(payload[19:12]));
        end
      end
      TYPE_CREDIT: begin
        if (credit_watch && int'(payload[10:8]) < 8)
          note_credit_spacing(int'(payload[10:8]), int'(payload[19:12]), at_cycle);
        if (link_up)
          receive_credit(payload);
      end
      default: fail($sformatf("control block of unknown type %02h", block_type));
    endcase
  endfunction

  // More than two control blocks may go ahead of a START only if its frame
  // was not yet queued, with the allowance, when the first of them left.
  function automatic void control_run_check(logic [63:0] payload);
    int c = int'(payload[10:8]);
    if (scoreboard == null || c >= num_classes)
      return;
    foreach (scoreboard.expected[c][k]) begin
      tb_frame frame = scoreboard.expected[c][k];
      if (frame.start_cycle < 0) begin
        if (frame.accept_cycle > 0 && frame.accept_cycle + idle_allowance < control_run_start)
          fail($sformatf("%0d control blocks ahead of the START of class %0d frame id %0d, queued since cycle %0d",
                         control_run_seen, c, frame.id, frame.accept_cycle));
        return;
      end
    end
  endfunction

  // An idle block may not leave while a frame has been queued for longer
  // than the allowance and has not started. The allowance counts from
  // acceptance, as the interface states no extra gap between two frames
  // of one class.
  function automatic void idle_check(longint at_cycle);
    if (scoreboard == null)
      return;
    for (int c = 0; c < num_classes; c++)
      foreach (scoreboard.expected[c][k]) begin
        tb_frame frame = scoreboard.expected[c][k];
        if (idle_exempt[c])
          break;
        if (frame.start_cycle < 0) begin
          if (!frame.optional && frame.accept_cycle + idle_allowance < at_cycle)
            fail($sformatf("idle block while class %0d frame id %0d has been queued since cycle %0d, %0d cycles (far credit %0d, last START seq %0d at cycle %0d)",
                           c, frame.id, frame.accept_cycle, at_cycle - frame.accept_cycle,
                           signed_8(credit_total[c] - expected_seq[c]), last_start_seq[c], last_start_cycle[c]));
          break;
        end
      end
  endfunction

  // ==========================================================================
  // Receive: lanes, markers and deskew
  // ==========================================================================

  function automatic void capture(int lane, logic [65:0] block);
    rx_entry_t entry;
    entry.header     = block[1:0];
    entry.marker     = (block[1:0] == HDR_CTRL && block[65:2] == marker_payload(lane));
    entry.cycle      = cycle;
    entry.time_value = time_value;
    if (entry.marker)
      entry.payload = block[65:2];
    else
      entry.payload = descramble(rx_history[lane], block[65:2]);
    rx_lane[lane].push_back(entry);
  endfunction

  function automatic void process_groups();
    rx_entry_t group [4];
    int        markers;
    while (rx_lane[0].size() > 0 && rx_lane[1].size() > 0 && rx_lane[2].size() > 0
           && rx_lane[3].size() > 0) begin
      markers = 0;
      for (int i = 0; i < 4; i++) begin
        group[i] = rx_lane[i].pop_front();
        if (group[i].marker)
          markers++;
      end
      if (markers == 4) begin
        if (last_marker_position >= 0 && expected_am_period > 0) begin
          longint spacing = rx_lane_position - last_marker_position;
          if (spacing != expected_am_period && spacing != expected_am_period + 1)
            fail($sformatf("markers %0d blocks apart on each lane, AM_INTERVAL is %0d",
                           spacing, expected_am_period));
          else if (marker_spacing_seen == 0)
            marker_spacing_seen = int'(spacing);
        end
        last_marker_position = (expected_am_period > 0) ? rx_lane_position : -1;
        rx_lane_position++;
        continue;
      end
      if (markers != 0 && rx_grace == 0)
        fail($sformatf("markers on %0d of the four lanes", markers));
      rx_lane_position++;
      for (int i = 0; i < 4; i++)
        decode_block(group[i].header, group[i].payload, group[i].cycle, group[i].time_value,
                     rx_grace > 0);
      if (rx_grace > 0)
        rx_grace--;
    end
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  logic [65:0] group_blocks [4];
  int          group_tags [4];

  initial begin
    cycle             = 0;
    failures          = 0;
    restarts          = 0;
    retags            = 0;
    resends_compared  = 0;
    far_resets        = 0;
    held_inits        = 0;
    held_init_ack     = 0;
    stale_answers_sent = 0;
    own_tag           = 8'h00;
    far_tag           = 8'h00;
    restart_pending   = 0;
    restart_due       = -1;
    replays_started   = 0;
    naks_received     = 0;
    acks_received     = 0;
    frames_delivered  = 0;
    frames_discarded  = 0;
    duplicates_seen   = 0;
    aheads_seen       = 0;
    underruns         = 0;
    first_underrun_cycle = -1;
    rx_idle_blocks    = 0;
    blocks_since_bad_header = 0;
    for (int i = 0; i < 4; i++)
      bad_headers_on_lane[i] = 0;
    gate_frames_checked = 0;
    rx_preemptions    = 0;
    rx_second_express = 0;
    marker_spacing_seen = 0;
    latency_frames    = 0;
    last_delay_cycles = 0;
    scoreboard        = null;
    sent_scoreboard   = null;
    class_set_at_next_restart = $test$plusargs("class_set_at_next_restart");
    stale_duplicate   = $test$plusargs("stale_duplicate");
    resend_swapped    = $test$plusargs("resend_swapped");
    stale_frame       = null;
    stale_sent        = 0;
    swap_done         = 0;
    schedule          = null;
    next_schedule     = null;
    for (int c = 0; c < 8; c++) begin
      class_express[c]  = 0;
      class_retried[c]  = 0;
      rx_buffers[c]     = 16;
      drop_tx_acks[c]   = 0;
      drop_rx_acks[c]   = 0;
      drop_rx_starts[c] = 0;
      delay_bound_ns[c] = 0.0;
      delay_max_ns[c]   = 0.0;
      delays_checked[c] = 0;
      replay_seen_cycle[c] = -1;
      idle_exempt[c]    = 0;
      last_start_cycle[c] = -1;
      last_start_seq[c]   = -1;
      session_credits[c]  = 0;
    end
    reset_partner();
  end

  always @(posedge core_clk) begin
    cycle++;
    if (reset) begin
      reset_partner();
      line_valid <= 0;
      peer_ready <= '0;
      for (int i = 0; i < 4; i++) begin
        line_block[i] <= '0;
        line_tag[i]   <= -1;
      end
    end else begin
      // receive lanes
      if (peer_reset) begin
        for (int i = 0; i < 4; i++) begin
          rx_lane[i].delete();
          rx_started[i] = 0;
        end
        rx_grace = 1;
        last_marker_position = -1;
        clear_receive_frames();
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (peer_ready[i] && peer_valid[i]) begin
            capture(i, peer_block[i]);
            rx_started[i] = 1;
            if (lane_rate_pacing)
              rx_token[i] -= 1.0;
          end else if (peer_ready[i] && lane_rate_pacing) begin
            if (rx_started[i]) begin
              if (underruns == 0)
                first_underrun_cycle = cycle;
              underruns++;
            end
            rx_token[i] -= 1.0;
          end
        end
        process_groups();
      end

      // receive buffers freed
      // the far fabric keeps its buffers while hold_buffers is set
      while (!hold_buffers && free_at.size() > 0 && free_at[0] <= cycle) begin
        void'(free_at.pop_front());
        credit_frames(free_class.pop_front(), 1);
      end

      replay_timers();

      // transmit lanes
      if (line_valid)
        pushed_last = 1;
      else
        pushed_last = 0;
      if (!pushed_last && line_ready == 4'b1111) begin
        make_group(group_blocks, group_tags);
        for (int i = 0; i < 4; i++) begin
          line_block[i] <= group_blocks[i];
          line_tag[i]   <= group_tags[i];
        end
        line_valid <= 1;
      end else begin
        line_valid <= 0;
      end

      // receive pacing
      for (int i = 0; i < 4; i++) begin
        if (lane_rate_pacing) begin
          rx_token[i] += 1.0 / lane_block_cycles;
          if (rx_token[i] > 1.5)
            rx_token[i] = 1.5;
          peer_ready[i] <= (rx_token[i] >= 1.0);
        end else begin
          peer_ready[i] <= 1;
        end
      end
    end
  end

endmodule
