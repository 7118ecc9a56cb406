module rxbb_fold_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic        lane_set,
  input  logic [7:0]  lane_row,
  input  logic [23:0] lane_data,
  input  logic        fold_read_enable,
  input  logic        fold_read_set,
  input  logic [7:0]  fold_read_row,
  output logic [31:0] read_data,
  input  logic        clk_mbist,
  input  logic        test_mode,
  input  logic [15:0] mbist_command,
  output logic [1:0]  mbist_fail
);

  logic [1:0]  update_read;
  logic [1:0]  corr_read;
  logic [1:0]  read_enable;
  logic [7:0]  read_address_set0;
  logic [7:0]  read_address_set1;
  logic        request_valid;
  logic        request_first;
  logic        request_set;
  logic [7:0]  request_row;
  logic        wait_valid;
  logic        wait_first;
  logic        wait_set;
  logic [7:0]  wait_row;
  logic        transport_valid;
  logic        transport_first;
  logic        transport_set;
  logic [7:0]  transport_row;
  logic [23:0] transport_data;
  logic [31:0] macro_data_set0;
  logic [31:0] macro_data_set1;
  logic [31:0] capture_set0;
  logic [31:0] capture_set1;
  logic [31:0] previous;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [1:0]  write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_set_request;
  logic        read_set_access;
  logic        read_set_capture;

  // port a: the update reads its old word, the correlator reads the other set
  assign update_read[0] = lane_valid && !lane_first && !lane_set;
  assign update_read[1] = lane_valid && !lane_first && lane_set;
  assign corr_read[0] = fold_read_enable && !fold_read_set;
  assign corr_read[1] = fold_read_enable && fold_read_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 2'b00;
      read_address_set0 <= 8'd0;
      read_address_set1 <= 8'd0;
    end else begin
      read_enable <= update_read | corr_read;
      read_address_set0 <= update_read[0] ? lane_row : fold_read_row;
      read_address_set1 <= update_read[1] ? lane_row : fold_read_row;
    end
  end

  // update control, from the read request to the transport stage
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_set <= 1'b0;
      request_row <= 8'd0;
      wait_valid <= 1'b0;
      wait_first <= 1'b0;
      wait_set <= 1'b0;
      wait_row <= 8'd0;
      transport_valid <= 1'b0;
      transport_first <= 1'b0;
      transport_set <= 1'b0;
      transport_row <= 8'd0;
    end else begin
      request_valid <= lane_valid;
      request_first <= lane_first;
      request_set <= lane_set;
      request_row <= lane_row;
      wait_valid <= request_valid;
      wait_first <= request_first;
      wait_set <= request_set;
      wait_row <= request_row;
      transport_valid <= wait_valid;
      transport_first <= wait_first;
      transport_set <= wait_set;
      transport_row <= wait_row;
    end
  end

  // transport register at the lane channel
  always_ff @(posedge clk) begin
    transport_data <= lane_data;
  end

  // capture at the macro pins
  always_ff @(posedge clk) begin
    capture_set0 <= macro_data_set0;
    capture_set1 <= macro_data_set1;
  end

  // add, the first symbol replaces the stored word
  assign previous = transport_first ? 32'd0 : (transport_set ? capture_set1 : capture_set0);
  assign sum_i = previous[15:0] + {{4{transport_data[11]}}, transport_data[11:0]};
  assign sum_q = previous[31:16] + {{4{transport_data[23]}}, transport_data[23:12]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 2'b00;
      write_address <= 8'd0;
    end else begin
      write_enable[0] <= transport_valid && !transport_set;
      write_enable[1] <= transport_valid && transport_set;
      write_address <= transport_row;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {sum_q, sum_i};
  end

  // self-test collars beside each macro, set 0 in group 0 and set 1 in group 1
  logic [1:0]  function_hold;
  logic [1:0]  bist_enable;
  logic [1:0]  bist_memory_enable;
  logic [1:0]  bist_write;
  logic [1:0]  bist_read;
  logic [15:0] bist_address;
  logic [63:0] bist_data;

  rxbb_mbist_collar #(
    .WIDTH (32),
    .DEPTH (256),
    .PORTS (2),
    .GROUP (0)
  ) u_collar_set0 (
    .clk                (clk_mbist),
    .reset              (reset),
    .test_mode          (test_mode),
    .command            (mbist_command),
    .capture            (capture_set0),
    .function_hold      (function_hold[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write[0]),
    .bist_read          (bist_read[0]),
    .bist_address       (bist_address[7:0]),
    .bist_data          (bist_data[31:0]),
    .fail               (mbist_fail[0])
  );

  rxbb_mbist_collar #(
    .WIDTH (32),
    .DEPTH (256),
    .PORTS (2),
    .GROUP (1)
  ) u_collar_set1 (
    .clk                (clk_mbist),
    .reset              (reset),
    .test_mode          (test_mode),
    .command            (mbist_command),
    .capture            (capture_set1),
    .function_hold      (function_hold[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write[1]),
    .bist_read          (bist_read[1]),
    .bist_address       (bist_address[15:8]),
    .bist_data          (bist_data[63:32]),
    .fail               (mbist_fail[1])
  );

  rxbb_ram_2p256x32 u_ram_set0 (
    .clk                (clk),
    .read_enable        (read_enable[0]),
    .read_address       (read_address_set0),
    .read_data          (macro_data_set0),
    .write_enable       (write_enable[0]),
    .write_address      (write_address),
    .write_data         (write_data),
    .function_hold      (function_hold[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write[0]),
    .bist_read          (bist_read[0]),
    .bist_address       (bist_address[7:0]),
    .bist_data          (bist_data[31:0])
  );

  rxbb_ram_2p256x32 u_ram_set1 (
    .clk                (clk),
    .read_enable        (read_enable[1]),
    .read_address       (read_address_set1),
    .read_data          (macro_data_set1),
    .write_enable       (write_enable[1]),
    .write_address      (write_address),
    .write_data         (write_data),
    .function_hold      (function_hold[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write[1]),
    .bist_read          (bist_read[1]),
    .bist_address       (bist_address[15:8]),
    .bist_data          (bist_data[63:32])
  );

  // correlator read data, set chosen after the capture registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_set_request <= 1'b0;
      read_set_access <= 1'b0;
      read_set_capture <= 1'b0;
    end else begin
      read_set_request <= fold_read_set;
      read_set_access <= read_set_request;
      read_set_capture <= read_set_access;
    end
  end

  assign read_data = read_set_capture ? capture_set1 : capture_set0;

endmodule
