// ============================================================================
// epimac.sv : Epimedium-MAC block top
// ============================================================================

module epimac #(
    parameter int NUM_CLASSES = 4
) (
    // Clocks, reset and test
    input  logic         core_clk,
    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         rst_n,
    input  logic         rx_rst_n0,
    input  logic         rx_rst_n1,
    input  logic         rx_rst_n2,
    input  logic         rx_rst_n3,
    output logic         cfg_phase,
    output logic         irq,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // Lanes
    input  logic [31:0]  rx_data0,
    input  logic [31:0]  rx_data1,
    input  logic [31:0]  rx_data2,
    input  logic [31:0]  rx_data3,
    output logic [65:0]  tx_block0,
    output logic [65:0]  tx_block1,
    output logic [65:0]  tx_block2,
    output logic [65:0]  tx_block3,
    output logic         tx_valid0,
    output logic         tx_valid1,
    output logic         tx_valid2,
    output logic         tx_valid3,
    input  logic         tx_ready0,
    input  logic         tx_ready1,
    input  logic         tx_ready2,
    input  logic         tx_ready3,

    // Fabric receive stream
    output logic [127:0] fab_rx_data,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready,
    output logic         fab_rx_sop,
    output logic         fab_rx_eop,
    output logic [3:0]   fab_rx_empty,
    output logic [2:0]   fab_rx_class,
    output logic         fab_rx_error,
    input  logic [7:0]   fab_rx_credit,

    // Fabric transmit stream
    input  logic [127:0] fab_tx_data,
    input  logic         fab_tx_valid,
    output logic         fab_tx_ready,
    input  logic         fab_tx_sop,
    input  logic         fab_tx_eop,
    input  logic [3:0]   fab_tx_empty,
    input  logic [2:0]   fab_tx_class,
    output logic [7:0]   fab_tx_credit,

    // AXI4-Lite
    input  logic [15:0]  axi_awaddr,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    output logic [1:0]   axi_bresp,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    input  logic [15:0]  axi_araddr,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rvalid,
    input  logic         axi_rready,

    // Time
    input  logic [63:0]  time_value,
    input  logic         time_valid
);

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after placement, which connects scan_in and
    // drives scan_out from the last flop of each chain.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] scan_in_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_unused = scan_in;
    assign scan_out       = '0;

    // ------------------------------------------------------------------------
    // Lane port vectors
    // ------------------------------------------------------------------------

    logic [3:0]       rx_clk_in;
    logic [3:0]       rx_rst_n;
    logic [3:0][31:0] rx_data;
    logic [3:0][65:0] tx_block;
    logic [3:0]       tx_valid;
    logic [3:0]       tx_ready;

    assign rx_clk_in = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign rx_rst_n  = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    assign rx_data   = {rx_data3, rx_data2, rx_data1, rx_data0};
    assign tx_ready  = {tx_ready3, tx_ready2, tx_ready1, tx_ready0};

    assign tx_block0 = tx_block[0];
    assign tx_block1 = tx_block[1];
    assign tx_block2 = tx_block[2];
    assign tx_block3 = tx_block[3];

    assign tx_valid0 = tx_valid[0];
    assign tx_valid1 = tx_valid[1];
    assign tx_valid2 = tx_valid[2];
    assign tx_valid3 = tx_valid[3];

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // One core reset register per unit
    localparam int RESET_CONFIG      = 0;
    localparam int RESET_ALIGN       = 1;
    localparam int RESET_DECODE      = 2;
    localparam int RESET_FRAME       = 3;
    localparam int RESET_INGRESS     = 4;
    localparam int RESET_STORE       = 5;
    localparam int RESET_QUEUES      = 6;
    localparam int RESET_SCHEDULER   = 7;
    localparam int RESET_REPLAY      = 8;
    localparam int RESET_FRAMER      = 9;
    localparam int RESET_LANE_BUFFER = 10;
    localparam int RESET_LANE_TX     = 14;
    localparam int RESET_COPIES      = 18;

    // One port hold register per port group
    localparam int PORT_FABRIC_RX    = 0;
    localparam int PORT_FABRIC_TX    = 1;
    localparam int PORT_LANE_TX      = 2;
    localparam int PORT_COPIES       = 6;

    logic                    clk;
    logic                    cfg_clk;
    logic [3:0]              rx_clk;
    logic [RESET_COPIES-1:0] unit_rst;
    logic [PORT_COPIES-1:0]  port_reset;
    logic                    cfg_rst;
    logic [3:0]              lane_reset_request;
    logic [3:0]              lane_reset_acknowledge;

    clock_reset #(
        .RESET_COPIES (RESET_COPIES),
        .PORT_COPIES  (PORT_COPIES)
    ) clocks (
        .core_clk               (core_clk),
        .rx_clk_in              (rx_clk_in),
        .scan_clk               (scan_clk),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .rst_n                  (rst_n),
        .cfg_phase              (cfg_phase),
        .clk                    (clk),
        .cfg_clk                (cfg_clk),
        .rx_clk                 (rx_clk),
        .unit_rst               (unit_rst),
        .port_reset             (port_reset),
        .cfg_rst                (cfg_rst),
        .lane_reset_request     (lane_reset_request),
        .lane_reset_acknowledge (lane_reset_acknowledge)
    );

    // ------------------------------------------------------------------------
    // Core port gates
    // ------------------------------------------------------------------------

    // A one-cycle rst_n pulse resets the core units one edge after it is
    // sampled, so their registered handshake outputs are stale for that
    // cycle. port_reset holds them off then, to avoid a transfer at the edge
    // that resets the unit behind the port. The AXI handshake registers
    // take rst_n itself instead, as they sit beside its pin.
    logic       fab_rx_valid_unit;
    logic       fab_tx_ready_unit;
    logic [7:0] fab_tx_credit_unit;
    logic [3:0] tx_valid_unit;

    assign fab_rx_valid  = fab_rx_valid_unit & ~port_reset[PORT_FABRIC_RX];
    assign fab_tx_ready  = fab_tx_ready_unit & ~port_reset[PORT_FABRIC_TX];
    assign fab_tx_credit = fab_tx_credit_unit & {8{~port_reset[PORT_FABRIC_TX]}};

    for (genvar lane = 0; lane < 4; lane++) begin : gen_tx_valid
        assign tx_valid[lane] = tx_valid_unit[lane] & ~port_reset[PORT_LANE_TX + lane];
    end

    // ------------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------------

    logic          cfg_tx_enable;
    logic          cfg_restart;
    logic [15:0]   cfg_am_interval;
    logic [15:0]   cfg_replay_timeout;
    logic [15:0]   cfg_ack_interval;
    logic [15:0]   cfg_class_kind;
    logic [7:0]    cfg_class_express;
    logic [7:0]    cfg_class_retried;
    logic [191:0]  cfg_class_interval;
    logic          cfg_gate_enable;
    logic          cfg_swap_arm;
    logic [47:0]   cfg_change_time;
    logic [8:0]    cfg_admin_length;

    logic          list_request;
    logic          list_write;
    logic          list_select;
    logic [7:0]    list_index;
    logic [31:0]   list_write_data;
    logic          list_acknowledge;
    logic [31:0]   list_read_data;
    logic          list_error;
    logic          swap_done;
    logic          swap_pending;
    logic [8:0]    oper_length;

    logic [3:0]    lane_lock;
    logic          lanes_aligned;
    logic          link_up;

    logic [31:0]   cnt_tx_frames;
    logic [31:0]   cnt_rx_frames;
    logic [31:0]   cnt_crc_errors;
    logic [31:0]   cnt_ctrl_errors;
    logic [31:0]   cnt_hdr_errors;
    logic [31:0]   cnt_nak_drops;
    logic [31:0]   cnt_replays;
    logic [31:0]   cnt_rx_drops;
    logic [31:0]   cnt_tx_drops;
    logic [31:0]   cnt_lane_loss;
    logic          clear_tx_frames;
    logic          clear_rx_frames;
    logic          clear_crc_errors;
    logic          clear_ctrl_errors;
    logic          clear_hdr_errors;
    logic          clear_nak_drops;
    logic          clear_replays;
    logic          clear_rx_drops;
    logic          clear_tx_drops;
    logic          clear_lane_loss;

    config_regs #(
        .NUM_CLASSES (NUM_CLASSES)
    ) registers (
        .cfg_clk            (cfg_clk),
        .cfg_rst            (cfg_rst),
        .clk                (clk),
        .rst                (unit_rst[RESET_CONFIG]),
        .port_enable        (rst_n),
        .axi_awaddr         (axi_awaddr),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_bresp          (axi_bresp),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_araddr         (axi_araddr),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .irq                (irq),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_restart        (cfg_restart),
        .cfg_am_interval    (cfg_am_interval),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_ack_interval   (cfg_ack_interval),
        .cfg_class_kind     (cfg_class_kind),
        .cfg_class_express  (cfg_class_express),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_class_interval (cfg_class_interval),
        .cfg_gate_enable    (cfg_gate_enable),
        .cfg_swap_arm       (cfg_swap_arm),
        .cfg_change_time    (cfg_change_time),
        .cfg_admin_length   (cfg_admin_length),
        .list_request       (list_request),
        .list_write         (list_write),
        .list_select        (list_select),
        .list_index         (list_index),
        .list_write_data    (list_write_data),
        .list_acknowledge   (list_acknowledge),
        .list_read_data     (list_read_data),
        .list_error         (list_error),
        .swap_done          (swap_done),
        .swap_pending       (swap_pending),
        .oper_length        (oper_length),
        .lane_lock          (lane_lock),
        .lanes_aligned      (lanes_aligned),
        .link_up            (link_up),
        .cnt_tx_frames      (cnt_tx_frames),
        .cnt_rx_frames      (cnt_rx_frames),
        .cnt_crc_errors     (cnt_crc_errors),
        .cnt_ctrl_errors    (cnt_ctrl_errors),
        .cnt_hdr_errors     (cnt_hdr_errors),
        .cnt_nak_drops      (cnt_nak_drops),
        .cnt_replays        (cnt_replays),
        .cnt_rx_drops       (cnt_rx_drops),
        .cnt_tx_drops       (cnt_tx_drops),
        .cnt_lane_loss      (cnt_lane_loss),
        .clear_tx_frames    (clear_tx_frames),
        .clear_rx_frames    (clear_rx_frames),
        .clear_crc_errors   (clear_crc_errors),
        .clear_ctrl_errors  (clear_ctrl_errors),
        .clear_hdr_errors   (clear_hdr_errors),
        .clear_nak_drops    (clear_nak_drops),
        .clear_replays      (clear_replays),
        .clear_rx_drops     (clear_rx_drops),
        .clear_tx_drops     (clear_tx_drops),
        .clear_lane_loss    (clear_lane_loss)
    );

    // ------------------------------------------------------------------------
    // Receive lanes
    // ------------------------------------------------------------------------

    logic [3:0]        read_reset;
    logic [3:0]        read_available;
    logic [3:0][5:0]   read_fill;
    logic [3:0]        read_enable;
    logic [3:0]        read_valid;
    logic [3:0][65:0]  read_block;
    logic [3:0]        read_marker;
    logic [3:0]        read_header_error;
    logic [3:0]        read_restart;
    logic [3:0]        lock_sync;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_rx_lane
        logic        lane_rst;
        logic        write_valid;
        logic [65:0] write_block;
        logic        write_marker;
        logic        write_header_error;
        logic        write_restart;
        logic        lock;

        lane_rx #(
            .LANE (lane)
        ) receive (
            .clk                (rx_clk[lane]),
            .rst                (lane_rst),
            .rx_data            (rx_data[lane]),
            .write_valid        (write_valid),
            .write_block        (write_block),
            .write_marker       (write_marker),
            .write_header_error (write_header_error),
            .write_restart      (write_restart),
            .lock               (lock)
        );

        lane_buffer buffer (
            .lane_clk               (rx_clk[lane]),
            .rx_rst_n               (rx_rst_n[lane]),
            .lane_rst               (lane_rst),
            .write_valid            (write_valid),
            .write_block            (write_block),
            .write_marker           (write_marker),
            .write_header_error     (write_header_error),
            .write_restart          (write_restart),
            .lane_lock              (lock),
            .clk                    (clk),
            .rst                    (unit_rst[RESET_LANE_BUFFER + lane]),
            .lane_reset_request     (lane_reset_request[lane]),
            .lane_reset_acknowledge (lane_reset_acknowledge[lane]),
            .read_reset             (read_reset[lane]),
            .read_available         (read_available[lane]),
            .read_fill              (read_fill[lane]),
            .read_enable            (read_enable[lane]),
            .read_valid             (read_valid[lane]),
            .read_block             (read_block[lane]),
            .read_marker            (read_marker[lane]),
            .read_header_error      (read_header_error[lane]),
            .read_restart           (read_restart[lane]),
            .lock_sync              (lock_sync[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Receive core
    // ------------------------------------------------------------------------

    logic          read_space;
    logic          drop_mode;
    logic          event_hold;
    logic          read_reserve;
    logic          reserve_return;
    logic          aligned;
    logic          half_valid;
    logic          half_reserved;
    logic [131:0]  half_block;
    logic [1:0]    half_header_error;

    logic          slot_valid;
    logic          slot_reserved;
    logic [1:0]    slot_close;
    logic          beat_valid;
    logic          beat_express;
    logic [2:0]    beat_class;
    logic [127:0]  beat_data;
    logic          beat_sop;
    logic          beat_eop;
    logic [3:0]    beat_empty;
    logic [7:0]    beat_sequence;
    logic [31:0]   beat_crc_start;
    logic [31:0]   beat_crc_data;
    logic [31:0]   beat_crc_check;
    logic          beat_bad;

    logic          peer_ack_valid;
    logic          peer_ack_nak;
    logic [2:0]    peer_ack_class;
    logic [7:0]    peer_ack_seq;
    logic          peer_credit_valid;
    logic [2:0]    peer_credit_class;
    logic [7:0]    peer_credit_total;
    logic [7:0]    peer_credit_next;
    logic [7:0]    peer_credit_kept;
    logic          peer_credit_agreed;
    logic          peer_credit_live;
    logic          start_held;
    logic          peer_init_valid;
    logic          peer_init_ack;
    logic          peer_init_waiting;
    logic [7:0]    peer_init_tag;
    logic [7:0]    peer_init_echo;
    // Frames, ACK and CREDIT blocks do not end a restart wait
    /* verilator lint_off UNUSEDSIGNAL */
    logic          peer_traffic_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [7:0]    rx_ack_pending;
    logic [7:0]    rx_nak_pending;
    logic [63:0]   rx_expected_seq;
    logic [63:0]   rx_credit_total;
    logic [7:0]    ack_sent;
    logic          link_restart;

    rx_align align (
        .clk                (clk),
        .rst                (unit_rst[RESET_ALIGN]),
        .read_reset         (read_reset),
        .read_available     (read_available),
        .read_fill          (read_fill),
        .read_enable        (read_enable),
        .read_valid         (read_valid),
        .read_block         (read_block),
        .read_marker        (read_marker),
        .read_header_error  (read_header_error),
        .read_restart       (read_restart),
        .lock_sync          (lock_sync),
        .read_space         (read_space),
        .drop_mode          (drop_mode),
        .event_hold         (event_hold),
        .read_reserve       (read_reserve),
        .reserve_return     (reserve_return),
        .aligned            (aligned),
        .half_valid         (half_valid),
        .half_reserved      (half_reserved),
        .half_block         (half_block),
        .half_header_error  (half_header_error),
        .lane_lock          (lane_lock),
        .lanes_aligned      (lanes_aligned),
        .clear_lane_loss    (clear_lane_loss),
        .cnt_lane_loss      (cnt_lane_loss)
    );

    rx_decode #(
        .NUM_CLASSES (NUM_CLASSES)
    ) decode (
        .clk                (clk),
        .rst                (unit_rst[RESET_DECODE]),
        .link_up            (link_up),
        .aligned            (aligned),
        .half_valid         (half_valid),
        .half_reserved      (half_reserved),
        .half_block         (half_block),
        .half_header_error  (half_header_error),
        .event_hold         (event_hold),
        .slot_valid         (slot_valid),
        .slot_reserved      (slot_reserved),
        .slot_close         (slot_close),
        .beat_valid         (beat_valid),
        .beat_express       (beat_express),
        .beat_class         (beat_class),
        .beat_data          (beat_data),
        .beat_sop           (beat_sop),
        .beat_eop           (beat_eop),
        .beat_empty         (beat_empty),
        .beat_sequence      (beat_sequence),
        .beat_crc_start     (beat_crc_start),
        .beat_crc_data      (beat_crc_data),
        .beat_crc_check     (beat_crc_check),
        .beat_bad           (beat_bad),
        .start_held         (start_held),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_nak       (peer_ack_nak),
        .peer_ack_class     (peer_ack_class),
        .peer_ack_seq       (peer_ack_seq),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_next   (peer_credit_next),
        .peer_credit_kept   (peer_credit_kept),
        .peer_credit_agreed (peer_credit_agreed),
        .peer_init_valid    (peer_init_valid),
        .peer_init_ack      (peer_init_ack),
        .peer_init_waiting  (peer_init_waiting),
        .peer_init_tag      (peer_init_tag),
        .peer_init_echo     (peer_init_echo),
        .peer_traffic_valid (peer_traffic_valid),
        .clear_ctrl_errors  (clear_ctrl_errors),
        .clear_hdr_errors   (clear_hdr_errors),
        .cnt_ctrl_errors    (cnt_ctrl_errors),
        .cnt_hdr_errors     (cnt_hdr_errors)
    );

    // A CREDIT block that arrives while the link restarts was sent before
    // the far end restarted. Its next number would credit frames against
    // the rebased expected number, so it is dropped until the link is up.
    // Its next number counts only when two copies in a row agree on it.
    assign peer_credit_live = peer_credit_valid && peer_credit_agreed && link_up;

    rx_frame #(
        .NUM_CLASSES (NUM_CLASSES)
    ) frame (
        .clk               (clk),
        .rst               (unit_rst[RESET_FRAME]),
        .slot_valid        (slot_valid),
        .slot_reserved     (slot_reserved),
        .slot_close        (slot_close),
        .beat_valid        (beat_valid),
        .beat_express      (beat_express),
        .beat_class        (beat_class),
        .beat_data         (beat_data),
        .beat_sop          (beat_sop),
        .beat_eop          (beat_eop),
        .beat_empty        (beat_empty),
        .beat_sequence     (beat_sequence),
        .beat_crc_start    (beat_crc_start),
        .beat_crc_data     (beat_crc_data),
        .beat_crc_check    (beat_crc_check),
        .beat_bad          (beat_bad),
        .start_held        (start_held),
        .aligned           (aligned),
        .read_reserve      (read_reserve),
        .reserve_return    (reserve_return),
        .read_space        (read_space),
        .drop_mode         (drop_mode),
        .peer_credit_valid (peer_credit_live),
        .peer_credit_class (peer_credit_class),
        .peer_credit_next  (peer_credit_next),
        .link_up           (link_up),
        .link_restart      (link_restart),
        .ack_sent          (ack_sent),
        .cfg_class_retried (cfg_class_retried),
        .cfg_ack_interval  (cfg_ack_interval),
        .fab_rx_data       (fab_rx_data),
        .fab_rx_valid      (fab_rx_valid_unit),
        .fab_rx_ready      (fab_rx_ready),
        .fab_rx_sop        (fab_rx_sop),
        .fab_rx_eop        (fab_rx_eop),
        .fab_rx_empty      (fab_rx_empty),
        .fab_rx_class      (fab_rx_class),
        .fab_rx_error      (fab_rx_error),
        .fab_rx_credit     (fab_rx_credit),
        .rx_ack_pending    (rx_ack_pending),
        .rx_nak_pending    (rx_nak_pending),
        .rx_expected_seq   (rx_expected_seq),
        .rx_credit_total   (rx_credit_total),
        .clear_rx_frames   (clear_rx_frames),
        .clear_crc_errors  (clear_crc_errors),
        .clear_rx_drops    (clear_rx_drops),
        .cnt_rx_frames     (cnt_rx_frames),
        .cnt_crc_errors    (cnt_crc_errors),
        .cnt_rx_drops      (cnt_rx_drops)
    );

    // ------------------------------------------------------------------------
    // Transmit ingress and frame store
    // ------------------------------------------------------------------------

    logic          alloc_valid;
    logic [5:0]    alloc_slot;
    logic [6:0]    free_count;
    logic          alloc_take;
    logic          return_valid;
    logic [5:0]    return_slot;
    logic          released_valid;
    logic [2:0]    released_class;

    logic          store_write_valid;
    logic [5:0]    store_write_slot;
    logic [3:0]    store_write_beat;
    logic [127:0]  store_write_data;
    logic          store_write_last;
    logic [2:0]    store_write_class;
    logic [3:0]    store_write_empty;
    logic          store_write_ready;

    logic          stored_valid;
    logic [2:0]    stored_class;
    logic [5:0]    stored_slot;
    logic [3:0]    stored_beats;
    logic [3:0]    stored_empty;
    logic          stored_hold;

    logic          store_read_valid;
    logic [5:0]    store_read_slot;
    logic [3:0]    store_read_beat;
    logic          store_read_data_valid;
    logic [127:0]  store_read_data;

    tx_ingress #(
        .NUM_CLASSES (NUM_CLASSES)
    ) ingress (
        .clk            (clk),
        .rst            (unit_rst[RESET_INGRESS]),
        .fab_tx_data    (fab_tx_data),
        .fab_tx_valid   (fab_tx_valid),
        .fab_tx_ready   (fab_tx_ready_unit),
        .fab_tx_sop     (fab_tx_sop),
        .fab_tx_eop     (fab_tx_eop),
        .fab_tx_empty   (fab_tx_empty),
        .fab_tx_class   (fab_tx_class),
        .fab_tx_credit  (fab_tx_credit_unit),
        .alloc_valid    (alloc_valid),
        .alloc_slot     (alloc_slot),
        .free_count     (free_count),
        .alloc_take     (alloc_take),
        .return_valid   (return_valid),
        .return_slot    (return_slot),
        .released_valid (released_valid),
        .released_class (released_class),
        .write_valid    (store_write_valid),
        .write_slot     (store_write_slot),
        .write_beat     (store_write_beat),
        .write_data     (store_write_data),
        .write_last     (store_write_last),
        .write_class    (store_write_class),
        .write_empty    (store_write_empty),
        .write_ready    (store_write_ready),
        .clear_tx_drops (clear_tx_drops),
        .cnt_tx_drops   (cnt_tx_drops)
    );

    frame_store store (
        .clk             (clk),
        .rst             (unit_rst[RESET_STORE]),
        .write_valid     (store_write_valid),
        .write_slot      (store_write_slot),
        .write_beat      (store_write_beat),
        .write_data      (store_write_data),
        .write_last      (store_write_last),
        .write_class     (store_write_class),
        .write_empty     (store_write_empty),
        .write_ready     (store_write_ready),
        .stored_valid    (stored_valid),
        .stored_class    (stored_class),
        .stored_slot     (stored_slot),
        .stored_beats    (stored_beats),
        .stored_empty    (stored_empty),
        .stored_hold     (stored_hold),
        .read_valid      (store_read_valid),
        .read_slot       (store_read_slot),
        .read_beat       (store_read_beat),
        .read_data_valid (store_read_data_valid),
        .read_data       (store_read_data)
    );

    // ------------------------------------------------------------------------
    // Queues, schedule and replay
    // ------------------------------------------------------------------------

    logic [7:0]    cand_valid;
    logic [47:0]   cand_slot;
    logic [31:0]   cand_beats;
    logic [31:0]   cand_empty;
    logic [47:0]   cand_check;

    logic          pick_valid;
    logic [2:0]    pick_class;
    logic [5:0]    pick_slot;
    logic [3:0]    pick_beats;
    logic [3:0]    pick_empty;
    logic [7:0]    pick_seq;
    logic          pick_express;
    logic          pick_retried;
    logic          pick_resume;
    logic          pick_new;
    logic          control_fits;
    logic          start_waiting;
    logic          express_waiting;

    logic          release_valid;
    logic [2:0]    release_class;
    logic [6:0]    release_count;
    logic          done_valid;
    logic [2:0]    done_class;
    logic [7:0]    rewind;
    logic          flush;
    logic [5:0]    busy_valid;
    logic [35:0]   busy_slots;

    logic [63:0]   send_seq;
    logic [7:0]    class_new;
    logic [7:0]    class_hold;
    logic          init_ack;
    logic [7:0]    own_tag;
    logic [7:0]    far_tag;
    logic          init_answer;
    logic          init_answered;
    logic [7:0]    cut_classes;

    logic          job_ready;
    logic          preempt_busy;
    logic [7:0]    resume_wanted;
    logic [2:0]    frame_blocks_sent;
    logic [5:0]    preempt_blocks;
    logic [3:0]    preempt_tail;
    logic [1:0]    preempt_last;
    logic [3:0][3:0] lane_fill;

    queue_manager #(
        .NUM_CLASSES (NUM_CLASSES)
    ) queues (
        .clk            (clk),
        .rst            (unit_rst[RESET_QUEUES]),
        .alloc_valid    (alloc_valid),
        .alloc_slot     (alloc_slot),
        .free_count     (free_count),
        .alloc_take     (alloc_take),
        .return_valid   (return_valid),
        .return_slot    (return_slot),
        .enqueue_valid  (stored_valid),
        .enqueue_class  (stored_class),
        .enqueue_slot   (stored_slot),
        .enqueue_beats  (stored_beats),
        .enqueue_empty  (stored_empty),
        .enqueue_full   (stored_hold),
        .cand_valid     (cand_valid),
        .cand_slot      (cand_slot),
        .cand_beats     (cand_beats),
        .cand_empty     (cand_empty),
        .cand_check     (cand_check),
        .pick_valid     (pick_valid),
        .pick_class     (pick_class),
        .pick_slot      (pick_slot),
        .pick_resume    (pick_resume),
        .release_valid  (release_valid),
        .release_class  (release_class),
        .release_count  (release_count),
        .done_valid     (done_valid),
        .done_class     (done_class),
        .rewind         (rewind),
        .flush          (flush),
        .cut_classes    (cut_classes),
        .busy_valid     (busy_valid),
        .busy_slots     (busy_slots),
        .released_valid (released_valid),
        .released_class (released_class)
    );

    gate_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) scheduler (
        .clk                (clk),
        .rst                (unit_rst[RESET_SCHEDULER]),
        .time_value         (time_value),
        .time_valid         (time_valid),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_class_kind     (cfg_class_kind),
        .cfg_class_express  (cfg_class_express),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_class_interval (cfg_class_interval),
        .cfg_gate_enable    (cfg_gate_enable),
        .cfg_swap_arm       (cfg_swap_arm),
        .cfg_change_time    (cfg_change_time),
        .cfg_admin_length   (cfg_admin_length),
        .list_request       (list_request),
        .list_write         (list_write),
        .list_select        (list_select),
        .list_index         (list_index),
        .list_write_data    (list_write_data),
        .list_acknowledge   (list_acknowledge),
        .list_read_data     (list_read_data),
        .list_error         (list_error),
        .swap_done          (swap_done),
        .swap_pending       (swap_pending),
        .oper_length        (oper_length),
        .cand_valid         (cand_valid),
        .cand_slot          (cand_slot),
        .cand_beats         (cand_beats),
        .cand_empty         (cand_empty),
        .cand_check         (cand_check),
        .send_seq           (send_seq),
        .class_new          (class_new),
        .class_hold         (class_hold),
        .link_up            (link_up),
        .flush              (flush),
        .job_ready          (job_ready),
        .preempt_busy       (preempt_busy),
        .resume_wanted      (resume_wanted),
        .frame_blocks_sent  (frame_blocks_sent),
        .preempt_blocks     (preempt_blocks),
        .preempt_tail       (preempt_tail),
        .preempt_last       (preempt_last),
        .lane_fill          (lane_fill),
        .peer_credit_valid  (peer_credit_valid),
        .peer_credit_class  (peer_credit_class),
        .peer_credit_total  (peer_credit_total),
        .peer_credit_kept   (peer_credit_kept),
        .pick_valid         (pick_valid),
        .pick_class         (pick_class),
        .pick_slot          (pick_slot),
        .pick_beats         (pick_beats),
        .pick_empty         (pick_empty),
        .pick_seq           (pick_seq),
        .pick_express       (pick_express),
        .pick_retried       (pick_retried),
        .pick_resume        (pick_resume),
        .pick_new           (pick_new),
        .control_fits       (control_fits),
        .start_waiting      (start_waiting),
        .express_waiting    (express_waiting)
    );

    replay_control #(
        .NUM_CLASSES (NUM_CLASSES)
    ) replay (
        .clk                (clk),
        .rst                (unit_rst[RESET_REPLAY]),
        .cfg_class_retried  (cfg_class_retried),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_restart        (cfg_restart),
        .tag_time           (time_value[29:22]),
        .pick_valid         (pick_valid),
        .pick_class         (pick_class),
        .pick_resume        (pick_resume),
        .pick_new           (pick_new),
        .peer_ack_valid     (peer_ack_valid),
        .peer_ack_nak       (peer_ack_nak),
        .peer_ack_class     (peer_ack_class),
        .peer_ack_seq       (peer_ack_seq),
        .peer_init_valid    (peer_init_valid),
        .peer_init_ack      (peer_init_ack),
        .peer_init_waiting  (peer_init_waiting),
        .peer_init_tag      (peer_init_tag),
        .peer_init_echo     (peer_init_echo),
        .send_seq           (send_seq),
        .class_new          (class_new),
        .class_hold         (class_hold),
        .release_valid      (release_valid),
        .release_class      (release_class),
        .release_count      (release_count),
        .rewind             (rewind),
        .link_up            (link_up),
        .link_restart       (link_restart),
        .flush              (flush),
        .init_ack           (init_ack),
        .own_tag            (own_tag),
        .far_tag            (far_tag),
        .init_answer        (init_answer),
        .init_answered      (init_answered),
        .clear_tx_frames    (clear_tx_frames),
        .clear_replays      (clear_replays),
        .clear_nak_drops    (clear_nak_drops),
        .cnt_tx_frames      (cnt_tx_frames),
        .cnt_replays        (cnt_replays),
        .cnt_nak_drops      (cnt_nak_drops)
    );

    // ------------------------------------------------------------------------
    // Transmit framer and lanes
    // ------------------------------------------------------------------------

    logic [3:0]       lane_space;
    logic [3:0]       lane_low;
    logic [3:0]       lane_block_valid;
    logic [3:0][65:0] lane_block;

    tx_framer #(
        .NUM_CLASSES (NUM_CLASSES)
    ) framer (
        .clk               (clk),
        .rst               (unit_rst[RESET_FRAMER]),
        .cfg_ack_interval  (cfg_ack_interval),
        .cfg_class_retried (cfg_class_retried),
        .pick_valid        (pick_valid),
        .pick_class        (pick_class),
        .pick_slot         (pick_slot),
        .pick_beats        (pick_beats),
        .pick_empty        (pick_empty),
        .pick_seq          (pick_seq),
        .pick_express      (pick_express),
        .pick_retried      (pick_retried),
        .pick_resume       (pick_resume),
        .control_fits      (control_fits),
        .start_waiting     (start_waiting),
        .express_waiting   (express_waiting),
        .job_ready         (job_ready),
        .preempt_busy      (preempt_busy),
        .resume_wanted     (resume_wanted),
        .frame_blocks_sent (frame_blocks_sent),
        .preempt_blocks    (preempt_blocks),
        .preempt_tail      (preempt_tail),
        .preempt_last      (preempt_last),
        .busy_valid        (busy_valid),
        .busy_slots        (busy_slots),
        .done_valid        (done_valid),
        .done_class        (done_class),
        .cut_classes       (cut_classes),
        .read_valid        (store_read_valid),
        .read_slot         (store_read_slot),
        .read_beat         (store_read_beat),
        .read_data_valid   (store_read_data_valid),
        .read_data         (store_read_data),
        .link_up           (link_up),
        .flush             (flush),
        .init_ack          (init_ack),
        .own_tag           (own_tag),
        .far_tag           (far_tag),
        .init_answer       (init_answer),
        .init_answered     (init_answered),
        .rx_ack_pending    (rx_ack_pending),
        .rx_nak_pending    (rx_nak_pending),
        .rx_expected_seq   (rx_expected_seq),
        .rx_credit_total   (rx_credit_total),
        .ack_sent          (ack_sent),
        .lane_space        (lane_space),
        .lane_low          (lane_low),
        .lane_fill         (lane_fill),
        .lane_block_valid  (lane_block_valid),
        .lane_block        (lane_block)
    );

    logic [15:0]   group_spacing;
    logic [3:0]    group_parity;
    logic [3:0]    group_ending;
    logic [15:0]   group_position [4];

    marker_spacing marker_groups (
        .clk             (clk),
        .rst             (unit_rst[RESET_LANE_TX]),
        .cfg_am_interval (cfg_am_interval),
        .lane_parity     (group_parity),
        .lane_ending     (group_ending),
        .lane_position   (group_position),
        .spacing         (group_spacing)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : gen_tx_lane
        lane_tx #(
            .LANE (lane)
        ) transmit (
            .clk             (clk),
            .rst             (unit_rst[RESET_LANE_TX + lane]),
            .marker_spacing  (group_spacing),
            .group_parity    (group_parity[lane]),
            .group_ending    (group_ending[lane]),
            .group_position  (group_position[lane]),
            .block_valid     (lane_block_valid[lane]),
            .block           (lane_block[lane]),
            .space           (lane_space[lane]),
            .low             (lane_low[lane]),
            .fill            (lane_fill[lane]),
            .tx_block        (tx_block[lane]),
            .tx_valid        (tx_valid_unit[lane]),
            .tx_ready        (tx_ready[lane])
        );
    end

endmodule
