// ============================================================================
// lane_gearbox.sv : 66-bit blocks to the 32-bit PMA word
// ============================================================================

module lane_gearbox (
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
  endfunction

  always @(posedge rx_clk) begin
    idle_edges = 0;

    // block completed by the word sampled at this edge
    if (word_tag >= 0 && record)
      done_time[word_tag] = $realtime;
    word_tag = -1;

    while (bit_count < 32) begin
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
