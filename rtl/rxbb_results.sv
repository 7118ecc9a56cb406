module rxbb_results (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        result_valid,
  input  logic [63:0] result_word,
  output logic        result_ready,
  input  logic        miss_valid,
  input  logic [63:0] miss_word,
  output logic        miss_ready,
  output logic        results_pending,

  input  logic        mbus_request,
  input  logic        mbus_select,
  input  logic        mbus_write,
  input  logic        mbus_window,
  input  logic [10:2] mbus_addr,
  input  logic [8:0]  mbus_wdata,
  input  logic [1:0]  mbus_strb,
  output logic        results_mbus_done,
  output logic [31:0] results_mbus_rdata,

  input  logic        clk_mbist,
  input  logic        mbist_clock_hold,
  input  logic        mbist_clear,
  input  logic [15:0] mbist_command,
  output logic        mbist_fail
);

  logic request;
  logic read_next;
  logic pop_next;
  logic register_next;
  logic write_next;
  logic gate_enable;
  logic gated_clk;

  assign request = mbus_request & mbus_select;
  assign read_next = request & ~mbus_write & mbus_window;
  assign register_next = request & ~mbus_write & ~mbus_window;
  assign pop_next = request & mbus_write;

  // the macro has one port and an mbus read goes first
  assign write_next = (result_valid | miss_valid) & ~result_ready & ~miss_ready & ~read_next;

  // open for the edge after each decision below, and for the capture after a read
  logic read_now;

  assign gate_enable = read_next | pop_next | write_next | read_now | mbist_clock_hold;

  rxbb_clock_gate u_gate_results (
    .clk       (clk),
    .reset     (reset),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // one-cycle actions, decided a cycle ahead
  logic       pop_now;
  logic       register_now;
  logic       captured;
  logic [7:0] read_entry;
  logic       read_half;
  logic [3:0] register_index;
  logic [8:0] pop_amount;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_now <= 1'b0;
      pop_now <= 1'b0;
      register_now <= 1'b0;
      captured <= 1'b0;
      result_ready <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      read_now <= read_next;
      pop_now <= pop_next;
      register_now <= register_next;
      captured <= read_now;
      result_ready <= write_next & result_valid;
      miss_ready <= write_next & ~result_valid;
    end
  end

  logic request_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_request (
    .clk       (clk),
    .reset     (reset),
    .enable    (request),
    .test_mode (test_mode),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    read_entry <= mbus_addr[10:3];
    read_half <= mbus_addr[2];
    register_index <= mbus_addr[5:2];
    pop_amount <= {mbus_strb[1] & mbus_wdata[8], mbus_strb[0] ? mbus_wdata[7:0] : 8'd0};
  end

  // ring counters, behind the gate, emptied again after a self-test
  logic [8:0] write_count;
  logic [8:0] read_count;
  logic [8:0] unread;
  logic [7:0] lost;
  logic       write_now;
  logic       full;

  assign write_now = result_ready | miss_ready;
  assign unread = write_count - read_count;
  assign full = unread[8];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_count <= '0;
      read_count <= '0;
      lost <= '0;
    end else if (mbist_clear) begin
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (write_now && !full) begin
        write_count <= write_count + 9'd1;
      end
      if (write_now && full && lost != 8'hff) begin
        lost <= lost + 8'd1;
      end
      if (pop_now) begin
        read_count <= read_count + (pop_amount < unread ? pop_amount : unread);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      results_pending <= 1'b0;
    end else begin
      results_pending <= unread != 9'd0;
    end
  end

  // result macro and its capture register
  logic [63:0] ram_read_data;

  logic [63:0] capture;
  logic        function_hold;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;

  rxbb_mbist_collar #(
    .WIDTH (64),
    .DEPTH (256),
    .PORTS (1),
    .GROUP (3)
  ) u_collar (
    .clk                (clk_mbist),
    .reset              (reset),
    .test_mode          (test_mode),
    .command            (mbist_command),
    .capture            (capture),
    .function_hold      (function_hold),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .fail               (mbist_fail)
  );

  rxbb_ram_1p256x64 u_ram (
    .clk                (gated_clk),
    .enable             (read_now | (write_now & ~full)),
    .write              (~read_now),
    .address            (read_now ? read_entry : write_count[7:0]),
    .write_data         (result_ready ? result_word : miss_word),
    .read_data          (ram_read_data),
    .function_hold      (function_hold),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data)
  );

  // no enable in front: the read path has no room for a mux, and the macro
  // holds its output between reads
  always_ff @(posedge gated_clk) begin
    capture <= ram_read_data;
  end

  // register bus answers
  logic [31:0] register_data;

  always_comb begin
    case (register_index)
      4'd7: register_data = {23'd0, write_count};
      4'd8: register_data = {23'd0, read_count};
      4'd9: register_data = {23'd0, unread};
      4'd11: register_data = {24'd0, lost};
      default: register_data = '0;
    endcase
  end

  logic answered;
  logic rdata_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      answered <= 1'b0;
      results_mbus_done <= 1'b0;
    end else begin
      answered <= captured;
      results_mbus_done <= register_now | pop_now | answered;
    end
  end

  // read data returns to zero on the edge after each answer
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_rdata (
    .clk       (clk),
    .reset     (reset),
    .enable    (register_now | answered | results_mbus_done),
    .test_mode (test_mode),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      results_mbus_rdata <= '0;
    end else if (register_now) begin
      results_mbus_rdata <= register_data;
    end else if (answered) begin
      results_mbus_rdata <= read_half ? capture[63:32] : capture[31:0];
    end else begin
      results_mbus_rdata <= '0;
    end
  end

endmodule
