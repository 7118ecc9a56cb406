module rxbb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:2] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        results_pending,

  output logic        mbus_request,
  output logic [5:0]  mbus_target,
  output logic        mbus_write,
  output logic [15:0] mbus_addr,
  output logic [31:0] mbus_wdata,
  output logic [3:0]  mbus_strb,
  input  logic        sched_mbus_done,
  input  logic [31:0] sched_mbus_rdata,
  input  logic        window_mbus_done,
  input  logic [31:0] window_mbus_rdata,
  input  logic        cir_mbus_done,
  input  logic [31:0] cir_mbus_rdata,
  input  logic        fpd_mbus_done,
  input  logic [31:0] fpd_mbus_rdata,
  input  logic        results_mbus_done,
  input  logic [31:0] results_mbus_rdata,
  input  logic        mbist_mbus_done,
  input  logic [31:0] mbist_mbus_rdata,
  input  logic        mbist_busy
);

  localparam logic [31:0] ID_VALUE = 32'h52584242;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic apb_reset;

  assign apb_reset = ~apb_rst_n;

  // address map
  logic       map_id;
  logic       map_irq_enable;
  logic       map_status;
  logic       map_local;
  logic       map_register;
  logic       map_results;
  logic       map_cir;
  logic       map_context;
  logic [3:0] register_index;
  logic [5:0] map_target;
  logic       map_writable;
  logic       map_error;

  assign register_index = apb_addr[5:2];
  assign map_id = apb_addr == 14'h0000;
  assign map_irq_enable = apb_addr == 14'h0001;
  assign map_status = apb_addr == 14'h0002;
  assign map_local = map_id | map_irq_enable | map_status;
  assign map_register = (apb_addr[15:6] == 10'h004) & (register_index <= 4'd14);
  assign map_results = apb_addr[15:11] == 5'b00010;
  assign map_cir = (apb_addr[15:13] == 3'b001) & (apb_addr[10:9] != 2'b11);
  assign map_context = apb_addr[15:10] == 6'b010000;

  always_comb begin
    map_target = 6'd0;
    map_writable = 1'b0;
    if (map_register) begin
      case (register_index)
        4'd0, 4'd1, 4'd2, 4'd3: map_target = 6'b000001;
        4'd4: map_target = 6'b000010;
        4'd5: map_target = 6'b001000;
        4'd6: map_target = 6'b000100;
        4'd12, 4'd13, 4'd14: map_target = 6'b100000;
        default: map_target = 6'b010000;
      endcase
      map_writable = (register_index == 4'd4) | (register_index == 4'd5) | (register_index == 4'd10)
                   | (register_index == 4'd12);
    end else if (map_results) begin
      map_target = 6'b010000;
    end else if (map_cir) begin
      map_target = 6'b000100;
    end else if (map_context) begin
      map_target = 6'b000001;
    end
  end

  assign map_error = ~(map_local | map_target != 6'd0)
                   | (apb_write & ~map_irq_enable & ~map_writable);

  // crossings into the apb domain
  logic response_ack;
  logic main_busy;
  logic reset_flag;
  logic ack_seen;
  logic busy_seen;
  logic main_reset_seen;
  logic pending_seen;

  rxbb_sync #(.WIDTH(4)) u_sync_apb (
    .clk      (apb_clk),
    .reset    (apb_reset),
    .data_in  ({response_ack, main_busy, reset_flag, results_pending}),
    .data_out ({ack_seen, busy_seen, main_reset_seen, pending_seen})
  );

  // register file and read data run only while selected
  logic apb_gated_clk;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_apb (
    .clk       (apb_clk),
    .reset     (apb_reset),
    .enable    (apb_sel),
    .test_mode (test_mode),
    .gated_clk (apb_gated_clk)
  );

  // access control, ungated
  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_HOLD = 2'd1;
  localparam logic [1:0] APB_WAIT = 2'd2;

  logic [1:0]  apb_state;
  logic [1:0]  settle;
  logic        access_request;
  logic [5:0]  access_target;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        setup;
  logic        handshake_idle;
  logic        finish;
  logic        finish_error;
  logic        local_read;
  logic        local_write;
  logic [31:0] response_data;
  logic        response_error;
  logic        irq_enable;

  assign setup = apb_sel & ~apb_enable & (apb_state == APB_IDLE);
  assign handshake_idle = (settle == 2'd0) & ~access_request & ~busy_seen & ~ack_seen;
  assign local_read = setup & map_local & ~apb_write;
  assign local_write = setup & map_irq_enable & apb_write;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    if (setup) begin
      finish = map_local | map_error | main_reset_seen;
      finish_error = map_error | (~map_local & main_reset_seen);
    end else if (apb_state != APB_IDLE && main_reset_seen) begin
      finish = 1'b1;
      finish_error = 1'b1;
    end else if (apb_state == APB_WAIT && ack_seen) begin
      finish = 1'b1;
      finish_error = response_error;
    end
  end

  // a reset of the main domain seen by the apb side ends the waiting access
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      settle <= SETTLE_CYCLES;
      access_request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (apb_sel && apb_enable && apb_ready) begin
        apb_ready <= 1'b0;
        apb_slverr <= 1'b0;
      end else if (finish) begin
        apb_ready <= 1'b1;
        apb_slverr <= finish_error;
      end
      if (finish) begin
        apb_state <= APB_IDLE;
        access_request <= 1'b0;
      end else if (setup && !handshake_idle) begin
        apb_state <= APB_HOLD;
      end else if (setup || (apb_state == APB_HOLD && handshake_idle)) begin
        apb_state <= APB_WAIT;
        access_request <= 1'b1;
      end
    end
  end

  logic access_clock;

  // shut in reset too: the main side can still load the held access while its request is seen
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_access (
    .clk       (apb_clk),
    .reset     (1'b0),
    .enable    (setup),
    .test_mode (test_mode),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_target <= map_target;
    access_write <= apb_write;
    access_addr <= {apb_addr, 2'b00};
    access_wdata <= apb_wdata;
    access_strb <= apb_strb;
  end

  always_ff @(posedge apb_gated_clk) begin
    if (apb_reset) begin
      irq_enable <= 1'b0;
      apb_rdata <= '0;
    end else begin
      if (local_write && !map_error && apb_strb[0]) begin
        irq_enable <= apb_wdata[0];
      end
      if (setup) begin
        if (!local_read || map_error) begin
          apb_rdata <= '0;
        end else if (map_id) begin
          apb_rdata <= ID_VALUE;
        end else if (map_irq_enable) begin
          apb_rdata <= {31'd0, irq_enable};
        end else begin
          apb_rdata <= {30'd0, main_reset_seen, pending_seen};
        end
      end else if (finish) begin
        apb_rdata <= (finish_error || access_write) ? 32'd0 : response_data;
      end
    end
  end

  // interrupt from an ungated register
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & pending_seen;
    end
  end

  // main side of the handshake
  localparam logic [1:0] MAIN_IDLE = 2'd0;
  localparam logic [1:0] MAIN_WAIT = 2'd1;
  localparam logic [1:0] MAIN_ACK = 2'd2;
  localparam logic [3:0] FLAG_HOLD = 4'd8;

  logic [1:0]  main_state;
  logic        request_seen;
  logic        answer_seen;
  logic [3:0]  flag_hold;
  logic        refuse;
  logic        done;
  logic [31:0] done_data;

  rxbb_sync #(.WIDTH(2)) u_sync_main (
    .clk      (clk),
    .reset    (reset),
    .data_in  ({access_request, main_reset_seen}),
    .data_out ({request_seen, answer_seen})
  );

  // the flag is held long enough for the apb side to sample it, then until answered. it clears only
  // once the request of an access that the apb side refused has dropped, so that access never starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_flag <= 1'b1;
      flag_hold <= FLAG_HOLD;
    end else if (flag_hold != 4'd0) begin
      flag_hold <= flag_hold - 4'd1;
    end else if (answer_seen && !request_seen) begin
      reset_flag <= 1'b0;
    end
  end

  // an access that no target takes is answered here, with an error
  assign refuse = mbus_target == 6'd0;
  assign done = sched_mbus_done | window_mbus_done | cir_mbus_done | fpd_mbus_done | results_mbus_done
              | mbist_mbus_done | refuse;
  assign done_data = sched_mbus_rdata | window_mbus_rdata | cir_mbus_rdata | fpd_mbus_rdata | results_mbus_rdata
                   | mbist_mbus_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_state <= MAIN_IDLE;
      main_busy <= 1'b0;
      response_ack <= 1'b0;
      mbus_request <= 1'b0;
    end else begin
      mbus_request <= 1'b0;
      case (main_state)
        MAIN_IDLE: begin
          if (request_seen && !reset_flag) begin
            mbus_request <= 1'b1;
            main_busy <= 1'b1;
            main_state <= MAIN_WAIT;
          end
        end
        MAIN_WAIT: begin
          if (done) begin
            response_ack <= 1'b1;
            main_state <= MAIN_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            response_ack <= 1'b0;
            main_busy <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // the access is stable in the apb domain while the request is high
  logic load_access;
  logic load_response;
  logic mbus_clock;
  logic response_clock;

  assign load_access = main_state == MAIN_IDLE && request_seen;
  assign load_response = main_state == MAIN_WAIT && done;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_mbus (
    .clk       (clk),
    .reset     (reset),
    .enable    (load_access),
    .test_mode (test_mode),
    .gated_clk (mbus_clock)
  );

  // shut in reset too: the apb side can still load the response while it sees the acknowledge
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_response (
    .clk       (clk),
    .reset     (1'b0),
    .enable    (load_response),
    .test_mode (test_mode),
    .gated_clk (response_clock)
  );

  // the memory windows lie from 0x1000 up, and while the self-test runs they go to no target
  always_ff @(posedge mbus_clock) begin
    if (reset) begin
      mbus_target <= '0;
    end else if (!reset_flag) begin
      mbus_target <= (mbist_busy && access_addr[14:12] != 3'd0) ? 6'd0 : access_target;
    end
  end

  always_ff @(posedge mbus_clock) begin
    mbus_write <= access_write;
    mbus_addr <= access_addr;
    mbus_wdata <= access_wdata;
    mbus_strb <= access_strb;
  end

  always_ff @(posedge response_clock) begin
    response_data <= done_data;
    response_error <= refuse;
  end

endmodule
