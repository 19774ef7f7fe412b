// Register file and clock crossings

module prach_regs
  import prach_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_port_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  // Byte address, of which bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output config_t     cfg,
  output frame_load_t frame_load,

  input  logic        timing_valid,
  input  logic        engine_busy,
  input  logic [15:0] lte_overruns,
  input  logic [15:0] nr_overruns,
  input  logic [15:0] lte_occasions,
  input  logic [15:0] nr_occasions,
  input  logic [15:0] reports
);

  // Register fields that exist, in the order of the crossing bus
  typedef struct packed {
    logic [9:0]       frame;
    logic [3:0]       subframe;
    logic             lte_enable;
    logic [31:0]      lte_nco_step;
    logic [31:0]      lte_ratio;
    logic [9:0]       lte_subframes;
    logic             lte_even_frames;
    logic [15:0]      lte_start;
    logic [4:0]       lte_root_count;
    logic [17:0]      lte_window;
    logic [6:0]       lte_shifts;
    logic [15:0]      lte_threshold;
    logic [15:0][9:0] lte_roots;
    logic             nr_enable;
    logic [31:0]      nr_nco_step;
    logic [31:0]      nr_ratio;
    logic [9:0]       nr_slots;
    logic [15:0]      nr_start;
    logic [3:0]       nr_repetitions;
    logic [2:0]       nr_occasions;
    logic [15:0]      nr_period;
    logic [3:0]       nr_root_count;
    logic [17:0]      nr_window;
    logic [6:0]       nr_shifts;
    logic [15:0]      nr_threshold;
    logic [7:0][7:0]  nr_roots;
  } settings_t;

  // Status word sent from clk to reg_clk
  typedef struct packed {
    logic        engine_busy;
    logic        timing_valid;
    logic        config_valid;
    logic [15:0] lte_overruns;
    logic [15:0] nr_overruns;
    logic [15:0] lte_occasions;
    logic [15:0] nr_occasions;
    logic [15:0] reports;
  } status_t;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_SEND,
    COMMIT_DROP
  } commit_state_t;

  localparam logic [31:0] RATIO_ONE = 32'h4000_0000;
  localparam logic [5:0]  STATUS_HOLD_CYCLES = 6'd48;

  // ---------------------------------------------------------------------------
  // reg_clk domain
  // ---------------------------------------------------------------------------

  logic          ack_q;
  logic [31:0]   rdata_q;
  settings_t     shadow;
  settings_t     committed;
  logic          commit_load;
  logic          commit_request;
  commit_state_t commit_state;
  logic          commit_ack_sync;
  logic          clk_config_valid_sync;
  logic          commit_busy;
  logic          status_request_sync;
  logic          status_ack;
  logic          status_valid;
  status_t       status_held;

  logic          clk_commit_request_sync;
  logic          clk_commit_ack;
  logic          clk_commit_armed;
  logic          clk_config_valid;
  logic          clk_take;
  logic          clk_apply;
  logic [9:0]    clk_frame;
  logic [3:0]    clk_subframe;
  // The frame fields of the set are not read, because the frame number is
  // taken a cycle earlier into clk_frame and clk_subframe
  /* verilator lint_off UNUSEDSIGNAL */
  settings_t     clk_settings;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          clk_load;
  logic          clk_status_request;
  logic          clk_status_ack_sync;
  logic [5:0]    clk_status_hold;
  status_t       clk_status_word;
  logic          clk_status_start;

  logic          access;
  logic          write_strobe;
  logic [13:0]   word;
  logic [13:0]   write_word;
  logic          commit_write;
  logic          commit_accept;
  logic          lte_root_read;
  logic          nr_root_read;
  logic          lte_root_write;
  logic          nr_root_write;
  logic [31:0]   read_value;
  status_t       status_shown;

  // Take a transfer once, then show its acknowledge for one cycle
  assign access = reg_req && !ack_q;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  // Gate the acknowledge so that no transfer completes once reset is asserted
  assign reg_ack = ack_q && reg_port_ready;
  assign reg_rdata = rdata_q;

  // Apply a write at the end of its acknowledge cycle, so that a write takes
  // effect exactly when the requester sees it complete. The inputs are still
  // held in that cycle.
  assign write_strobe = reg_ack && reg_write;
  assign word = reg_addr[15:2];
  assign write_word = write_strobe ? word : 14'h3FFF;

  assign commit_write = write_word == ADDR_CONTROL[15:2] && reg_wdata[0];
  assign lte_root_write = write_word[13:4] == ADDR_LTE_ROOT_BASE[15:6];
  assign nr_root_write = write_word[13:3] == ADDR_NR_ROOT_BASE[15:5];

  // Clock the shadow and committed sets only in an acknowledge cycle, the
  // only cycle in which a write or a commit is applied, and in reset
  logic settings_enable;
  logic settings_clk;

  assign settings_enable = reg_reset | ack_q;

  prach_clock_gate u_settings_gate (
    .clk       (reg_clk),
    .enable    (settings_enable),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  // Shadow set
  always_ff @(posedge settings_clk) begin
    if (reg_reset) begin
      shadow <= '0;
      shadow.lte_ratio <= RATIO_ONE;
      shadow.nr_ratio <= RATIO_ONE;
    end else begin
      case (write_word)
        ADDR_FRAME_NUMBER[15:2]: begin
          shadow.frame <= reg_wdata[9:0];
          shadow.subframe <= reg_wdata[13:10];
        end
        ADDR_LTE_ENABLE[15:2]: begin
          shadow.lte_enable <= reg_wdata[0];
        end
        ADDR_LTE_NCO_STEP[15:2]: begin
          shadow.lte_nco_step <= reg_wdata;
        end
        ADDR_LTE_RATIO[15:2]: begin
          shadow.lte_ratio <= reg_wdata;
        end
        ADDR_LTE_SUBFRAMES[15:2]: begin
          shadow.lte_subframes <= reg_wdata[9:0];
          shadow.lte_even_frames <= reg_wdata[16];
        end
        ADDR_LTE_START[15:2]: begin
          shadow.lte_start <= reg_wdata[15:0];
        end
        ADDR_LTE_ROOTS[15:2]: begin
          shadow.lte_root_count <= reg_wdata[4:0];
        end
        ADDR_LTE_WINDOW[15:2]: begin
          shadow.lte_window <= reg_wdata[17:0];
          shadow.lte_shifts <= reg_wdata[30:24];
        end
        ADDR_LTE_THRESHOLD[15:2]: begin
          shadow.lte_threshold <= reg_wdata[15:0];
        end
        ADDR_NR_ENABLE[15:2]: begin
          shadow.nr_enable <= reg_wdata[0];
        end
        ADDR_NR_NCO_STEP[15:2]: begin
          shadow.nr_nco_step <= reg_wdata;
        end
        ADDR_NR_RATIO[15:2]: begin
          shadow.nr_ratio <= reg_wdata;
        end
        ADDR_NR_SLOTS[15:2]: begin
          shadow.nr_slots <= reg_wdata[9:0];
        end
        ADDR_NR_START[15:2]: begin
          shadow.nr_start <= reg_wdata[15:0];
        end
        ADDR_NR_REPEAT[15:2]: begin
          shadow.nr_repetitions <= reg_wdata[3:0];
          shadow.nr_occasions <= reg_wdata[18:16];
        end
        ADDR_NR_PERIOD[15:2]: begin
          shadow.nr_period <= reg_wdata[15:0];
        end
        ADDR_NR_ROOTS[15:2]: begin
          shadow.nr_root_count <= reg_wdata[3:0];
        end
        ADDR_NR_WINDOW[15:2]: begin
          shadow.nr_window <= reg_wdata[17:0];
          shadow.nr_shifts <= reg_wdata[30:24];
        end
        ADDR_NR_THRESHOLD[15:2]: begin
          shadow.nr_threshold <= reg_wdata[15:0];
        end
        default: begin
          if (lte_root_write) begin
            shadow.lte_roots[word[3:0]] <= reg_wdata[9:0];
          end
          if (nr_root_write) begin
            shadow.nr_roots[word[2:0]] <= reg_wdata[7:0];
          end
        end
      endcase
    end
  end

  // Read data
  assign lte_root_read = word[13:4] == ADDR_LTE_ROOT_BASE[15:6];
  assign nr_root_read = word[13:3] == ADDR_NR_ROOT_BASE[15:5];
  assign status_shown = status_valid ? status_held : '0;

  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID[15:2]: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS[15:2]: begin
        read_value[0] = commit_busy;
        read_value[1] = status_shown.config_valid;
        read_value[2] = status_shown.timing_valid;
        read_value[3] = status_shown.engine_busy;
      end
      ADDR_FRAME_NUMBER[15:2]: begin
        read_value[9:0] = shadow.frame;
        read_value[13:10] = shadow.subframe;
      end
      ADDR_LTE_OVERRUNS[15:2]: begin
        read_value[15:0] = status_shown.lte_overruns;
      end
      ADDR_NR_OVERRUNS[15:2]: begin
        read_value[15:0] = status_shown.nr_overruns;
      end
      ADDR_LTE_OCCASIONS[15:2]: begin
        read_value[15:0] = status_shown.lte_occasions;
      end
      ADDR_NR_OCCASIONS[15:2]: begin
        read_value[15:0] = status_shown.nr_occasions;
      end
      ADDR_REPORTS[15:2]: begin
        read_value[15:0] = status_shown.reports;
      end
      ADDR_LTE_ENABLE[15:2]: begin
        read_value[0] = shadow.lte_enable;
      end
      ADDR_LTE_NCO_STEP[15:2]: begin
        read_value = shadow.lte_nco_step;
      end
      ADDR_LTE_RATIO[15:2]: begin
        read_value = shadow.lte_ratio;
      end
      ADDR_LTE_SUBFRAMES[15:2]: begin
        read_value[9:0] = shadow.lte_subframes;
        read_value[16] = shadow.lte_even_frames;
      end
      ADDR_LTE_START[15:2]: begin
        read_value[15:0] = shadow.lte_start;
      end
      ADDR_LTE_ROOTS[15:2]: begin
        read_value[4:0] = shadow.lte_root_count;
      end
      ADDR_LTE_WINDOW[15:2]: begin
        read_value[17:0] = shadow.lte_window;
        read_value[30:24] = shadow.lte_shifts;
      end
      ADDR_LTE_THRESHOLD[15:2]: begin
        read_value[15:0] = shadow.lte_threshold;
      end
      ADDR_NR_ENABLE[15:2]: begin
        read_value[0] = shadow.nr_enable;
      end
      ADDR_NR_NCO_STEP[15:2]: begin
        read_value = shadow.nr_nco_step;
      end
      ADDR_NR_RATIO[15:2]: begin
        read_value = shadow.nr_ratio;
      end
      ADDR_NR_SLOTS[15:2]: begin
        read_value[9:0] = shadow.nr_slots;
      end
      ADDR_NR_START[15:2]: begin
        read_value[15:0] = shadow.nr_start;
      end
      ADDR_NR_REPEAT[15:2]: begin
        read_value[3:0] = shadow.nr_repetitions;
        read_value[18:16] = shadow.nr_occasions;
      end
      ADDR_NR_PERIOD[15:2]: begin
        read_value[15:0] = shadow.nr_period;
      end
      ADDR_NR_ROOTS[15:2]: begin
        read_value[3:0] = shadow.nr_root_count;
      end
      ADDR_NR_WINDOW[15:2]: begin
        read_value[17:0] = shadow.nr_window;
        read_value[30:24] = shadow.nr_shifts;
      end
      ADDR_NR_THRESHOLD[15:2]: begin
        read_value[15:0] = shadow.nr_threshold;
      end
      default: begin
        if (lte_root_read) begin
          read_value[9:0] = shadow.lte_roots[word[3:0]];
        end
        if (nr_root_read) begin
          read_value[7:0] = shadow.nr_roots[word[2:0]];
        end
      end
    endcase
  end

  // Commit and replay towards clk. The clk side asks for a replay by holding
  // its CONFIG_VALID low, and a replay carries no frame load.
  assign commit_busy = commit_state != COMMIT_IDLE || !clk_config_valid_sync;
  assign commit_accept = commit_write && !commit_busy;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      commit_state <= COMMIT_IDLE;
      commit_request <= 1'b0;
      commit_load <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (!clk_config_valid_sync) begin
            commit_state <= COMMIT_SEND;
            commit_request <= 1'b1;
            commit_load <= 1'b0;
          end else if (commit_accept) begin
            commit_state <= COMMIT_SEND;
            commit_request <= 1'b1;
            commit_load <= reg_wdata[1];
          end
        end
        COMMIT_SEND: begin
          if (commit_ack_sync) begin
            commit_state <= COMMIT_DROP;
            commit_request <= 1'b0;
          end
        end
        default: begin
          if (!commit_ack_sync) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // Committed set, changed only while no request is up
  always_ff @(posedge settings_clk) begin
    if (reg_reset) begin
      committed <= '0;
      committed.lte_ratio <= RATIO_ONE;
      committed.nr_ratio <= RATIO_ONE;
    end else if (commit_accept) begin
      committed <= shadow;
    end
  end

  // Synchronizer reset values keep a reg_clk reset from looking like a
  // replay request
  prach_sync #(.RESET_VALUE(1'b0)) u_commit_ack_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (clk_commit_ack),
    .sync_out (commit_ack_sync)
  );

  prach_sync #(.RESET_VALUE(1'b1)) u_config_valid_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (clk_config_valid),
    .sync_out (clk_config_valid_sync)
  );

  // Status from clk
  prach_sync #(.RESET_VALUE(1'b0)) u_status_request_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (clk_status_request),
    .sync_out (status_request_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync && !status_ack) begin
        status_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_request_sync && !status_ack) begin
      status_held <= clk_status_word;
    end
  end

  // ---------------------------------------------------------------------------
  // clk domain
  // ---------------------------------------------------------------------------

  // The request synchronizer has no reset, so that it shows the true request
  // as soon as the clk domain leaves reset
  prach_sync #(.RESET_VALUE(1'b0)) u_commit_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (commit_request),
    .sync_out (clk_commit_request_sync)
  );

  // Acknowledge every request, but take only one raised after this side saw
  // the request low. A request that was up across a clk reset is answered
  // and dropped, and the replay that follows brings the committed set.
  assign clk_take = clk_commit_request_sync && !clk_commit_ack && clk_commit_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      clk_commit_ack <= 1'b0;
      clk_commit_armed <= 1'b0;
      clk_config_valid <= 1'b0;
      clk_apply <= 1'b0;
      clk_load <= 1'b0;
    end else begin
      clk_commit_ack <= clk_commit_request_sync;
      if (!clk_commit_request_sync) begin
        clk_commit_armed <= 1'b1;
      end
      if (clk_take) begin
        clk_config_valid <= 1'b1;
      end
      clk_apply <= clk_take;
      clk_load <= clk_take && commit_load;
    end
  end

  // Take the frame number with the commit
  always_ff @(posedge clk) begin
    if (clk_take) begin
      clk_frame <= committed.frame;
      clk_subframe <= committed.subframe;
    end
  end

  // Take the configuration one cycle later, at the edge where the scheduler
  // applies the frame load, so that a subframe beat sees both or neither.
  // The bus is still held, since the request stays up until the register
  // side has seen the acknowledge.
  logic configuration_clk;

  prach_clock_gate u_configuration_gate (
    .clk       (clk),
    .enable    (clk_apply),
    .scan_en   (scan_en),
    .gated_clk (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (clk_apply) begin
      clk_settings <= committed;
    end
  end

  // Configuration out
  always_comb begin
    cfg = '0;
    cfg.lte.enable = clk_settings.lte_enable;
    cfg.lte.nco_step = clk_settings.lte_nco_step;
    cfg.lte.ratio = clk_settings.lte_ratio;
    cfg.lte.subframes = clk_settings.lte_subframes;
    cfg.lte.even_frames = clk_settings.lte_even_frames;
    cfg.lte.start = clk_settings.lte_start;
    cfg.lte.root_count = clk_settings.lte_root_count;
    cfg.lte.roots = clk_settings.lte_roots;
    cfg.lte.window = clk_settings.lte_window;
    cfg.lte.shifts = clk_settings.lte_shifts;
    cfg.lte.threshold = clk_settings.lte_threshold;
    cfg.nr.enable = clk_settings.nr_enable;
    cfg.nr.nco_step = clk_settings.nr_nco_step;
    cfg.nr.ratio = clk_settings.nr_ratio;
    cfg.nr.subframes = clk_settings.nr_slots;
    cfg.nr.start = clk_settings.nr_start;
    cfg.nr.repetitions = clk_settings.nr_repetitions;
    cfg.nr.occasions = clk_settings.nr_occasions;
    cfg.nr.period = clk_settings.nr_period;
    cfg.nr.root_count = {1'b0, clk_settings.nr_root_count};
    cfg.nr.window = clk_settings.nr_window;
    cfg.nr.shifts = clk_settings.nr_shifts;
    cfg.nr.threshold = clk_settings.nr_threshold;
    for (int r = 0; r < NR_MAX_ROOTS; r++) begin
      cfg.nr.roots[r] = {2'b00, clk_settings.nr_roots[r]};
    end
  end

  assign frame_load.load = clk_load;
  assign frame_load.frame = clk_frame;
  assign frame_load.subframe = clk_subframe;

  // Status towards reg_clk
  prach_sync #(.RESET_VALUE(1'b0)) u_status_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_ack),
    .sync_out (clk_status_ack_sync)
  );

  // After a reset, hold the request low for 48 cycles before the next word.
  // The register side may still take the word of a request that the reset
  // cut short up to three reg_clk edges after it fell, so the word must not
  // change before then.
  assign clk_status_start = !clk_status_request && !clk_status_ack_sync && clk_status_hold == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      clk_status_request <= 1'b0;
      clk_status_hold <= STATUS_HOLD_CYCLES;
    end else begin
      if (clk_status_hold != '0) begin
        clk_status_hold <= clk_status_hold - 6'd1;
      end
      if (clk_status_start) begin
        clk_status_request <= 1'b1;
      end else if (clk_status_ack_sync) begin
        clk_status_request <= 1'b0;
      end
    end
  end

  // Clock the status word only when it is sampled
  logic status_clk;

  prach_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (clk_status_start),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (clk_status_start) begin
      clk_status_word.engine_busy <= engine_busy;
      clk_status_word.timing_valid <= timing_valid;
      clk_status_word.config_valid <= clk_config_valid;
      clk_status_word.lte_overruns <= lte_overruns;
      clk_status_word.nr_overruns <= nr_overruns;
      clk_status_word.lte_occasions <= lte_occasions;
      clk_status_word.nr_occasions <= nr_occasions;
      clk_status_word.reports <= reports;
    end
  end

endmodule
