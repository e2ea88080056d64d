// =====================================================================
// ccm_loader.sv
// Stream slave, job walk and tile buffer writes
// =====================================================================

module ccm_loader
  import ccm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  input  logic [1:0]  s_axis_tid,
  input  core_cfg_t   cfg,
  input  logic [3:0]  frozen,
  output logic        proto_error,
  output logic        src_we,
  output logic [2:0]  src_bank,
  output logic [7:0]  src_addr,
  output logic        ref_we,
  output logic        ref_buf,
  output logic [7:0]  ref_addr,
  output logic [63:0] wr_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output tile_desc_t  desc,
  input  logic        release_valid,
  input  logic        release_buf
);

  typedef enum logic [2:0] {
    IDLE,
    SOURCE,
    CHECK,
    DROP,
    SKIP
  } state_t;

  state_t            state;
  logic [9:0]        beat_count;
  logic              drop_job;
  logic [1:0]        job_ptr;
  logic [1:0]        cur_src_cam;
  logic [1:0]        cur_chk_cam;
  logic              cur_buf;
  logic [3:0][3:0]   job_seq;
  logic [1:0]        buf_busy;
  logic              unattributed;
  tile_desc_t [1:0]  entry;
  logic [1:0]        entry_valid;
  logic              wr_ptr;
  logic              rd_ptr;

  // ----- input register -----------------------------------------------

  // Beats go from the ports straight into this register, and the loader
  // decides on them one cycle later. The register is free whenever
  // s_axis_tready is high, because the loader then takes the beat it holds.
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_line_end;
  logic [1:0]  in_cam;
  logic [3:0]  in_frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (s_axis_tready) begin
      in_valid <= s_axis_tvalid;
    end
  end

  // The frozen flags are kept from the cycle of the transfer, before the
  // beat's own frame mark can change them.
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      in_data     <= s_axis_tdata;
      in_last     <= s_axis_tlast;
      in_line_end <= s_axis_tuser[1];
      in_cam      <= s_axis_tid;
      in_frozen   <= frozen;
    end
  end

  // ----- job configuration --------------------------------------------

  logic [3:0]        job_enable;
  logic [3:0][1:0]   src_cams;
  logic [3:0][1:0]   chk_cams;
  homography_t [3:0] h_active;

  assign job_enable = cfg.job_enable;
  assign src_cams   = cfg.src_cam;
  assign chk_cams   = cfg.chk_cam;
  assign h_active   = cfg.h_active;

  // ----- job selection ------------------------------------------------

  // Resolved for every camera, so the beat's camera only drives the final
  // 4:1 select
  logic [3:0]      cam_match;
  logic [3:0][1:0] cam_job;
  logic [1:0]      candidate;

  always_comb begin
    cam_match = '0;
    cam_job   = '0;
    candidate = '0;
    for (int cam = 0; cam < 4; cam++) begin
      for (int step = 3; step >= 0; step--) begin
        candidate = job_ptr + 2'(step);
        if (job_enable[candidate] && src_cams[candidate] == 2'(cam)) begin
          cam_match[cam] = 1'b1;
          cam_job[cam]   = candidate;
        end
      end
    end
  end

  logic       sel_match;
  logic [1:0] sel_job;
  logic       any_enable;
  logic       resources;
  logic       new_buf;

  assign sel_match  = cam_match[in_cam];
  assign sel_job    = cam_job[in_cam];
  assign any_enable = |job_enable;
  assign resources  = ~(buf_busy[0] & buf_busy[1]) & ~entry_valid[wr_ptr];
  assign new_buf    = buf_busy[0];

  // ----- protocol checks ----------------------------------------------

  logic beat;
  logic src_line_end;
  logic src_last;
  logic chk_line_end;
  logic chk_last;
  logic first_error;
  logic src_error;
  logic chk_error;

  assign beat         = in_valid & s_axis_tready;
  assign src_line_end = (beat_count[3:0] == 4'hF);
  assign src_last     = (beat_count == 10'h3FF);
  assign chk_line_end = (beat_count[2:0] == 3'h7);
  assign chk_last     = (beat_count[7:0] == 8'hFF);

  assign first_error = in_line_end | in_last;
  assign src_error   = (in_cam != cur_src_cam)
                     | (in_line_end != src_line_end)
                     | (in_last != src_last);
  assign chk_error   = (in_cam != cur_chk_cam)
                     | (in_line_end != chk_line_end)
                     | (in_last != chk_last);

  // ----- beat events --------------------------------------------------

  logic in_idle;
  logic start;
  logic unattributed_start;
  logic skip_start;
  logic tile_error;
  logic src_write;
  logic chk_write;
  logic complete;
  logic abandon;
  logic unattributed_done;
  logic finish;
  logic take_buf;
  logic free_buf;

  // Ready computed with no job enabled can meet a job enabled by the same
  // edge. Such a tile has no room reserved, so it is discarded like one
  // that arrives with every job disabled.
  assign in_idle            = beat & (state == IDLE);
  assign skip_start         = in_idle & ~(any_enable & resources);
  assign start              = in_idle & any_enable & resources & sel_match;
  assign unattributed_start = in_idle & any_enable & resources & ~sel_match;

  assign tile_error = (start & first_error)
                    | (beat & (state == SOURCE) & src_error)
                    | (beat & (state == CHECK) & chk_error);

  assign src_write = (start & ~first_error) | (beat & (state == SOURCE) & ~src_error);
  assign chk_write = beat & (state == CHECK) & ~chk_error;
  assign complete  = chk_write & chk_last;

  assign abandon           = (tile_error & in_last)
                           | (beat & (state == DROP) & drop_job & in_last);
  assign unattributed_done = (unattributed_start & in_last)
                           | (beat & (state == DROP) & ~drop_job & in_last);
  assign finish            = complete | abandon;

  // A tile abandoned on its first beat never owns a buffer
  assign take_buf = start & ~(first_error & in_last);
  assign free_buf = abandon & ~start;

  // ----- next state ---------------------------------------------------

  state_t state_next;
  logic   drop_job_next;

  always_comb begin
    state_next    = state;
    drop_job_next = drop_job;
    if (beat) begin
      case (state)
        IDLE: begin
          if (in_last) begin
            state_next = IDLE;
          end else if (skip_start) begin
            state_next = SKIP;
          end else if (unattributed_start) begin
            state_next    = DROP;
            drop_job_next = 1'b0;
          end else if (first_error) begin
            state_next    = DROP;
            drop_job_next = 1'b1;
          end else begin
            state_next = SOURCE;
          end
        end
        SOURCE: begin
          if (src_error) begin
            state_next    = DROP;
            drop_job_next = 1'b1;
            if (in_last) begin
              state_next = IDLE;
            end
          end else if (src_last) begin
            state_next = CHECK;
          end
        end
        CHECK: begin
          if (chk_error) begin
            state_next    = DROP;
            drop_job_next = 1'b1;
            if (in_last) begin
              state_next = IDLE;
            end
          end else if (chk_last) begin
            state_next = IDLE;
          end
        end
        DROP,
        SKIP: begin
          if (in_last) begin
            state_next = IDLE;
          end
        end
        default: state_next = IDLE;
      endcase
    end
  end

  // ----- buffers and descriptor entries -------------------------------

  logic [1:0] buf_busy_next;
  logic [1:0] entry_valid_next;
  logic       wr_ptr_next;
  logic       rd_ptr_next;
  logic       desc_take;

  assign desc_take = desc_valid & desc_ready;

  always_comb begin
    buf_busy_next = buf_busy;
    if (release_valid) begin
      buf_busy_next[release_buf] = 1'b0;
    end
    if (free_buf) begin
      buf_busy_next[cur_buf] = 1'b0;
    end
    if (take_buf) begin
      buf_busy_next[new_buf] = 1'b1;
    end

    entry_valid_next = entry_valid;
    wr_ptr_next      = wr_ptr;
    rd_ptr_next      = rd_ptr;
    if (desc_take) begin
      entry_valid_next[rd_ptr] = 1'b0;
      rd_ptr_next              = ~rd_ptr;
    end
    if (finish) begin
      entry_valid_next[wr_ptr] = 1'b1;
      wr_ptr_next              = ~wr_ptr;
    end
  end

  // Ready drops only while a source window is expected without room for it.
  // It also holds a waiting first beat in the input register.
  logic ready_next;

  assign ready_next = ~((state_next == IDLE) & any_enable
                        & ((buf_busy_next[0] & buf_busy_next[1]) | entry_valid_next[wr_ptr_next]));

  // ----- control flops ------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      drop_job      <= 1'b0;
      beat_count    <= '0;
      job_ptr       <= '0;
      cur_src_cam   <= '0;
      cur_chk_cam   <= '0;
      cur_buf       <= 1'b0;
      job_seq       <= '0;
      buf_busy      <= '0;
      unattributed  <= 1'b0;
      entry_valid   <= '0;
      wr_ptr        <= 1'b0;
      rd_ptr        <= 1'b0;
      s_axis_tready <= 1'b0;
      proto_error   <= 1'b0;
    end else begin
      state         <= state_next;
      drop_job      <= drop_job_next;
      buf_busy      <= buf_busy_next;
      entry_valid   <= entry_valid_next;
      wr_ptr        <= wr_ptr_next;
      rd_ptr        <= rd_ptr_next;
      s_axis_tready <= ready_next;
      proto_error   <= abandon | unattributed_done;

      if (state_next == IDLE) begin
        beat_count <= '0;
      end else if (src_write || chk_write) begin
        beat_count <= beat_count + 10'd1;
      end

      if (start) begin
        job_ptr              <= sel_job + 2'd1;
        cur_src_cam          <= in_cam;
        cur_chk_cam          <= chk_cams[sel_job];
        job_seq[sel_job]     <= job_seq[sel_job] + 4'd1;
      end
      if (take_buf) begin
        cur_buf <= new_buf;
      end

      if (unattributed_done) begin
        unattributed <= 1'b1;
      end else if (finish) begin
        unattributed <= 1'b0;
      end
    end
  end

  // ----- descriptor entries -------------------------------------------

  logic [1:0] fin_src_cam;
  logic [1:0] fin_chk_cam;
  tile_desc_t entry_next;

  assign fin_src_cam = start ? in_cam : cur_src_cam;
  assign fin_chk_cam = start ? chk_cams[sel_job] : cur_chk_cam;

  always_comb begin
    entry_next = entry[wr_ptr];
    if (start) begin
      entry_next.overlap         = sel_job;
      entry_next.sequence_number = job_seq[sel_job];
      entry_next.abandoned       = 1'b0;
      entry_next.h               = h_active[sel_job];
      entry_next.min_valid       = cfg.min_valid;
      entry_next.texture_thr     = cfg.texture_thr;
      entry_next.corr_thr_luma   = cfg.corr_thr_luma;
      entry_next.corr_thr_grad   = cfg.corr_thr_grad;
      entry_next.shift_limit     = cfg.shift_limit;
      entry_next.corrupt_limit   = cfg.corrupt_limit;
      entry_next.buffer          = new_buf;
    end
    if (finish) begin
      entry_next.abandoned    = abandon;
      entry_next.src_frozen   = in_frozen[fin_src_cam];
      entry_next.chk_frozen   = in_frozen[fin_chk_cam];
      entry_next.unattributed = unattributed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= '0;
    end else if (start || finish) begin
      entry[wr_ptr] <= entry_next;
    end
  end

  assign desc_valid = entry_valid[rd_ptr];
  assign desc       = entry[rd_ptr];

  // ----- bank writes --------------------------------------------------

  logic write_buf;

  assign write_buf = (state == IDLE) ? new_buf : cur_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_we   <= 1'b0;
      src_bank <= '0;
      src_addr <= '0;
      ref_we   <= 1'b0;
      ref_buf  <= 1'b0;
      ref_addr <= '0;
      wr_data  <= '0;
    end else begin
      src_we <= src_write;
      ref_we <= chk_write;
      if (src_write) begin
        src_bank <= {write_buf, beat_count[4], beat_count[0]};
        src_addr <= {beat_count[9:5], beat_count[3:1]};
      end
      if (chk_write) begin
        ref_buf  <= cur_buf;
        ref_addr <= beat_count[7:0];
      end
      if (beat) begin
        wr_data <= in_data;
      end
    end
  end

endmodule
