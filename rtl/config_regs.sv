// ============================================================================
// config_regs.sv : AXI4-Lite slave and control registers
// ============================================================================

module config_regs #(
    parameter int NUM_CLASSES = 8
) (
    input  logic          cfg_clk,
    input  logic          cfg_rst,
    input  logic          clk,
    input  logic          rst,
    input  logic          port_enable,

    // AXI4-Lite
    input  logic [15:0]   axi_awaddr,
    input  logic          axi_awvalid,
    output logic          axi_awready,
    input  logic [31:0]   axi_wdata,
    input  logic [3:0]    axi_wstrb,
    input  logic          axi_wvalid,
    output logic          axi_wready,
    output logic [1:0]    axi_bresp,
    output logic          axi_bvalid,
    input  logic          axi_bready,
    input  logic [15:0]   axi_araddr,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    output logic [31:0]   axi_rdata,
    output logic [1:0]    axi_rresp,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic          irq,

    // Configuration
    output logic          cfg_tx_enable,
    output logic          cfg_restart,
    output logic [15:0]   cfg_am_interval,
    output logic [15:0]   cfg_replay_timeout,
    output logic [15:0]   cfg_ack_interval,
    output logic [15:0]   cfg_class_kind,
    output logic [7:0]    cfg_class_express,
    output logic [7:0]    cfg_class_retried,
    output logic [191:0]  cfg_class_interval,
    output logic          cfg_gate_enable,
    output logic          cfg_swap_arm,
    output logic [47:0]   cfg_change_time,
    output logic [8:0]    cfg_admin_length,

    // Gate list access
    output logic          list_request,
    output logic          list_write,
    output logic          list_select,
    output logic [7:0]    list_index,
    output logic [31:0]   list_write_data,
    input  logic          list_acknowledge,
    input  logic [31:0]   list_read_data,
    input  logic          list_error,
    input  logic          swap_done,
    input  logic          swap_pending,
    input  logic [8:0]    oper_length,

    // Status
    input  logic [3:0]    lane_lock,
    input  logic          lanes_aligned,
    input  logic          link_up,

    // Counters and their clears
    input  logic [31:0]   cnt_tx_frames,
    input  logic [31:0]   cnt_rx_frames,
    input  logic [31:0]   cnt_crc_errors,
    input  logic [31:0]   cnt_ctrl_errors,
    input  logic [31:0]   cnt_hdr_errors,
    input  logic [31:0]   cnt_nak_drops,
    input  logic [31:0]   cnt_replays,
    input  logic [31:0]   cnt_rx_drops,
    input  logic [31:0]   cnt_tx_drops,
    input  logic [31:0]   cnt_lane_loss,
    output logic          clear_tx_frames,
    output logic          clear_rx_frames,
    output logic          clear_crc_errors,
    output logic          clear_ctrl_errors,
    output logic          clear_hdr_errors,
    output logic          clear_nak_drops,
    output logic          clear_replays,
    output logic          clear_rx_drops,
    output logic          clear_tx_drops,
    output logic          clear_lane_loss
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID             = 16'h0000;
    localparam logic [15:0] ADDR_CTRL           = 16'h0004;
    localparam logic [15:0] ADDR_STATUS         = 16'h0008;
    localparam logic [15:0] ADDR_IRQ_STATUS     = 16'h000C;
    localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0010;
    localparam logic [15:0] ADDR_AM_INTERVAL    = 16'h0014;
    localparam logic [15:0] ADDR_REPLAY_TIMEOUT = 16'h0018;
    localparam logic [15:0] ADDR_ACK_INTERVAL   = 16'h001C;
    localparam logic [15:0] ADDR_RX_READY_MAX   = 16'h0020;
    localparam logic [15:0] ADDR_NUM_CLASSES    = 16'h0024;
    localparam logic [15:0] ADDR_CLASS_CFG      = 16'h0040;
    localparam logic [15:0] ADDR_GATE_CTRL      = 16'h0080;
    localparam logic [15:0] ADDR_CHANGE_TIME_LO = 16'h0084;
    localparam logic [15:0] ADDR_CHANGE_TIME_HI = 16'h0088;
    localparam logic [15:0] ADDR_ADMIN_LENGTH   = 16'h008C;
    localparam logic [15:0] ADDR_OPER_LENGTH    = 16'h0090;
    localparam logic [15:0] ADDR_COUNTERS       = 16'h0100;
    localparam logic [15:0] ADDR_ADMIN_LIST     = 16'h1000;
    localparam logic [15:0] ADDR_OPER_LIST      = 16'h1400;

    localparam logic [31:0] ID_VALUE            = 32'h4550_4D41;
    localparam logic [31:0] RX_READY_MAX        = 32'd40;
    localparam int          COUNTERS            = 10;

    localparam logic [1:0]  RESP_OKAY           = 2'b00;
    localparam logic [1:0]  RESP_SLVERR         = 2'b10;

    // Counter order follows the register map
    localparam int CNT_TX_FRAMES   = 0;
    localparam int CNT_RX_FRAMES   = 1;
    localparam int CNT_CRC_ERRORS  = 2;
    localparam int CNT_CTRL_ERRORS = 3;
    localparam int CNT_HDR_ERRORS  = 4;
    localparam int CNT_NAK_DROPS   = 5;
    localparam int CNT_REPLAYS     = 6;
    localparam int CNT_RX_DROPS    = 7;
    localparam int CNT_TX_DROPS    = 8;
    localparam int CNT_LANE_LOSS   = 9;

    // IRQ_STATUS bit of a completed swap
    localparam int IRQ_SWAP_DONE   = 4;

    logic [COUNTERS-1:0][31:0] counter_value;

    assign counter_value[CNT_TX_FRAMES]   = cnt_tx_frames;
    assign counter_value[CNT_RX_FRAMES]   = cnt_rx_frames;
    assign counter_value[CNT_CRC_ERRORS]  = cnt_crc_errors;
    assign counter_value[CNT_CTRL_ERRORS] = cnt_ctrl_errors;
    assign counter_value[CNT_HDR_ERRORS]  = cnt_hdr_errors;
    assign counter_value[CNT_NAK_DROPS]   = cnt_nak_drops;
    assign counter_value[CNT_REPLAYS]     = cnt_replays;
    assign counter_value[CNT_RX_DROPS]    = cnt_rx_drops;
    assign counter_value[CNT_TX_DROPS]    = cnt_tx_drops;
    assign counter_value[CNT_LANE_LOSS]   = cnt_lane_loss;

    // ------------------------------------------------------------------------
    // Register state
    // ------------------------------------------------------------------------

    logic [5:0]  irq_status;
    logic [5:0]  irq_enable;
    logic        gate_swap;

    logic [7:0][3:0]  class_kind_field;
    logic [7:0][23:0] class_interval_field;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        TARGET_NONE,
        TARGET_REGISTER,
        TARGET_ADMIN_LIST,
        TARGET_OPER_LIST
    } target_t;

    function automatic target_t decode(input logic [15:0] address);
        logic [15:0] word;
        word = {address[15:2], 2'b00};
        if (address[1:0] != 2'b00) begin
            return TARGET_NONE;
        end
        if (word[15:10] == ADDR_ADMIN_LIST[15:10]) begin
            return TARGET_ADMIN_LIST;
        end
        if (word[15:10] == ADDR_OPER_LIST[15:10]) begin
            return TARGET_OPER_LIST;
        end
        case (word)
            ADDR_ID,
            ADDR_CTRL,
            ADDR_STATUS,
            ADDR_IRQ_STATUS,
            ADDR_IRQ_ENABLE,
            ADDR_AM_INTERVAL,
            ADDR_REPLAY_TIMEOUT,
            ADDR_ACK_INTERVAL,
            ADDR_RX_READY_MAX,
            ADDR_NUM_CLASSES,
            ADDR_GATE_CTRL,
            ADDR_CHANGE_TIME_LO,
            ADDR_CHANGE_TIME_HI,
            ADDR_ADMIN_LENGTH,
            ADDR_OPER_LENGTH: return TARGET_REGISTER;
            default: ;
        endcase
        if (word >= ADDR_CLASS_CFG && word < ADDR_CLASS_CFG + 16'(4 * NUM_CLASSES)) begin
            return TARGET_REGISTER;
        end
        if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 16'(4 * COUNTERS)) begin
            return TARGET_REGISTER;
        end
        return TARGET_NONE;
    endfunction

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    // One write at a time: the address and data are each taken once, and
    // neither ready returns high before the response has been accepted.
    logic        write_address_held;
    logic        write_data_held;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_list_wait;

    logic        write_ready_to_run;
    target_t     write_target;
    logic        write_strobe_bad;
    logic        register_write;

    assign write_ready_to_run = write_address_held && write_data_held && !axi_bvalid && !write_list_wait;
    assign write_target       = decode(write_address);
    assign write_strobe_bad   = write_strobe != 4'b1111;
    assign register_write     = write_ready_to_run && write_target == TARGET_REGISTER && !write_strobe_bad;

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    logic        read_address_held;
    logic [15:0] read_address;
    logic        read_list_wait;

    logic        read_ready_to_run;
    target_t     read_target;

    assign read_ready_to_run = read_address_held && !axi_rvalid && !read_list_wait;
    assign read_target       = decode(read_address);

    // ------------------------------------------------------------------------
    // Gate list port
    // ------------------------------------------------------------------------

    // One access at a time. A write that is ready in the same cycle as a
    // read goes first.
    typedef enum logic [1:0] {
        LIST_IDLE,
        LIST_WAIT_ACKNOWLEDGE,
        LIST_WAIT_RELEASE
    } list_state_t;

    list_state_t list_state;
    logic        list_for_write;

    logic        list_write_wanted;
    logic        list_read_wanted;

    assign list_write_wanted = write_ready_to_run && write_target == TARGET_ADMIN_LIST && !write_strobe_bad;
    assign list_read_wanted  = read_ready_to_run
                            && (read_target == TARGET_ADMIN_LIST || read_target == TARGET_OPER_LIST);

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            list_state      <= LIST_IDLE;
            list_for_write  <= 1'b0;
            list_request    <= 1'b0;
            list_write      <= 1'b0;
            list_select     <= 1'b0;
            list_index      <= '0;
            list_write_data <= '0;
            write_list_wait <= 1'b0;
            read_list_wait  <= 1'b0;
        end else begin
            case (list_state)
                LIST_IDLE: begin
                    if (list_write_wanted) begin
                        list_state      <= LIST_WAIT_ACKNOWLEDGE;
                        list_for_write  <= 1'b1;
                        list_request    <= 1'b1;
                        list_write      <= 1'b1;
                        list_select     <= 1'b0;
                        list_index      <= write_address[9:2];
                        list_write_data <= write_data;
                        write_list_wait <= 1'b1;
                    end else if (list_read_wanted) begin
                        list_state      <= LIST_WAIT_ACKNOWLEDGE;
                        list_for_write  <= 1'b0;
                        list_request    <= 1'b1;
                        list_write      <= 1'b0;
                        list_select     <= read_target == TARGET_OPER_LIST;
                        list_index      <= read_address[9:2];
                        read_list_wait  <= 1'b1;
                    end
                end
                LIST_WAIT_ACKNOWLEDGE: begin
                    if (list_acknowledge) begin
                        list_state   <= LIST_WAIT_RELEASE;
                        list_request <= 1'b0;
                    end
                end
                LIST_WAIT_RELEASE: begin
                    if (!list_acknowledge) begin
                        list_state <= LIST_IDLE;
                        if (list_for_write) begin
                            write_list_wait <= 1'b0;
                        end else begin
                            read_list_wait  <= 1'b0;
                        end
                    end
                end
                default: list_state <= LIST_IDLE;
            endcase
        end
    end

    logic list_answer;

    assign list_answer = list_state == LIST_WAIT_ACKNOWLEDGE && list_acknowledge;

    // ------------------------------------------------------------------------
    // Write handshakes and response
    // ------------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            write_address      <= '0;
            write_data         <= '0;
            write_strobe       <= '0;
            axi_awready        <= 1'b0;
            axi_wready         <= 1'b0;
            axi_bvalid         <= 1'b0;
            axi_bresp          <= RESP_OKAY;
        end else begin
            // Address and data
            if (axi_awvalid && axi_awready) begin
                write_address_held <= 1'b1;
                write_address      <= axi_awaddr;
            end
            if (axi_wvalid && axi_wready) begin
                write_data_held <= 1'b1;
                write_data      <= axi_wdata;
                write_strobe    <= axi_wstrb;
            end

            // Response
            if (write_ready_to_run && !list_write_wanted) begin
                axi_bvalid <= 1'b1;
                axi_bresp  <= (write_target == TARGET_NONE || write_strobe_bad) ? RESP_SLVERR : RESP_OKAY;
            end else if (list_answer && list_for_write) begin
                axi_bvalid <= 1'b1;
                axi_bresp  <= list_error ? RESP_SLVERR : RESP_OKAY;
            end else if (axi_bvalid && axi_bready) begin
                axi_bvalid         <= 1'b0;
                write_address_held <= 1'b0;
                write_data_held    <= 1'b0;
            end

            // Readies stay low from the first handshake to the response
            axi_awready <= !write_address_held && !(axi_awvalid && axi_awready);
            axi_wready  <= !write_data_held && !(axi_wvalid && axi_wready);
            if (axi_bvalid && axi_bready) begin
                axi_awready <= 1'b1;
                axi_wready  <= 1'b1;
            end

            // The edge that first samples rst_n low drops the handshakes
            if (!port_enable) begin
                axi_awready <= 1'b0;
                axi_wready  <= 1'b0;
                axi_bvalid  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read handshake and response
    // ------------------------------------------------------------------------

    logic [31:0] register_read_data;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            read_address_held <= 1'b0;
            read_address      <= '0;
            axi_arready       <= 1'b0;
            axi_rvalid        <= 1'b0;
            axi_rresp         <= RESP_OKAY;
            axi_rdata         <= '0;
        end else begin
            if (axi_arvalid && axi_arready) begin
                read_address_held <= 1'b1;
                read_address      <= axi_araddr;
            end

            if (read_ready_to_run && !list_read_wanted) begin
                axi_rvalid <= 1'b1;
                axi_rresp  <= read_target == TARGET_NONE ? RESP_SLVERR : RESP_OKAY;
                axi_rdata  <= read_target == TARGET_NONE ? 32'd0 : register_read_data;
            end else if (list_answer && !list_for_write) begin
                axi_rvalid <= 1'b1;
                axi_rresp  <= RESP_OKAY;
                axi_rdata  <= list_read_data;
            end else if (axi_rvalid && axi_rready) begin
                axi_rvalid        <= 1'b0;
                read_address_held <= 1'b0;
            end

            axi_arready <= !read_address_held && !(axi_arvalid && axi_arready);
            if (axi_rvalid && axi_rready) begin
                axi_arready <= 1'b1;
            end

            if (!port_enable) begin
                axi_arready <= 1'b0;
                axi_rvalid  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    logic [15:0]         write_word;
    logic [COUNTERS-1:0] counter_write;
    logic                restart_toggle;
    logic [COUNTERS-1:0] clear_toggle;

    assign write_word = {write_address[15:2], 2'b00};

    always_comb begin
        for (int index = 0; index < COUNTERS; index++) begin
            counter_write[index] = register_write && write_word == ADDR_COUNTERS + 16'(4 * index);
        end
    end

    // IRQ sources seen in this cfg cycle
    logic [5:0] irq_event;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_tx_enable      <= 1'b1;
            restart_toggle     <= 1'b0;
            irq_enable         <= '0;
            cfg_am_interval    <= 16'd4096;
            cfg_replay_timeout <= 16'd2048;
            cfg_ack_interval   <= 16'd64;
            cfg_gate_enable    <= 1'b0;
            gate_swap          <= 1'b0;
            cfg_change_time    <= '0;
            cfg_admin_length   <= 9'd1;
            clear_toggle       <= '0;
            for (int class_index = 0; class_index < 8; class_index++) begin
                class_kind_field[class_index]     <= '0;
                class_interval_field[class_index] <= '0;
            end
        end else begin
            // A completed swap clears the arm bit unless the same cycle writes it
            if (irq_event[IRQ_SWAP_DONE]) begin
                gate_swap <= 1'b0;
            end

            if (register_write) begin
                case (write_word)
                    ADDR_CTRL: begin
                        cfg_tx_enable <= write_data[0];
                        if (write_data[1]) begin
                            restart_toggle <= ~restart_toggle;
                        end
                    end
                    ADDR_IRQ_ENABLE:     irq_enable         <= write_data[5:0];
                    ADDR_AM_INTERVAL:    cfg_am_interval    <= write_data[15:0];
                    ADDR_REPLAY_TIMEOUT: cfg_replay_timeout <= write_data[15:0];
                    ADDR_ACK_INTERVAL:   cfg_ack_interval   <= write_data[15:0];
                    ADDR_GATE_CTRL: begin
                        cfg_gate_enable <= write_data[0];
                        gate_swap       <= write_data[1];
                    end
                    ADDR_CHANGE_TIME_LO: cfg_change_time[31:0]  <= write_data;
                    ADDR_CHANGE_TIME_HI: cfg_change_time[47:32] <= write_data[15:0];
                    ADDR_ADMIN_LENGTH:   cfg_admin_length       <= write_data[8:0];
                    default: ;
                endcase
                for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
                    if (write_word == ADDR_CLASS_CFG + 16'(4 * class_index)) begin
                        class_kind_field[class_index]     <= write_data[3:0];
                        class_interval_field[class_index] <= write_data[31:8];
                    end
                end
            end

            clear_toggle <= clear_toggle ^ counter_write;
        end
    end

    // ------------------------------------------------------------------------
    // Class settings in use
    // ------------------------------------------------------------------------

    // CLASS_CFG reads back as written, but the units see a copy that is
    // loaded only while the link is down, from reset or a restart until the
    // wait ends. A frame is then never framed, replayed or received under
    // two settings, and a class set written during the wait after reset
    // applies when the link comes up.
    logic [7:0][3:0]  class_kind_active;
    logic [7:0][23:0] class_interval_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            class_kind_active     <= '0;
            class_interval_active <= '0;
        end else if (!link_up) begin
            class_kind_active     <= class_kind_field;
            class_interval_active <= class_interval_field;
        end
    end

    for (genvar class_index = 0; class_index < 8; class_index++) begin : gen_class_outputs
        assign cfg_class_kind[2*class_index +: 2]       = class_kind_active[class_index][1:0];
        assign cfg_class_express[class_index]           = class_kind_active[class_index][2];
        assign cfg_class_retried[class_index]           = class_kind_active[class_index][3];
        assign cfg_class_interval[24*class_index +: 24] = class_interval_active[class_index];
    end

    // ------------------------------------------------------------------------
    // Core-cycle pulses
    // ------------------------------------------------------------------------

    // Each cfg-side toggle becomes one core-cycle pulse. cfg_clk is a gated
    // core_clk, so these are same-family paths and need no synchronizer.
    logic                restart_seen;
    logic [COUNTERS-1:0] clear_seen;
    logic [COUNTERS-1:0] clear_pulse;
    logic                swap_done_toggle;

    always_ff @(posedge clk) begin
        if (rst) begin
            restart_seen     <= 1'b0;
            cfg_restart      <= 1'b0;
            clear_seen       <= '0;
            clear_pulse      <= '0;
            swap_done_toggle <= 1'b0;
        end else begin
            restart_seen     <= restart_toggle;
            cfg_restart      <= restart_toggle ^ restart_seen;
            clear_seen       <= clear_toggle;
            clear_pulse      <= clear_toggle ^ clear_seen;
            swap_done_toggle <= swap_done_toggle ^ swap_done;
        end
    end

    assign clear_tx_frames   = clear_pulse[CNT_TX_FRAMES];
    assign clear_rx_frames   = clear_pulse[CNT_RX_FRAMES];
    assign clear_crc_errors  = clear_pulse[CNT_CRC_ERRORS];
    assign clear_ctrl_errors = clear_pulse[CNT_CTRL_ERRORS];
    assign clear_hdr_errors  = clear_pulse[CNT_HDR_ERRORS];
    assign clear_nak_drops   = clear_pulse[CNT_NAK_DROPS];
    assign clear_replays     = clear_pulse[CNT_REPLAYS];
    assign clear_rx_drops    = clear_pulse[CNT_RX_DROPS];
    assign clear_tx_drops    = clear_pulse[CNT_TX_DROPS];
    assign clear_lane_loss   = clear_pulse[CNT_LANE_LOSS];

    // ------------------------------------------------------------------------
    // Interrupt events
    // ------------------------------------------------------------------------

    // An event is a change of its counter since the last cfg edge, which
    // catches two events in one cfg cycle. A write to a counter clears it at
    // the second core edge after the write. The cfg edge after that sees the
    // cleared value, and any value other than zero there comes from a new
    // event.
    //
    // watched_seen has no reset. Its flops sit beside the counters across
    // the block, where cfg_rst cannot reach them within the core-to-cfg
    // cycle. Reset marks every counter as just cleared instead, so the
    // first cfg edge after reset compares against zero.

    // Watched counters, in IRQ_STATUS bit order without the swap bit
    localparam int WATCHED = 5;

    logic [WATCHED-1:0][31:0] watched_value;
    logic [WATCHED-1:0]       watched_write;
    logic [WATCHED-1:0][31:0] watched_seen;
    logic [WATCHED-1:0]       watched_changed;
    logic [WATCHED-1:0]       clear_issued;
    logic [WATCHED-1:0]       clear_applied;
    logic                     swap_done_seen;

    assign watched_value = {counter_value[CNT_CTRL_ERRORS], counter_value[CNT_RX_DROPS],
                            counter_value[CNT_NAK_DROPS], counter_value[CNT_CRC_ERRORS],
                            counter_value[CNT_LANE_LOSS]};
    assign watched_write = {counter_write[CNT_CTRL_ERRORS], counter_write[CNT_RX_DROPS],
                            counter_write[CNT_NAK_DROPS], counter_write[CNT_CRC_ERRORS],
                            counter_write[CNT_LANE_LOSS]};

    always_comb begin
        for (int index = 0; index < WATCHED; index++) begin
            if (clear_applied[index]) begin
                watched_changed[index] = watched_value[index] != 32'd0;
            end else begin
                watched_changed[index] = watched_value[index] != watched_seen[index];
            end
        end
    end

    assign irq_event = {watched_changed[4], swap_done_toggle != swap_done_seen, watched_changed[3:0]};

    // The arm drops at the core edge that registers swap_done, ahead of the
    // cfg edge that clears GATE_CTRL.swap, so the scheduler never sees a
    // stale arm after its own swap.
    assign cfg_swap_arm = gate_swap && swap_done_toggle == swap_done_seen;

    always_ff @(posedge cfg_clk) begin
        watched_seen <= watched_value;
        if (cfg_rst) begin
            clear_issued   <= '0;
            clear_applied  <= '1;
            swap_done_seen <= 1'b0;
            irq_status     <= '0;
            irq            <= 1'b0;
        end else begin
            clear_issued   <= watched_write;
            clear_applied  <= clear_issued;
            swap_done_seen <= swap_done_toggle;

            // Events win over a write-one-to-clear in the same cycle
            if (register_write && write_word == ADDR_IRQ_STATUS) begin
                irq_status <= (irq_status & ~write_data[5:0]) | irq_event;
            end else begin
                irq_status <= irq_status | irq_event;
            end

            irq <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Register read data
    // ------------------------------------------------------------------------

    logic [15:0] read_word;

    assign read_word = {read_address[15:2], 2'b00};

    always_comb begin
        register_read_data = '0;
        case (read_word)
            ADDR_ID:             register_read_data = ID_VALUE;
            ADDR_CTRL:           register_read_data = {31'd0, cfg_tx_enable};
            ADDR_STATUS:         register_read_data = {18'd0, 4'd0, gate_swap, swap_pending,
                                                       2'd0, link_up, lanes_aligned, lane_lock};
            ADDR_IRQ_STATUS:     register_read_data = {26'd0, irq_status};
            ADDR_IRQ_ENABLE:     register_read_data = {26'd0, irq_enable};
            ADDR_AM_INTERVAL:    register_read_data = {16'd0, cfg_am_interval};
            ADDR_REPLAY_TIMEOUT: register_read_data = {16'd0, cfg_replay_timeout};
            ADDR_ACK_INTERVAL:   register_read_data = {16'd0, cfg_ack_interval};
            ADDR_RX_READY_MAX:   register_read_data = RX_READY_MAX;
            ADDR_NUM_CLASSES:    register_read_data = 32'(NUM_CLASSES);
            ADDR_GATE_CTRL:      register_read_data = {30'd0, gate_swap, cfg_gate_enable};
            ADDR_CHANGE_TIME_LO: register_read_data = cfg_change_time[31:0];
            ADDR_CHANGE_TIME_HI: register_read_data = {16'd0, cfg_change_time[47:32]};
            ADDR_ADMIN_LENGTH:   register_read_data = {23'd0, cfg_admin_length};
            ADDR_OPER_LENGTH:    register_read_data = {23'd0, oper_length};
            default: ;
        endcase
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            if (read_word == ADDR_CLASS_CFG + 16'(4 * class_index)) begin
                register_read_data = {class_interval_field[class_index], 4'd0, class_kind_field[class_index]};
            end
        end
        for (int index = 0; index < COUNTERS; index++) begin
            if (read_word == ADDR_COUNTERS + 16'(4 * index)) begin
                register_read_data = counter_value[index];
            end
        end
    end

endmodule
