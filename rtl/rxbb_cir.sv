module rxbb_cir (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  output logic         store_clock,

  input  logic         drain_valid,
  input  logic [7:0]   drain_lag,
  input  logic [47:0]  drain_data,
  input  logic         drain_last,
  input  logic         corr_busy,
  output logic         cir_complete,

  input  logic         detect_busy,
  input  logic         detect_read_request,
  input  logic [7:0]   detect_read_lag,
  output logic         detect_read_grant,
  output logic         detect_data_valid,
  output logic [47:0]  detect_data,

  input  logic         mbus_request,
  input  logic         mbus_select,
  input  logic         mbus_write,
  input  logic [13:2]  mbus_addr,
  output logic         cir_mbus_done,
  output logic [31:0]  cir_mbus_rdata,

  input  logic         clk_mbist,
  input  logic         mbist_clock_hold,
  input  logic         mbist_clear,
  input  logic [15:0]  mbist_command,
  output logic [3:0]   mbist_fail,
  output logic         store_idle
);

  logic        store_enable;

  logic        incoming_valid;
  logic [7:0]  incoming_lag;
  logic [47:0] incoming_data;
  logic        incoming_last;

  logic [56:0] queue [3];
  logic [1:0]  queue_count;
  logic [56:0] queue_head;
  logic        push;
  logic        pop;

  logic [1:0]  write_slot;
  logic [1:0]  newest_slot;
  logic        complete;

  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic        served_toggle;
  logic        pending;
  logic        memory_pending;
  logic [1:0]  request_slot;
  logic        bus_go;
  logic        bus_read;
  logic        write_go;
  logic        detect_go;
  logic        bus_stage_1;
  logic        bus_stage_2;
  logic        bus_memory_1;
  logic        bus_memory_2;
  logic [2:0]  bus_select_1;
  logic [2:0]  bus_select_2;
  logic [31:0] bus_status_1;
  logic [31:0] bus_status_2;
  logic        detect_stage_1;
  logic        detect_stage_2;
  logic [31:0] status_word;

  logic [3:0]   slot_enable;
  logic [3:0]   slot_write;
  logic [3:0]   slot_read;
  logic [31:0]  slot_address;
  logic [191:0] read_data;
  logic [191:0] captured;
  logic [47:0]  bus_word;

  assign store_enable = corr_busy || incoming_valid || queue_count != 2'd0 || cir_complete
                     || detect_busy || pending || bus_stage_1 || bus_stage_2 || cir_mbus_done
                     || mbist_clock_hold;

  rxbb_clock_gate u_clock_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (store_enable),
    .test_mode (test_mode),
    .gated_clk (store_clock)
  );

  // bus requests are caught ahead of the store gate, behind a gate of their own
  logic request_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_request (
    .clk       (clk),
    .reset     (reset),
    .enable    (mbus_request && mbus_select),
    .test_mode (test_mode),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (reset) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
    end else begin
      request_toggle <= ~request_toggle;
      request_write <= mbus_write;
      request_addr <= mbus_addr;
    end
  end

  assign pending = request_toggle != served_toggle;
  assign memory_pending = pending && !request_write && request_addr[11];
  assign request_slot = request_addr[10:9];

  // drain words pass a short queue, so a bus read can take a cycle from them
  always_ff @(posedge store_clock) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      incoming_last <= 1'b0;
    end else begin
      incoming_valid <= drain_valid;
      incoming_last <= drain_valid && drain_last;
    end
  end

  always_ff @(posedge store_clock) begin
    incoming_lag <= drain_lag;
    incoming_data <= drain_data;
  end

  assign queue_head = queue[0];
  assign push = incoming_valid;
  assign pop = write_go;

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (push && 2'(i) == queue_count - 2'(pop)) begin
        queue[i] <= {incoming_last, incoming_lag, incoming_data};
      end else if (pop && i < 2) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_ff @(posedge store_clock) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // a bus read takes the macro unless the queue is nearly full
  assign bus_go = memory_pending && (queue_count == 2'd0 || request_slot != write_slot || queue_count != 2'd3);
  assign bus_read = pending && (bus_go || !memory_pending);
  assign write_go = queue_count != 2'd0 && !(bus_go && request_slot == write_slot);
  assign detect_go = detect_read_request && !(bus_go && request_slot == newest_slot)
                  && !(write_go && write_slot == newest_slot);
  assign detect_read_grant = detect_go;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_write[k] = write_go && write_slot == 2'(k);
      slot_read[k] = bus_go && request_slot == 2'(k);
      slot_enable[k] = slot_write[k] || slot_read[k] || (detect_go && newest_slot == 2'(k));
      if (slot_write[k]) begin
        slot_address[8*k +: 8] = queue_head[55:48];
      end else if (slot_read[k]) begin
        slot_address[8*k +: 8] = request_addr[8:1];
      end else begin
        slot_address[8*k +: 8] = detect_read_lag;
      end
    end
  end

  // ring of slots, emptied again after a self-test
  always_ff @(posedge store_clock) begin
    if (reset) begin
      write_slot <= '0;
      newest_slot <= '0;
      complete <= 1'b0;
      cir_complete <= 1'b0;
    end else if (mbist_clear) begin
      write_slot <= '0;
      newest_slot <= '0;
      complete <= 1'b0;
    end else begin
      cir_complete <= write_go && queue_head[56];
      if (write_go && queue_head[56]) begin
        newest_slot <= write_slot;
        write_slot <= write_slot + 2'd1;
        complete <= 1'b1;
      end
    end
  end

  assign status_word = {28'd0, corr_busy || detect_busy || incoming_valid || queue_count != 2'd0, complete, newest_slot};

  // the detector starts at the edge after cir_complete, so that pulse counts as busy too
  assign store_idle = !status_word[3] && !cir_complete;

  // slots 0 and 2 are tested in group 2, slots 1 and 3 in group 3
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        function_hold;
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic [47:0] bist_data;

    rxbb_mbist_collar #(
      .WIDTH (48),
      .DEPTH (256),
      .PORTS (1),
      .GROUP (2 + k % 2)
    ) u_collar (
      .clk                (clk_mbist),
      .reset              (reset),
      .test_mode          (test_mode),
      .command            (mbist_command),
      .capture            (captured[48*k +: 48]),
      .function_hold      (function_hold),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .fail               (mbist_fail[k])
    );

    rxbb_ram_1p256x48 u_ram (
      .clk                (store_clock),
      .enable             (slot_enable[k]),
      .write              (slot_write[k]),
      .address            (slot_address[8*k +: 8]),
      .write_data         (queue_head[47:0]),
      .read_data          (read_data[48*k +: 48]),
      .function_hold      (function_hold),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data)
    );

    always_ff @(posedge store_clock) begin
      captured[48*k +: 48] <= read_data[48*k +: 48];
    end
  end

  // bus answer two edges after the read
  always_ff @(posedge store_clock) begin
    if (reset) begin
      served_toggle <= 1'b0;
      bus_stage_1 <= 1'b0;
      bus_stage_2 <= 1'b0;
      bus_memory_1 <= 1'b0;
      bus_memory_2 <= 1'b0;
      bus_select_1 <= '0;
      bus_select_2 <= '0;
      bus_status_1 <= '0;
      bus_status_2 <= '0;
      cir_mbus_done <= 1'b0;
      cir_mbus_rdata <= '0;
    end else begin
      if (bus_read) begin
        served_toggle <= request_toggle;
      end
      bus_stage_1 <= bus_read;
      bus_stage_2 <= bus_stage_1;
      bus_memory_1 <= bus_go;
      bus_memory_2 <= bus_memory_1;
      bus_select_1 <= {request_slot, request_addr[0]};
      bus_select_2 <= bus_select_1;
      bus_status_1 <= request_write ? 32'd0 : status_word;
      bus_status_2 <= bus_status_1;
      cir_mbus_done <= bus_stage_2;
      if (!bus_stage_2) begin
        cir_mbus_rdata <= '0;
      end else if (!bus_memory_2) begin
        cir_mbus_rdata <= bus_status_2;
      end else if (bus_select_2[0]) begin
        cir_mbus_rdata <= {{8{bus_word[47]}}, bus_word[47:24]};
      end else begin
        cir_mbus_rdata <= {{8{bus_word[23]}}, bus_word[23:0]};
      end
    end
  end

  assign bus_word = captured[48*bus_select_2[2:1] +: 48];

  // detector reads, also two edges after the read
  always_ff @(posedge store_clock) begin
    if (reset) begin
      detect_stage_1 <= 1'b0;
      detect_stage_2 <= 1'b0;
    end else begin
      detect_stage_1 <= detect_go;
      detect_stage_2 <= detect_stage_1;
    end
  end

  assign detect_data = captured[48*newest_slot +: 48];
  assign detect_data_valid = detect_stage_2;

endmodule
