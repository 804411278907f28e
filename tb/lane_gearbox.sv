// ============================================================================
// lane_gearbox.sv : 66-bit blocks to the 32-bit PMA word
// ============================================================================

module lane_gearbox
  import epimac_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic [65:0] block,
  input  int          block_tag,
  input  logic        block_valid,
  output logic        block_ready,
  output logic        block_low,

  input  logic        rx_clk,
  output logic [31:0] rx_data
);

  // The far end sends a group while any lane holds fewer than REFILL
  // blocks, so a lane that holds more from an earlier stall does not starve
  // the others. ROOM bounds the queue of such a lane.
  localparam int REFILL = 4;
  localparam int ROOM   = 12;

  // A lane whose word clock has missed STOP_EDGES core edges has stopped,
  // and the blocks sent to it meanwhile are lost on the line. Kept, they
  // would leave the lane that far behind the others once it runs again.
  localparam int STOP_EDGES = 4;
  int          idle_edges = 0;

  // filler bits go out ahead of the next block: lane skew and bit slips
  int          filler_bits = 0;
  bit          record      = 0;

  // A bit slip is filler that a locked receiver reads at its old block
  // phase until it loses lock (interface 2.1). A block read there with a
  // control header, a known type and a good CRC-8 is taken as a control
  // block (interface 2.3), with fields that no model predicts, such as a
  // CREDIT block whose next number credits frames never lost (interface
  // 2.6). Such a block goes out with its top bit inverted, so that a slip
  // causes only detected errors.
  int           slip_bits       = 0;
  int           false_controls  = 0;
  bit           watching        = 0;
  longint       watch_start;
  longint       watch_end;
  logic [191:0] watch_line;
  logic [57:0]  watch_history;
  logic [63:0]  last_payload;
  int           watch_index;
  int           window_invalid [64];
  bit           window_lost    [64];

  // zero blocks sent for want of a queued one
  int          empty_blocks = 0;

  logic [65:0] queue [$];
  int          tags [$];

  // bit buffer, oldest bit in position 0
  logic [191:0] bits;
  int           bit_count;
  int           end_tag [$];
  longint       end_position [$];
  longint       bit_position;
  int           word_tag;
  int           chunk;

  // completion times of recorded blocks, in ns
  realtime      done_time [int];

  initial begin
    bits         = '0;
    bit_count    = 0;
    bit_position = 0;
    word_tag     = -1;
    rx_data      = '0;
    block_ready  = 0;
    block_low    = 0;
  end

  always @(posedge core_clk) begin
    idle_edges++;
    if (block_valid && block_ready && idle_edges <= STOP_EDGES) begin
      queue.push_back(block);
      tags.push_back(block_tag);
    end
    block_ready <= (queue.size() < ROOM) || idle_edges > STOP_EDGES;
    block_low   <= (queue.size() < REFILL);
  end

  function automatic void append(logic [65:0] value, int width, int tag);
    for (int j = 0; j < width; j++)
      bits[bit_count + j] = value[j];
    bit_count += width;
    if (tag >= 0) begin
      end_tag.push_back(tag);
      end_position.push_back(bit_position + longint'(bit_count));
    end
    if (width == 66 && !(value[1:0] == 2'b01 && value[65:10] == MARKER_BODY))
      last_payload = value[65:2];
    if (watching) begin
      for (int j = 0; j < width; j++)
        watch_line = {value[j], watch_line[191:1]};
      watch_end += width;
      while (watching && watch_end - watch_start >= 66)
        watch_block();
    end
  endfunction

  function automatic void start_watch();
    watching      = 1;
    watch_start   = bit_position + longint'(bit_count);
    watch_end     = watch_start;
    watch_index   = 0;
    watch_history = '0;
    void'(descramble(watch_history, last_payload));
    for (int phase = 0; phase < 64; phase++) begin
      window_invalid[phase] = 0;
      window_lost[phase]    = 0;
    end
  endfunction

  // One block at the old phase. Its last bit came with the latest append,
  // so it has not left yet.
  function automatic void watch_block();
    logic [65:0] block;
    logic [57:0] history;
    logic [63:0] data;
    bit          invalid;
    bit          all_lost;
    int          top = 191 - int'(watch_end - watch_start - 66);
    block   = watch_line[top -: 66];
    history = watch_history;
    data    = descramble(watch_history, block[65:2]);
    if (block[1:0] == 2'b01 && crc8(data[55:0]) == data[63:56]
        && data[7:0] inside {TYPE_IDLE, TYPE_INIT, TYPE_START, TYPE_END, TYPE_RESUME, TYPE_ACK, TYPE_CREDIT}) begin
      bits[int'(watch_start + 65 - bit_position)] ^= 1'b1;
      watch_line[top] ^= 1'b1;
      block[65] ^= 1'b1;
      watch_history = history;
      void'(descramble(watch_history, block[65:2]));
      false_controls++;
    end

    // lock loss for every phase of the 64-block window
    invalid  = block[0] == block[1];
    all_lost = 1;
    for (int phase = 0; phase < 64; phase++) begin
      if ((watch_index + phase) % 64 == 0)
        window_invalid[phase] = 0;
      if (invalid)
        window_invalid[phase]++;
      if (window_invalid[phase] >= 16)
        window_lost[phase] = 1;
      all_lost &= window_lost[phase];
    end
    watch_start += 66;
    watch_index++;
    watching = !all_lost;
  endfunction

  always @(posedge rx_clk) begin
    idle_edges = 0;

    // block completed by the word sampled at this edge
    if (word_tag >= 0 && record)
      done_time[word_tag] = $realtime;
    word_tag = -1;

    while (bit_count < 32) begin
      if (slip_bits > 0) begin
        start_watch();
        filler_bits += slip_bits;
        slip_bits    = 0;
      end
      if (filler_bits > 0) begin
        chunk = (filler_bits < 32) ? filler_bits : 32;
        append(66'({$urandom, $urandom}), chunk, -1);
        filler_bits -= chunk;
      end else if (queue.size() > 0) begin
        append(queue.pop_front(), 66, tags.pop_front());
      end else begin
        // nothing to send: zeros, an invalid header
        append('0, 66, -1);
        empty_blocks++;
      end
    end

    rx_data <= bits[31:0];
    bits = bits >> 32;
    bit_count -= 32;
    bit_position += 32;
    while (end_position.size() > 0 && end_position[0] <= bit_position) begin
      word_tag = end_tag.pop_front();
      void'(end_position.pop_front());
    end
  end

endmodule
