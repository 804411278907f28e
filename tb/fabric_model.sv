// ============================================================================
// fabric_model.sv : fabric streams and credits on the north edge
// ============================================================================

module fabric_model
  import epimac_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [127:0] fab_rx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic         fab_rx_sop,
  input  logic         fab_rx_eop,
  input  logic [3:0]   fab_rx_empty,
  input  logic [2:0]   fab_rx_class,
  input  logic         fab_rx_error,
  output logic [7:0]   fab_rx_credit,

  output logic [127:0] fab_tx_data,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [3:0]   fab_tx_empty,
  output logic [2:0]   fab_tx_class,
  input  logic [7:0]   fab_tx_credit
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  int      num_classes     = 8;
  bit      class_express [8];
  int      rx_buffers [8];
  int      rx_hold_cycles [8];
  int      ready_max_low   = 0;
  int      ready_low_percent = 0;
  int      tx_gap_percent  = 0;
  bit      ignore_credit   = 0;
  bit      present_in_reset = 0;
  bit      record_beats    = 0;
  int      delivery_bound [8];
  longint  delivery_max [8];

  frame_scoreboard to_far_end;
  frame_scoreboard from_far_end;

  // Bench fault, off in every run: +hide_resend keeps the first delivery
  // of a frame delivered before from the scoreboard.
  bit      hide_resend;

  // ==========================================================================
  // State
  // ==========================================================================

  longint  cycle;
  int      failures;
  string   first_failure;

  // transmit
  tb_frame tx_queue [$];
  tb_frame tx_frame;
  int      tx_beat;
  int      tx_credits [8];
  int      tx_credit_pulses [8];
  int      tx_frames_accepted;
  int      tx_beats_accepted;
  int      tx_oversize_sent;
  longint  tx_stall_cycles;
  bit      was_in_reset;
  int      reset_cycles;

  // receive
  tb_frame rx_open [8];
  bit      rx_open_active [8];
  int      rx_free [8];
  int      rx_owed [8];
  longint  rx_free_at [$];
  int      rx_free_class [$];
  int      rx_low_run;
  int      ready_forced_low;
  int      rx_frames;
  int      rx_error_frames;
  int      rx_beats;
  int      rx_error_class [8];
  realtime rx_beat_time [8][$];
  realtime last_beat_time [$];
  bit      must_error [8];
  longint  must_error_deadline [8];
  int      error_closes;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int      printed [string];

  function automatic void fail(string text);
    string kind = failure_kind(text);
    if (failures == 0)
      first_failure = $sformatf("fabric cycle %0d: %s", cycle, text);
    failures++;
    if (!printed.exists(kind))
      printed[kind] = 0;
    printed[kind]++;
    if (printed[kind] <= 3)
      $display("fabric cycle %0d: %s", cycle, text);
  endfunction

  function automatic void push_frame(tb_frame frame);
    tx_queue.push_back(frame);
  endfunction

  function automatic int queued();
    return tx_queue.size() + ((tx_frame != null) ? 1 : 0);
  endfunction

  function automatic void hold_ready_low(int cycles);
    ready_forced_low = cycles;
  endfunction

  // Frames open now must end with an error beat unless they end within
  // the grace cycles.
  function automatic void expect_error_close(int grace);
    for (int c = 0; c < 8; c++)
      if (rx_open_active[c]) begin
        must_error[c]          = 1;
        must_error_deadline[c] = cycle + grace;
      end
  endfunction

  function automatic int pending_error_closes();
    int total = 0;
    for (int c = 0; c < 8; c++)
      total += must_error[c] ? 1 : 0;
    return total;
  endfunction

  function automatic int open_frames();
    int total = 0;
    for (int c = 0; c < 8; c++)
      total += rx_open_active[c] ? 1 : 0;
    return total;
  endfunction

  function automatic int buffers_free(int c);
    return rx_free[c];
  endfunction

  // Next frame in queue order whose class is due and holds a credit. A
  // class whose first frame must wait is passed over whole, to keep order.
  // Credits may go below zero when the fabric is told to ignore them.
  function automatic tb_frame pick_frame();
    bit blocked [8];
    for (int c = 0; c < 8; c++)
      blocked[c] = 0;
    for (int k = 0; k < tx_queue.size(); k++) begin
      tb_frame frame = tx_queue[k];
      if (blocked[frame.cls])
        continue;
      if (frame.ready_cycle <= cycle && (ignore_credit || tx_credits[frame.cls] > 0)) begin
        tx_queue.delete(k);
        tx_credits[frame.cls]--;
        return frame;
      end
      blocked[frame.cls] = 1;
    end
    return null;
  endfunction

  function automatic void drive_beat();
    logic [127:0] data = tx_frame.beat(tx_beat);
    int           beats = tx_frame.beats();
    // bytes above the frame end must be ignored, so send noise there
    for (int j = 0; j < 16; j++)
      if (tx_beat * 16 + j >= tx_frame.data.size())
        data[8*j +: 8] = 8'($urandom);
    fab_tx_data  <= data;
    fab_tx_valid <= 1;
    fab_tx_sop   <= (tx_beat == 0);
    fab_tx_eop   <= (tx_beat == beats - 1);
    fab_tx_empty <= (tx_beat == beats - 1) ? 4'(tx_frame.empty() % 16) : 4'h0;
    fab_tx_class <= 3'(tx_frame.cls);
  endfunction

  function automatic void idle_tx();
    fab_tx_valid <= 0;
    fab_tx_sop   <= 0;
    fab_tx_eop   <= 0;
    fab_tx_empty <= 0;
    fab_tx_data  <= {4{$urandom}};
    fab_tx_class <= 3'($urandom);
  endfunction

  // A frame cut by reset is lost; one not yet started goes back in line.
  function automatic void reset_state();
    if (tx_frame != null && tx_beat == 0)
      tx_queue.push_front(tx_frame);
    tx_frame = null;
    for (int c = 0; c < 8; c++) begin
      tx_credits[c]       = 0;
      tx_credit_pulses[c] = 0;
      rx_open_active[c]   = 0;
      must_error[c]       = 0;
      rx_free[c]          = rx_buffers[c];
      rx_owed[c]          = rx_buffers[c];
      rx_beat_time[c].delete();
    end
    rx_free_at.delete();
    rx_free_class.delete();
    rx_low_run = 0;
  endfunction

  // ==========================================================================
  // Receive stream
  // ==========================================================================

  function automatic void deliver(tb_frame frame);
    tb_frame match;
    longint  delay;
    if (from_far_end == null)
      return;
    if (hide_resend && !frame.error)
      foreach (from_far_end.history[frame.cls][k])
        if (from_far_end.history[frame.cls][k].same_bytes(frame)) begin
          hide_resend = 0;
          $display("fabric: class %0d frame id %0d delivered again, hidden from the scoreboard", frame.cls,
                   from_far_end.history[frame.cls][k].id);
          return;
        end
    match = from_far_end.deliver(frame);
    if (match == null)
      return;
    if (match.start_cycle < 0)
      return;
    delay = cycle - match.start_cycle;
    if (delay > delivery_max[frame.cls])
      delivery_max[frame.cls] = delay;
    if (delivery_bound[frame.cls] > 0 && delay > delivery_bound[frame.cls])
      fail($sformatf("class %0d frame id %0d delivered %0d cycles after its START, bound %0d",
                     frame.cls, match.id, delay, delivery_bound[frame.cls]));
  endfunction

  function automatic void receive_beat();
    int      c = int'(fab_rx_class);
    int      length;
    tb_frame frame;
    rx_beats++;
    if (c >= num_classes) begin
      fail($sformatf("beat of class %0d beyond NUM_CLASSES", c));
      return;
    end
    if (fab_rx_empty != 0 && !fab_rx_eop)
      fail($sformatf("class %0d beat with empty %0d and no eop", c, fab_rx_empty));
    if (fab_rx_error && !fab_rx_eop)
      fail($sformatf("class %0d beat with error and no eop", c));

    if (fab_rx_sop) begin
      if (rx_open_active[c])
        fail($sformatf("class %0d sop inside an open frame", c));
      begin
        if (open_frames() >= 2)
          fail($sformatf("class %0d sop with two frames already open", c));
        for (int k = 0; k < 8; k++)
          if (rx_open_active[k] && class_express[k] == class_express[c])
            fail($sformatf("class %0d sop while class %0d of the same kind is open", c, k));
        if (rx_free[c] <= 0)
          fail($sformatf("class %0d frame without a free receive buffer", c));
        else
          rx_free[c]--;
        rx_open[c] = new(0, c, class_express[c]);
        rx_open_active[c] = 1;
        rx_beat_time[c].delete();
      end
    end else if (!rx_open_active[c]) begin
      fail($sformatf("class %0d beat without sop outside a frame", c));
      return;
    end

    // An express frame runs to its end once started, apart from the error
    // beats that close open frames.
    if (!class_express[c] && !(fab_rx_eop && fab_rx_error))
      for (int k = 0; k < 8; k++)
        if (rx_open_active[k] && class_express[k])
          fail($sformatf("class %0d beat while express class %0d is open", c, k));

    frame = rx_open[c];
    if (record_beats)
      rx_beat_time[c].push_back($realtime);
    if (!fab_rx_error) begin
      length = fab_rx_eop ? 16 - int'(fab_rx_empty) : 16;
      for (int j = 0; j < length; j++)
        frame.data.push_back(fab_rx_data[8*j +: 8]);
    end
    if (frame.beats() > 16 && !fab_rx_error)
      fail($sformatf("class %0d frame longer than 16 beats", c));

    if (fab_rx_eop) begin
      if (must_error[c]) begin
        if (fab_rx_error)
          error_closes++;
        else if (cycle > must_error_deadline[c])
          fail($sformatf("class %0d frame open across a lane reset ends without error", c));
        must_error[c] = 0;
      end
      rx_open_active[c] = 0;
      frame.error = fab_rx_error;
      rx_frames++;
      if (fab_rx_error) begin
        rx_error_frames++;
        rx_error_class[c]++;
      end
      if (record_beats) begin
        last_beat_time = rx_beat_time[c];
      end
      rx_free_at.push_back(cycle + rx_hold_cycles[c]);
      rx_free_class.push_back(c);
      deliver(frame);
    end
  endfunction

  // ==========================================================================
  // Clocked behaviour
  // ==========================================================================

  initial begin
    cycle        = 0;
    failures     = 0;
    hide_resend  = $test$plusargs("hide_resend");
    was_in_reset = 0;
    reset_cycles = 0;
    tx_frame     = null;
    fab_rx_ready  = 0;
    fab_rx_credit = '0;
    fab_tx_valid  = 0;
    fab_tx_sop    = 0;
    fab_tx_eop    = 0;
    fab_tx_empty  = '0;
    fab_tx_class  = '0;
    fab_tx_data   = '0;
    for (int c = 0; c < 8; c++) begin
      rx_buffers[c]     = 4;
      rx_hold_cycles[c] = 0;
      rx_error_class[c] = 0;
      delivery_bound[c] = 0;
      delivery_max[c]   = 0;
      must_error[c]     = 0;
      rx_open_active[c] = 0;
      tx_credits[c]     = 0;
      tx_credit_pulses[c] = 0;
      rx_free[c]        = 0;
      rx_owed[c]        = 0;
    end
    error_closes       = 0;
    tx_frames_accepted = 0;
    tx_beats_accepted  = 0;
    tx_oversize_sent   = 0;
    tx_stall_cycles    = 0;
    rx_low_run         = 0;
    ready_forced_low   = 0;
    rx_frames          = 0;
    rx_error_frames    = 0;
    rx_beats           = 0;
    to_far_end         = null;
    from_far_end       = null;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && fab_tx_ready === 1'b1)
        fail("fab_tx_ready high during reset");
      if (reset_cycles > 1 && fab_rx_valid === 1'b1)
        fail("fab_rx_valid high during reset");
      if (!was_in_reset)
        reset_state();
      was_in_reset = 1;
      fab_rx_ready  <= 0;
      fab_rx_credit <= '0;
      if (present_in_reset && tx_frame == null && tx_queue.size() > 0) begin
        tx_frame = tx_queue.pop_front();
        tx_credits[tx_frame.cls]--;
        tx_beat  = 0;
      end
      if (present_in_reset && tx_frame != null)
        drive_beat();
      else
        idle_tx();
    end else begin
      was_in_reset = 0;
      reset_cycles = 0;

      // transmit credits
      for (int c = 0; c < 8; c++)
        if (fab_tx_credit[c]) begin
          tx_credit_pulses[c]++;
          if (c >= num_classes)
            fail($sformatf("fab_tx_credit pulse for class %0d beyond NUM_CLASSES", c));
          else
            tx_credits[c]++;
          if (tx_credits[c] > 64 / num_classes)
            fail($sformatf("class %0d holds %0d transmit credits, more than %0d slots",
                           c, tx_credits[c], 64 / num_classes));
        end

      // transmit handshake
      if (fab_tx_valid && fab_tx_ready) begin
        tx_beats_accepted++;
        if (tx_beat == tx_frame.beats() - 1) begin
          tx_frame.accept_cycle = cycle;
          if (tx_frame.beats() <= 16) begin
            tx_frames_accepted++;
            if (to_far_end != null)
              to_far_end.push(tx_frame);
          end else begin
            tx_oversize_sent++;
          end
          tx_frame = null;
        end else begin
          tx_beat++;
        end
      end else if (fab_tx_valid) begin
        tx_stall_cycles++;
      end

      // next transmit beat
      if (fab_tx_valid && !fab_tx_ready) begin
        // hold the beat
      end else if (tx_frame != null && $urandom_range(99) >= tx_gap_percent) begin
        drive_beat();
      end else if (tx_frame == null && tx_queue.size() > 0 && $urandom_range(99) >= tx_gap_percent) begin
        tx_frame = pick_frame();
        tx_beat  = 0;
        if (tx_frame != null)
          drive_beat();
        else
          idle_tx();
      end else begin
        idle_tx();
      end

      // receive handshake
      if (fab_rx_valid && fab_rx_ready)
        receive_beat();

      // receive buffers freed, then credit pulses
      while (rx_free_at.size() > 0 && rx_free_at[0] <= cycle) begin
        int c;
        void'(rx_free_at.pop_front());
        c = rx_free_class.pop_front();
        rx_free[c]++;
        rx_owed[c]++;
      end
      for (int c = 0; c < 8; c++) begin
        if (rx_owed[c] > 0 && c < num_classes) begin
          fab_rx_credit[c] <= 1;
          rx_owed[c]--;
        end else begin
          fab_rx_credit[c] <= 0;
        end
      end

      // receive pacing
      if (ready_forced_low > 0) begin
        ready_forced_low--;
        fab_rx_ready <= 0;
        rx_low_run++;
      end else if (ready_low_percent > 0 && rx_low_run < ready_max_low
                   && $urandom_range(99) < ready_low_percent) begin
        fab_rx_ready <= 0;
        rx_low_run++;
      end else begin
        fab_rx_ready <= 1;
        rx_low_run = 0;
      end
    end
  end

endmodule
