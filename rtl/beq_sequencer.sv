// Burst sequencer: time base, descriptor pairing, ONU state and the pass schedule.
module beq_sequencer (
  input  logic        clk,                     // clk_quarter
  input  logic        rst,                     // rst_quarter

  // PACKETS
  input  logic        descriptor_command,
  input  logic        time_command,
  input  logic        invalidate_command,
  input  logic        invalidate_all_command,
  input  logic [5:0]  command_onu,
  input  logic [23:0] command_time,
  output logic [2:0]  queue_count,

  // CONFIGURATION
  input  logic [11:0] config_modulus,
  input  logic [7:0]  config_amplitude,
  input  logic [15:0] config_mse_threshold,
  input  logic [3:0]  config_passes,
  input  logic [3:0]  config_dd_passes,
  input  logic [3:0]  config_mse_shift,
  input  logic [15:0] config_window,
  input  logic [7:0]  config_capture_latency,
  input  logic [15:0] config_step_codes,
  input  logic [23:0] config_gap_limit0,
  input  logic [23:0] config_gap_limit1,
  input  logic [23:0] config_gap_limit2,

  // BURST BUFFER
  input  logic        cap_reset_seen,
  input  logic [1:0]  publish_count,
  output logic [1:0]  release_count,

  // TAP STORE
  output logic        store_enable,
  output logic        store_write,
  output logic [5:0]  store_address,
  output logic [23:0] store_time,
  output logic [15:0] store_mse,
  input  logic [23:0] stored_time,

  // ENGINE
  output logic [1:0]  pass_mode,
  output logic [3:0]  pass_step,
  output logic [11:0] cfg_modulus,
  output logic [7:0]  cfg_amplitude,
  output logic [3:0]  cfg_mse_shift,
  output logic        load_toggle,
  output logic        load_toggle_next,  // load_toggle after the next edge
  output logic        load_init,
  output logic        pass_go_toggle,
  output logic        pass_bank,
  output logic        pass_first,
  output logic        pass_more,
  input  logic        pass_done_toggle,
  input  logic [15:0] mse_x,
  input  logic [15:0] mse_y,

  // RESULT
  output logic        result_toggle,
  output logic [79:0] result_header,
  output logic [7:0]  missed_count,
  output logic [7:0]  unmatched_count
);

  localparam logic [1:0] MODE_CONSTRAINED = 2'd0;
  localparam logic [1:0] MODE_FREE        = 2'd1;
  localparam logic [1:0] MODE_DECISION    = 2'd2;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_STEP  = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  // TIME BASE
  logic [23:0] time_base;
  logic [23:0] time_next;
  logic [23:0] time_base_next;
  logic        age_tick;

  // DESCRIPTOR QUEUE
  logic [5:0]  queue_onu [4];
  logic [23:0] queue_time [4];
  logic [23:0] window_base;       // t - L - W of the present cycle
  logic [16:0] window_span;       // 2W
  logic [16:0] expiry_limit;      // W + L
  logic [23:0] offset [4];
  logic [3:0]  in_window;
  logic        any_match;
  logic [1:0]  match_index;
  logic [23:0] head_age;
  logic        expire;
  logic [1:0]  seen_count;
  logic        new_bank;
  logic        pairing;
  logic [2:0]  remove_count;
  logic [2:0]  kept_count;

  // BANK QUEUE
  logic [1:0]  bank_count;
  logic        bank_paired [2];
  logic [5:0]  bank_onu [2];
  logic [23:0] bank_time [2];
  logic        bank_stale [2];    // a time base set since the bank was paired
  logic        bank_push;
  logic        bank_pop;
  logic [1:0]  bank_kept;

  // ONU STATE
  logic [63:0] onu_valid;
  logic [1:0]  onu_age [64];

  // BURST
  logic [1:0]  state;
  logic        start_burst;
  logic        release_unused;
  logic [5:0]  burst_onu;
  logic [23:0] burst_time;
  logic        stored_used;
  logic [1:0]  stored_age;
  logic        burst_stale;       // a time base set since the burst's bank was paired
  logic        cancelled;
  logic        cancel_now;
  logic [15:0] shadow_threshold;
  logic [3:0]  shadow_passes;
  logic [3:0]  shadow_dd_passes;
  logic [15:0] shadow_step_codes;
  logic [23:0] shadow_gap_limit0;
  logic [23:0] shadow_gap_limit1;
  logic [23:0] shadow_gap_limit2;
  logic [23:0] gap;
  logic [1:0]  gap_class;
  logic [3:0]  start_step;
  logic [3:0]  start_step_next;
  logic [2:0]  pass_index;
  logic [3:0]  next_index;
  logic [4:0]  next_step_sum;
  logic        switched;
  logic        switch_now;
  logic        switched_next;
  logic [3:0]  constrained_passes;
  logic        done_copy;
  logic        pass_done;
  logic        mse_below;
  logic        last_pass;
  logic        result_now;
  logic        write_back;

  // TIME BASE
  assign time_next      = time_base + 24'd1;
  assign time_base_next = time_command ? command_time : time_next;
  assign age_tick       = ~time_command & (time_next[22:0] == 23'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      time_base <= 24'd0;
    end else begin
      time_base <= time_base_next;
    end
  end

  // WINDOW BOUNDS
  // Computed a cycle ahead from the next time base. The test |e - T| <= W on
  // the signed difference equals (T - (e - W)) mod 2^24 <= 2W, because 2W is
  // below 2^23, so each entry needs one subtraction and one compare.
  always_ff @(posedge clk) begin
    window_base  <= time_base_next - {16'd0, config_capture_latency} - {8'd0, config_window};
    window_span  <= {config_window, 1'b0};
    expiry_limit <= {1'b0, config_window} + {9'd0, config_capture_latency};
  end

  // PAIRING
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset[i]    = queue_time[i] - window_base;
      in_window[i] = (3'(i) < queue_count) & (offset[i] <= {7'd0, window_span});
    end
  end

  assign any_match   = |in_window;
  assign match_index = in_window[0] ? 2'd0 :
                       in_window[1] ? 2'd1 :
                       in_window[2] ? 2'd2 : 2'd3;

  assign head_age = time_base - queue_time[0];
  assign new_bank = (publish_count != seen_count) & ~cap_reset_seen;
  assign pairing  = new_bank & any_match;

  // A cycle with a new bank counts as a pairing cycle even when the bank is
  // unmatched, so no descriptor expires in it.
  assign expire   = ~new_bank & (queue_count != 3'd0)
                  & ($signed({head_age[23], head_age}) > $signed({8'd0, expiry_limit}));

  always_comb begin
    if (pairing) begin
      remove_count = {1'b0, match_index} + 3'd1;
    end else if (expire) begin
      remove_count = 3'd1;
    end else begin
      remove_count = 3'd0;
    end
  end

  assign kept_count = queue_count - remove_count;

  // DESCRIPTOR QUEUE
  // Entry 0 is the oldest. Removed entries leave from the front and the new
  // descriptor enters behind the kept ones at the end of the cycle.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (descriptor_command & (kept_count == 3'(j))) begin
        queue_onu[j]  <= command_onu;
        queue_time[j] <= command_time;
      end else begin
        for (int k = 1; k < 4; k++) begin
          if ((j + k < 4) & (remove_count == 3'(k))) begin
            queue_onu[j]  <= queue_onu[j + k];
            queue_time[j] <= queue_time[j + k];
          end
        end
      end
    end
  end

  // A time base set empties the queue: the times of the queued descriptors
  // are in the old base. A pairing or expiry in the set's cycle is made on
  // the old base first, and the descriptors left are counted as missed. No
  // descriptor enters in that cycle, since one packet is executed at a time.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else if (time_command) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= kept_count + {2'd0, descriptor_command};
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      missed_count    <= 8'd0;
      unmatched_count <= 8'd0;
    end else begin
      if (time_command) begin
        missed_count <= missed_count + {5'd0, queue_count - {2'd0, pairing}};
      end else if (pairing) begin
        missed_count <= missed_count + {6'd0, match_index};
      end else if (expire) begin
        missed_count <= missed_count + 8'd1;
      end
      if (new_bank & ~any_match) begin
        unmatched_count <= unmatched_count + 8'd1;
      end
    end
  end

  // BANK QUEUE
  // Banks leave in the order they were published, so an unmatched bank is
  // released only when it reaches the front.
  assign bank_push = new_bank;
  assign bank_pop  = release_unused | result_now;
  assign bank_kept = bank_count - {1'b0, bank_pop};

  always_ff @(posedge clk) begin
    if (rst | cap_reset_seen) begin
      seen_count <= 2'd0;
    end else if (new_bank) begin
      seen_count <= seen_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cap_reset_seen) begin
      bank_count <= 2'd0;
    end else begin
      bank_count <= bank_kept + {1'b0, bank_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (bank_push & (bank_kept == 2'(j))) begin
        bank_paired[j] <= any_match;
        bank_onu[j]    <= queue_onu[match_index];
        bank_time[j]   <= queue_time[match_index];
        bank_stale[j]  <= time_command;
      end else if (bank_pop & (j == 0)) begin
        bank_paired[0] <= bank_paired[1];
        bank_onu[0]    <= bank_onu[1];
        bank_time[0]   <= bank_time[1];
        bank_stale[0]  <= bank_stale[1] | time_command;
      end else if (time_command) begin
        bank_stale[j]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cap_reset_seen) begin
      release_count <= 2'd0;
    end else if (bank_pop) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign pass_bank = release_count[0];

  // BURST START
  assign start_burst    = (state == STATE_IDLE) & (bank_count != 2'd0) & bank_paired[0] & ~cap_reset_seen;
  assign release_unused = (state == STATE_IDLE) & (bank_count != 2'd0) & ~bank_paired[0] & ~cap_reset_seen;

  // An invalidate in the same cycle as the tap load counts as earlier: the
  // burst starts from the initial taps and its write-back stands.
  always_ff @(posedge clk) begin
    if (start_burst) begin
      burst_onu         <= bank_onu[0];
      burst_time        <= bank_time[0];
      stored_used       <= onu_valid[bank_onu[0]] & ~(invalidate_command & (command_onu == bank_onu[0])) & ~invalidate_all_command;
      stored_age        <= onu_age[bank_onu[0]];
      burst_stale       <= bank_stale[0] | time_command;
      shadow_threshold  <= config_mse_threshold;
      shadow_passes     <= ((config_passes == 4'd0) | (config_passes > 4'd8)) ? 4'd8 : config_passes;
      shadow_dd_passes  <= config_dd_passes;
      shadow_step_codes <= config_step_codes;
      shadow_gap_limit0 <= config_gap_limit0;
      shadow_gap_limit1 <= config_gap_limit1;
      shadow_gap_limit2 <= config_gap_limit2;
      cfg_modulus       <= config_modulus;
      cfg_amplitude     <= config_amplitude;
      cfg_mse_shift     <= (config_mse_shift == 4'd0) ? 4'd1 : config_mse_shift;
    end else if (time_command) begin
      burst_stale       <= 1'b1;
    end
  end

  // STEP LOOKUP
  assign gap = burst_time - stored_time;

  always_comb begin
    if (~stored_used | (stored_age == 2'd2)) begin
      gap_class = 2'd3;
    end else if (gap < shadow_gap_limit0) begin
      gap_class = 2'd0;
    end else if (gap < shadow_gap_limit1) begin
      gap_class = 2'd1;
    end else if (gap < shadow_gap_limit2) begin
      gap_class = 2'd2;
    end else begin
      gap_class = 2'd3;
    end
  end

  assign start_step_next = shadow_step_codes[4*gap_class +: 4];

  // PASS SCHEDULE
  assign pass_done     = pass_done_toggle ^ done_copy;
  assign mse_below     = (mse_x < shadow_threshold) & (mse_y < shadow_threshold);
  assign switch_now    = (pass_mode == MODE_CONSTRAINED) & (pass_index != 3'd0) & ~last_pass & mse_below;
  assign switched_next = switched | switch_now;
  assign next_index    = {1'b0, pass_index} + 4'd1;
  assign last_pass     = (next_index == shadow_passes);
  assign next_step_sum = {1'b0, start_step} + {1'b0, next_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      done_copy <= 1'b0;
    end else begin
      done_copy <= pass_done_toggle;
    end
  end

  // TAP STORE ACCESS
  // A write-back is cancelled by an invalidate of the same ONU, or by an
  // invalidate of all ONUs, at any time after the tap load, including the
  // cycle of the write-back itself.
  assign cancel_now = invalidate_command & (command_onu == burst_onu) | invalidate_all_command;
  assign result_now = (state == STATE_RUN) & pass_done & last_pass & ~cap_reset_seen;
  assign write_back = result_now & mse_below & ~cancelled & ~cancel_now;

  always_comb begin
    if (write_back) begin
      store_enable  = 1'b1;
      store_write   = 1'b1;
      store_address = burst_onu;
    end else begin
      store_enable  = start_burst;
      store_write   = 1'b0;
      store_address = bank_onu[0];
    end
  end

  assign store_time = burst_time;
  assign store_mse  = (mse_x > mse_y) ? mse_x : mse_y;

  // BURST STATE MACHINE
  assign load_toggle_next = ~rst & (load_toggle ^ ((state == STATE_STEP) & ~cap_reset_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= STATE_IDLE;
      load_toggle    <= 1'b0;
      load_init      <= 1'b1;
      pass_go_toggle <= 1'b0;
      pass_first     <= 1'b0;
      pass_mode      <= MODE_CONSTRAINED;
      pass_step      <= 4'd0;
      pass_index     <= 3'd0;
      start_step     <= 4'd0;
      switched       <= 1'b0;
      pass_more      <= 1'b0;
      cancelled      <= 1'b0;
      result_toggle  <= 1'b0;
    end else begin
      if ((state != STATE_IDLE) & cancel_now) begin
        cancelled <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start_burst) begin
            state     <= STATE_STEP;
            cancelled <= 1'b0;
          end
        end

        // The taps load and the first pass starts at the same edge. The tap
        // update loads its accumulators at the first clk_half edge after it,
        // the edge of the first read, well ahead of the first line.
        STATE_STEP: begin
          if (cap_reset_seen) begin
            state <= STATE_IDLE;
          end else begin
            state              <= STATE_RUN;
            start_step         <= start_step_next;
            load_init          <= ~stored_used;
            load_toggle        <= ~load_toggle;
            pass_index         <= 3'd0;
            pass_mode          <= MODE_CONSTRAINED;
            pass_step          <= start_step_next;
            pass_first         <= 1'b1;
            pass_more          <= (shadow_passes != 4'd1);
            pass_go_toggle     <= ~pass_go_toggle;
            switched           <= 1'b0;
            constrained_passes <= 4'd0;
          end
        end

        // Later passes of a burst start in the replay from the done toggle
        // while pass_more is set, at this edge or one clk_half cycle earlier,
        // so mode and step change no later than the edge of the first line.
        STATE_RUN: begin
          if (pass_done) begin
            if (cap_reset_seen) begin
              state     <= pass_more ? STATE_DRAIN : STATE_IDLE;
              pass_more <= 1'b0;
            end else begin
              switched <= switched_next;
              if (pass_mode == MODE_CONSTRAINED) begin
                constrained_passes <= constrained_passes + 4'd1;
              end
              if (last_pass) begin
                state         <= STATE_IDLE;
                result_toggle <= ~result_toggle;
              end else begin
                pass_index <= next_index[2:0];
                pass_first <= 1'b0;
                pass_more  <= ({1'b0, next_index} + 5'd1 < {1'b0, shadow_passes});
                pass_step  <= next_step_sum[4] ? 4'd15 : next_step_sum[3:0];
                if (~switched_next) begin
                  pass_mode <= MODE_CONSTRAINED;
                end else if ({1'b0, next_index} + {1'b0, shadow_dd_passes} >= {1'b0, shadow_passes}) begin
                  pass_mode <= MODE_DECISION;
                end else begin
                  pass_mode <= MODE_FREE;
                end
              end
            end
          end else if (cap_reset_seen) begin
            state     <= STATE_DRAIN;
            pass_more <= 1'b0;
          end
        end

        STATE_DRAIN: begin
          if (pass_done) begin
            state <= STATE_IDLE;
          end
        end

      endcase
    end
  end

  // RESULT HEADER
  always_ff @(posedge clk) begin
    if (result_now) begin
      result_header[5:0]   <= burst_onu;
      result_header[6]     <= write_back;
      result_header[7]     <= switched_next;
      result_header[11:8]  <= constrained_passes + {3'd0, pass_mode == MODE_CONSTRAINED};
      result_header[15:12] <= shadow_passes;
      result_header[16]    <= stored_used;
      result_header[20:17] <= start_step;
      result_header[23:21] <= 3'd0;
      result_header[39:24] <= mse_x;
      result_header[55:40] <= mse_y;
      result_header[79:56] <= burst_time;
    end
  end

  // ONU STATE
  // A time base set wins over a write-back in the same cycle, and a
  // write-back wins over the age tick. A write-back after a time base set
  // executed since its bank was paired (the tap load's cycle included)
  // stores a burst time of the old base, so it leaves the age long.
  always_ff @(posedge clk) begin
    for (int onu = 0; onu < 64; onu++) begin
      if (rst) begin
        onu_valid[onu] <= 1'b0;
        onu_age[onu]   <= 2'd2;
      end else begin
        if (invalidate_command & (command_onu == 6'(onu)) | invalidate_all_command) begin
          onu_valid[onu] <= 1'b0;
        end else if (write_back & (burst_onu == 6'(onu))) begin
          onu_valid[onu] <= 1'b1;
        end

        if (time_command) begin
          onu_age[onu] <= 2'd2;
        end else if (result_now & (burst_onu == 6'(onu))) begin
          onu_age[onu] <= (write_back & ~burst_stale) ? 2'd0 : 2'd2;
        end else if (age_tick & (onu_age[onu] != 2'd2)) begin
          onu_age[onu] <= onu_age[onu] + 2'd1;
        end
      end
    end
  end

endmodule
