module rxbb_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        cmd_valid,
  input  logic [5:0]  cmd_anchor,
  input  logic [3:0]  cmd_code,
  input  logic [15:0] cmd_freq,
  input  logic [10:0] cmd_phase,
  input  logic [2:0]  cmd_sample,
  input  logic [31:0] cmd_start,
  input  logic        sample_valid,
  input  logic        mbus_request,
  input  logic        mbus_select,
  input  logic        mbus_write,
  input  logic [5:0]  mbus_wdata,
  input  logic        mbus_byte_enable,
  output logic        window_mbus_done,
  output logic [31:0] window_mbus_rdata,
  output logic        west_front_enable,
  output logic        nco_load,
  output logic [15:0] nco_phase,
  output logic [95:0] nco_steps,
  output logic        position_valid,
  output logic        position_set,
  output logic [7:0]  position_row,
  output logic [2:0]  position_lane,
  output logic [4:0]  position_symbol,
  output logic        fe_rx_en,
  output logic [5:0]  fe_gain,
  output logic        fold_done,
  output logic        fold_done_set,
  output logic [5:0]  fold_done_anchor,
  output logic [3:0]  fold_done_code,
  output logic [31:0] fold_done_start,
  output logic [2:0]  fold_done_sample,
  output logic        fold_done_gap,
  output logic        window_idle
);

  // time base, T(E) is the count seen before edge E
  logic [31:0] time_count;

  always_ff @(posedge clk) begin
    if (reset)
      time_count <= 32'd0;
    else
      time_count <= time_count + 32'd1;
  end

  // command register
  logic        command_loaded;
  logic        steps_loaded;
  logic [5:0]  command_anchor;
  logic [3:0]  command_code;
  logic [15:0] command_freq;
  logic [10:0] command_phase;
  logic [2:0]  command_sample;
  logic [31:0] command_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_loaded <= 1'b0;
      steps_loaded <= 1'b0;
    end else begin
      command_loaded <= cmd_valid;
      steps_loaded <= command_loaded;
    end
  end

  logic command_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_command (
    .clk       (clk),
    .reset     (reset),
    .enable    (cmd_valid),
    .test_mode (test_mode),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_anchor <= cmd_anchor;
    command_code <= cmd_code;
    command_freq <= cmd_freq;
    command_phase <= cmd_phase;
    command_sample <= cmd_sample;
    command_start <= cmd_start;
  end

  // nco start values, theta(n) = 32 PHASE + n FREQ from lane 0 of the start edge
  logic [15:0] step_three;
  logic [15:0] step_five;
  logic [15:0] sample_step;
  logic        step_clock;
  logic        phase_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_step (
    .clk       (clk),
    .reset     (reset),
    .enable    (command_loaded),
    .test_mode (test_mode),
    .gated_clk (step_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_phase (
    .clk       (clk),
    .reset     (reset),
    .enable    (steps_loaded),
    .test_mode (test_mode),
    .gated_clk (phase_clock)
  );

  always_ff @(posedge step_clock) begin
    step_three <= command_freq + {command_freq[14:0], 1'b0};
    step_five <= command_freq + {command_freq[13:0], 2'b0};
  end

  always_comb begin
    case (command_sample)
      3'd1: sample_step = command_freq;
      3'd2: sample_step = {command_freq[14:0], 1'b0};
      3'd3: sample_step = step_three;
      3'd4: sample_step = {command_freq[13:0], 2'b0};
      3'd5: sample_step = step_five;
      default: sample_step = 16'd0;
    endcase
  end

  always_ff @(posedge phase_clock) begin
    nco_phase <= {command_phase, 5'd0} - sample_step;
  end

  assign nco_steps = {step_three[14:0], 1'b0, step_five, command_freq[13:0], 2'b00, step_three, command_freq[14:0], 1'b0, command_freq};

  // cycles to the start edge
  // a command comes at most a few hundred cycles ahead, so the low twelve bits of the difference are exact
  logic [11:0] until_start;
  logic        pending;
  logic        start_now;
  logic        position_clock;

  // count-down and fold position move only while a window is set up or open
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_position (
    .clk       (clk),
    .reset     (reset),
    .enable    (command_loaded | pending | position_valid),
    .test_mode (test_mode),
    .gated_clk (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (command_loaded)
      until_start <= command_start[11:0] + ~time_count[11:0];
    else if (pending)
      until_start <= until_start - 12'd1;
  end

  assign start_now = pending && until_start == 12'd0;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (command_loaded)
      pending <= 1'b1;
    else if (start_now)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      nco_load <= 1'b0;
    else
      nco_load <= pending && until_start == 12'd3;
  end

  // fold position of the lane 0 sample at each window edge, position_symbol is the symbol plus one
  // the start edge counts as position 1016 - s of symbol -1, which leaves the lanes below s out
  logic [7:0] start_row;
  logic [2:0] start_lane;
  logic       advance_wrap;
  logic [2:0] wrapped_lane;
  logic       last_now;
  logic       next_set;

  assign start_row = (command_sample == 3'd0) ? 8'd0 : (command_sample <= 3'd2) ? 8'd169 : 8'd168;

  always_comb begin
    case (command_sample)
      3'd1: start_lane = 3'd1;
      3'd3: start_lane = 3'd5;
      3'd4: start_lane = 3'd4;
      3'd5: start_lane = 3'd3;
      default: start_lane = 3'd0;
    endcase
  end

  assign advance_wrap = (position_row == 8'd169) || (position_row == 8'd168 && position_lane >= 3'd2);
  assign wrapped_lane = (position_lane >= 3'd2) ? position_lane - 3'd2 : position_lane + 3'd4;
  assign last_now = position_valid && position_symbol == 5'd16 && advance_wrap;

  always_ff @(posedge position_clock) begin
    if (reset) begin
      position_valid <= 1'b0;
      position_set <= 1'b0;
      position_row <= 8'd0;
      position_lane <= 3'd0;
      position_symbol <= 5'd0;
      next_set <= 1'b0;
    end else if (start_now) begin
      position_valid <= 1'b1;
      position_set <= next_set;
      position_row <= start_row;
      position_lane <= start_lane;
      position_symbol <= (command_sample == 3'd0) ? 5'd1 : 5'd0;
      next_set <= !next_set;
    end else if (position_valid) begin
      position_valid <= !last_now;
      position_row <= advance_wrap ? 8'd0 : position_row + 8'd1;
      position_lane <= advance_wrap ? wrapped_lane : position_lane;
      position_symbol <= position_symbol + {4'd0, advance_wrap};
    end
  end

  // window records, one per set
  logic [11:0] record_anchor;
  logic [7:0]  record_code;
  logic [63:0] record_start;
  logic [5:0]  record_sample;
  logic [1:0]  record_gap;

  for (genvar set = 0; set < 2; set++) begin : g_record
    logic        record_clock;
    logic [5:0]  anchor;
    logic [3:0]  code;
    logic [31:0] start;
    logic [2:0]  sample;

    rxbb_clock_gate #(.REGISTERED(0)) u_gate_record (
      .clk       (clk),
      .reset     (reset),
      .enable    (start_now && next_set == 1'(set)),
      .test_mode (test_mode),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock) begin
      anchor <= command_anchor;
      code <= command_code;
      start <= command_start;
      sample <= command_sample;
    end

    assign record_anchor[6*set +: 6] = anchor;
    assign record_code[4*set +: 4] = code;
    assign record_start[32*set +: 32] = start;
    assign record_sample[3*set +: 3] = sample;

    // sample_valid belongs to the edge before
    always_ff @(posedge clk) begin
      if (reset)
        record_gap[set] <= 1'b0;
      else if (start_now && next_set == 1'(set))
        record_gap[set] <= 1'b0;
      else if (position_valid && position_set == 1'(set) && !sample_valid)
        record_gap[set] <= 1'b1;
    end
  end

  // end of fold, one edge after the last write at T_last + 6
  logic [9:0] finish_delay;
  logic       finish_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_delay <= 10'd0;
      finish_set <= 1'b0;
    end else begin
      finish_delay <= {finish_delay[8:0], last_now};
      if (last_now)
        finish_set <= position_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_done <= 1'b0;
    end else begin
      fold_done <= finish_delay[5];
    end
  end

  logic fold_done_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_fold_done (
    .clk       (clk),
    .reset     (reset),
    .enable    (finish_delay[5]),
    .test_mode (test_mode),
    .gated_clk (fold_done_clock)
  );

  always_ff @(posedge fold_done_clock) begin
    if (reset) begin
      fold_done_set <= 1'b0;
      fold_done_anchor <= 6'd0;
      fold_done_code <= 4'd0;
      fold_done_start <= 32'd0;
      fold_done_sample <= 3'd0;
      fold_done_gap <= 1'b0;
    end else begin
      fold_done_set <= finish_set;
      fold_done_anchor <= finish_set ? record_anchor[11:6] : record_anchor[5:0];
      fold_done_code <= finish_set ? record_code[7:4] : record_code[3:0];
      fold_done_start <= finish_set ? record_start[63:32] : record_start[31:0];
      fold_done_sample <= finish_set ? record_sample[5:3] : record_sample[2:0];
      fold_done_gap <= record_gap[finish_set];
    end
  end

  // no command held, no window open and no fold finishing
  assign window_idle = !command_loaded && !steps_loaded && !pending && !position_valid && finish_delay == 10'd0
                    && !fold_done;

  // front end enable and front clock request
  // the front clock request holds until T_last + 11, past the last write at T_last + 6,
  // so that every valid bit behind the gate has cleared before it closes
  always_ff @(posedge clk) begin
    if (reset) begin
      fe_rx_en <= 1'b0;
      west_front_enable <= 1'b0;
    end else begin
      fe_rx_en <= (pending && until_start <= 12'd32) || (position_valid && !last_now);
      west_front_enable <= (pending && until_start <= 12'd12) || position_valid || finish_delay != 10'd0;
    end
  end

  // FE_GAIN on the register bus, two stages each way over the distance to the bus
  logic       access_request;
  logic       access_write;
  logic [5:0] access_wdata;
  logic       access_byte_enable;
  logic       bus_request;
  logic       bus_write;
  logic [5:0] bus_wdata;
  logic       bus_byte_enable;
  logic       answer_done;
  logic [5:0] answer_data;
  logic       answer_clock;
  logic       bus_clock;
  logic [5:0] gain_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_request <= 1'b0;
      access_request <= 1'b0;
      answer_done <= 1'b0;
      window_mbus_done <= 1'b0;
      gain_request <= 6'd0;
      fe_gain <= 6'd0;
    end else begin
      bus_request <= mbus_request && mbus_select;
      access_request <= bus_request;
      answer_done <= access_request;
      window_mbus_done <= answer_done;
      if (access_request && access_write && access_byte_enable)
        gain_request <= access_wdata;

      // a write waits while the front end is enabled, so that a window keeps one gain
      if (!fe_rx_en)
        fe_gain <= gain_request;
    end
  end

  // answer and read data are zero except on the two edges after an access
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_answer (
    .clk       (clk),
    .reset     (reset),
    .enable    (access_request || answer_done || window_mbus_done),
    .test_mode (test_mode),
    .gated_clk (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (reset) begin
      answer_data <= 6'd0;
      window_mbus_rdata <= 32'd0;
    end else begin
      answer_data <= (access_request && !access_write) ? fe_gain : 6'd0;
      window_mbus_rdata <= {26'd0, answer_data};
    end
  end

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_bus (
    .clk       (clk),
    .reset     (reset),
    .enable    ((mbus_request && mbus_select) || bus_request),
    .test_mode (test_mode),
    .gated_clk (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_write <= mbus_write;
    bus_wdata <= mbus_wdata;
    bus_byte_enable <= mbus_byte_enable;
    access_write <= bus_write;
    access_wdata <= bus_wdata;
    access_byte_enable <= bus_byte_enable;
  end

endmodule
