// Frame sequencer: line counter, end-of-frame steps and the core copies of the configuration.
module ipm_frame_ctrl
  import ipm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_rst_n,
  input  logic            scan_en,

  // CONFIGURATION CROSSING
  input  logic            fab_rst_n,
  input  logic            cfg_req,
  input  ipm_cfg_t        cfg_committed,
  output logic            cfg_ack,
  output logic            cfg_need,

  // CONFIGURATION COPIES
  output ipm_cfg_t        shadow_cfg,
  output ipm_cfg_t        vote_cfg,
  output ipm_cfg_t        frame_cfg,

  // EDGE RECEIVER
  output logic            rx_enable,
  output logic            frame_open,
  output logic            tuser_starts_frame,
  output logic            clear_busy,
  output logic            reload_due,
  output logic            reload_ready,
  input  logic            beat_event,
  input  logic            beat_user,
  input  logic [10:0]     beat_row,
  input  logic            pix_valid,
  input  logic [15:0]     holdoff_count,
  output logic            holdoff_clear,

  // VOTE, PEAK AND POSE
  output logic            scan_start,
  input  logic            scan_done,
  input  logic            votes_busy,
  input  logic            peak_done,
  output logic            pose_start,
  input  logic            pose_done,

  // WARP
  output logic            warp_start,
  output logic [26:0]     warp_luma_base,
  output logic [10:0]     warp_luma_stride,
  output logic [7:0]      warp_border,
  output logic [9:0]      warp_view_width,
  output logic [8:0]      warp_view_height,
  input  logic            warp_busy,
  input  logic            fill_error,

  // RESULT CROSSING
  output logic            res_req,
  input  logic            res_ack,
  output logic [15:0]     res_holdoff_count,
  output logic [15:0]     res_skip_count,
  output logic            res_axi_error
);

  localparam logic [3:0] DRAIN_CYCLES = 4'd10;
  localparam logic [1:0] VERIFY_CYCLES = 2'd3;

  // CROSSING SYNCHRONIZERS
  logic cfg_req_sync;
  logic res_ack_sync;
  logic fab_in_reset;

  ipm_sync #(.WIDTH(2)) handshake_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({cfg_req, res_ack}),
    .data_out({cfg_req_sync, res_ack_sync})
  );

  // Reset with the memory port, so that a core reset alone does not show the fabric in reset
  ipm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) fabric_reset_sync (
    .clk(clk),
    .rst_n(axi_rst_n),
    .data_in(~fab_rst_n),
    .data_out(fab_in_reset)
  );

  // JOB STATE
  typedef enum logic [3:0] {
    JOB_CLEAR_START,
    JOB_CLEAR,
    JOB_IDLE,
    JOB_DRAIN,
    JOB_SCAN,
    JOB_PEAK,
    JOB_POSE,
    JOB_PUBLISH,
    JOB_WARP_WAIT
  } job_state_t;

  job_state_t job_state;
  logic       pend;
  logic       job_busy;

  assign job_busy = (job_state != JOB_IDLE);

  // SHADOW LANDING
  // The committed copy holds still through a fabric reset and is reloaded only long after the
  // request has dropped, so the shadow takes it directly, once the fabric's reset level has
  // stayed clear with the request up for three cycles. Nothing reads the shadow before its
  // first landing, nor the vote copy before the first frame start, so both clear to zero.
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_VERIFY,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic [1:0] verify_count;
  logic       shadow_valid;
  logic       request_clear;
  logic       land;
  logic       cfg_clk;

  assign request_clear = cfg_req_sync & ~fab_in_reset;
  assign land = (cfg_state == CFG_VERIFY) & request_clear & (verify_count == 2'd0) & ~reload_due;

  ipm_clock_gate cfg_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_clear | (cfg_state != CFG_IDLE)),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      verify_count <= 2'd0;
      cfg_ack <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (request_clear) begin
            cfg_state <= CFG_VERIFY;
            verify_count <= VERIFY_CYCLES - 2'd1;
          end
        end
        CFG_VERIFY: begin
          if (!request_clear) begin
            cfg_state <= CFG_IDLE;
          end else if (land) begin
            cfg_state <= CFG_ACK;
            cfg_ack <= 1'b1;
          end else if (verify_count != 2'd0) begin
            verify_count <= verify_count - 2'd1;
          end
        end
        default: begin
          if (!request_clear) begin
            cfg_state <= CFG_IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  ipm_gated_register #(
    .WIDTH($bits(ipm_cfg_t))
  ) shadow_copy (
    .clk(clk),
    .rst_n(rst_n),
    .load(land),
    .test_enable(scan_en),
    .data_in(cfg_committed),
    .data_out(shadow_cfg)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (land) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_need <= 1'b0;
    end else begin
      cfg_need <= ~(shadow_valid | land);
    end
  end

  // LINE COUNTER
  logic        started;
  logic [10:0] row;
  logic [15:0] phase;
  logic        counter_no_beat;
  logic        new_frame_user;
  logic        realign;
  logic        tick;
  logic [15:0] phase_next;
  logic [11:0] row_next;
  logic        line_end;
  logic        counter_start;
  logic        counter_close;
  logic        beat_close;
  logic        frame_start;
  logic        close;
  logic        start_below;
  logic        closing;
  logic        closing_due;
  logic        row_clk;

  assign tuser_starts_frame = ~started | ~counter_no_beat | ~frame_open;
  assign new_frame_user = beat_event & beat_user & tuser_starts_frame;
  assign realign = beat_event & (started | beat_user) & (beat_user | (beat_row != row));
  assign tick = started & ~realign;

  assign phase_next = phase + 16'd1;
  assign row_next = {1'b0, row} + 12'd1;
  assign line_end = (phase_next >= vote_cfg.line_period);
  assign counter_start = tick & line_end & (row_next >= {1'b0, vote_cfg.lines_per_frame});
  assign counter_close = tick & line_end & (row == vote_cfg.row_bottom);
  assign beat_close = beat_event & ~new_frame_user & (beat_row > vote_cfg.row_bottom);

  // A frame started by a beat below the region has no row to vote. It opens, and closes once no
  // other closed frame waits and the vote copy holds its configuration, so that only the start of
  // a further frame can drop it.
  assign frame_start = new_frame_user | counter_start;
  assign start_below = new_frame_user & (beat_row > shadow_cfg.row_bottom);
  assign closing_due = ~pend & ~reload_due;
  assign close = frame_open & (frame_start | (closing ? closing_due : (counter_close | beat_close)));

  // The phase steps in every cycle once started, so only the row has a gate
  ipm_clock_gate row_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(realign | (tick & line_end)),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 11'd0;
    end else if (realign) begin
      row <= beat_row;
    end else begin
      row <= counter_start ? 11'd0 : row_next[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= 16'd0;
      counter_no_beat <= 1'b0;
      frame_open <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (beat_event && beat_user) begin
        started <= 1'b1;
      end

      if (realign) begin
        phase <= 16'd0;
      end else if (tick && line_end) begin
        phase <= 16'd0;
      end else if (tick) begin
        phase <= phase_next;
      end

      if (counter_start) begin
        counter_no_beat <= 1'b1;
      end else if (beat_event) begin
        counter_no_beat <= 1'b0;
      end

      if (frame_start) begin
        frame_open <= 1'b1;
        closing <= start_below;
      end else if (close) begin
        frame_open <= 1'b0;
        closing <= 1'b0;
      end
    end
  end

  // VOTE COPY
  // A frame start while a closed frame waits for the sequencer keeps the vote copy, which is
  // that frame's configuration, and loads the shadow once the waiting frame has taken it. The
  // copy also holds while a taken frame's warp fields are still to load from it (FRAME COPY).
  logic reload;
  logic reload_hold;

  assign reload_ready = ~pend & ~(frame_open & job_busy) & shadow_valid;
  assign reload = ~reload_hold & (frame_start ? reload_ready : (reload_due & ~pend & shadow_valid));

  ipm_gated_register #(
    .WIDTH($bits(ipm_cfg_t))
  ) vote_copy (
    .clk(clk),
    .rst_n(rst_n),
    .load(reload),
    .test_enable(scan_en),
    .data_in(shadow_cfg),
    .data_out(vote_cfg)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_due <= 1'b0;
    end else begin
      reload_due <= (frame_start | reload_due) & ~reload;
    end
  end

  // END OF FRAME SEQUENCE
  logic [3:0]  drain_count;
  logic        period_ended;
  logic        pend_period_ended;
  logic        job_take;
  logic        job_end;
  logic        job_free;
  logic        warp_due;
  logic [15:0] skip_count;
  logic        skip;
  logic        publish_done;
  logic        job_clk;

  assign job_end = (job_state == JOB_WARP_WAIT) & warp_due;
  assign publish_done = fab_in_reset | (res_req & res_ack_sync);

  // A close goes to the sequencer when it is free, or waits as the one pending frame
  assign job_free = ~job_busy | job_end;
  assign job_take = job_free & (pend | close);

  // The state and the drain count hold while the sequencer is idle
  ipm_clock_gate job_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(job_busy | job_take),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_CLEAR_START;
      drain_count <= 4'd0;
    end else if (job_take) begin
      job_state <= JOB_DRAIN;
      drain_count <= DRAIN_CYCLES;
    end else begin
      case (job_state)
        JOB_CLEAR_START: begin
          job_state <= JOB_CLEAR;
        end
        JOB_CLEAR: begin
          if (scan_done) begin
            job_state <= JOB_IDLE;
          end
        end
        JOB_DRAIN: begin
          if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
          end else if (!votes_busy && !pix_valid) begin
            job_state <= JOB_SCAN;
          end
        end
        JOB_SCAN: begin
          if (scan_done) begin
            job_state <= JOB_PEAK;
          end
        end
        JOB_PEAK: begin
          if (peak_done) begin
            job_state <= JOB_POSE;
          end
        end
        JOB_POSE: begin
          if (pose_done) begin
            job_state <= JOB_PUBLISH;
          end
        end
        JOB_PUBLISH: begin
          if (publish_done) begin
            job_state <= JOB_WARP_WAIT;
          end
        end
        JOB_WARP_WAIT: begin
          if (warp_due) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // STEP STARTS AND PENDING FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 1'b0;
      pend_period_ended <= 1'b0;
      period_ended <= 1'b0;
      scan_start <= 1'b0;
      pose_start <= 1'b0;
      warp_start <= 1'b0;
      res_req <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      pose_start <= 1'b0;
      warp_start <= 1'b0;

      if (frame_start) begin
        period_ended <= 1'b1;
        pend_period_ended <= 1'b1;
      end

      // A third frame closing while one waits has had every in-region beat held, and is dropped
      if (job_free) begin
        pend <= pend & close;
        pend_period_ended <= frame_start;
      end else if (close && !pend) begin
        pend <= 1'b1;
        pend_period_ended <= frame_start;
      end

      case (job_state)
        JOB_CLEAR_START: begin
          scan_start <= 1'b1;
        end
        JOB_DRAIN: begin
          if (drain_count == 4'd0 && !votes_busy && !pix_valid) begin
            scan_start <= 1'b1;
          end
        end
        JOB_PEAK: begin
          if (peak_done) begin
            pose_start <= 1'b1;
          end
        end
        JOB_PUBLISH: begin
          if (publish_done) begin
            res_req <= 1'b0;
          end else if (!res_ack_sync) begin
            res_req <= 1'b1;
          end
        end
        JOB_WARP_WAIT: begin
          if (warp_due && !warp_busy) begin
            warp_start <= 1'b1;
          end
        end
        default: begin
        end
      endcase

      if (job_take) begin
        period_ended <= pend ? (pend_period_ended | frame_start) : frame_start;
      end
    end
  end

  // SKIPPED WARPS
  // Both counts go out with each result as the events since the previous one, and the fabric adds
  // them up. They restart with every result and through a fabric reset, and sit on the memory
  // port's reset, so that a core reset alone keeps them.
  logic publish_latch;

  assign holdoff_clear = publish_latch | fab_in_reset;
  assign skip = (job_state == JOB_WARP_WAIT) & warp_due & warp_busy & (skip_count != 16'hffff);

  ipm_gated_register #(
    .WIDTH(16)
  ) skip_counter (
    .clk(clk),
    .rst_n(axi_rst_n),
    .load(skip | holdoff_clear),
    .test_enable(scan_en),
    .data_in(holdoff_clear ? 16'd0 : skip_count + 16'd1),
    .data_out(skip_count)
  );

  // FRAME COPY
  // The sequencer takes a closed frame's fields for steps 2 to 6 from the vote copy. The warp
  // engine takes the warp fields on the edge after warp_start and on the one after that, so a
  // frame taken on the edge that raises warp_start, or while it is high, loads its warp fields
  // only on the second edge after warp_start rose. The vote copy holds from the edge that takes
  // such a frame until that load.
  logic [FRAME_STEP_BITS-1:0] frame_steps;
  logic [FRAME_WARP_BITS-1:0] frame_warp;
  ipm_cfg_t                   warp_cfg;
  logic                       warp_defer;
  logic                       warp_late;
  logic                       warp_load;
  logic                       warp_hold;

  assign warp_load = (job_take & ~job_end & ~warp_start) | warp_late;
  assign warp_hold = job_take & (job_end | warp_start);
  assign reload_hold = warp_hold | warp_defer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_defer <= 1'b0;
      warp_late <= 1'b0;
    end else begin
      warp_defer <= job_take & job_end;
      warp_late <= warp_defer | (job_take & warp_start);
    end
  end

  ipm_gated_register #(
    .WIDTH(FRAME_STEP_BITS)
  ) step_copy (
    .clk(clk),
    .rst_n(rst_n),
    .load(job_take),
    .test_enable(scan_en),
    .data_in(pack_frame_steps(vote_cfg)),
    .data_out(frame_steps)
  );

  ipm_gated_register #(
    .WIDTH(FRAME_WARP_BITS)
  ) warp_copy (
    .clk(clk),
    .rst_n(rst_n),
    .load(warp_load),
    .test_enable(scan_en),
    .data_in(pack_frame_warp(vote_cfg)),
    .data_out(frame_warp)
  );

  // The warp fields go out on their own ports. Fields that no step reads stay at their reset values.
  assign frame_cfg = unpack_frame_steps(frame_steps);
  assign warp_cfg = unpack_frame_warp(frame_warp);

  assign warp_due = period_ended | ({1'b0, row} >= {1'b0, warp_cfg.warp_row});
  assign warp_luma_base = warp_cfg.luma_base;
  assign warp_luma_stride = warp_cfg.luma_stride;
  assign warp_border = warp_cfg.border;
  assign warp_view_width = warp_cfg.view_width;
  assign warp_view_height = warp_cfg.view_height;

  // RESULT FIELDS
  // fill_error is high for one cycle with each error fill that lands. An error waits for the next
  // result on the memory port's reset, so that a core reset alone keeps it, and a fabric reset
  // drops it.
  logic error_seen;

  assign publish_latch = (job_state == JOB_POSE) & pose_done;

  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      error_seen <= 1'b0;
    end else if (publish_latch || fab_in_reset) begin
      error_seen <= 1'b0;
    end else if (fill_error) begin
      error_seen <= 1'b1;
    end
  end

  ipm_gated_register #(
    .WIDTH(33)
  ) result_copy (
    .clk(clk),
    .rst_n(rst_n),
    .load(publish_latch),
    .test_enable(scan_en),
    .data_in({holdoff_count, skip_count, error_seen | fill_error}),
    .data_out({res_holdoff_count, res_skip_count, res_axi_error})
  );

  // RECEIVER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
    end else begin
      rx_enable <= shadow_valid & (job_state != JOB_CLEAR_START) & (job_state != JOB_CLEAR);
    end
  end

  assign clear_busy = pend | (job_state == JOB_DRAIN) | (job_state == JOB_SCAN) |
                      (job_state == JOB_CLEAR_START) | (job_state == JOB_CLEAR);

endmodule
