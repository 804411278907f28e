// ============================================================================
// epimac_tb.sv : self-checking top-level testbench of epimac
// ============================================================================

module epimac_tb #(
  parameter int NUM_CLASSES = 4
);
  import epimac_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS     = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE     = 16'h0010;
  localparam logic [15:0] REG_AM_INTERVAL    = 16'h0014;
  localparam logic [15:0] REG_REPLAY_TIMEOUT = 16'h0018;
  localparam logic [15:0] REG_ACK_INTERVAL   = 16'h001C;
  localparam logic [15:0] REG_RX_READY_MAX   = 16'h0020;
  localparam logic [15:0] REG_NUM_CLASSES    = 16'h0024;
  localparam logic [15:0] REG_CLASS_CFG      = 16'h0040;
  localparam logic [15:0] REG_GATE_CTRL      = 16'h0080;
  localparam logic [15:0] REG_CHANGE_LO      = 16'h0084;
  localparam logic [15:0] REG_CHANGE_HI      = 16'h0088;
  localparam logic [15:0] REG_ADMIN_LENGTH   = 16'h008C;
  localparam logic [15:0] REG_OPER_LENGTH    = 16'h0090;
  localparam logic [15:0] REG_CNT_TX_FRAMES  = 16'h0100;
  localparam logic [15:0] REG_CNT_RX_FRAMES  = 16'h0104;
  localparam logic [15:0] REG_CNT_CRC        = 16'h0108;
  localparam logic [15:0] REG_CNT_CTRL       = 16'h010C;
  localparam logic [15:0] REG_CNT_HDR        = 16'h0110;
  localparam logic [15:0] REG_CNT_NAK_DROPS  = 16'h0114;
  localparam logic [15:0] REG_CNT_REPLAYS    = 16'h0118;
  localparam logic [15:0] REG_CNT_RX_DROPS   = 16'h011C;
  localparam logic [15:0] REG_CNT_TX_DROPS   = 16'h0120;
  localparam logic [15:0] REG_CNT_LANE_LOSS  = 16'h0124;
  localparam logic [15:0] REG_ADMIN_LIST     = 16'h1000;
  localparam logic [15:0] REG_OPER_LIST      = 16'h1400;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string   test_name;
  real     period_ns;
  int      run_index;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.969697;
    run_index = 0;
    foreach (test_name[k])
      run_index = (run_index * 7 + int'(test_name[k])) % 97;
  end

  // ==========================================================================
  // Clocks, reset, time
  // ==========================================================================

  localparam real RX_PERIOD_NS   = 1.241212;
  localparam real SCAN_PERIOD_NS = 4.0;

  logic        core_clk;
  logic        functional_clk = 0;
  logic        scan_clk = 0;
  logic [3:0]  rx_clk   = '0;
  bit   [3:0]  rx_clk_run = 4'b1111;
  bit   [3:0]  rx_clk_stop_level = '0;
  bit          scan_clock_run = 0;
  bit          scan_clock_on = 0;
  logic        test_mode = 0;
  logic [3:0]  word_clk;
  logic        rst_n    = 0;
  logic [3:0]  rx_rst_n = '0;
  logic [63:0] time_value = '0;
  logic        time_valid = 0;
  logic        partner_reset = 1;
  longint      cycle = 0;
  longint      release_cycle = 0;
  logic [63:0] time_origin = 64'h0000_0100_0000_0000;

  // functional_clock_hold stops functional_clk at its next edge, and the edges
  // that follow keep the period from the moment it is released.
  bit      functional_clock_hold = 0;
  realtime functional_clock_shift = 0;

  initial begin : core_clock
    longint  edges;
    realtime held_at;
    edges = 0;
    #0.2;
    forever begin
      edges++;
      #(0.2 + functional_clock_shift + edges * period_ns / 2.0 - $realtime);
      if (functional_clock_hold) begin
        held_at = $realtime;
        wait (!functional_clock_hold);
        functional_clock_shift += $realtime - held_at;
      end
      functional_clk = ~functional_clk;
    end
  end

  // Lanes share one far-end clock in reality, so the offsets between lane
  // rates stay small against the skew that the receiver tolerates.
  for (genvar i = 0; i < 4; i++) begin : rx_clock
    initial begin
      longint edges;
      real    base_ppm;
      real    lane_ppm;
      real    half;
      real    start;
      #0.001;
      edges    = 0;
      base_ppm = real'((run_index * 37) % 121) - 60.0;
      lane_ppm = base_ppm + ((i == 0) ? 0.0 : (i == 1) ? 6.0 : (i == 2) ? -4.0 : 9.0);
      half     = RX_PERIOD_NS * (1.0 + lane_ppm * 1.0e-6) / 2.0;
      start    = 0.13 + 0.29 * i + 0.011 * run_index;
      forever begin
        edges++;
        #(start + edges * half - $realtime);
        if (rx_clk_run[i])
          rx_clk[i] = ~rx_clk[i];
        else
          rx_clk[i] = rx_clk_stop_level[i];
      end
    end
  end

  // scan_clk starts low and stops only after a falling edge, so every
  // pulse it gives is whole.
  initial begin : scan_clock
    forever begin
      wait (scan_clock_run);
      scan_clock_on = 1;
      while (scan_clock_run) begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1;
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 0;
      end
      scan_clock_on = 0;
    end
  end

  // The models follow the design's clock roots. test_mode changes only
  // while every clock is low (see enter_test_mode), so neither the design
  // nor the models see a glitch.
  assign core_clk = test_mode ? scan_clk : functional_clk;
  assign word_clk = test_mode ? {4{scan_clk}} : rx_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    time_value <= time_origin + 64'(longint'(real'(cycle + 1) * period_ns * 65536.0));
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic         cfg_phase;
  logic         irq;
  logic [15:0]  scan_out;

  logic [31:0]  rx_data [4];
  logic [65:0]  tx_block [4];
  logic [3:0]   tx_valid;
  logic [3:0]   tx_ready;

  logic [127:0] fab_rx_data;
  logic         fab_rx_valid;
  logic         fab_rx_ready;
  logic         fab_rx_sop;
  logic         fab_rx_eop;
  logic [3:0]   fab_rx_empty;
  logic [2:0]   fab_rx_class;
  logic         fab_rx_error;
  logic [7:0]   fab_rx_credit;
  logic [127:0] fab_tx_data;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic         fab_tx_sop;
  logic         fab_tx_eop;
  logic [3:0]   fab_tx_empty;
  logic [2:0]   fab_tx_class;
  logic [7:0]   fab_tx_credit;

  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;

  // The netlists have no parameter, so the override is compiled only into
  // a bench built for another class count (EPIMAC_TB_CLASSES).
`ifdef EPIMAC_TB_CLASSES
  epimac #(.NUM_CLASSES(NUM_CLASSES)) dut (
`else
  epimac dut (
`endif
    .core_clk      (functional_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rst_n         (rst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .cfg_phase     (cfg_phase),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .tx_block0     (tx_block[0]),
    .tx_block1     (tx_block[1]),
    .tx_block2     (tx_block[2]),
    .tx_block3     (tx_block[3]),
    .tx_valid0     (tx_valid[0]),
    .tx_valid1     (tx_valid[1]),
    .tx_valid2     (tx_valid[2]),
    .tx_valid3     (tx_valid[3]),
    .tx_ready0     (tx_ready[0]),
    .tx_ready1     (tx_ready[1]),
    .tx_ready2     (tx_ready[2]),
    .tx_ready3     (tx_ready[3]),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_sop    (fab_rx_sop),
    .fab_rx_eop    (fab_rx_eop),
    .fab_rx_empty  (fab_rx_empty),
    .fab_rx_class  (fab_rx_class),
    .fab_rx_error  (fab_rx_error),
    .fab_rx_credit (fab_rx_credit),
    .fab_tx_data   (fab_tx_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_sop    (fab_tx_sop),
    .fab_tx_eop    (fab_tx_eop),
    .fab_tx_empty  (fab_tx_empty),
    .fab_tx_class  (fab_tx_class),
    .fab_tx_credit (fab_tx_credit),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .time_value    (time_value),
    .time_valid    (time_valid)
  );

  // far end, with the gearboxes between its lanes and rx_data. tx_hold
  // holds tx_ready low on its lanes, out of sight of the far end.
  bit           loopback = 0;
  bit   [3:0]   tx_hold = '0;
  logic [65:0]  line_block [4];
  int           line_tag [4];
  logic         line_valid;
  logic [3:0]   gear_ready;
  logic [3:0]   gear_low;
  logic [3:0]   partner_ready;
  logic [65:0]  gear_block [4];
  int           gear_tag [4];
  logic [3:0]   gear_valid;

  lane_partner partner (
    .core_clk   (core_clk),
    .reset      (partner_reset),
    .time_value (time_value),
    .peer_reset (!rst_n),
    .line_block (line_block),
    .line_tag   (line_tag),
    .line_valid (line_valid),
    .line_ready (gear_ready & {4{|gear_low}}),
    .peer_block (tx_block),
    .peer_valid (tx_valid & ~tx_hold & {4{!loopback}}),
    .peer_ready (partner_ready)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gear_block[i] = loopback ? tx_block[i] : line_block[i];
      gear_tag[i]   = loopback ? -1 : line_tag[i];
      gear_valid[i] = loopback ? tx_valid[i] && gear_low[i] : line_valid;
    end
    tx_ready = loopback ? gear_low : partner_ready & ~tx_hold;
  end

  lane_gearbox gear0 (.core_clk(core_clk), .block(gear_block[0]), .block_tag(gear_tag[0]),
                      .block_valid(gear_valid[0]), .block_ready(gear_ready[0]),
                      .block_low(gear_low[0]), .rx_clk(word_clk[0]), .rx_data(rx_data[0]));
  lane_gearbox gear1 (.core_clk(core_clk), .block(gear_block[1]), .block_tag(gear_tag[1]),
                      .block_valid(gear_valid[1]), .block_ready(gear_ready[1]),
                      .block_low(gear_low[1]), .rx_clk(word_clk[1]), .rx_data(rx_data[1]));
  lane_gearbox gear2 (.core_clk(core_clk), .block(gear_block[2]), .block_tag(gear_tag[2]),
                      .block_valid(gear_valid[2]), .block_ready(gear_ready[2]),
                      .block_low(gear_low[2]), .rx_clk(word_clk[2]), .rx_data(rx_data[2]));
  lane_gearbox gear3 (.core_clk(core_clk), .block(gear_block[3]), .block_tag(gear_tag[3]),
                      .block_valid(gear_valid[3]), .block_ready(gear_ready[3]),
                      .block_low(gear_low[3]), .rx_clk(word_clk[3]), .rx_data(rx_data[3]));

  fabric_model fabric (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_sop    (fab_rx_sop),
    .fab_rx_eop    (fab_rx_eop),
    .fab_rx_empty  (fab_rx_empty),
    .fab_rx_class  (fab_rx_class),
    .fab_rx_error  (fab_rx_error),
    .fab_rx_credit (fab_rx_credit),
    .fab_tx_data   (fab_tx_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_sop    (fab_tx_sop),
    .fab_tx_eop    (fab_tx_eop),
    .fab_tx_empty  (fab_tx_empty),
    .fab_tx_class  (fab_tx_class),
    .fab_tx_credit (fab_tx_credit)
  );

  axi_master axi (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cfg_phase   (cfg_phase),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ==========================================================================
  // Bench state and checks
  // ==========================================================================

  frame_scoreboard to_partner;
  frame_scoreboard to_design;
  int      failures = 0;
  string   first_failure = "";
  int      num_classes = 8;
  int      slots_per_class = 8;
  int      frame_id = 1;
  bit      class_express [8];
  bit      class_retried [8];
  int      class_kind [8];
  int      class_interval [8];
  int      am_interval = 256;
  int      ack_interval = 64;
  int      replay_timeout = 1024;
  int      far_buffers = 32;
  bit      check_tx_valid = 0;
  int      one_buffer_class = -1;
  longint  watchdog_cycles = 200000;

  int      printed [string];

  function automatic void fail(string text);
    string kind = failure_kind(text);
    if (failures == 0)
      first_failure = $sformatf("cycle %0d: %s", cycle, text);
    failures++;
    if (!printed.exists(kind))
      printed[kind] = 0;
    printed[kind]++;
    if (printed[kind] <= 3)
      $display("bench cycle %0d: %s", cycle, text);
  endfunction

  function automatic void phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // tx_valid low in reset, and cfg_phase alternating. While the PMA takes
  // blocks at lane rate (the far end paced) tx_valid must stay high once
  // the first cycles after reset have passed. Faster than lane rate, and
  // in the loop through the gearboxes, the gaps are only counted.
  longint reset_low_cycles = 0;
  longint reset_high_cycles = 0;
  logic   last_phase;
  longint lane_rate_cycles = 0;
  longint lane_rate_gaps = 0;
  longint first_lane_rate_gap = -1;
  longint tx_valid_gaps = 0;
  longint first_gap_cycle = -1;
  always @(posedge core_clk) begin
    if (partner.lane_rate_pacing && !loopback)
      lane_rate_cycles++;
    else
      lane_rate_cycles = 0;
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles > 1 && tx_valid !== 4'b0000)
        fail($sformatf("tx_valid %b during reset", tx_valid));
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
      if (check_tx_valid && reset_high_cycles > 64 && tx_valid !== 4'b1111) begin
        if (lane_rate_cycles > 64) begin
          for (int i = 0; i < 4; i++)
            lane_rate_gaps += (tx_valid[i] !== 1'b1) ? 1 : 0;
          if (first_lane_rate_gap < 0)
            first_lane_rate_gap = cycle;
        end else begin
          for (int i = 0; i < 4; i++)
            tx_valid_gaps += (tx_valid[i] !== 1'b1) ? 1 : 0;
          if (first_gap_cycle < 0)
            first_gap_cycle = cycle;
        end
      end
      if (reset_high_cycles > 4 && cfg_phase === last_phase)
        fail("cfg_phase does not alternate");
    end
    last_phase <= cfg_phase;
  end

  // Credits held by the far end, interface 2.6: never more of a class than
  // the fabric has receive buffers. The count falls below zero only while
  // frames of a retried class delivered with _error wait for their discard,
  // so a count below minus the buffers is a total wrapped past 127 and
  // fails as well. A run of cycles out of range counts as one failure.
  bit credit_over [8];
  always @(posedge core_clk)
    if (!loopback && partner.link_up)
      for (int c = 0; c < num_classes; c++) begin
        automatic int  held   = signed_8(partner.far_credit[c] - partner.next_seq[c]);
        automatic bit  over   = held > fabric.rx_buffers[c] || held < -fabric.rx_buffers[c];
        if (over && !credit_over[c])
          fail($sformatf("class %0d: far end holds %0d credits (%0d mod 256) for %0d receive buffers", c, held,
                         held & 255, fabric.rx_buffers[c]));
        credit_over[c] = over;
      end

  // watchdog
  always @(posedge core_clk)
    if (cycle == watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end

  // Bench fault, off in every run: +stop_cycle=N ends the run early on a
  // failure of its own.
  longint  stop_cycle = -1;
  initial
    if (!$value$plusargs("stop_cycle=%d", stop_cycle))
      stop_cycle = -1;
  always @(posedge core_clk)
    if (cycle == stop_cycle) begin
      fail($sformatf("run stopped at cycle %0d by +stop_cycle", stop_cycle));
      finish_run();
    end

  // ==========================================================================
  // Basic tasks
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit gearboxes_stocked();
    return gear0.queue.size() >= 3 && gear1.queue.size() >= 3 && gear2.queue.size() >= 3
           && gear3.queue.size() >= 3;
  endfunction

  function automatic void gearbox_empty_blocks(output int count [4]);
    count[0] = gear0.empty_blocks;
    count[1] = gear1.empty_blocks;
    count[2] = gear2.empty_blocks;
    count[3] = gear3.empty_blocks;
  endfunction

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response);
    int     id = axi.issue_write(address, data, strobe);
    longint limit = cycle + 2000;
    while (!axi.done.exists(id) && cycle < limit)
      @(posedge core_clk);
    if (!axi.done.exists(id)) begin
      fail($sformatf("AXI write to %04h got no response", address));
      response = 2'bxx;
    end else begin
      response = axi.result_response[id];
    end
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int     id = axi.issue_read(address);
    longint limit = cycle + 2000;
    while (!axi.done.exists(id) && cycle < limit)
      @(posedge core_clk);
    if (!axi.done.exists(id)) begin
      fail($sformatf("AXI read of %04h got no response", address));
      data     = 'x;
      response = 2'bxx;
    end else begin
      data     = axi.result_data[id];
      response = axi.result_response[id];
    end
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response === OKAY, $sformatf("write of %08h to %04h answered %b", data, address, response));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === OKAY, $sformatf("read of %04h answered %b", address, response));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data === value, $sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, value));
  endtask

  // ==========================================================================
  // Classes and frames
  // ==========================================================================

  // Default set: the top class periodic express, the next sporadic express
  // and retried, the rest preemptable with odd classes retried.
  function automatic void default_classes();
    for (int c = 0; c < 8; c++) begin
      class_kind[c]     = 0;
      class_express[c]  = 0;
      class_retried[c]  = (c % 2 == 1);
      class_interval[c] = 0;
    end
    class_kind[num_classes - 1]     = 1;
    class_express[num_classes - 1]  = 1;
    class_retried[num_classes - 1]  = 0;
    class_kind[num_classes - 2]     = 2;
    class_express[num_classes - 2]  = 1;
    class_retried[num_classes - 2]  = 1;
    class_interval[num_classes - 2] = 120;
  endfunction

  function automatic void apply_classes_to_models();
    partner.num_classes = num_classes;
    fabric.num_classes  = num_classes;
    for (int c = 0; c < 8; c++) begin
      partner.class_express[c] = class_express[c];
      partner.class_retried[c] = class_retried[c];
      fabric.class_express[c]  = class_express[c];
      to_partner.retried[c]    = class_retried[c];
      to_design.retried[c]     = class_retried[c];
    end
  endfunction

  // The design leaves rst_n with every CLASS_CFG at 0, so the far end and
  // the fabric start each link with that set, until a new set is written
  // at both ends and put in force by a link restart.
  function automatic void zero_classes_to_models();
    partner.num_classes = num_classes;
    fabric.num_classes  = num_classes;
    for (int c = 0; c < 8; c++) begin
      partner.class_express[c] = 0;
      partner.class_retried[c] = 0;
      fabric.class_express[c]  = 0;
      to_partner.retried[c]    = 0;
      to_design.retried[c]     = 0;
    end
  endfunction

  // Class set at both ends: written to the design over AXI and to the far
  // end's pending set. Each end takes it when its restart wait ends if it
  // is written during that wait, else at its next link restart.
  task automatic write_class_set_both_ends();
    write_classes();
    for (int c = 0; c < 8; c++) begin
      partner.pending_express[c] = class_express[c];
      partner.pending_retried[c] = class_retried[c];
    end
    partner.class_set_pending = 1;
  endtask

  // CTRL.restart puts the written class set in force at both ends, also
  // one that an end took early at the end of its restart wait.
  task automatic take_class_set(int limit = 8000);
    int     restarts;
    longint deadline;
    if (loopback) begin
      wait_status(32'h3F, 32'h3F, limit, "loopback link before the class set");
      write_reg(REG_CTRL, 32'h3);
      wait_status(32'h3F, 32'h3F, limit, "loopback link after CTRL.restart");
    end else begin
      wait_link(limit);
      restarts = partner.restarts;
      write_reg(REG_CTRL, 32'h3);
      deadline = cycle + limit;
      while (partner.restarts == restarts && cycle < deadline)
        cycles(4);
      check(partner.restarts > restarts, "CTRL.restart did not restart the far end");
      wait_link(limit);
      check(!partner.class_set_pending, "the far end did not take the new class set");
    end
    apply_classes_to_models();
  endtask

  task automatic write_classes();
    for (int c = 0; c < num_classes; c++)
      write_reg(REG_CLASS_CFG + 16'(4 * c),
                {24'(class_interval[c]), 4'h0, class_retried[c], class_express[c], 2'(class_kind[c])});
  endtask

  function automatic tb_frame make_frame(int c, int length);
    tb_frame frame = new(frame_id++, c, class_express[c]);
    frame.fill_random(length);
    return frame;
  endfunction

  // frame into fab_tx, toward the far end
  function automatic tb_frame send_design(int c, int length, longint not_before = 0);
    tb_frame frame = make_frame(c, length);
    frame.ready_cycle = not_before;
    fabric.push_frame(frame);
    return frame;
  endfunction

  // frame from the far end, toward fab_rx
  function automatic tb_frame send_partner(int c, int length, longint not_before = 0);
    tb_frame frame = make_frame(c, length);
    frame.ready_cycle = not_before;
    partner.push_frame(frame);
    to_design.push(frame);
    return frame;
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99);
    if (pick < 20)
      return $urandom_range(1, 16);
    if (pick < 45)
      return $urandom_range(17, 128);
    if (pick < 75)
      return $urandom_range(129, 255);
    return 256;
  endfunction

  function automatic int random_class();
    return $urandom_range(num_classes - 1);
  endfunction

  // ==========================================================================
  // Bring-up and wind-down
  // ==========================================================================

  // Models take their settings before the partner leaves reset.
  task automatic configure_models(int buffers_design, int buffers_partner);
    partner.am_period          = am_interval;
    partner.expected_am_period = 0;
    partner.ack_interval       = ack_interval;
    partner.replay_timeout     = replay_timeout;
    partner.scoreboard         = to_partner;
    partner.sent_scoreboard    = to_design;
    fabric.to_far_end          = to_partner;
    fabric.from_far_end        = to_design;
    for (int c = 0; c < 8; c++) begin
      partner.rx_buffers[c] = buffers_partner;
      fabric.rx_buffers[c]  = (c == one_buffer_class) ? 1 : buffers_design;
    end
  endtask

  // Reset changes at the falling edge, clear of the sampling edge.
  // Frames held in the design may be lost, a received frame even after its
  // ACK left, and the far end takes the reset class set of the design at
  // the restart that follows.
  function automatic void design_reset_begins();
    to_partner.make_optional();
    to_partner.forget_unstarted();
    to_partner.forget_recent();
    to_design.make_optional();
    for (int c = 0; c < 8; c++) begin
      partner.pending_express[c] = 0;
      partner.pending_retried[c] = 0;
    end
    partner.class_set_pending  = 1;
    partner.expected_am_period = 4096;
  endfunction

  task automatic reset_design(int low_cycles);
    @(negedge core_clk);
    rst_n = 0;
    design_reset_begins();
    repeat (low_cycles) @(negedge core_clk);
    rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
  endtask

  // Power-on: every reset low, then lanes, partner and core released.
  task automatic power_on(bit write_settings = 1);
    logic [31:0] value;
    default_classes();
    to_partner = new("design to far end");
    to_design  = new("far end to design");
    configure_models(8, far_buffers);
    zero_classes_to_models();
    rst_n         = 0;
    rx_rst_n      = '0;
    partner_reset = 1;
    time_valid    = 1;
    cycles(6);
    for (int i = 0; i < 4; i++) begin
      #(0.37 * (i + 1));
      rx_rst_n[i] = 1;
    end
    cycles(4);
    @(negedge core_clk);
    partner_reset = 0;
    rst_n = 1;
    @(posedge core_clk);
    release_cycle = cycle;
    check_tx_valid = 1;

    read_reg(REG_NUM_CLASSES, value);
    if (value < 4 || value > 8) begin
      fail($sformatf("NUM_CLASSES reads %0d", value));
      value = 8;
    end
    check(value == NUM_CLASSES, $sformatf("NUM_CLASSES reads %0d, the bench was built for %0d", value, NUM_CLASSES));
    num_classes     = int'(value);
    slots_per_class = 64 / num_classes;
    default_classes();
    zero_classes_to_models();
    if (write_settings) begin
      write_settings_now();
      set_classes();
    end
  endtask

  task automatic set_classes();
    write_class_set_both_ends();
    take_class_set();
  endtask

  task automatic write_settings_now();
    partner.expected_am_period = 0;
    write_reg(REG_AM_INTERVAL, am_interval);
    write_reg(REG_ACK_INTERVAL, ack_interval);
    write_reg(REG_REPLAY_TIMEOUT, replay_timeout);

    // marker spacing is judged from the first marker after the write
    partner.expected_am_period   = am_interval;
    partner.last_marker_position = -1;
  endtask

  // The far end comes up first, and the design once the far end's INIT
  // with waiting clear has reached it.
  task automatic wait_link(int limit = 6000);
    logic [31:0] status;
    longint      deadline = cycle + limit;
    while (!partner.link_up && cycle < deadline)
      cycles(16);
    check(partner.link_up, "link did not come up at the far end");
    read_reg(REG_STATUS, status);
    while (!status[5] && cycle < deadline) begin
      cycles(8);
      read_reg(REG_STATUS, status);
    end
    check(status[5:0] == 6'h3F, $sformatf("STATUS reads %08h with the link up", status));
  endtask

  // Waits until both scoreboards hold no required frame and the models
  // are quiet.
  task automatic drain(int limit = 20000);
    longint deadline = cycle + limit;
    while (cycle < deadline && (to_partner.outstanding_all() > 0 || to_design.outstanding_all() > 0
                             || fabric.queued() > 0 || partner.busy()))
      cycles(32);
    if (to_partner.outstanding_all() > 0 || fabric.queued() > 0)
      fail($sformatf("%0d frame(s) toward the far end not delivered, %0d still queued at fab_tx",
                     to_partner.outstanding_all(), fabric.queued()));
    if (to_design.outstanding_all() > 0 || partner.busy())
      fail($sformatf("%0d frame(s) toward the design not delivered, %0d held by the far end",
                     to_design.outstanding_all(), partner.queued_frames()));
  endtask

  // Every slot comes back as a credit, and the far end (unless the lanes are
  // looped back) sees every receive buffer of the design free.
  function automatic bit credits_home();
    for (int c = 0; c < num_classes; c++) begin
      if (fabric.tx_credits[c] != slots_per_class)
        return 0;
      if (!loopback && signed_8(partner.far_credit[c] - partner.next_seq[c]) != fabric.rx_buffers[c])
        return 0;
    end
    return 1;
  endfunction

  task automatic check_credits_home(int limit = 6000);
    longint deadline = cycle + limit;
    while (!credits_home() && cycle < deadline)
      cycles(32);
    for (int c = 0; c < num_classes; c++) begin
      check(fabric.tx_credits[c] == slots_per_class,
            $sformatf("class %0d: %0d of %0d transmit slots came back", c, fabric.tx_credits[c], slots_per_class));
      if (!loopback)
        check(signed_8(partner.far_credit[c] - partner.next_seq[c]) == fabric.rx_buffers[c],
              $sformatf("class %0d: far end holds %0d credits for %0d free receive buffers", c,
                        signed_8(partner.far_credit[c] - partner.next_seq[c]), fabric.rx_buffers[c]));
    end
  endtask

  function automatic void report_models();
    $display("frames: fab_tx %0d accepted, far end %0d delivered, fab_rx %0d (%0d with error)",
             fabric.tx_frames_accepted, partner.frames_delivered, fabric.rx_frames, fabric.rx_error_frames);
    $display("far end: %0d restart(s), %0d replay(s), %0d NAK(s) and %0d ACK(s) received, %0d idle blocks seen",
             partner.restarts, partner.replays_started, partner.naks_received, partner.acks_received,
             partner.rx_idle_blocks);
    $display("far end: %0d frames discarded, %0d duplicates, %0d ahead of the expected number",
             partner.frames_discarded, partner.duplicates_seen, partner.aheads_seen);
    $display("far end: %0d retag(s), %0d reset(s) of its own, %0d INITs lost, %0d stale INIT answers sent",
             partner.retags, partner.far_resets, partner.held_inits, partner.stale_answers_sent);
    $display("far end: %0d resent frames compared, %0d paced lane slots found tx_valid low (first at cycle %0d)",
             partner.resends_compared, partner.underruns, partner.first_underrun_cycle);
  endfunction

  task automatic finish_run();
    int total;
    if (tx_valid_gaps > 0)
      $display("note: tx_valid low on %0d lane-cycles above lane rate or in the loop, first at cycle %0d",
               tx_valid_gaps, first_gap_cycle);
    if (lane_rate_gaps > 0)
      fail($sformatf("tx_valid low on %0d lane-cycles at lane rate, first at cycle %0d (interface 1.2)",
                     lane_rate_gaps, first_lane_rate_gap));
    report_models();
    to_partner.final_check(0);
    to_design.final_check(0);
    total = failures + partner.failures + fabric.failures + axi.failures + to_partner.failures
            + to_design.failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      string reason = first_failure;
      if (reason == "") reason = partner.first_failure;
      if (reason == "") reason = fabric.first_failure;
      if (reason == "") reason = axi.first_failure;
      if (reason == "") reason = to_partner.first_failure;
      if (reason == "") reason = to_design.first_failure;
      $display("BENCH FAIL %0d check(s): %s", total, reason);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "epimac_tb_runs.svh"
  `include "epimac_tb_transmit.svh"
  `include "epimac_tb_receive.svh"

  initial begin
    #0.01;
    for (int c = 0; c < 8; c++) begin
      class_express[c]  = 0;
      class_retried[c]  = 0;
      class_kind[c]     = 0;
      class_interval[c] = 0;
    end
    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "reset_core":     run_reset_core();
      "reset_lane": begin
        run_reset_lane();
        close_scoreboards();
        run_receive_cases('{"lane_reset_pulse"});
      end
      "replay": begin
        run_replay();
        close_scoreboards();
        run_transmit_cases('{"init_answer", "credit_rounds"});
        close_scoreboards();
        run_receive_cases('{"nak_hold", "nak_number"});
      end
      "gate": begin
        run_gate();
        close_scoreboards();
        run_transmit_cases('{"delay_bound", "pick_priority"});
      end
      "preempt":        run_preempt();
      "skew": begin
        run_skew();
        close_scoreboards();
        run_transmit_cases('{"marker_groups"});
      end
      "backpressure": begin
        run_backpressure();
        close_scoreboards();
        run_receive_cases('{"egress_drop"});
      end
      "short_frames":   run_short_frames();
      "registers":      run_registers();
      "line_errors": begin
        run_line_errors();
        close_scoreboards();
        run_receive_cases('{"idle_close", "control_rounds"});
      end
      "transmit_cases": run_transmit_cases();
      "receive_cases":  run_receive_cases();
      "restart_eight":  run_receive_cases('{"restart_eight"});
      "restart_eight_express":
                        run_receive_cases('{"restart_eight_express"});
      "init_flood":     run_init_flood();
      "idle_repeats":   run_idle_repeats();
      "scan_stopped":   run_scan_stopped();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
