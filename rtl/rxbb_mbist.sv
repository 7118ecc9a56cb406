module rxbb_mbist (
  input  logic         clk,
  input  logic         reset,
  output logic         clock_request,

  input  logic         mbus_request,
  input  logic         mbus_select,
  input  logic         mbus_write,
  input  logic [3:2]   mbus_addr,
  input  logic         mbus_wdata,
  input  logic         mbus_strb,
  output logic         mbist_mbus_done,
  output logic [31:0]  mbist_mbus_rdata,

  input  logic         window_idle,
  input  logic         store_idle,
  input  logic         sched_idle,
  input  logic         nb_idle,
  output logic         busy,
  output logic         nb_hold,
  output logic         front_clock_hold,
  output logic         store_clock_hold,
  output logic         east_clock_hold,
  output logic         store_clear,
  output logic         results_clear,

  output logic [95:0]  lane_command,
  output logic [15:0]  store_command,
  output logic [15:0]  context_command,
  output logic [15:0]  results_command,
  input  logic [18:0]  fail_flags
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DECIDE = 3'd1;
  localparam logic [2:0] PHASE_RISE = 3'd2;
  localparam logic [2:0] PHASE_RUN = 3'd3;
  localparam logic [2:0] PHASE_FALL = 3'd4;

  // register bus: MBIST_CTRL, MBIST_STATUS, MBIST_FAIL
  logic        bus_request;
  logic        bus_write;
  logic [1:0]  bus_index;
  logic        bus_start;
  logic        start;
  logic        done;
  logic        fail;
  logic        refused;
  logic [18:0] failed;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (reset)
      bus_request <= 1'b0;
    else
      bus_request <= mbus_request & mbus_select;
  end

  // loaded at every open edge, and read only in the cycle after a request
  always_ff @(posedge clk) begin
    bus_write <= mbus_write;
    bus_index <= mbus_addr;
    bus_start <= mbus_wdata & mbus_strb;
  end

  assign start = bus_request & bus_write & (bus_index == 2'd0) & bus_start & ~busy;

  always_comb begin
    case (bus_index)
      2'd1: read_word = {28'd0, refused, fail, done, busy};
      2'd2: read_word = {13'd0, failed};
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_mbus_done <= 1'b0;
      mbist_mbus_rdata <= '0;
    end else begin
      mbist_mbus_done <= bus_request;
      mbist_mbus_rdata <= (bus_request && !bus_write) ? read_word : 32'd0;
    end
  end

  // idle flags of the units, each through three registers so that all show the same cycle
  logic [3:0] idle_sample;
  logic [3:0] idle_stage;
  logic [3:0] idle_seen;
  logic       function_idle;

  always_ff @(posedge clk) begin
    idle_sample <= {nb_idle, sched_idle, store_idle, window_idle};
    idle_stage <= idle_sample;
    idle_seen <= idle_stage;
  end

  assign function_idle = &idle_seen;

  // march c- sequence: element 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  logic [2:0] phase;
  logic [4:0] tick;
  logic [1:0] group;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] index;
  logic       running;
  logic       single;
  logic       step_index;
  logic       element_end;
  logic       background_end;
  logic       group_end;
  logic       sequence_end;
  logic       descending;
  logic       read_operation;
  logic       write_operation;
  logic       value;

  assign running = phase == PHASE_RUN;
  assign single = (element == 3'd0) | (element == 3'd5);
  assign step_index = single | second;
  assign element_end = step_index & (index == 8'd255);
  assign background_end = element_end & (element == 3'd5);
  assign group_end = background_end & background;
  assign sequence_end = running & group_end & (group == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= '0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      index <= '0;
    end else if (running) begin
      if (!single)
        second <= ~second;
      if (step_index)
        index <= index + 8'd1;
      if (element_end)
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      if (background_end)
        background <= ~background;
      if (group_end)
        group <= group + 2'd1;
    end
  end

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_operation = (element == 3'd5) | (!single & !second);
  assign write_operation = (element == 3'd0) | (!single & second);
  assign value = (element == 3'd1 || element == 3'd3) ? second : (element == 3'd2 || element == 3'd4) & ~second;

  // start, decision, guards, operations, drain and the end of the test
  logic command_hold;
  logic command_enable;
  logic command_read;
  logic command_write;
  logic [1:0] command_group;
  logic command_checker;
  logic command_value;
  logic [7:0] command_address;
  logic hold;
  logic finish;
  logic settle;
  logic [18:0] fail_local;
  logic [18:0] fail_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      tick <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      failed <= '0;
      hold <= 1'b0;
      finish <= 1'b0;
      command_hold <= 1'b0;
      command_enable <= 1'b0;
    end else begin
      tick <= tick + 5'd1;
      finish <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_DECIDE;
            tick <= '0;
            busy <= 1'b1;
            hold <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            refused <= 1'b0;
            failed <= '0;
          end
        end
        PHASE_DECIDE: begin
          if (tick == 5'd5) begin
            tick <= '0;
            if (function_idle) begin
              phase <= PHASE_RISE;
              command_hold <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              busy <= 1'b0;
              hold <= 1'b0;
              refused <= 1'b1;
            end
          end
        end
        PHASE_RISE: begin
          if (tick == 5'd1)
            command_enable <= 1'b1;
          if (tick == 5'd2)
            phase <= PHASE_RUN;
        end
        PHASE_RUN: begin
          if (sequence_end) begin
            phase <= PHASE_FALL;
            tick <= '0;
          end
        end
        default: begin
          if (tick == 5'd2)
            command_enable <= 1'b0;
          if (tick == 5'd4)
            command_hold <= 1'b0;
          if (tick == 5'd21)
            finish <= 1'b1;
          if (tick == 5'd22)
            hold <= 1'b0;
          if (tick == 5'd23) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= |fail_return;
            failed <= fail_return;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_read <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_read <= running & read_operation;
      command_write <= running & write_operation;
    end
  end

  always_ff @(posedge clk) begin
    command_group <= group;
    command_checker <= background;
    command_value <= value;
    command_address <= descending ? ~index : index;
  end

  // copies near their loads: the nb receiver, the clock gates and the counters cleared at the end
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 1'b0;
      nb_hold <= 1'b0;
      front_clock_hold <= 1'b0;
      store_clock_hold <= 1'b0;
      east_clock_hold <= 1'b0;
      store_clear <= 1'b0;
      results_clear <= 1'b0;
    end else begin
      settle <= busy;
      nb_hold <= hold;
      front_clock_hold <= busy;
      store_clock_hold <= busy;
      east_clock_hold <= busy;
      store_clear <= finish;
      results_clear <= finish;
    end
  end

  // this gate closes only after the copies above have followed busy down
  assign clock_request = (mbus_request & mbus_select) | bus_request | mbist_mbus_done | busy | settle;

  // command tree: a west and an east stage, then one stage per lane and per east unit
  logic [15:0] command;
  logic [15:0] west_command;
  logic [15:0] east_command;

  assign command = {command_hold, command_enable, command_read, command_write, command_group, command_checker,
                    command_value, command_address};

  always_ff @(posedge clk) begin
    west_command <= command;
    east_command <= command;
  end

  always_ff @(posedge clk) begin
    lane_command <= {6{west_command}};
    store_command <= east_command;
    context_command <= east_command;
    results_command <= east_command;
  end

  // fail flags return through a local and a regional stage
  always_ff @(posedge clk) begin
    fail_local <= fail_flags;
    fail_return <= fail_local;
  end

endmodule
