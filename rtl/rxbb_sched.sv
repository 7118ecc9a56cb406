module rxbb_sched (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  output logic [31:0] time_now,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [31:0] word_time,
  output logic        word_take,
  input  logic [7:0]  nb_drops,

  output logic        cmd_valid,
  output logic [5:0]  cmd_anchor,
  output logic [3:0]  cmd_code,
  output logic [15:0] cmd_freq,
  output logic [10:0] cmd_phase,
  output logic [2:0]  cmd_sample,
  output logic [31:0] cmd_start,

  output logic        miss_valid,
  output logic [63:0] miss_word,
  input  logic        miss_ready,

  input  logic        mbus_request,
  input  logic        mbus_select,
  input  logic        mbus_window,
  input  logic [9:2]  mbus_addr,
  output logic        sched_mbus_done,
  output logic [31:0] sched_mbus_rdata,

  input  logic        clk_mbist,
  input  logic        mbist_clock_hold,
  input  logic [15:0] mbist_command,
  output logic [1:0]  mbist_fail,
  output logic        sched_idle
);

  localparam int TAKE_SPACING = 10;
  localparam logic [31:0] LATE_LIMIT = 32'd64;
  localparam logic [31:0] DISPATCH_LIMIT = 32'd256;
  localparam logic [31:0] WINDOW_EDGES = 32'd2709;

  // time base
  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // context macros
  logic        ram_a_enable;
  logic        ram_a_write;
  logic [5:0]  ram_a_address;
  logic [63:0] ram_a_read_data;
  logic        ram_b_enable;
  logic        ram_b_write;
  logic [5:0]  ram_b_address;
  logic [63:0] ram_b_read_data;
  logic [63:0] write_word_a;
  logic [63:0] write_word_b;

  // self-test collars, both macros in group 2
  logic [1:0]   function_hold;
  logic [1:0]   bist_enable;
  logic [1:0]   bist_memory_enable;
  logic [1:0]   bist_write;
  logic [1:0]   bist_read;
  logic [11:0]  bist_address;
  logic [127:0] bist_data;
  logic [63:0]  capture_a;
  logic [63:0]  capture_b;

  rxbb_mbist_collar #(
    .WIDTH (64),
    .DEPTH (64),
    .PORTS (1),
    .GROUP (2)
  ) u_collar_word_a (
    .clk                (clk_mbist),
    .reset              (reset),
    .test_mode          (test_mode),
    .command            (mbist_command),
    .capture            (capture_a),
    .function_hold      (function_hold[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write[0]),
    .bist_read          (bist_read[0]),
    .bist_address       (bist_address[5:0]),
    .bist_data          (bist_data[63:0]),
    .fail               (mbist_fail[0])
  );

  rxbb_mbist_collar #(
    .WIDTH (64),
    .DEPTH (64),
    .PORTS (1),
    .GROUP (2)
  ) u_collar_word_b (
    .clk                (clk_mbist),
    .reset              (reset),
    .test_mode          (test_mode),
    .command            (mbist_command),
    .capture            (capture_b),
    .function_hold      (function_hold[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write[1]),
    .bist_read          (bist_read[1]),
    .bist_address       (bist_address[11:6]),
    .bist_data          (bist_data[127:64]),
    .fail               (mbist_fail[1])
  );

  rxbb_ram_1p64x64 u_ram_word_a (
    .clk                (clk),
    .enable             (ram_a_enable),
    .write              (ram_a_write),
    .address            (ram_a_address),
    .write_data         (write_word_a),
    .read_data          (ram_a_read_data),
    .function_hold      (function_hold[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write[0]),
    .bist_read          (bist_read[0]),
    .bist_address       (bist_address[5:0]),
    .bist_data          (bist_data[63:0])
  );

  rxbb_ram_1p64x64 u_ram_word_b (
    .clk                (clk),
    .enable             (ram_b_enable),
    .write              (ram_b_write),
    .address            (ram_b_address),
    .write_data         (write_word_b),
    .read_data          (ram_b_read_data),
    .function_hold      (function_hold[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write[1]),
    .bist_read          (bist_read[1]),
    .bist_address       (bist_address[11:6]),
    .bist_data          (bist_data[127:64])
  );

  // nb words, at most one every TAKE_SPACING cycles so that a pass stays short
  logic [3:0] take_wait;
  logic       write_valid;
  logic [5:0] write_anchor;

  assign word_take = word_valid & (take_wait == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_wait <= '0;
      write_valid <= 1'b0;
    end else begin
      if (word_take) begin
        take_wait <= 4'(TAKE_SPACING - 1);
      end else if (take_wait != 4'd0) begin
        take_wait <= take_wait - 4'd1;
      end
      write_valid <= word_take;
    end
  end

  logic write_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_write (
    .clk       (clk),
    .reset     (reset),
    .enable    (word_take),
    .test_mode (test_mode),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_anchor <= word_data[63:58];
    write_word_a <= word_data;
    write_word_b <= {29'd0, word_data[26:24], word_time + {8'd0, word_data[23:0]}};
  end

  // macro arbitration: nb write, then mbus read, then scan or dispatch
  logic       mbus_wait;
  logic       mbus_context;
  logic       mbus_word_b;
  logic [5:0] mbus_anchor;
  logic       mbus_read_a;
  logic       mbus_read_b;
  logic       scan_read;
  logic       dispatch_read;
  logic [5:0] scan_index;
  logic [5:0] dispatch_anchor;
  logic       dispatch_request;
  logic       scan_request;

  assign mbus_read_a = mbus_wait & mbus_context & ~mbus_word_b & ~write_valid;
  assign mbus_read_b = mbus_wait & mbus_context & mbus_word_b & ~write_valid;
  assign dispatch_read = dispatch_request & ~write_valid & ~mbus_read_a;
  assign scan_read = scan_request & ~write_valid & ~mbus_read_b;

  assign ram_a_enable = write_valid | mbus_read_a | dispatch_read;
  assign ram_a_write = write_valid;
  assign ram_a_address = write_valid ? write_anchor : (mbus_read_a ? mbus_anchor : dispatch_anchor);
  assign ram_b_enable = write_valid | mbus_read_b | scan_read;
  assign ram_b_write = write_valid;
  assign ram_b_address = write_valid ? write_anchor : (mbus_read_b ? mbus_anchor : scan_index);

  // capture at the macro pins, with no enable in front: the read path has no
  // room for a mux. the registered gates open for the edge after each read,
  // and the macro holds its output between reads
  logic        capture_a_clock;
  logic        capture_b_clock;

  rxbb_clock_gate #(.REGISTERED(1)) u_gate_capture_a (
    .clk       (clk),
    .reset     (reset),
    .enable    (mbus_read_a | dispatch_read | mbist_clock_hold),
    .test_mode (test_mode),
    .gated_clk (capture_a_clock)
  );

  rxbb_clock_gate #(.REGISTERED(1)) u_gate_capture_b (
    .clk       (clk),
    .reset     (reset),
    .enable    (mbus_read_b | scan_read | mbist_clock_hold),
    .test_mode (test_mode),
    .gated_clk (capture_b_clock)
  );

  always_ff @(posedge capture_a_clock) begin
    capture_a <= ram_a_read_data;
  end

  always_ff @(posedge capture_b_clock) begin
    capture_b <= ram_b_read_data;
  end

  // pending anchors
  logic [63:0] pending;
  logic        clear_valid;
  logic [5:0]  clear_anchor;
  logic        pending_clock;

  // every write and clear opens the gate, so no write is missed
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_pending (
    .clk       (clk),
    .reset     (reset),
    .enable    (write_valid | clear_valid),
    .test_mode (test_mode),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      pending <= '0;
    end else begin
      if (clear_valid) begin
        pending[clear_anchor] <= 1'b0;
      end
      if (write_valid) begin
        pending[write_anchor] <= 1'b1;
      end
    end
  end

  // scan passes: issue, read, evaluate, then the dispatch of the pass
  localparam logic [1:0] PASS_SCAN = 2'd0;
  localparam logic [1:0] PASS_DRAIN = 2'd1;
  localparam logic [1:0] PASS_CHECK = 2'd2;
  localparam logic [1:0] PASS_DISPATCH = 2'd3;

  logic [1:0] pass_state;
  logic       scan_step;
  logic       read_valid;
  logic [5:0] read_anchor;
  logic       read_last;
  logic       copy_valid;
  logic [5:0] copy_anchor;
  logic       copy_last;
  logic       copy_hit;
  logic       pre_valid;
  logic [5:0] pre_anchor;
  logic       pre_last;
  logic       pre_hit;
  logic       check_valid;
  logic [5:0] check_anchor;
  logic       check_last;
  logic       check_hit;

  assign scan_request = (pass_state == PASS_SCAN) & pending[scan_index];
  assign scan_step = (pass_state == PASS_SCAN) & (~pending[scan_index] | scan_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      copy_valid <= 1'b0;
      copy_last <= 1'b0;
      pre_valid <= 1'b0;
      pre_last <= 1'b0;
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      if (scan_step) begin
        scan_index <= scan_index + 6'd1;
      end
      read_valid <= scan_read;
      read_last <= scan_step & (scan_index == 6'd63);
      copy_valid <= read_valid;
      copy_last <= read_last;
      pre_valid <= copy_valid;
      pre_last <= copy_last;
      check_valid <= pre_valid;
      check_last <= pre_last;
    end
  end

  // stage registers count only with their valid bits, so each gate opens for
  // the edges that move a read into its stages
  logic pre_clock;
  logic check_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_pre (
    .clk       (clk),
    .reset     (reset),
    .enable    (scan_read | read_valid | copy_valid),
    .test_mode (test_mode),
    .gated_clk (pre_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_check (
    .clk       (clk),
    .reset     (reset),
    .enable    (pre_valid),
    .test_mode (test_mode),
    .gated_clk (check_clock)
  );

  // a write to the anchor after its read makes the read stale
  always_ff @(posedge pre_clock) begin
    read_anchor <= scan_index;
    copy_anchor <= read_anchor;
    pre_anchor <= copy_anchor;
    copy_hit <= write_valid & (write_anchor == read_anchor);
    pre_hit <= copy_hit | (write_valid & (write_anchor == copy_anchor));
  end

  always_ff @(posedge check_clock) begin
    check_anchor <= pre_anchor;
    check_hit <= pre_hit | (write_valid & (write_anchor == pre_anchor));
  end

  // evaluation against the time base, the last window and the candidate
  logic        last_valid;
  logic [31:0] last_end;
  logic        candidate_valid;
  logic        candidate_withdrawn;
  logic [5:0]  candidate_anchor;
  logic [31:0] candidate_start;
  logic [2:0]  candidate_sample;
  logic [31:0] pre_start;
  logic [2:0]  pre_sample;
  logic [31:0] pre_ahead;
  logic [31:0] pre_after_last;
  logic [31:0] check_start;
  logic [2:0]  check_sample;
  logic [31:0] check_before_candidate;
  logic        check_current;
  logic        check_late;
  logic        check_overlap;
  logic        check_earlier;
  logic        report_free;
  logic        report_now;
  logic        take_candidate;
  logic        withdraw;

  // copy the capture register near the logic, because the capture register
  // sits at the macro's pins. the differences then take a stage of their own,
  // so the late limit is one higher there: time moves on before the check
  always_ff @(posedge pre_clock) begin
    pre_start <= capture_b[31:0];
    pre_sample <= capture_b[34:32];
  end

  assign pre_ahead = pre_start - time_now;
  assign pre_after_last = pre_start - last_end;

  always_ff @(posedge check_clock) begin
    check_start <= pre_start;
    check_sample <= pre_sample;
    check_late <= $signed(pre_ahead) <= $signed(LATE_LIMIT);
    check_overlap <= last_valid & ($signed(pre_after_last) <= 0);
  end

  assign check_before_candidate = check_start - candidate_start;

  assign check_current = check_valid & ~check_hit & ~(write_valid & (write_anchor == check_anchor));
  assign check_earlier = ~candidate_valid | $signed(check_before_candidate) < 0;

  assign report_now = check_current & (check_late | check_overlap) & report_free;
  assign take_candidate = check_current & ~check_late & ~check_overlap & check_earlier;
  assign withdraw = write_valid & candidate_valid & (write_anchor == candidate_anchor);

  // pass control and dispatch
  logic        dispatch_now;
  logic [31:0] dispatch_ahead;
  logic        dispatch_in_range;
  logic        command_valid;

  assign dispatch_ahead = candidate_start - time_now;
  assign dispatch_now = dispatch_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_state <= PASS_SCAN;
      candidate_valid <= 1'b0;
      candidate_withdrawn <= 1'b0;
      dispatch_request <= 1'b0;
      dispatch_in_range <= 1'b0;
    end else begin
      if (take_candidate) begin
        candidate_valid <= 1'b1;
      end else if (withdraw) begin
        candidate_valid <= 1'b0;
      end
      if (withdraw) begin
        candidate_withdrawn <= 1'b1;
      end

      case (pass_state)
        PASS_SCAN: begin
          if (scan_step && scan_index == 6'd63) begin
            pass_state <= PASS_DRAIN;
          end
        end
        PASS_DRAIN: begin
          if (check_last) begin
            pass_state <= PASS_CHECK;
          end
        end
        PASS_CHECK: begin
          dispatch_in_range <= ~dispatch_ahead[31] & (dispatch_ahead >= LATE_LIMIT)
                             & (dispatch_ahead <= DISPATCH_LIMIT);
          pass_state <= PASS_DISPATCH;
        end
        default: begin
          if (!candidate_valid || candidate_withdrawn || withdraw || !dispatch_in_range) begin
            dispatch_request <= 1'b0;
            candidate_valid <= 1'b0;
            candidate_withdrawn <= 1'b0;
            pass_state <= PASS_SCAN;
          end else if (dispatch_now) begin
            dispatch_request <= 1'b0;
            candidate_valid <= 1'b0;
            pass_state <= PASS_SCAN;
          end else begin
            dispatch_request <= 1'b1;
          end
        end
      endcase
    end
  end

  logic candidate_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_candidate (
    .clk       (clk),
    .reset     (reset),
    .enable    (take_candidate),
    .test_mode (test_mode),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_anchor <= check_anchor;
    candidate_start <= check_start;
    candidate_sample <= check_sample;
  end

  assign dispatch_anchor = candidate_anchor;

  // the last dispatched window, forgotten once it has ended
  logic last_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_last (
    .clk       (clk),
    .reset     (reset),
    .enable    (dispatch_now),
    .test_mode (test_mode),
    .gated_clk (last_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (dispatch_now) begin
      last_valid <= 1'b1;
    end else if (time_now == last_end) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge last_clock) begin
    if (reset) begin
      last_end <= '0;
    end else begin
      last_end <= candidate_start + WINDOW_EDGES + {31'd0, candidate_sample == 3'd5};
    end
  end

  // pending bits cleared by a report or a dispatch
  assign clear_valid = report_now | dispatch_now;
  assign clear_anchor = dispatch_now ? candidate_anchor : check_anchor;

  // late and overlap reports, queued toward the result ring
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [23:0] queue_anchor;
  logic [3:0]  queue_overlap;
  logic [111:0] queue_start;
  logic [11:0] queue_sample;
  logic        queue_pop;
  logic [5:0]  head_anchor;
  logic        head_overlap;
  logic [27:0] head_start;
  logic [2:0]  head_sample;
  logic [31:0] head_time;

  assign report_free = queue_count != 3'd4;
  assign queue_pop = (queue_count != 3'd0) & (~miss_valid | miss_ready);
  assign head_anchor = queue_anchor[6*queue_head +: 6];
  assign head_overlap = queue_overlap[queue_head];
  assign head_start = queue_start[28*queue_head +: 28];
  assign head_sample = queue_sample[3*queue_head +: 3];
  assign head_time = {head_start, 4'd0} * 32'd6 + {25'd0, head_sample, 4'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      miss_valid <= 1'b0;
    end else begin
      if (report_now) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, report_now} - {2'd0, queue_pop};
      if (queue_pop) begin
        miss_valid <= 1'b1;
      end else if (miss_ready) begin
        miss_valid <= 1'b0;
      end
    end
  end

  // one gate per queue entry
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_clock;
    logic [5:0]  anchor;
    logic        overlap;
    logic [27:0] start;
    logic [2:0]  sample;

    rxbb_clock_gate #(.REGISTERED(0)) u_gate_queue (
      .clk       (clk),
      .reset     (reset),
      .enable    (report_now & (queue_tail == 2'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      anchor <= check_anchor;
      overlap <= ~check_late;
      start <= check_start[27:0];
      sample <= check_sample;
    end

    assign queue_anchor[6*entry +: 6] = anchor;
    assign queue_overlap[entry] = overlap;
    assign queue_start[28*entry +: 28] = start;
    assign queue_sample[3*entry +: 3] = sample;
  end

  logic miss_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_miss (
    .clk       (clk),
    .reset     (reset),
    .enable    (queue_pop),
    .test_mode (test_mode),
    .gated_clk (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_word <= {head_anchor, 1'b1, head_overlap, 24'd0, head_time};
  end

  // command pipeline west
  logic [5:0]  command_anchor;
  logic [31:0] command_start;
  logic [2:0]  command_sample;
  logic        stage_1_valid;
  logic [5:0]  stage_1_anchor;
  logic [31:0] stage_1_start;
  logic [2:0]  stage_1_sample;
  logic        stage_2_valid;
  logic [5:0]  stage_2_anchor;
  logic [3:0]  stage_2_code;
  logic [15:0] stage_2_freq;
  logic [10:0] stage_2_phase;
  logic [2:0]  stage_2_sample;
  logic [31:0] stage_2_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      command_valid <= dispatch_now;
      stage_1_valid <= command_valid;
      stage_2_valid <= stage_1_valid;
      cmd_valid <= stage_2_valid;
    end
  end

  // one gate per stage, opened by the valid bit that moves the command in
  logic command_clock;
  logic stage_1_clock;
  logic stage_2_clock;
  logic cmd_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_command (
    .clk       (clk),
    .reset     (reset),
    .enable    (dispatch_now),
    .test_mode (test_mode),
    .gated_clk (command_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_stage_1 (
    .clk       (clk),
    .reset     (reset),
    .enable    (command_valid),
    .test_mode (test_mode),
    .gated_clk (stage_1_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_stage_2 (
    .clk       (clk),
    .reset     (reset),
    .enable    (stage_1_valid),
    .test_mode (test_mode),
    .gated_clk (stage_2_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_cmd (
    .clk       (clk),
    .reset     (reset),
    .enable    (stage_2_valid),
    .test_mode (test_mode),
    .gated_clk (cmd_clock)
  );

  always_ff @(posedge command_clock) begin
    command_anchor <= candidate_anchor;
    command_start <= candidate_start;
    command_sample <= candidate_sample;
  end

  always_ff @(posedge stage_1_clock) begin
    stage_1_anchor <= command_anchor;
    stage_1_start <= command_start;
    stage_1_sample <= command_sample;
  end

  // word a is captured at the pin one edge after command_valid rises
  always_ff @(posedge stage_2_clock) begin
    stage_2_anchor <= stage_1_anchor;
    stage_2_code <= capture_a[57:54];
    stage_2_freq <= capture_a[53:38];
    stage_2_phase <= capture_a[37:27];
    stage_2_sample <= stage_1_sample;
    stage_2_start <= stage_1_start;
  end

  always_ff @(posedge cmd_clock) begin
    cmd_anchor <= stage_2_anchor;
    cmd_code <= stage_2_code;
    cmd_freq <= stage_2_freq;
    cmd_phase <= stage_2_phase;
    cmd_sample <= stage_2_sample;
    cmd_start <= stage_2_start;
  end

  // idle for the self-test: nothing pending, written, reported or on its way west
  assign sched_idle = pending == '0 && !write_valid && queue_count == 3'd0 && !miss_valid && !command_valid
                   && !stage_1_valid && !stage_2_valid && !cmd_valid;

  // register bus: TIME, PENDING_LO, PENDING_HI, NB_DROPS and the context window
  logic        mbus_register;
  logic [1:0]  mbus_index;
  logic        mbus_issued;
  logic        mbus_captured;
  logic        register_done;
  logic [31:0] register_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbus_wait <= 1'b0;
      mbus_register <= 1'b0;
      mbus_issued <= 1'b0;
      mbus_captured <= 1'b0;
    end else begin
      mbus_register <= mbus_request & mbus_select & ~mbus_window;
      if (mbus_request && mbus_select && mbus_window) begin
        mbus_wait <= 1'b1;
      end else if (mbus_read_a || mbus_read_b) begin
        mbus_wait <= 1'b0;
      end
      mbus_issued <= mbus_read_a | mbus_read_b;
      mbus_captured <= mbus_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (mbus_request && mbus_select) begin
      mbus_context <= mbus_window;
      mbus_anchor <= mbus_addr[9:4];
      mbus_word_b <= mbus_addr[3];
      mbus_index <= mbus_addr[3:2];
    end
  end

  always_comb begin
    case (mbus_index)
      2'd0: register_data = time_now;
      2'd1: register_data = pending[31:0];
      2'd2: register_data = pending[63:32];
      default: register_data = {24'd0, nb_drops};
    endcase
  end

  assign register_done = mbus_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_mbus_done <= 1'b0;
    end else begin
      sched_mbus_done <= register_done | mbus_captured;
    end
  end

  // read data returns to zero on the edge after each answer
  logic rdata_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_rdata (
    .clk       (clk),
    .reset     (reset),
    .enable    (register_done | mbus_captured | sched_mbus_done),
    .test_mode (test_mode),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      sched_mbus_rdata <= '0;
    end else if (register_done) begin
      sched_mbus_rdata <= register_data;
    end else if (mbus_captured) begin
      case (mbus_index)
        2'd0: sched_mbus_rdata <= capture_a[31:0];
        2'd1: sched_mbus_rdata <= capture_a[63:32];
        2'd2: sched_mbus_rdata <= capture_b[31:0];
        default: sched_mbus_rdata <= capture_b[63:32];
      endcase
    end else begin
      sched_mbus_rdata <= '0;
    end
  end

endmodule
