// ============================================================================
// epimac_tb_pkg.sv : line format helpers and frames for the testbench
// ============================================================================

package epimac_tb_pkg;

  // ==========================================================================
  // Line format
  // ==========================================================================

  localparam logic [1:0]  HDR_DATA    = 2'b10;
  localparam logic [1:0]  HDR_CTRL    = 2'b01;

  localparam logic [7:0]  TYPE_IDLE   = 8'h1E;
  localparam logic [7:0]  TYPE_INIT   = 8'h2D;
  localparam logic [7:0]  TYPE_START  = 8'h33;
  localparam logic [7:0]  TYPE_END    = 8'h4B;
  localparam logic [7:0]  TYPE_RESUME = 8'h55;
  localparam logic [7:0]  TYPE_ACK    = 8'h66;
  localparam logic [7:0]  TYPE_CREDIT = 8'h78;

  localparam logic [55:0] MARKER_BODY = 56'hB34CE11E7A85C2;

  function automatic logic [63:0] marker_payload(int lane);
    return {MARKER_BODY, 8'h40 + 8'(lane)};
  endfunction

  // ==========================================================================
  // CRC-8 and CRC-32
  // ==========================================================================

  function automatic logic [7:0] crc8(logic [55:0] body);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 0; i < 56; i++) begin
      feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [63:0] control_payload(logic [55:0] body);
    return {crc8(body), body};
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [127:0] beat);
    logic feedback;
    for (int i = 0; i < 128; i++) begin
      feedback = crc[0] ^ beat[i];
      crc = (crc >> 1) ^ (feedback ? 32'hEDB88320 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc_seed(int cls, bit express, int seq);
    return 32'hFFFFFFFF ^ {20'h0, 8'(seq), express, 3'(cls)};
  endfunction

  // ==========================================================================
  // Scrambler x^58 + x^39 + 1
  // ==========================================================================

  // history[0] holds the latest line bit, history[38] and history[57] the
  // bits 39 and 58 places earlier
  function automatic logic [63:0] scramble(inout logic [57:0] history, input logic [63:0] data);
    logic [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = data[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return line;
  endfunction

  function automatic logic [63:0] descramble(inout logic [57:0] history, input logic [63:0] line);
    logic [63:0] data;
    for (int i = 0; i < 64; i++) begin
      data[i] = line[i] ^ history[38] ^ history[57];
      history = {history[56:0], line[i]};
    end
    return data;
  endfunction

  // ==========================================================================
  // Control block bodies
  // ==========================================================================

  function automatic logic [55:0] body_init(bit ack, bit waiting, logic [7:0] own_tag, logic [7:0] echoed_tag);
    logic [55:0] body = '0;
    body[7:0]   = TYPE_INIT;
    body[8]     = ack;
    body[9]     = waiting;
    body[23:16] = own_tag;
    body[31:24] = echoed_tag;
    return body;
  endfunction

  // Bits that every control type sends as 0.
  function automatic logic [55:0] unused_bits(logic [7:0] block_type);
    case (block_type)
      TYPE_IDLE:   return 56'hFFFFFFFFFFFF00;
      TYPE_INIT:   return 56'hFFFFFF0000FC00;
      TYPE_START:  return 56'hFFFFFFFFF00000;
      TYPE_END:    return 56'hFFF00000000000;
      TYPE_RESUME: return 56'hFFFFFFFFFFF800;
      TYPE_ACK:    return 56'hFFFFFFFFF00000;
      TYPE_CREDIT: return 56'hFFFFFFF0000000;
      default:     return '0;
    endcase
  endfunction

  function automatic logic [55:0] body_start(int cls, bit express, int seq);
    logic [55:0] body = '0;
    body[7:0]   = TYPE_START;
    body[10:8]  = 3'(cls);
    body[11]    = express;
    body[19:12] = 8'(seq);
    return body;
  endfunction

  function automatic logic [55:0] body_end(logic [31:0] crc, int empty);
    logic [55:0] body = '0;
    body[7:0]   = TYPE_END;
    body[39:8]  = crc;
    body[43:40] = 4'(empty);
    return body;
  endfunction

  function automatic logic [55:0] body_resume(int cls);
    logic [55:0] body = '0;
    body[7:0]  = TYPE_RESUME;
    body[10:8] = 3'(cls);
    return body;
  endfunction

  function automatic logic [55:0] body_ack(int cls, bit nak, int seq);
    logic [55:0] body = '0;
    body[7:0]   = TYPE_ACK;
    body[10:8]  = 3'(cls);
    body[11]    = nak;
    body[19:12] = 8'(seq);
    return body;
  endfunction

  function automatic logic [55:0] body_credit(int cls, int total, int next_seq);
    logic [55:0] body = '0;
    body[7:0]   = TYPE_CREDIT;
    body[10:8]  = 3'(cls);
    body[19:12] = 8'(total);
    body[27:20] = 8'(next_seq);
    return body;
  endfunction

  function automatic logic [55:0] body_idle();
    logic [55:0] body = '0;
    body[7:0] = TYPE_IDLE;
    return body;
  endfunction

  // mod-256 helpers
  function automatic int seq_distance(int from, int to);
    return (to - from) & 255;
  endfunction

  // A failure message with its numbers taken out, so that repeats of one
  // kind of failure are printed only a few times.
  function automatic string failure_kind(string text);
    string kind = "";
    foreach (text[k])
      if (text[k] < "0" || text[k] > "9")
        kind = {kind, string'(text[k])};
    return kind;
  endfunction

  function automatic int signed_8(int value);
    int v = value & 255;
    return (v >= 128) ? v - 256 : v;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  class tb_frame;
    int               id;
    int               cls;
    bit               express;
    byte unsigned     data[$];
    int               seq;
    bit               error;
    longint           accept_cycle;
    longint           start_cycle;
    logic [63:0]      start_time;
    logic [63:0]      end_time;
    int               suspend_after;
    bit               corrupt_start;
    int               flip_block;
    int               header_error_block;
    int               idle_block;
    bit               drop_end;
    int               credits_after;
    longint           ready_cycle;
    bit               optional;
    int               send_mark;
    int               delivery_mark;

    function new(int frame_id, int frame_class, bit frame_express);
      id                 = frame_id;
      cls                = frame_class;
      express            = frame_express;
      seq                = -1;
      error              = 0;
      accept_cycle       = 0;
      start_cycle        = -1;
      start_time         = '0;
      end_time           = '0;
      suspend_after      = 0;
      corrupt_start      = 0;
      flip_block         = -1;
      header_error_block = -1;
      idle_block         = -1;
      drop_end           = 0;
      credits_after      = 0;
      ready_cycle        = 0;
      optional           = 0;
      send_mark          = 0;
      delivery_mark      = 0;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function int empty();
      return beats() * 16 - data.size();
    endfunction

    function logic [127:0] beat(int k);
      logic [127:0] value = '0;
      for (int j = 0; j < 16; j++)
        if (k * 16 + j < data.size())
          value[8*j +: 8] = data[k * 16 + j];
      return value;
    endfunction

    // data blocks in line order: two per beat, one for a last beat with
    // eight or more empty bytes
    function int data_blocks();
      return 2 * beats() - ((empty() >= 8) ? 1 : 0);
    endfunction

    function logic [31:0] line_crc(int number);
      logic [31:0] crc = frame_crc_seed(cls, express, number);
      for (int k = 0; k < beats(); k++)
        crc = crc32_update(crc, beat(k));
      return ~crc;
    endfunction

    function bit same_bytes(tb_frame other);
      if (other.data.size() != data.size())
        return 0;
      for (int j = 0; j < data.size(); j++)
        if (other.data[j] != data[j])
          return 0;
      return 1;
    endfunction

    // The id goes in the first bytes so that frames of a class differ.
    function void fill_random(int length);
      data.delete();
      for (int j = 0; j < length; j++)
        data.push_back(8'($urandom));
      for (int j = 0; j < 3 && j < length; j++)
        data[j] = 8'(id >> (8 * j));
    endfunction
  endclass

  // ==========================================================================
  // Per-class scoreboard
  // ==========================================================================

  // Expected frames of one direction, in order per class. A retried class
  // delivers every required frame exactly once. Another class delivers each
  // frame at most once, and loses none when lossless is set. An optional
  // frame may be skipped or delivered once.
  //
  // A frame comes twice only across a link restart of its sender, which
  // sends its unacknowledged frames again from number 0 ahead of new ones.
  // After the restart a class first delivers, at most, a leading run of the
  // frames that were still on their way (late copies, kept in late), and
  // then every resent frame in order. A late copy can be told from the
  // resend only when the resend has some frame ahead of it, so a delivery
  // that fits both is taken as the resend and kept in echo, until a second
  // copy of the first one shows that they were late copies.
  class frame_scoreboard;
    string   name;
    tb_frame expected[8][$];
    bit      retried[8];
    bit      lossless;
    int      delivered[8];
    int      lost[8];
    int      errored[8];
    int      failures;
    string   first_failure;
    tb_frame history[8][$];
    tb_frame late[8][$];
    bit      late_head[8][$];
    tb_frame echo[8][$];
    int      ahead[8];
    tb_frame recent[8][$];
    bit      resume_open[8];
    int      deliveries;
    tb_frame acknowledged[$];

    function new(string board_name);
      name     = board_name;
      lossless   = 1;
      failures   = 0;
      deliveries = 0;
      for (int c = 0; c < 8; c++) begin
        retried[c]   = 0;
        delivered[c] = 0;
        lost[c]      = 0;
        errored[c]   = 0;
        resume_open[c] = 0;
        ahead[c]       = 0;
      end
    endfunction

    int      printed [string];

    function void fail(string text);
      string kind = failure_kind(text);
      if (failures == 0)
        first_failure = {name, ": ", text};
      failures++;
      if (!printed.exists(kind))
        printed[kind] = 0;
      printed[kind]++;
      if (printed[kind] <= 3)
        $display("%s: %s", name, text);
    endfunction

    function void push(tb_frame frame);
      frame.optional = 0;
      expected[frame.cls].push_back(frame);
    endfunction

    // Frames still held inside a block that is reset may or may not arrive.
    function void make_optional();
      acknowledged.delete();
      for (int c = 0; c < 8; c++)
        foreach (expected[c][k])
          expected[c][k].optional = 1;
    endfunction

    // Frames queued in a block at its reset and not yet started are lost
    // with the queue, so they may never arrive.
    function void forget_unstarted();
      for (int c = 0; c < 8; c++)
        for (int k = expected[c].size() - 1; k >= 0; k--)
          if (expected[c][k].start_cycle < 0)
            expected[c].delete(k);
    endfunction

    // Link restart of a sender that knows its unacknowledged frames, given
    // in order per class (interface sections 2.5 and 2.7). Each is required
    // again in its resend place ahead of the later frames of its class (if
    // the class set in force after the restart still retries it), and
    // those not yet delivered may first come once late. Frames acknowledged
    // before the restart and not yet delivered stay ahead of both. A frame
    // optional since the receiver's reset cannot be on its way any more.
    // Frames not yet started follow the resend, which is numbered first,
    // also when every resent frame was delivered before the restart and
    // none of them is expected any more.
    function void restart_with(tb_frame frames[$]);
      tb_frame resent[8][$];
      foreach (frames[k])
        resent[frames[k].cls].push_back(frames[k]);
      for (int c = 0; c < 8; c++) begin
        bit head = 1;
        int first = -1;
        echo[c].delete();
        if (resent[c].size() == 0)
          continue;

        foreach (expected[c][j]) begin
          if (first < 0 && expected[c][j].start_cycle < 0)
            first = j;
          foreach (resent[c][k])
            if (first < 0 && expected[c][j] == resent[c][k])
              first = j;
        end
        foreach (resent[c][k])
          for (int j = expected[c].size() - 1; j >= 0; j--)
            if (expected[c][j] == resent[c][k]) begin
              if (!expected[c][j].optional) begin
                late[c].push_back(expected[c][j]);
                late_head[c].push_back(head);
                head = 0;
              end
              expected[c].delete(j);
            end

        ahead[c] = (first < 0) ? expected[c].size() : first;
        for (int k = resent[c].size() - 1; k >= 0; k--) begin
          if (retried[c])
            resent[c][k].optional = 0;
          else if (resent[c][k].delivery_mark > 0)
            resent[c][k].optional = 1;
          expected[c].insert(ahead[c], resent[c][k]);
        end
      end
    endfunction

    // Link restart of a sender whose unacknowledged frames are not known
    // here. It sends again from some frame it delivered, and every later
    // delivery of that class follows in order.
    function void allow_recent();
      for (int c = 0; c < 8; c++) begin
        echo[c].delete();
        resume_open[c] = retried[c] && recent[c].size() > 0;
      end
    endfunction

    // The sender lost its queue in a reset, so nothing delivered before
    // comes again.
    function void forget_recent();
      for (int c = 0; c < 8; c++) begin
        recent[c].delete();
        resume_open[c] = 0;
      end
    endfunction

    // Frames that must still arrive.
    function int outstanding(int cls);
      int total = 0;
      if (!retried[cls] && !lossless)
        return 0;
      foreach (expected[cls][k])
        if (!expected[cls][k].optional)
          total++;
      return total;
    endfunction

    function int outstanding_all();
      int total = 0;
      for (int c = 0; c < 8; c++)
        total += outstanding(c);
      return total;
    endfunction

    // Returns the expected frame that matches, or null.
    function tb_frame deliver(tb_frame frame);
      int      c = frame.cls;
      int      place = -1;
      int      copy = -1;
      bit      clean = 1;
      tb_frame match;
      if (frame.error) begin
        errored[c]++;
        return null;
      end

      for (int k = 0; k < expected[c].size() && place < 0; k++) begin
        if (expected[c][k].same_bytes(frame))
          place = k;
        else if (!expected[c][k].optional)
          clean = 0;
      end

      // late copy, the next of its run or the first of a later restart's
      foreach (late[c][k])
        if (copy < 0 && (k == 0 || late_head[c][k]) && late[c][k].same_bytes(frame))
          copy = k;
      if (copy >= 0) begin
        match = late[c][copy];
        for (int k = 0; k <= copy; k++) begin
          void'(late[c].pop_front());
          void'(late_head[c].pop_front());
        end
        if (place >= 0 && clean) begin
          echo[c].push_back(match);
          take_expected(c, place, match);
        end else begin
          skip_expected(c, ahead[c], match);
        end
        remember(match);
        return match;
      end

      // first frame taken both ways comes again: all were late copies
      if (echo[c].size() > 0 && echo[c][0].same_bytes(frame)) begin
        match = echo[c][0];
        for (int k = echo[c].size() - 1; k >= 1; k--)
          expected[c].push_front(echo[c][k]);
        close_restart(c);
        remember(match);
        return match;
      end

      // resend from a frame delivered before the sender's restart
      if (resume_open[c]) begin
        resume_open[c] = 0;
        for (int k = recent[c].size() - 1; k >= 0; k--)
          if (recent[c][k].same_bytes(frame)) begin
            match = recent[c][k];
            for (int j = recent[c].size() - 1; j > k; j--) begin
              recent[c][j].optional = 0;
              expected[c].push_front(recent[c][j]);
            end
            close_restart(c);
            remember(match);
            return match;
          end
      end

      if (place >= 0) begin
        match = expected[c][place];
        if (place >= ahead[c])
          close_restart(c);
        take_expected(c, place, match);
        overtaken(match);
        remember(match);
        return match;
      end

      foreach (history[c][k])
        if (history[c][k].same_bytes(frame)) begin
          fail($sformatf("class %0d frame id %0d delivered again", c, history[c][k].id));
          return null;
        end
      fail($sformatf("class %0d frame of %0d bytes (id field %0d) matches no expected frame, %0d outstanding",
                     c, frame.data.size(), frame_id_field(frame), expected[c].size()));
      return null;
    endfunction

    // The resend has begun: late copies can no longer come.
    function void close_restart(int c);
      late[c].delete();
      late_head[c].delete();
      echo[c].delete();
      resume_open[c] = 0;
      ahead[c]       = 0;
    endfunction

    // Drops the first count entries, a required one as lost, before match.
    function void skip_expected(int c, int count, tb_frame match);
      for (int j = 0; j < count; j++) begin
        if (!expected[c][0].optional) begin
          lost[c]++;
          if (retried[c] || lossless)
            fail($sformatf("class %0d frame id %0d missing before id %0d",
                           c, expected[c][0].id, match.id));
        end
        void'(expected[c].pop_front());
        if (ahead[c] > 0)
          ahead[c]--;
      end
    endfunction

    function void take_expected(int c, int place, tb_frame match);
      skip_expected(c, place, match);
      void'(expected[c].pop_front());
      if (ahead[c] > 0)
        ahead[c]--;
    endfunction

    function void remember(tb_frame match);
      int c = match.cls;
      deliveries++;
      match.delivery_mark = deliveries;
      foreach (acknowledged[k])
        if (acknowledged[k] == match) begin
          acknowledged.delete(k);
          break;
        end
      delivered[c]++;
      history[c].push_back(match);
      if (history[c].size() > 64)
        void'(history[c].pop_front());
      recent[c].push_back(match);
      if (recent[c].size() > 64)
        void'(recent[c].pop_front());
    endfunction

    function int frame_id_field(tb_frame frame);
      int value = 0;
      for (int j = 0; j < 3 && j < frame.data.size(); j++)
        value |= int'(frame.data[j]) << (8 * j);
      return value;
    endfunction

    // A frame that the far end saw acknowledged must reach the fabric after
    // its first START since the last link restart, which send_mark holds as
    // a delivery count. A copy delivered before that START does not count,
    // because the restart set the expected number back to 0.
    function void acknowledge(tb_frame frame);
      if (frame.delivery_mark <= frame.send_mark)
        acknowledged.push_back(frame);
    endfunction

    // Frames of a class leave fab_rx in the order of their STARTs, so an
    // acknowledged frame started ahead of a resent or new frame that is
    // delivered can no longer come.
    function void overtaken(tb_frame match);
      for (int k = acknowledged.size() - 1; k >= 0; k--)
        if (acknowledged[k].cls == match.cls && acknowledged[k] != match
            && acknowledged[k].start_cycle < match.start_cycle) begin
          fail($sformatf("class %0d frame id %0d acknowledged but not delivered since its first START after the restart, overtaken by id %0d",
                         match.cls, acknowledged[k].id, match.id));
          acknowledged.delete(k);
        end
    endfunction

    function void final_check(bit drained);
      foreach (acknowledged[k])
        fail($sformatf("class %0d frame id %0d acknowledged but not delivered since its first START after the restart",
                       acknowledged[k].cls, acknowledged[k].id));
      for (int c = 0; c < 8; c++)
        if (drained && outstanding(c) > 0)
          fail($sformatf("class %0d: %0d frame(s) never delivered, first id %0d",
                         c, outstanding(c), expected[c][0].id));
    endfunction
  endclass

  // ==========================================================================
  // Gate schedule
  // ==========================================================================

  // Times are in time_value units (ns with a 16-bit fraction).
  class gate_schedule;
    bit          active;
    logic [63:0] change_time;
    int          length;
    logic [63:0] duration[256];
    logic [7:0]  mask[256];
    logic [63:0] period;

    function new();
      active = 0;
      length = 1;
      period = 0;
    endfunction

    function void load(logic [63:0] change_ns, int entries, logic [31:0] list[256]);
      change_time = change_ns << 16;
      length      = entries;
      period      = 0;
      for (int k = 0; k < entries; k++) begin
        mask[k]     = list[k][7:0];
        duration[k] = 64'(list[k][31:8]) << 16;
        period     += duration[k];
      end
      active = 1;
    endfunction

    // Slot index counted from the change time, or -1 before it.
    function longint slot_index(logic [63:0] t);
      logic [63:0] offset;
      longint      rounds;
      if (!active || t < change_time)
        return -1;
      offset = t - change_time;
      rounds = longint'(offset / period);
      offset = offset % period;
      for (int k = 0; k < length; k++) begin
        if (offset < duration[k])
          return rounds * length + k;
        offset -= duration[k];
      end
      return rounds * length + length - 1;
    endfunction

    function logic [63:0] slot_end(longint index);
      logic [63:0] t = change_time + 64'(index / length) * period;
      for (int k = 0; k <= int'(index % length); k++)
        t += duration[k];
      return t;
    endfunction

    function logic [7:0] slot_mask(longint index);
      return mask[int'(index % length)];
    endfunction
  endclass

endpackage
