module rxbb_nb_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        nb_valid,
  input  logic [63:0] nb_data,
  output logic        nb_ready,

  input  logic [31:0] time_now,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [31:0] word_time,
  input  logic        word_take,
  output logic [7:0]  nb_drops,
  input  logic        mbist_hold,
  output logic        nb_idle
);

  // port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_ready;
  logic        port_first;
  logic        first_edge;
  logic        port_clock;

  // nb_data counts only with nb_valid, so the data register loads with it
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_port (
    .clk       (clk),
    .reset     (reset),
    .enable    (nb_valid),
    .test_mode (test_mode),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= nb_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_first <= 1'b0;
      first_edge <= 1'b1;
    end else begin
      port_valid <= nb_valid;
      port_ready <= nb_ready;
      port_first <= first_edge;
      first_edge <= 1'b0;
    end
  end

  // offer edge and its time stamp
  logic        transfer;
  logic        previous_valid;
  logic        previous_transfer;
  logic        new_offer;
  logic [31:0] offer_time;
  logic        offer_stale;
  logic [31:0] stamp;
  logic        stale;

  assign transfer = port_valid & port_ready;
  assign new_offer = port_valid & (~previous_valid | previous_transfer);

  // time_now already counts the edge that sampled the port
  assign stamp = new_offer ? time_now - 32'd1 : offer_time;
  assign stale = new_offer ? port_first : offer_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      previous_transfer <= 1'b0;
    end else begin
      previous_valid <= port_valid;
      previous_transfer <= transfer;
    end
  end

  logic offer_clock;

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_offer (
    .clk       (clk),
    .reset     (reset),
    .enable    (new_offer),
    .test_mode (test_mode),
    .gated_clk (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    if (reset) begin
      offer_time <= '0;
      offer_stale <= 1'b0;
    end else begin
      offer_time <= time_now - 32'd1;
      offer_stale <= port_first;
    end
  end

  // discard stale words and sample phases 6 and 7
  logic drop;
  logic push;
  logic pop;

  assign drop = transfer & (stale | (port_data[26:25] == 2'b11));
  assign push = transfer & ~drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      nb_drops <= '0;
    end else if (drop && nb_drops != 8'hff) begin
      nb_drops <= nb_drops + 8'd1;
    end
  end

  // two-word buffer, slot 0 is the head
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [63:0] slot_0_data;
  logic [31:0] slot_0_time;
  logic [63:0] slot_1_data;
  logic [31:0] slot_1_time;
  logic        push_head;
  logic        slot_0_clock;
  logic        slot_1_clock;

  assign pop = word_take & (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign push_head = push & (count_next == 2'd1);

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_slot_0 (
    .clk       (clk),
    .reset     (reset),
    .enable    (pop | push_head),
    .test_mode (test_mode),
    .gated_clk (slot_0_clock)
  );

  rxbb_clock_gate #(.REGISTERED(0)) u_gate_slot_1 (
    .clk       (clk),
    .reset     (reset),
    .enable    (push & ~push_head),
    .test_mode (test_mode),
    .gated_clk (slot_1_clock)
  );

  always_ff @(posedge slot_0_clock) begin
    if (push_head) begin
      slot_0_data <= port_data;
      slot_0_time <= stamp;
    end else begin
      slot_0_data <= slot_1_data;
      slot_0_time <= slot_1_time;
    end
  end

  always_ff @(posedge slot_1_clock) begin
    slot_1_data <= port_data;
    slot_1_time <= stamp;
  end

  // a word may still arrive at the coming edge, so room is counted for it too
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      nb_ready <= 1'b0;
    end else begin
      count <= count_next;
      nb_ready <= !mbist_hold && ({1'b0, count_next} + {2'b0, nb_ready}) <= 3'd1;
    end
  end

  assign nb_idle = count == 2'd0 && !push;

  assign word_valid = count != 2'd0;
  assign word_data = slot_0_data;
  assign word_time = slot_0_time;

endmodule
